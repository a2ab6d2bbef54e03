# Procedures of the functional round
#
# Release 1.0's rounds keep their own procedures unchanged (eco/procs.tcl and
# flow/route_eco.tcl), since their databases must rebuild as released. The hold
# mending below therefore repeats round 2's steps instead of sharing them.

# Patch commands, as scripts/eco_patch.py writes them
# The patch names cells and nets as write_verilog does, without the escapes
# that the database keeps before brackets, so both are found through an index.
namespace eval eco {
  variable fn_insts [dict create]
  variable fn_nets [dict create]
}

proc eco::fn_index {} {
  variable fn_insts
  variable fn_nets
  set fn_insts [dict create]
  set fn_nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set fn_insts [string map {\\ ""} [$inst getName]] $inst
  }
  foreach net [$block getNets] {
    dict set fn_nets [string map {\\ ""} [$net getName]] $net
  }
}

proc eco::fn_net {name} {
  variable fn_nets
  if {[dict exists $fn_nets $name]} {
    error "net $name exists already"
  }
  dict set fn_nets $name [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco::fn_cell {name master x y} {
  variable fn_insts
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  dict set fn_insts $name $inst
  set half_width [expr {[$cell getWidth] / 2}]
  set half_height [expr {[$cell getHeight] / 2}]
  lassign [eco::on_site [expr {[ord::microns_to_dbu $x] - $half_width}] \
    [expr {[ord::microns_to_dbu $y] - $half_height}]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco::fn_connect {name pin net_name} {
  variable fn_insts
  variable fn_nets
  if {![dict exists $fn_insts $name] || ![dict exists $fn_nets $net_name]} {
    error "cannot connect $name/$pin to $net_name"
  }
  set inst [dict get $fn_insts $name]
  set net [dict get $fn_nets $net_name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco::fn_remove {name} {
  variable fn_insts
  if {![dict exists $fn_insts $name]} {
    error "no cell $name to remove"
  }
  odb::dbInst_destroy [dict get $fn_insts $name]
  dict unset fn_insts $name
}

# Nets that the patch left without pins lose their wires with them
proc eco::fn_drop_empty_nets {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  puts "nets left without pins and removed: $dropped"
}

proc eco::fn_write_places {path} {
  set channel [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    puts $channel [format "%s %.3f %.3f" [string map {\\ ""} [$inst getName]] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  close $channel
}

proc eco::fn_read {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [string trimright $text]
}

# New clock sinks, for the frozen-layout check: each new register's clock pin
proc eco::fn_write_sinks {patch path} {
  set sinks [open $path w]
  foreach line [split [eco::fn_read $patch] "\n"] {
    if {[lindex $line 0] eq "eco::fn_connect" && [lindex $line 2] eq "CLK"} {
      puts $sinks "[lindex $line 1] CLK [lindex $line 3]"
    }
  }
  close $sinks
}

# scripts/eco_patch.py --check on a netlist; expect 1 for a pass, 0 for a failure
proc eco::fn_netlist_check {netlist expect} {
  set status [catch {exec python3 $::env(FN_PATCH_SCRIPT) --new $::env(ECO_NEW_NETLIST) \
    --check $netlist} output]
  puts "netlist check of [file tail $netlist]: [lindex [split $output \n] end]"
  if {($status == 0) != $expect} {
    error "netlist check of $netlist gave [expr {$status == 0 ? {a pass} : {a failure}}]"
  }
}

# Setup, hold at each corner, slew and capacitance, for the round's record
proc eco::fn_figures {label} {
  puts [format "figures %s: setup WNS %.3f ns, TNS %.3f ns" $label \
    [eco::worst_ns max] [eco::tns_ns]]
  foreach name $::env(CORNERS) {
    set worst 1e30
    foreach path [find_timing_paths -path_delay min -corner $name -group_path_count 1 -sort_by_slack] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "figures %s: hold at %s %.3f ns" $label $name $worst]
  }
  puts "figures $label: slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

# New cells whose output slew on the extraction is over the limit given get
# the next drive strength of their family
proc eco::fn_size_new_cells {{limit 0.3}} {
  eco::load_families
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match fmt_* $name]} continue
    set master [[$inst getMaster] getName]
    set family [eco::family_of $master]
    if {$family eq ""} continue
    set worst 0.0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $limit} continue
    set sizes [lsort -dictionary [dict get $::eco::families $family]]
    set next [lindex $sizes [expr {[lsearch $sizes $master] + 1}]]
    if {$next eq ""} continue
    replace_cell [get_cells $name] $next
    puts [format "sized %s %s -> %s (slew %.3f ns)" $name $master $next $worst]
    incr changed
  }
  puts "new cells sized: $changed"
  return $changed
}

# A delay cell in front of every endpoint under the hold margin at any corner
# where setup keeps 1 ns, as in the timing rounds' second round
proc eco::fn_mend_hold {margin} {
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
      dict set endpoints $pin $slack
    }
  }
  puts "hold endpoints under [format %.3f $margin] ns: [dict size $endpoints]"
  set mended 0
  dict for {pin slack} $endpoints {
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup < 1.0} {
      puts "left: $pin (hold [format %.3f $slack] ns, setup [format %.3f $setup] ns)"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    lassign [$inst getLocation] x y
    lassign [eco::on_site $x $y] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name fmt_hold_$mended -net_name fmt_hold_net_$mended
    puts "mended: $pin (hold [format %.3f $slack] ns, setup [format %.3f $setup] ns)"
    incr mended
  }
  puts "delay cells inserted: $mended"
  global_connect
  return $mended
}

# Routing of the changed nets, as eco::route_changed, but with antenna diodes
# put in by this script: repair_antennas stopped on signal 11 in
# RepairAntennas::setDiodeLoc on both revisions of R16, after the patch had
# removed cells. Each gate pin that check_antennas reports gets a diode next to
# its cell, and only the nets that change are routed again.
proc eco::fn_route_changed {drc_report} {
  eco::destroy_changed_wires
  set rules [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "non-default rules lifted for routing: [dict size $rules]"

  source $::env(FLOW_DIR)/fastroute.tcl
  log_cmd global_route -congestion_report_file [file rootname $drc_report]_congestion.rpt
  set arguments [list -output_drc $drc_report -verbose 1]
  log_cmd detailed_route {*}$arguments
  for {set round 1} {$round <= 3} {incr round} {
    set pins [eco::fn_antenna_pins [file rootname $drc_report]_antenna$round.rpt]
    if {[llength $pins] == 0} break
    log_cmd global_route -start_incremental
    eco::fn_add_diodes $pins
    eco::legalize
    log_cmd global_route -end_incremental
    log_cmd detailed_route {*}$arguments
  }

  set block [ord::get_db_block]
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
}

# Gate pins with an antenna violation, from check_antennas's report
proc eco::fn_antenna_pins {report} {
  set violations [check_antennas -report_file $report]
  set pins {}
  set listed {}
  set pin ""
  foreach line [split [eco::fn_read $report] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst term]} {
      set pin [list $inst $term]
      lappend listed $pin
    } elseif {$pin ne "" && [string match *VIOLATED* $line] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  # A report that marks no line takes every pin it lists.
  if {$violations > 0 && [llength $pins] == 0} {
    set pins [lsort -unique $listed]
  }
  if {$violations > 0 && [llength $pins] == 0} {
    error "check_antennas found $violations violations, and its report names no pin"
  }
  puts "antenna violations at [llength $pins] pins: $pins"
  return $pins
}

proc eco::fn_add_diodes {pins} {
  variable fn_diodes
  if {![info exists fn_diodes]} {
    set fn_diodes 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  foreach pin $pins {
    lassign $pin inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "antenna report names no cell $inst_name"
    }
    set net [[$inst findITerm $term] getNet]
    set diode [odb::dbInst_create $block $master fmt_antenna_$fn_diodes]
    incr fn_diodes
    lassign [$inst getLocation] x y
    lassign [eco::on_site $x $y] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts "diode [$diode getName] on [$net getName] at $inst_name/$term"
  }
  global_connect
}
