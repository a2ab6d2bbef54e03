# Procedures shared by the repair stage and the timing ECO rounds on a routed database

namespace eval eco {
  variable nets [dict create]
  variable insts [dict create]
  variable split 0
}

# Extraction as sign-off does it, with the kit's OpenRCX rules
# Sign-off reads the slow corner with 12% more wire capacitance and the fast
# corner with 12% less (the C_UNIT of its SPEF files), so the same scaling is
# given to each corner here.
#
# Extraction runs in a process of its own on a written copy of the database:
# extract_parasitics drops the router's patch wires from the database that it
# reads, and R08, extracted in the routing session, came out of it with 8,368
# minimum-area violations on Metal2 and four Metal2 spacing markers.
proc eco::extract {spef} {
  set base [file rootname $spef]
  set copy ${base}_extract.odb
  set script ${base}_extract.tcl
  log_cmd write_db $copy
  set channel [open $script w]
  puts $channel "read_db $copy"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec [info nameofexecutable] -no_splash -no_init -exit $script >& ${base}_extract.log
  file delete $copy
  eco::load_spef $spef
}

proc eco::load_spef {spef} {
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $scaled
    exec grep -q "^\\*C_UNIT $scale PF" $scaled
    log_cmd read_spef -corner $corner $scaled
  }
}

proc eco::report {title} {
  puts "== $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "slew violations [sta::max_slew_violation_count]"
  puts "capacitance violations [sta::max_capacitance_violation_count]"
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
}

# True when the extracted block meets setup, hold, slew and capacitance
proc eco::clean {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  return [expr {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0}]
}

# A net's pins with their cells' masters and places, to find the nets to reroute
proc eco::signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend items [$bterm getName]
  }
  return [lsort $items]
}

proc eco::snapshot {} {
  variable nets
  variable insts
  set block [ord::get_db_block]
  set nets [dict create]
  set insts [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [eco::signature $net]
  }
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Legalize with every unchanged cell locked, so that only new and resized cells move
proc eco::legalize {} {
  variable insts
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $insts $name]} continue
    if {[dict get $insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  eco::count_changes
}

proc eco::count_changes {} {
  variable insts
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $insts $name]} {
      incr added
      continue
    }
    lassign [dict get $insts $name] master location
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    } elseif {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $insts] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  puts "cells added $added, removed $removed, resized $resized, moved $moved"
}

# Wires of every signal net are destroyed and the router starts again from the
# updated guides. In the trials on R04 and R08 the router could not take up
# the database's routing (DRT-1010), and with those nets and the changed ones
# rerouted it had 192,000 violations at 60% of its first pass (R04). Both
# databases had been extracted inside a session, which rewrites the wires
# (scripts/check_wires.py); a database extracted in a process of its own has
# not been tried.
proc eco::destroy_wires {} {
  variable nets
  set changed 0
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco::signature $net]} {
      incr changed
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "nets changed $changed, wires destroyed $destroyed"
}

# Wires of the nets whose pins changed (new, resized or moved cells) are
# destroyed, and only those nets are routed again.
proc eco::destroy_changed_wires {} {
  variable nets
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets $name] && [dict get $nets $name] eq [eco::signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "changed nets with wires destroyed: $destroyed"
}

# The nearest row and site to a point, so that a new cell starts on the grid
proc eco::on_site {x y} {
  set best ""
  set distance -1
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    set gap [expr {abs($row_y - $y)}]
    if {$distance < 0 || $gap < $distance} {
      set distance $gap
      set site [[$row getSite] getWidth]
      set best [list [expr {$row_x + (($x - $row_x) / $site) * $site}] $row_y]
    }
  }
  return $best
}

# Clock leaves with slow edges
# A leaf net whose far sinks see more than the given slew (in ns, at the slowest
# corner loaded) gets a buffer of its own for those sinks, placed at their centre.
proc eco::split_clock_leaves {limit} {
  variable split
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue

    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} continue
      if {[get_property $pin slew_max] > $limit - 0.02} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} continue
    set worst 0.0
    foreach iterm $far {
      set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $limit} continue

    set driver_master [[$driver getInst] getMaster]
    if {[string match sg13g2_buf_* [$driver_master getName]]} {
      set master $driver_master
    } else {
      set master [[ord::get_db] findMaster sg13g2_buf_8]
    }

    set x 0
    set y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set count [llength $far]
    set name "clock_split_$split"
    incr split
    set buffer [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $leaf
    }
    lassign [eco::on_site [expr {$x / $count}] [expr {$y / $count}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock net [$net getName]: $count sinks up to [format %.3f $worst] ns moved to $name"
  }
  global_connect
  puts "clock leaves split $split"
}

# Rounds of extraction, repair and routing of the changed nets in the routing
# session, until the extracted block meets setup, hold, slew and capacitance.
# The last extraction stays loaded for the reports that follow. The clock
# leaves are split only where the clock tree may change.
proc eco::repair_routed {prefix rounds route_arguments {split_clocks 1}} {
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    eco::extract ${prefix}_round$round.spef
    eco::report "routed, before repair round $round"
    if {[eco::clean] || $round > $rounds} break
    eco::snapshot

    # The global router follows the changes incrementally, as in the flow's
    # global-route stage. Without this it stopped on a dirty net in R06.
    log_cmd global_route -start_incremental

    # Setup
    # Repaired first, on the extracted parasitics, which only the nets that the
    # resizer changes lack. Buffer removal is left out, because it leaves long
    # unbuffered wires behind.
    log_cmd repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose

    # Slew, capacitance and hold
    # The resizer estimates every net that it repairs, so these work on global-route
    # parasitics. Extraction gives the long nets about twice the capacitance of that
    # estimate (0.60 against 0.28 pF on fill.rd_data[57] in R04), so the margins
    # are wide. test_mode is held by case analysis, so the resizer would leave its
    # net to the clock gates' test enables alone, and it is repaired with the case
    # analysis lifted.
    # Every step is legalized before the next, because the router looks for
    # pin access on each new cell at once and stops on one that overlaps
    # (DRT-0073).
    eco::legalize
    log_cmd estimate_parasitics -global_routing
    unset_case_analysis [get_ports test_mode]
    log_cmd repair_design -slew_margin 50 -cap_margin 50 -verbose
    set_case_analysis 0 [get_ports test_mode]
    eco::legalize
    # The clock leaves are split in the first round only, so that the next
    # round's extraction holds every new clock net when hold is repaired.
    if {$split_clocks && $round == 1} {
      eco::split_clock_leaves 0.165
      eco::legalize
    }
    # Hold is repaired on the round's extraction, with only the changed nets
    # estimated by the resizer. In R08's last round the resizer found 7 hold
    # misses on global-route estimates, and sign-off then read 84 to 146 on the
    # extracted block; on the extraction of that database it found 264, the
    # worst at -0.223 ns as sign-off (trial in a new session). Not yet run here.
    eco::load_spef ${prefix}_round$round.spef
    log_cmd repair_timing -hold -hold_margin 0.05 -verbose
    eco::legalize

    # Routing of the changed nets
    log_cmd global_route -end_incremental
    log_cmd detailed_route {*}$route_arguments
    set antenna_round 0
    while {[check_antennas] && $antenna_round < 3} {
      repair_antennas
      log_cmd detailed_route {*}$route_arguments
      incr antenna_round
    }
  }
}
