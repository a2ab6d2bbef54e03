# Balance of core_clk's register latencies on the routed, extracted block
#
# Option R2_0_CLOCK_BALANCE=1 of release 2.0's route stage. The clock tree
# (flow/r2_0/clock_tree.tcl) sizes its groups on an estimate of their wires;
# routed, some tree nets go round the SRAMs and arrive late, and others early
# (run records R23 and R24). A round of the route stage then reads each
# register's latency on its own extraction, at the slow corner without
# derate, and moves whole subtrees. The constraints' driving cell on the
# clock port stays in, so the figures are about 0.054 ns later than make
# clock-spread-r2_0's, which leaves it out (R25):
#
# - A subtree whose registers all lie after the window is joined to another
#   net of the same tree that arrives earlier; one whose registers all lie
#   before it is joined to a net that arrives later, or gets pad buffers in
#   front of its top buffer.
# - A move stays in its subtree's clock domain (the free tree, or the subtree
#   of one clock gate), goes to a net with fewer than 8 sinks, within reach
#   and with no SRAM across the way, and never below the subtree itself.
#   SRAM taps and gate outputs are neither moved nor joined.
#
# The window is the one of the given width that leaves the fewest registers
# outside (late ones count three times), and ends at the latest allowed
# latency at most. The next round extracts the routed moves and reads the
# latencies again. Buffers added here are named cbal_<round>_<n>.

namespace eval cbal {
  # The working window is narrower and earlier than make clock-spread's
  # targets (0.30 ns and 2.0 ns), for the estimate's error
  variable width 0.24
  variable latest 1.95
  # Targets that end the balance (the round is clean within them)
  variable spread_done 0.27
  variable latest_done 1.97
  variable reach 250.0
  variable moves_max 80
  variable pad_master sg13g2_buf_2
  variable pad_delay 0.075
  variable wire_delay 0.0001
  # A net that takes a moved subtree slows for all its sinks by about its
  # driver's resistance times the added load (the subtree's input and its
  # wire); a round adds at most this much to any net
  variable slowdown_max 0.02
  variable wire_cap 0.19
  variable drive {sg13g2_buf_1 4400 sg13g2_buf_2 2200 sg13g2_buf_4 1092 sg13g2_buf_8 546
    sg13g2_buf_16 273}
  variable input {sg13g2_buf_1 2.1 sg13g2_buf_2 2.5 sg13g2_buf_4 3.5 sg13g2_buf_8 8.0
    sg13g2_buf_16 15.9}
  variable ladder {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  variable slew_limit 0.200
  # Change of a buffer's delay with its input slew (the kit's slow-corner
  # tables of sg13g2_buf_8 and sg13g2_buf_16 give 0.26 to 0.39)
  variable slew_delay 0.3
  variable latency [dict create]
  variable count 0
}

# Runs body with the constraints' timing derates lifted
proc cbal::underated {body} {
  unset_timing_derate
  set code [catch {uplevel 1 $body} result]
  set channel [open $::env(DSC_SDC)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      eval $line
    }
  }
  close $channel
  return -code $code $result
}

# Latency of each core_clk register clock pin (ITerm name -> ns), SRAMs aside
proc cbal::measure {} {
  variable latency
  set latency [dict create]
  cbal::underated {
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} continue
      dict set latency [$inst getName]/[get_property $pin lib_pin_name] [get_property $pin arrival_max_rise]
    }
  }
  if {![dict size $latency]} {
    error "clock balance: no core_clk register found"
  }
  return $latency
}

proc cbal::range {} {
  variable latency
  set values [dict values $latency]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# True when the latencies are within the targets that end the balance
proc cbal::done {} {
  variable spread_done
  variable latest_done
  lassign [cbal::range] low high
  return [expr {$high - $low <= $spread_done && $high <= $latest_done}]
}

# How far latencies from low to high lie outside the targets that end the
# balance: the larger of the spread's and the latest latency's excess (ns,
# negative within them)
proc cbal::excess {low high} {
  variable spread_done
  variable latest_done
  return [expr {max($high - $low - $spread_done, $high - $latest_done)}]
}

proc cbal::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc cbal::is_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc cbal::input_net {inst} {
  if {[cbal::is_gate $inst]} {
    return [[$inst findITerm CLK] getNet]
  }
  return [[$inst findITerm A] getNet]
}

proc cbal::output_net {inst} {
  if {[cbal::is_gate $inst]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return [[$inst findITerm X] getNet]
}

# Cells from a net up to its clock port: the first is the net's driver
proc cbal::ancestors {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells $inst
    set net [cbal::input_net $inst]
  }
  return $cells
}

# A net's clock domain: its clock port and the nearest clock gate above it
proc cbal::domain {net} {
  set cells [cbal::ancestors $net]
  set gate free
  foreach inst $cells {
    if {[cbal::is_gate $inst]} {
      set gate [$inst getName]
      break
    }
  }
  set top [lindex $cells end]
  set port [[lindex [[cbal::input_net $top] getBTerms] 0] getName]
  return $port/$gate
}

proc cbal::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cbal::sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc cbal::arrival {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

proc cbal::slew {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] slew_max]
}

# Register latencies below a buffer: {min max}, or {} with none
proc cbal::subtree {inst} {
  variable latency
  variable below
  if {[dict exists $below $inst]} {
    return [dict get $below $inst]
  }
  set low {}
  set high {}
  set net [cbal::output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [cbal::sinks $net] {
      set name [$iterm getName]
      if {[dict exists $latency $name]} {
        set range [list [dict get $latency $name] [dict get $latency $name]]
      } elseif {[cbal::is_buffer [$iterm getInst]] || [cbal::is_gate [$iterm getInst]]} {
        set range [cbal::subtree [$iterm getInst]]
      } else {
        continue
      }
      if {![llength $range]} continue
      lassign $range child_low child_high
      set low [expr {$low eq "" ? $child_low : min($low, $child_low)}]
      set high [expr {$high eq "" ? $child_high : max($high, $child_high)}]
    }
  }
  set result [expr {$low eq "" ? {} : [list $low $high]}]
  dict set below $inst $result
  return $result
}

# The window [low, low + width] that leaves the fewest registers outside
proc cbal::window {} {
  variable latency
  variable width
  variable latest
  set values [lsort -real [dict values $latency]]
  lassign [cbal::range] first last
  set best_cost -1
  for {set low $first} {$low + $width <= $latest + 1e-9} {set low [expr {$low + 0.005}]} {
    set cost 0
    foreach value $values {
      if {$value < $low} {
        incr cost
      } elseif {$value > $low + $width} {
        incr cost 3
      }
    }
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set best_low $low
    }
  }
  if {$best_cost < 0} {
    # Every register is later than the latest window allows
    set best_low [expr {$latest - $width}]
  }
  return [list $best_low [expr {$best_low + $width}]]
}

# SRAM boxes, for the way between a moved buffer and its new net
proc cbal::blocked {x1 y1 x2 y2} {
  variable obstacles
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $high_x && $bx1 > $low_x && $by0 < $high_y && $by1 > $low_y} {
      return 1
    }
  }
  return 0
}

# One round's moves. Returns the number of changes.
proc cbal::balance {round} {
  variable latency
  variable below
  variable obstacles
  variable reach
  variable moves_max
  variable pad_master
  variable pad_delay
  variable wire_delay
  variable count
  variable slowdown_max
  variable wire_cap
  variable drive
  variable input
  variable slew_delay
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  cbal::measure
  lassign [cbal::range] first last
  lassign [cbal::window] low high
  puts [format "clock balance round %d: registers %d, latency %.3f to %.3f ns, window %.3f to %.3f ns" \
    $round [dict size $latency] $first $last $low $high]

  # Tree buffers of core_clk, with their depth from the port; taps (which
  # drive SRAM pins) and the root stay where they are
  set below [dict create]
  set buffers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![cbal::is_buffer $inst]} continue
    set cells [cbal::ancestors $net]
    set top_net [cbal::input_net [lindex $cells end]]
    if {[[lindex [$top_net getBTerms] 0] getName] ne "core_clk"} continue
    if {[string match *_tap_* [$inst getName]] || [string match *_root [$inst getName]]} continue
    if {![llength [cbal::subtree $inst]]} continue
    lappend buffers [list [llength $cells] $inst]
  }

  # Candidate nets by domain: {net driver-centre sinks arrival}
  set nets [dict create]
  set arrivals [dict create]
  cbal::underated {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![cbal::is_buffer $inst] || [string match *_tap_* [$inst getName]]} continue
      set sinks [cbal::sinks $net]
      # Points where a moved buffer may join the net: the driver and each
      # sink, with the clock's arrival and slew there
      set points [list [list {*}[cbal::centre $inst] [cbal::arrival $driver] [cbal::slew $driver]]]
      foreach iterm $sinks {
        lappend points [list {*}[cbal::centre [$iterm getInst]] [cbal::arrival $iterm] [cbal::slew $iterm]]
      }
      dict lappend nets [cbal::domain $net] [list $net $points [llength $sinks]]
    }
    foreach entry $buffers {
      set inst [lindex $entry 1]
      dict set arrivals $inst [list [cbal::arrival [$inst findITerm A]] [cbal::slew [$inst findITerm A]]]
    }
  }
  set fanout [dict create]
  dict for {domain entries} $nets {
    foreach entry $entries {
      dict set fanout [lindex $entry 0] [lindex $entry 2]
    }
  }

  # Top down: a subtree wholly outside the window moves; one that straddles
  # it is left to its children
  set shift [dict create]
  set added [dict create]
  set touched [dict create]
  set moves 0
  set pads 0
  foreach entry [lsort -integer -index 0 $buffers] {
    if {$moves + $pads >= $moves_max} break
    set inst [lindex $entry 1]
    # Shift already given by a moved ancestor
    set given 0.0
    foreach cell [cbal::ancestors [cbal::input_net $inst]] {
      if {[dict exists $shift $cell]} {
        set given [expr {$given + [dict get $shift $cell]}]
      }
    }
    lassign [cbal::subtree $inst] sub_low sub_high
    set sub_low [expr {$sub_low + $given}]
    set sub_high [expr {$sub_high + $given}]
    if {$sub_high > $high && $sub_low >= $low} {
      set need_low [expr {$low - $sub_low}]
      set need_high [expr {$high - $sub_high}]
    } elseif {$sub_low < $low && $sub_high <= $high} {
      set need_low [expr {$low - $sub_low}]
      set need_high [expr {$high - $sub_high}]
    } else {
      continue
    }
    # Aim 50 ps inside the window's near edge (or at its middle when it is
    # narrower): a short move keeps the estimate's error small
    set inside [expr {min(0.05, ($need_high - $need_low) / 2)}]
    if {$need_high < 0} {
      set aim [expr {$need_high - $inside}]
    } else {
      set aim [expr {$need_low + $inside}]
    }
    lassign [dict get $arrivals $inst] in_arrival in_slew
    set in_arrival [expr {$in_arrival + $given}]
    set parent [cbal::input_net $inst]
    set domain [cbal::domain $parent]
    lassign [cbal::centre $inst] x y

    set best {}
    set best_error {}
    set candidates {}
    if {[dict exists $nets $domain]} {
      set candidates [dict get $nets $domain]
    }
    foreach candidate $candidates {
      lassign $candidate net points sinks
      if {$net eq $parent || [dict get $fanout $net] >= 8} continue
      set distance -1
      foreach point $points {
        lassign $point px py point_arrival point_slew
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < 0 || $d < $distance} {
          set distance $d
          set nearest [list $px $py]
          set join_arrival $point_arrival
          set join_slew $point_slew
        }
      }
      set distance [expr {double($distance) / $dbu}]
      if {$distance > $reach || [cbal::blocked $x $y {*}$nearest]} continue
      # Not below the moved buffer itself; the net's own shift from a moved
      # ancestor counts
      set above [cbal::ancestors $net]
      if {[lsearch -exact $above $inst] >= 0} continue
      set net_given 0.0
      foreach cell $above {
        if {[dict exists $shift $cell]} {
          set net_given [expr {$net_given + [dict get $shift $cell]}]
        }
      }
      set driver_master [[[[$net getFirstOutput] getInst] getMaster] getName]
      if {![dict exists $drive $driver_master]} continue
      set load [expr {[dict get $input [[$inst getMaster] getName]] + $wire_cap * $distance}]
      set before [expr {[dict exists $added $net] ? [dict get $added $net] : 0.0}]
      set slowdown [expr {[dict get $drive $driver_master] * ($before + $load) * 1e-6}]
      if {$slowdown > $slowdown_max} continue
      # The moved buffer's own delay follows its input slew
      set moved [expr {$join_arrival + $net_given + $slowdown + $wire_delay * $distance - $in_arrival
        + $slew_delay * ($join_slew - $in_slew)}]
      if {$moved < $need_low || $moved > $need_high} continue
      set error [expr {abs($moved - $aim)}]
      if {$best_error eq "" || $error < $best_error} {
        set best_error $error
        set best [list $net $moved $distance $load]
      }
    }
    if {[llength $best]} {
      lassign $best net moved distance load
      dict set touched $parent 1
      dict set touched $net 1
      dict set added $net [expr {([dict exists $added $net] ? [dict get $added $net] : 0.0) + $load}]
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $net
      dict incr fanout $net
      dict incr fanout $parent -1
      dict set shift $inst $moved
      incr moves
      puts [format "clock balance: %s (registers %.3f to %.3f ns) from %s to %s, %.0f um, shift %+.3f ns" \
        [$inst getName] $sub_low $sub_high [$parent getName] [$net getName] $distance $moved]
      continue
    }
    # An early subtree without a later net in reach gets pad buffers
    if {$need_low > 0} {
      set stages [expr {int(ceil($need_low / $pad_delay))}]
      if {$stages < 1 || $stages > 3 || $stages * $pad_delay > $need_high} {
        puts [format "clock balance: %s (registers %.3f to %.3f ns) left, no move fits %+.3f to %+.3f ns" \
          [$inst getName] $sub_low $sub_high $need_low $need_high]
        continue
      }
      set master [[ord::get_db] findMaster $pad_master]
      set net $parent
      for {set stage 0} {$stage < $stages} {incr stage} {
        set name "cbal_${round}_$count"
        incr count
        set pad [odb::dbInst_create $block $master $name]
        set pad_net [odb::dbNet_create $block "${name}_net"]
        $pad_net setSigType CLOCK
        [$pad findITerm A] connect $net
        [$pad findITerm X] connect $pad_net
        lassign [eco::on_site $x $y] px py
        $pad setLocation $px $py
        $pad setPlacementStatus PLACED
        set net $pad_net
      }
      dict set touched $parent 1
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $net
      dict set shift $inst [expr {$stages * $pad_delay}]
      incr pads $stages
      puts [format "clock balance: %s (registers %.3f to %.3f ns) behind %d pad buffers" \
        [$inst getName] $sub_low $sub_high $stages]
      continue
    }
    puts [format "clock balance: %s (registers %.3f to %.3f ns) left, no earlier net in reach" \
      [$inst getName] $sub_low $sub_high]
  }
  set sized [cbal::size $low $high $touched]
  set pruned [cbal::prune]
  global_connect
  puts "clock balance round $round: $moves subtrees moved, $pads pad buffers, $sized buffers sized, $pruned buffers left without sinks removed"
  return [expr {$moves + $pads + $sized}]
}

# Tree buffers whose every child has moved away are removed with their
# nets, and their parents again where that leaves them without sinks
proc cbal::prune {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set empty {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [cbal::sinks $net]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![cbal::is_buffer [$driver getInst]]} continue
      lappend empty $net
    }
    if {![llength $empty]} break
    foreach net $empty {
      set inst [[$net getFirstOutput] getInst]
      puts "clock balance: [$inst getName] has no sinks left, removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

# Register clock pins below a buffer, or "touched" if a net below it was
# changed by a move of this round (its timing then lacks the new wires)
proc cbal::registers_below {inst touched} {
  variable latency
  set result {}
  set net [cbal::output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  if {[dict exists $touched $net]} {
    return touched
  }
  foreach iterm [cbal::sinks $net] {
    if {[dict exists $latency [$iterm getName]]} {
      lappend result $iterm
    } elseif {[cbal::is_buffer [$iterm getInst]] || [cbal::is_gate [$iterm getInst]]} {
      set below [cbal::registers_below [$iterm getInst] $touched]
      if {$below eq "touched"} {
        return touched
      }
      lappend result {*}$below
    }
  }
  return $result
}

# Latency range and worst slew of a set of register clock pins, timed now
proc cbal::timed {iterms} {
  set low {}
  set high {}
  set slew 0.0
  cbal::underated {
    foreach iterm $iterms {
      set pin [sta::find_pin [$iterm getName]]
      set value [get_property $pin arrival_max_rise]
      set low [expr {$low eq "" ? $value : min($low, $value)}]
      set high [expr {$high eq "" ? $value : max($high, $value)}]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return [list $low $high $slew]
}

# Occupied stretches of each row: bottom edge -> sorted {x0 x1 instance}
proc cbal::occupancy {} {
  set occupied [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y spans} $occupied {
    dict set occupied $y [lsort -integer -index 0 $spans]
  }
  return $occupied
}

# Where a buffer can take the given master without touching its neighbours
# in the row: its new lower-left corner, on a site of the row, as near its
# place as the gap allows, or {} if the gap is too narrow
proc cbal::room {inst master_name occupied} {
  set block [ord::get_db_block]
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set row_box {}
  foreach row [$block getRows] {
    set candidate [$row getBBox]
    if {[$candidate yMin] == [$box yMin] && [$candidate xMin] <= $x && [$candidate xMax] > $x} {
      set row_box $candidate
      set site [[$row getSite] getWidth]
      break
    }
  }
  if {![llength $row_box]} {
    return {}
  }
  set left [$row_box xMin]
  set right [$row_box xMax]
  foreach span [dict get $occupied [$box yMin]] {
    lassign $span s0 s1 other
    if {$other eq $inst} continue
    if {$s1 <= $x} {
      set left [expr {max($left, $s1)}]
    } elseif {$s0 >= [$box xMax]} {
      set right [expr {min($right, $s0)}]
    } else {
      # Another cell overlaps this one: no room
      return {}
    }
  }
  set origin [$row_box xMin]
  set want [expr {max($left, min($x, $right - $width))}]
  set want [expr {$origin + (($want - $origin + $site - 1) / $site) * $site}]
  if {$want + $width > $right} {
    return {}
  }
  return [list $want $y]
}

# Fine steps, timed exactly: a size change keeps the extracted wires. A
# buffer whose registers all lie after the window takes the next larger size,
# and one whose registers all lie before it the next smaller, where no move
# of this round touched its nets or those above it; a step is kept only if it
# brings the range nearer the window without leaving it on the other side
# and keeps the leaves' slew at the slow corner under 0.200 ns, and only if
# no register below the buffer's parent ends later (a larger size) or earlier
# (a smaller one) than the parent's range before the step. Bottom up, so that
# a leaf is judged before the buffers above it.
proc cbal::size {low high touched} {
  variable ladder
  variable slew_limit
  set block [ord::get_db_block]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![cbal::is_buffer $inst] || [lsearch -exact $ladder [[$inst getMaster] getName]] < 0} continue
    if {[string match *_tap_* [$inst getName]] || [string match *_root [$inst getName]]} continue
    set cells [cbal::ancestors $net]
    set top_net [cbal::input_net [lindex $cells end]]
    if {[[lindex [$top_net getBTerms] 0] getName] ne "core_clk"} continue
    set clear 1
    foreach cell $cells {
      if {[dict exists $touched [cbal::output_net $cell]] || [dict exists $touched [cbal::input_net $cell]]} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    # Only subtrees wholly outside the window on the round's measurement
    set range [cbal::subtree $inst]
    if {![llength $range]} continue
    lassign $range sub_low sub_high
    if {!(($sub_high > $high && $sub_low >= $low) || ($sub_low < $low && $sub_high <= $high))} continue
    set iterms [cbal::registers_below $inst $touched]
    if {$iterms eq "touched" || ![llength $iterms]} continue
    # A step changes the parent's load, so it is judged on the parent's
    # registers too
    set parent [[[cbal::input_net $inst] getFirstOutput] getInst]
    set family [cbal::registers_below $parent $touched]
    if {$family eq "touched"} continue
    lappend candidates [list [llength $cells] $inst $iterms $family]
  }
  set occupied [cbal::occupancy]
  set sized 0
  foreach entry [lsort -integer -decreasing -index 0 $candidates] {
    lassign $entry depth inst iterms family
    lassign [cbal::timed $iterms] sub_low sub_high
    lassign [cbal::timed $family] family_low family_high
    if {$sub_high > $high && $sub_low >= $low} {
      set step 1
    } elseif {$sub_low < $low && $sub_high <= $high} {
      set step -1
    } else {
      continue
    }
    set master [[$inst getMaster] getName]
    set index [expr {[lsearch -exact $ladder $master] + $step}]
    if {$index < 0 || $index >= [llength $ladder]} continue
    set next [lindex $ladder $index]
    # A size that does not fit between the neighbours would be moved by the
    # legalizer to the nearest free gap, possibly far off, while the step is
    # timed in place
    set place [cbal::room $inst $next $occupied]
    if {![llength $place]} continue
    set location [$inst getLocation]
    $inst swapMaster [[ord::get_db] findMaster $next]
    $inst setLocation {*}$place
    lassign [cbal::timed $iterms] new_low new_high new_slew
    lassign [cbal::timed $family] new_family_low new_family_high
    if {$step > 0} {
      set better [expr {$new_high < $sub_high && $new_low >= $low && $new_family_high <= $family_high}]
    } else {
      set better [expr {$new_low > $sub_low && $new_high <= $high && $new_slew <= $slew_limit
        && $new_family_low >= $family_low}]
    }
    if {!$better} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation {*}$location
      continue
    }
    set occupied [cbal::occupancy]
    puts [format "clock balance: %s %s -> %s, registers %.3f to %.3f ns now %.3f to %.3f ns" \
      [$inst getName] $master $next $sub_low $sub_high $new_low $new_high]
    incr sized
  }
  return $sized
}
