# One repair round of release 2.0's route stage, in a process of its own
#
#   ROUND=N make ... run RUN_SCRIPT=flow/r2_0/route_round.tcl
#
# Reads 5_2_route_round<N-1>.odb, extracts it in a process of its own as
# sign-off does, and repairs one kind of miss on that extraction: antennas
# first, then setup, slew and capacitance, then hold. Only the changed cells
# move (flow/r2_0/legalize.tcl), only the changed nets are routed again, and
# the router runs once in the round's process. The next round times the result on a new extraction,
# so no repair is timed on parasitics that no longer match its nets. Writes
# 5_2_route_round<N>.odb and ends with "round result: clean" when the
# extraction meets setup, hold (to the margin below), slew, capacitance and
# the antenna rule and nothing was changed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/route_eco.tcl
source $::env(R2_0_DIR)/legalize.tcl
set round $::env(ROUND)
set previous [expr {$round - 1}]
load_design 5_2_route_round$previous.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(DSC_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set prefix $::env(RESULTS_DIR)/5_2_route_round$round
set hold_margin 0.02
eco::extract $prefix.spef
eco::report "routed, before repair round $round"
set antennas [check_antennas]

# Antenna ratios over 0.9 of the limit, which the repair does not see
set report ${prefix}_antenna.rpt
check_antennas -verbose -report_file $report
catch {exec python3 $::env(PROJECT_DIR)/scripts/antenna_margin.py $report --list ${prefix}_antenna.txt} margin
puts $margin
file delete $report
set margin_pins {}
if {[file exists ${prefix}_antenna.txt]} {
  set channel [open ${prefix}_antenna.txt]
  set margin_pins [split [string trim [read $channel]] "\n"]
  close $channel
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts [format "round %d start: setup %.3f, hold %.3f, slew %d, capacitance %d, antenna nets %d, over the margin %d" \
  $round [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slew $capacitance $antennas [llength $margin_pins]]

if {$antennas == 0 && ![llength $margin_pins] && $setup >= 0 && $hold >= $hold_margin && $slew == 0 && $capacitance == 0} {
  orfs_write_db $prefix.odb
  puts "round result: clean"
  return
}
if {$round > $::env(ROUNDS)} {
  orfs_write_db $prefix.odb
  puts "round result: misses left, no round left"
  return
}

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
    lassign [eco::on_site {*}[[$iterm getInst] getLocation]] x y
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
  log_cmd repair_design -slew_margin 20 -cap_margin 20 -verbose
  set_case_analysis 0 [get_ports test_mode]
} else {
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
