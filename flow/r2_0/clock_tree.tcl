# Clock trees of release 2.0
#
# Each clock is built from its port by this script, not by the tree builder
# (Ilmenite-DSC specification, section Physical design of release 2.0, Clock
# tree). The sinks and clock gates are found by query from the port's net:
# register and macro clock pins on it are sinks, and a cell with a GCLK output
# is a clock gate, whose own registers are found on its output net.
#
# The tree has equal depth: every register is reached through the same number
# of cells. It is built from the sinks up. The nodes of one height are grouped
# by recursive bisection along the wider side of their box into groups of at
# most the height's fanout, and each group gets a buffer at its centre, one
# height up. A clock gate is a node of height d + 2: its own registers get a
# subtree of d levels under one buffer beside the gate (the gate, a drive-1
# cell, drives that buffer alone), and the gate joins the main tree where free
# subtrees of that height are grouped. An SRAM's clock pins get a tap buffer
# beside the macro that joins the tree at a given height, so that they are
# clocked a fixed number of levels before the registers. The last node is
# driven by a root buffer beside the port.
#
# Names: ctree_<clock>_h<height>_<n> (buffers), the same with _net (their
# nets); ctree_<clock>_gate_<n> (the buffer under a gate); ctree_<clock>_tap_<n>
# (an SRAM's tap); ctree_<clock>_root.

namespace eval ctree {
  # Fanout of a buffer by height (the last entry serves the heights above)
  variable fanout {8 8 8 8}
  # Buffer by height, and the load in pF that keeps its stage near 0.2 ns at
  # the slow corner (scripts/clock_tree_sizes.py)
  variable masters {sg13g2_buf_8 sg13g2_buf_16}
  variable max_load {0.110 0.220}
  # Clock wire capacitance at the slow corner (Metal3 to Metal5), pF/um, and
  # the input capacitance of a register's or gate's clock pin, pF
  variable wire_cap 0.00019
  variable pin_cap 0.003
  variable tap_master sg13g2_buf_8
  variable root_master sg13g2_buf_16
  variable built {}
  # A wire that an SRAM blocks is estimated round the SRAM's nearer side
  # (release 2.0.1, run record R24); obstacles holds the SRAM boxes.
  # CTREE_DETOURS=0 estimates every wire straight, as release 2.0 did.
  variable detours [expr {![info exists ::env(CTREE_DETOURS)] || $::env(CTREE_DETOURS)}]
  variable obstacles {}
  # CTREE_CHAIN_SPREAD=1 spreads chains of single buffers along their wires
  # (trial F of run R27); off by default, so the tree is R27's.
  variable spread [expr {[info exists ::env(CTREE_CHAIN_SPREAD)] && $::env(CTREE_CHAIN_SPREAD)}]
}

# Manhattan distance between two points, with the way round an SRAM that
# lies across the box of the two points from one side of it to the other
# (the largest such detour; SRAMs of one column share it)
proc ctree::distance {x1 y1 x2 y2} {
  variable obstacles
  set length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  set detour 0
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $low_x && $bx1 >= $high_x && $by0 > $low_y && $by1 < $high_y} {
      set detour [expr {max($detour, 2 * min($low_x - $bx0, $bx1 - $high_x))}]
    }
    if {$by0 <= $low_y && $by1 >= $high_y && $bx0 > $low_x && $bx1 < $high_x} {
      set detour [expr {max($detour, 2 * min($low_y - $by0, $by1 - $high_y))}]
    }
  }
  return [expr {$length + $detour}]
}

proc ctree::fanout_at {height} {
  variable fanout
  set index [expr {min($height, [llength $fanout]) - 1}]
  return [lindex $fanout $index]
}

proc ctree::master_at {height} {
  variable masters
  set index [expr {min($height, [llength $masters]) - 1}]
  return [lindex $masters $index]
}

# A node: {kind x y height object}; kind is pin (an ITerm), buffer or gate
# (an Inst whose input is to be joined), object the ITerm or the Inst.
proc ctree::node {kind x y height object} {
  return [list $kind $x $y $height $object]
}

proc ctree::pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most size nodes, by recursive bisection along the wider side.
# Ties are broken by the other coordinate and then by the node's order, so the
# result depends only on the places.
proc ctree::partition {nodes groups} {
  if {$groups <= 1 || [llength $nodes] <= 1} {
    return [list $nodes]
  }
  set xs {}
  set ys {}
  foreach node $nodes {
    lappend xs [lindex $node 1]
    lappend ys [lindex $node 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
    set first 1
    set second 2
  } else {
    set first 2
    set second 1
  }
  set indexed {}
  set i 0
  foreach node $nodes {
    lappend indexed [list [lindex $node $first] [lindex $node $second] $i $node]
    incr i
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $indexed]]]
  set low_groups [expr {$groups / 2}]
  set split [expr {int(round(double([llength $nodes]) * $low_groups / $groups))}]
  set low {}
  set high {}
  foreach entry [lrange $sorted 0 [expr {$split - 1}]] {
    lappend low [lindex $entry 3]
  }
  foreach entry [lrange $sorted $split end] {
    lappend high [lindex $entry 3]
  }
  return [concat [ctree::partition $low $low_groups] [ctree::partition $high [expr {$groups - $low_groups}]]]
}

# Load of a buffer at the centre of a group: its children's inputs and a star
# of wires from the centre, shortened by a fifth for shared segments
proc ctree::load {group height} {
  variable wire_cap
  variable pin_cap
  variable detours
  lassign [ctree::centre $group] x y
  set length 0
  set pins 0.0
  foreach node $group {
    lassign $node kind nx ny node_height
    if {$detours} {
      set length [expr {$length + [ctree::distance $nx $ny $x $y]}]
    } else {
      set length [expr {$length + abs($nx - $x) + abs($ny - $y)}]
    }
    if {$kind eq "buffer"} {
      set master [[lindex $node 4] getMaster]
      set pins [expr {$pins + [ctree::input_cap [$master getName]]}]
    } else {
      set pins [expr {$pins + $pin_cap}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$pins + 0.8 * $wire_cap * $length / $dbu}]
}

proc ctree::input_cap {master} {
  return [dict get {sg13g2_buf_1 0.0021 sg13g2_buf_2 0.0025 sg13g2_buf_4 0.0035 sg13g2_buf_8 0.0080
    sg13g2_buf_16 0.0159} $master]
}

proc ctree::max_load_at {height} {
  variable max_load
  set index [expr {min($height, [llength $max_load]) - 1}]
  return [lindex $max_load $index]
}

# Groups by count, each split again while its load is over the height's limit
proc ctree::groups {nodes height} {
  set size [ctree::fanout_at $height]
  set result {}
  foreach group [ctree::partition $nodes [expr {([llength $nodes] + $size - 1) / $size}]] {
    lappend result {*}[ctree::split_heavy $group $height]
  }
  return $result
}

proc ctree::split_heavy {group height} {
  if {[llength $group] < 2 || [ctree::load $group $height] <= [ctree::max_load_at $height]} {
    return [list $group]
  }
  set result {}
  foreach half [ctree::partition $group 2] {
    lappend result {*}[ctree::split_heavy $half $height]
  }
  return $result
}

proc ctree::on_site {x y} {
  set block [ord::get_db_block]
  set best ""
  set distance -1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set gap [expr {abs([$box yMin] - $y)}]
    if {$distance < 0 || $gap < $distance} {
      set distance $gap
      set site [[$row getSite] getWidth]
      set best [list [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin]]
    }
  }
  if {$best eq ""} {
    return [list $x $y]
  }
  return $best
}

# A buffer driving the given nodes, placed at (x, y), named name
proc ctree::buffer {name master_name x y children} {
  variable built
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach child $children {
    lassign $child kind cx cy height object
    switch $kind {
      pin {
        $object disconnect
        $object connect $net
      }
      buffer {
        [$object findITerm A] connect $net
      }
      gate {
        [$object findITerm CLK] connect $net
      }
    }
  }
  lassign [ctree::on_site $x $y] px py
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  lappend built $inst
  return $inst
}

# The point that gives the least Manhattan wire to all the nodes: the median
# x and the median y (the lower one of an even count)
proc ctree::median {nodes} {
  set xs {}
  set ys {}
  foreach node $nodes {
    lappend xs [lindex $node 1]
    lappend ys [lindex $node 2]
  }
  set middle [expr {([llength $nodes] - 1) / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

proc ctree::centre {nodes} {
  set x 0
  set y 0
  foreach node $nodes {
    incr x [lindex $node 1]
    incr y [lindex $node 2]
  }
  set count [llength $nodes]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Builds a tree over nodes of height 0 and pending nodes of greater heights,
# until one node is left of at least the given height. The top node is driven
# by a buffer at (top_x, top_y) if given, else at the centre of its children.
proc ctree::build {prefix nodes pending {top_xy ""} {top_master ""} {min_height 1} {anchor ""}} {
  set height 0
  set current $nodes
  set counter 0
  while {1} {
    # Pending nodes of this height join
    set waiting {}
    foreach node $pending {
      if {[lindex $node 3] == $height} {
        lappend current $node
      } else {
        lappend waiting $node
      }
    }
    set pending $waiting
    if {[llength $current] == 1 && [llength $pending] == 0 && $height >= $min_height} {
      return [lindex $current 0]
    }
    if {$height >= 16} {
      error "clock tree $prefix: no single top node after 16 heights"
    }
    set grouped [ctree::groups $current [expr {$height + 1}]]
    if {[llength $current] > 1 && [llength $grouped] >= [llength $current]} {
      # No two nodes of this height fit one buffer's load, so splitting by load
      # would add a buffer to every node at every height without end. The
      # height is grouped by count alone, and its buffers take the heavier load.
      set size [ctree::fanout_at [expr {$height + 1}]]
      set grouped [ctree::partition $current [expr {([llength $current] + $size - 1) / $size}]]
      puts "clock tree $prefix: height [expr {$height + 1}] grouped by count alone, [llength $current] nodes in [llength $grouped] groups"
    }
    set next {}
    set last [expr {[llength $grouped] == 1 && [llength $pending] == 0 && $height + 1 >= $min_height}]
    foreach group $grouped {
      if {$last && $top_xy ne ""} {
        lassign $top_xy x y
      } elseif {$last && $anchor ne ""} {
        lassign [ctree::median [concat $group [list [list anchor {*}$anchor]]]] x y
      } else {
        lassign [ctree::centre $group] x y
      }
      set master [ctree::master_at [expr {$height + 1}]]
      if {$last && $top_master ne ""} {
        set master $top_master
      }
      set name [format "%s_h%d_%d" $prefix [expr {$height + 1}] $counter]
      incr counter
      set inst [ctree::buffer $name $master $x $y $group]
      lassign [$inst getLocation] bx by
      lappend next [ctree::node buffer $bx $by [expr {$height + 1}] $inst]
    }
    set current $next
    incr height
  }
}

# A buffer that drives one other buffer alone stands where its child is, so
# a chain of them leaves the whole wire from the chain's parent to its last
# child on the parent. Each chain is spread evenly along that wire instead,
# the first bend in x, so that its buffers repeat the wire.
proc ctree::spread_chains {built} {
  set moved 0
  foreach inst $built {
    set out [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    # A chain starts below a buffer that drives more than one load
    if {[llength $loads] < 2} continue
    foreach load $loads {
      set chain {}
      set member [$load getInst]
      while {[string match ctree_* [$member getName]] && [$member findITerm X] ne "NULL"} {
        set below {}
        foreach iterm [[[$member findITerm X] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend below $iterm
          }
        }
        if {[llength $below] != 1 || [[[lindex $below 0] getInst] findITerm X] eq "NULL"} break
        lappend chain $member
        set member [[lindex $below 0] getInst]
      }
      if {![llength $chain]} continue
      lassign [$inst getLocation] x0 y0
      lassign [$member getLocation] x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set steps [expr {[llength $chain] + 1}]
      set index 1
      foreach buffer $chain {
        set along [expr {$length * $index / $steps}]
        if {$along <= abs($x1 - $x0)} {
          set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
          set y $y0
        } else {
          set x $x1
          set rest [expr {$along - abs($x1 - $x0)}]
          set y [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]
        }
        lassign [ctree::on_site $x $y] px py
        $buffer setLocation $px $py
        incr moved
        incr index
      }
    }
  }
  return $moved
}

# The tree of one clock, from its port. tap_height is the height at which an
# SRAM's tap joins the tree.
proc ctree::build_clock {clock tap_height} {
  variable tap_master
  variable root_master
  variable built
  set built {}
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "no port $clock"
  }
  set net [$bterm getNet]
  $net setSigType CLOCK
  variable detours
  variable obstacles
  set obstacles {}
  if {$detours} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK"} continue
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "clock tree $clock: wires estimated round [llength $obstacles] SRAMs"
  }

  # Sinks and gates by query
  set registers {}
  set gates {}
  set macros [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      lappend gates $inst
    } elseif {[$master getType] eq "BLOCK"} {
      dict lappend macros [$inst getName] $iterm
    } else {
      lappend registers $iterm
    }
  }

  set pending {}
  # Gated subtrees
  set gate_index 0
  set gated 0
  foreach gate [lsort -command ctree::by_name $gates] {
    set out [[$gate findITerm GCLK] getNet]
    $out setSigType CLOCK
    set sinks {}
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
        error "clock gate [[$iterm getInst] getName] behind clock gate [$gate getName]"
      }
      lassign [ctree::pin_xy $iterm] x y
      lappend sinks [ctree::node pin $x $y 0 $iterm]
    }
    incr gated [llength $sinks]
    lassign [$gate getLocation] gx gy
    set prefix [format "ctree_%s_gate_%d" $clock $gate_index]
    set top [ctree::build $prefix $sinks {} [list $gx $gy] sg13g2_buf_8]
    # The gate drives its top buffer alone
    set top_inst [lindex $top 4]
    set top_net [[$top_inst findITerm A] getNet]
    if {$top_net ne "NULL"} {
      error "top buffer of [$gate getName] is already joined"
    }
    [$top_inst findITerm A] connect $out
    [$gate findITerm CLK] disconnect
    lappend pending [ctree::node gate $gx $gy [expr {[lindex $top 3] + 1}] $gate]
    incr gate_index
  }

  # SRAM taps
  set tap_index 0
  dict for {name iterms} $macros {
    lassign [ctree::pin_xy [lindex $iterms 0]] x y
    set box [[lindex $iterms 0] getBBox]
    set tx [expr {([$box xMin] + [$box xMax]) / 2}]
    set ty [$box yMin]
    set children {}
    foreach iterm $iterms {
      lappend children [ctree::node pin $tx $ty 0 $iterm]
    }
    set inst [ctree::buffer [format "ctree_%s_tap_%d" $clock $tap_index] $tap_master $tx $ty $children]
    lassign [$inst getLocation] bx by
    lappend pending [ctree::node buffer $bx $by $tap_height $inst]
    incr tap_index
  }

  # Free registers and the rest, up to one node
  set nodes {}
  foreach iterm $registers {
    lassign [ctree::pin_xy $iterm] x y
    lappend nodes [ctree::node pin $x $y 0 $iterm]
  }
  # Root beside the port. The top buffer goes to the median of the root and
  # its children, which gives the least wire on the two top stages.
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set core [$block getCoreArea]
  set px [expr {max([$core xMin], min([$core xMax] - 20000, $px))}]
  set py [expr {max([$core yMin], min([$core yMax] - 4000, $py))}]
  set top [ctree::build "ctree_$clock" $nodes $pending "" "" 1 [list $px $py]]
  set root [ctree::buffer "ctree_${clock}_root" $root_master $px $py [list $top]]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $root} {
      error "[$iterm getName] left on the port net of $clock"
    }
  }
  [$root findITerm A] connect $net
  set moved 0
  variable spread
  if {$spread} {
    lappend built $root
    set moved [ctree::spread_chains $built]
    set built [lrange $built 0 end-1]
  }
  puts [format "clock tree %s: %d registers (%d behind %d gates), %d macros, %d cells, height %d, %d chain buffers spread" \
    $clock [expr {[llength $registers] + $gated}] $gated [llength $gates] [dict size $macros] \
    [expr {[llength $built] + 1}] [expr {[lindex $top 3] + 1}] $moved]
  return $built
}

proc ctree::by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}
