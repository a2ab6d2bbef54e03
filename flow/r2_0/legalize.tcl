# Legalization of the cells that a repair round adds or changes
#
# On release 1.0's route stage the detailed placer, run with the unchanged
# cells locked after the round's resizer, gave other places from one process
# to the next (run R21), so a round's cells are placed here instead. Each cell that is new,
# resized or moved since eco::snapshot goes, in the order of its name, to the
# free stretch of row nearest its place that is wide enough, within six rows
# up or down; every other cell stays where it is.

namespace eval legal {
  variable reach_rows 6
}

proc legal::changed {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED}} continue
    set name [$inst getName]
    if {![dict exists $eco::insts $name]
        || [dict get $eco::insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return [lsort -command legal::by_name $changed]
}

proc legal::by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc legal::place {} {
  variable reach_rows
  set block [ord::get_db_block]
  set moving [legal::changed]
  set skip [dict create]
  foreach inst $moving {
    dict set skip $inst 1
  }

  # Occupied stretches of each row piece
  set rows {}
  foreach row [$block getRows] {
    lappend rows $row
  }
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $skip $inst] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {y spans} $occupied {
    dict set occupied $y [lsort -integer -index 0 $spans]
  }

  set moved 0
  set longest 0
  foreach inst $moving {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set row_y [$box yMin]
      set height [$box dy]
      if {abs($row_y - $y) > $reach_rows * $height} continue
      set site [[$row getSite] getWidth]
      set origin [$box xMin]
      set spans {}
      if {[dict exists $occupied $row_y]} {
        set spans [dict get $occupied $row_y]
      }
      # Gaps of this piece, and the nearest legal x in each
      set start $origin
      foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
        lassign $span s0 s1
        if {$s1 <= $origin} continue
        set end [expr {min($s0, [$box xMax])}]
        if {$end - $start >= $width} {
          set want [expr {max($start, min($x, $end - $width))}]
          set want [expr {$origin + (($want - $origin + $site - 1) / $site) * $site}]
          if {$want + $width > $end} {
            set want [expr {$origin + (($end - $width - $origin) / $site) * $site}]
          }
          if {$want >= $start} {
            set distance [expr {abs($want - $x) + abs($row_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $want $row_y [$row getOrient]]
            }
          }
        }
        set start [expr {max($start, $s1)}]
        if {$start >= [$box xMax]} break
      }
    }
    if {$best eq ""} {
      error "legalize: no free site within $reach_rows rows of [$inst getName]"
    }
    lassign $best distance px py orient
    $inst setOrient $orient
    $inst setLocation $px $py
    dict lappend occupied $py [list $px [expr {$px + $width}]]
    dict set occupied $py [lsort -integer -index 0 [dict get $occupied $py]]
    incr moved
    set longest [expr {max($longest, $distance)}]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "legalized %d changed cells, farthest %.1f um" $moved [expr {double($longest) / $dbu}]]
  check_placement -verbose
  eco::count_changes
}
