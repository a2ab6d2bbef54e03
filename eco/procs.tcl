# Procedures of the timing ECO rounds on the routed database

# Start of a round: the routed database of the round before, timed at 7.5 ns on
# its own extraction
proc eco::start {title} {
  load_design eco_start.odb eco_start.sdc
  set ::env(CORE_PERIOD) 7.5
  set ::clock_tree_built 1
  read_sdc $::env(DSC_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  eco::extract $::env(RESULTS_DIR)/eco_start.spef
  eco::report $title
  remove_fillers
  eco::snapshot
}

# Routing of the changed nets only
# The clock tree's upper nets carry the tree's non-default rule. A new routing
# session checks their routed wires against it and finds some 270 spacing
# markers at the via landings next to the rails (R09 read back unchanged), which
# it then clears by rerouting those clock nets and their neighbours. With the rule
# lifted for the router's run, R09 read back with no marker. Every net keeps its
# rule in the database.
proc eco::route_changed {drc_report} {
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
  set antenna_round 0
  while {[check_antennas] && $antenna_round < 3} {
    repair_antennas
    log_cmd detailed_route {*}$arguments
    incr antenna_round
  }

  set block [ord::get_db_block]
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
}

# End of a round: fill and the round's database
proc eco::finish {} {
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}

# Setup repair by cell sizing
# The cells on the worst failing path are tried, one at a time, in each other
# drive strength of their family, on the parasitics that are loaded (the block's
# extraction). A resized cell keeps its nets, so the extracted wires stay valid
# for the trial; only its pins' capacitance and drive change. The move that gains
# most at the path's endpoint is kept if it loses no total negative slack, adds
# no slew or capacitance miss, and leaves hold through the cell and over the
# block no worse than the margins below. Registers, latches, clock gates and
# every cell on a clock net are left alone, so the clock tree and its sinks keep
# their pins. Delay cells and buffers form one family, so that a hold delay cell
# on a failing path can give way to a buffer where hold allows it.

namespace eval eco {
  variable families [dict create]
  variable resized [dict create]
}

# Families of the libraries' combinational cells: name without the drive suffix
proc eco::load_families {} {
  variable families
  set families [dict create]
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family drive]} continue
    if {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|e(buf|inv)n|fill|decap|antenna|tie|sighold)} $name]} continue
    if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])$} $family]} {
      set family buffer
    }
    if {![dict exists $families $family] || $name ni [dict get $families $family]} {
      dict lappend families $family $name
    }
  }
}

proc eco::family_of {master} {
  variable families
  dict for {family names} $families {
    if {$master in $names} {
      return $family
    }
  }
  return ""
}

# A cell may be resized if it is combinational and drives no clock net
proc eco::resizable {inst} {
  set master [[$inst getMaster] getName]
  if {[eco::family_of $master] eq ""} {
    return 0
  }
  if {[$inst isFixed] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Worst hold slack through a cell's outputs
proc eco::hold_through {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco::path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name in $cells} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![eco::resizable $inst]} continue
    lappend cells $name
  }
  return $cells
}

# Slack figures of the whole block in ns
# They are summed from enumerated paths, because the block-wide worst and total
# slack that the timer keeps read wrong after a few cell swaps (a total of
# -121.97 ns for a move that took -1.35 ns to -0.85 ns in a trial on R09).
proc eco::worst_ns {min_max} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc eco::tns_ns {} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

# Greedy sizing until every endpoint has the target slack or no move helps.
# Each cell on the worst path is tried in every other size for its gain at the
# endpoint first; hold, total negative slack, slew and capacitance are then
# checked for the best moves only, because each of those checks takes up to a
# second on the whole block. hold_margin: hold slack through a changed cell may
# not fall below this, or below its own value before the move if that was lower.
proc eco::size_for_setup {target hold_margin max_moves} {
  variable families
  variable resized
  eco::load_families
  set stuck {}
  set moves 0
  set hold_floor [expr {min([eco::worst_ns min], 0.0)}]
  set slews [sta::max_slew_violation_count]
  set capacitances [sta::max_capacitance_violation_count]
  while {$moves < $max_moves} {
    set chosen ""
    foreach path [find_timing_paths -path_delay max -slack_max $target \
                    -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$endpoint ni $stuck} {
        set chosen $path
        break
      }
    }
    if {$chosen eq ""} break
    # A path object lasts only until the next path search, so it is read out first.
    set end_pin [get_property $chosen endpoint]
    set slack0 [get_property $chosen slack]
    set cells [eco::path_cells $chosen]
    set tns0 [eco::tns_ns]

    # Gains at the endpoint
    set candidates {}
    foreach name $cells {
      set cell [get_cells $name]
      set original [get_property $cell ref_name]
      foreach master [dict get $families [eco::family_of $original]] {
        if {$master eq $original} continue
        replace_cell $cell $master
        set gain [expr {[get_property $end_pin slack_max] - $slack0}]
        replace_cell $cell $original
        if {$gain > 0.002} {
          lappend candidates [list $gain $name $master $original]
        }
      }
    }

    # Best move that keeps hold, TNS, slew and capacitance
    set done 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate gain name master original
      set cell [get_cells $name]
      set hold0 [eco::hold_through $cell]
      replace_cell $cell $master
      if {[eco::hold_through $cell] >= min($hold0, $hold_margin)
          && [eco::worst_ns min] >= $hold_floor
          && [eco::tns_ns] >= $tns0 - 1e-4
          && [sta::max_slew_violation_count] <= $slews
          && [sta::max_capacitance_violation_count] <= $capacitances} {
        puts [format "sized %s %s -> %s: %s %+.3f ns (to %.3f)" $name $original $master \
          [get_full_name $end_pin] $gain [expr {$slack0 + $gain}]]
        if {![dict exists $resized $name]} {
          dict set resized $name $original
        }
        set done 1
        break
      }
      if {[info exists ::eco_debug]} {
        puts [format "  rejected %s -> %s gain %.3f hold %.3f/%.3f worst min %.3f tns %.3f/%.3f slews %d caps %d" $name $master $gain \
          $hold0 [eco::hold_through $cell] [eco::worst_ns min] $tns0 [eco::tns_ns] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
      }
      replace_cell $cell $original
    }
    if {$done} {
      incr moves
    } else {
      puts [format "no sizing move left for %s (%.3f ns)" [get_full_name $end_pin] $slack0]
      lappend stuck [get_full_name $end_pin]
    }
  }
  # The timer's own block-wide figures are rebuilt for the reports that follow.
  sta::delays_invalid
  puts [format "sizing moves %d, endpoints left %d, worst setup %.3f ns, TNS %.3f ns, worst hold %.3f ns" \
    $moves [llength $stuck] [eco::worst_ns max] [eco::tns_ns] [eco::worst_ns min]]
  return $stuck
}
