# A round's repair of one kind of miss, sourced by flow/r2_0/route_round.tcl

eco::snapshot
if {$antennas || [llength $margin_pins]} {
  set kind antennas
  # A diode beside each gate whose ratio is over the margin, violations
  # included; the next round checks them again
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach line $margin_pins {
    lassign [split $line " "] net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      error "antenna margin: no net $net_name or pin $pin_name"
    }
    set xy [[$iterm getInst] getLocation]
    if {(![info exists ::env(R2_0_DIODE_AT_PIN)] || $::env(R2_0_DIODE_AT_PIN))
        && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      # Beside an SRAM's pin (release 2.0.1, run record R24); release 2.0
      # put it at the SRAM's origin, which R2_0_DIODE_AT_PIN=0 gives again
      set box [$iterm getBBox]
      set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [eco::on_site {*}$xy] x y
    set inst [odb::dbInst_create $block $diode "antenna_margin_${round}_$count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr count
  }
  global_connect
  puts "diodes for ratios over the margin: $count"
} elseif {$setup < 0 || $slew || $capacitance} {
  set kind setup
  log_cmd repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
  legal::place
  unset_case_analysis [get_ports test_mode]
  if {$balancing} {
    # repair_design buffers a long net on the global route, which a process
    # that read a routed database has not loaded: it stopped on a segmentation
    # fault (R24), and with the incremental global route loaded on RSZ-0074.
    # The drivers of the misses take larger sizes instead, timed on the
    # extraction, which a size change keeps.
    source $::env(R2_0_DIR)/size_for_slew.tcl
    slew::size_drivers
  } else {
    log_cmd repair_design -slew_margin 20 -cap_margin 20 -verbose
  }
  set_case_analysis 0 [get_ports test_mode]
} elseif {$hold < $hold_margin && !$balancing} {
  set kind hold
  log_cmd repair_timing -hold -hold_margin 0.05 -verbose
} elseif {[llength $slow_leaves] || $balance} {
  # Slow clock leaves take the next buffer size, after the other repairs,
  # since a larger leaf changes the clock only at its own sinks
  set kind clock
  set ladder {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  foreach inst $slow_leaves {
    set step [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {$step < 0 || $step == [llength $ladder] - 1} {
      puts "clock leaf [$inst getName]: [[$inst getMaster] getName] has no larger size"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
    puts "clock leaf [$inst getName] -> [lindex $ladder [expr {$step + 1}]]"
  }
  # With the option R2_0_CLOCK_BALANCE, the balance of core_clk's latencies
  # follows in the same round, timed with the leaves' new sizes (a size
  # change keeps the extracted wires)
  if {$balance} {
    # The latencies this balance starts from, which the next round compares
    set channel [open ${prefix}_balance_start.txt w]
    puts $channel [cbal::range]
    close $channel
    if {![cbal::balance $round]} {
      puts "clock balance: no move found"
    }
  }
} else {
  # With the balance, hold is repaired last, once the clock stays as it is
  set kind hold
  log_cmd repair_timing -hold -hold_margin 0.05 -verbose
}
legal::place

# Routing of the changed nets, as the timing rounds route them
eco::destroy_changed_wires
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/5_route_round${round}_congestion.rpt
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_round${round}_drc.rpt \
  -droute_end_iter 64 -verbose 1
puts "antenna nets after routing: [check_antennas]"
orfs_write_db $prefix.odb
puts "round result: repaired $kind"
