# Decap cells of release 2.0, before detailed routing (PRE_DETAIL_ROUTE_TCL)
#
# Decaps fill the free row area that is left after a reserve (Ilmenite-DSC
# specification, section Physical design of release 2.0, Decap cells):
# - none in the window sandwiches and within 20 um of them: the channels beside
#   and between the SRAMs carry the SRAM inputs' hold buffers and the tap logic;
# - in every 100 um by 100 um bin, a share of the bin's row area stays free
#   (DECAP_RESERVE, a fraction) for the route stage's repair, the timing rounds
#   and a change that uses the spare cells.
# They are inserted LOCKED, so that every later legalization leaves them where
# they are and the timing rounds' start, which removes unlocked filler cells,
# keeps them. Names: decap_<n>.

namespace eval decap {
  variable masters {sg13g2_decap_8 sg13g2_decap_4}
  variable bin 100.0
  variable margin 20.0
  variable reserve $::env(DECAP_RESERVE)
}

proc decap::insert {} {
  variable masters
  variable bin
  variable margin
  variable reserve
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set bin_size [expr {int($bin * $dbu)}]
  set core [$block getCoreArea]

  # Window sandwiches with their margin
  set windows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set window [lindex [split [$inst getName] .] 0]
    set box [$inst getBBox]
    if {[dict exists $windows $window]} {
      lassign [dict get $windows $window] x0 y0 x1 y1
      dict set windows $window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set windows $window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set keepouts {}
  set grow [expr {int($margin * $dbu)}]
  dict for {window box} $windows {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  }

  # Occupied intervals of each row, and the bins' row area and used area
  set rows [$block getRows]
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set row_area [dict create]
  set used_area [dict create]
  foreach row $rows {
    set box [$row getBBox]
    set height [$box dy]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin_size + 1) * $bin_size}]} {
      set end [expr {min([$box xMax], ($x / $bin_size + 1) * $bin_size)}]
      set key [list [expr {$x / $bin_size}] [expr {[$box yMin] / $bin_size}]]
      dict incr row_area $key [expr {($end - $x) * $height}]
    }
    if {![dict exists $occupied [$box yMin]]} continue
    foreach span [dict get $occupied [$box yMin]] {
      lassign $span x0 x1
      set x0 [expr {max($x0, [$box xMin])}]
      set x1 [expr {min($x1, [$box xMax])}]
      for {set x $x0} {$x < $x1} {set x [expr {($x / $bin_size + 1) * $bin_size}]} {
        set end [expr {min($x1, ($x / $bin_size + 1) * $bin_size)}]
        set key [list [expr {$x / $bin_size}] [expr {[$box yMin] / $bin_size}]]
        dict incr used_area $key [expr {($end - $x) * $height}]
      }
    }
  }
  # Each bin's decap budget
  set budget [dict create]
  dict for {key area} $row_area {
    set used [expr {[dict exists $used_area $key] ? [dict get $used_area $key] : 0}]
    dict set budget $key [expr {int($area - $used - $reserve * $area)}]
  }

  # Gaps of each row, filled from the west with the largest decap that fits
  set smallest [tcl::mathfunc::min {*}[lmap name $masters {
    expr {[[$db findMaster $name] getWidth] * [[$db findMaster $name] getHeight]}}]]
  set count 0
  set cap_area 0
  set by_master [dict create]
  foreach row $rows {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set orient [$row getOrient]
    # Cells of this row piece only: rows that the macros cut share their y
    set spans {}
    if {[dict exists $occupied $y]} {
      foreach span [lsort -integer -index 0 [dict get $occupied $y]] {
        lassign $span s0 s1
        if {$s1 <= [$box xMin] || $s0 >= [$box xMax]} continue
        lappend spans [list [expr {max($s0, [$box xMin])}] [expr {min($s1, [$box xMax])}]]
      }
    }
    lappend spans [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach span $spans {
      lassign $span s0 s1
      # Fill [x, s0)
      while {$x < $s0} {
        set placed 0
        foreach name $masters {
          set master [$db findMaster $name]
          set width [$master getWidth]
          if {$x + $width > $s0} continue
          set key [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]]
          set area [expr {$width * [$master getHeight]}]
          if {[dict get $budget $key] < $area} continue
          # Outside the sandwiches
          set blocked 0
          foreach keepout $keepouts {
            lassign $keepout k0 l0 k1 l1
            if {$x + $width > $k0 && $x < $k1 && $y + [$box dy] > $l0 && $y < $l1} {
              set blocked 1
              break
            }
          }
          if {$blocked} continue
          set inst [odb::dbInst_create $block $master "decap_$count"]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus LOCKED
          dict incr budget $key [expr {-$area}]
          dict incr by_master $name
          incr cap_area $area
          incr count
          set x [expr {$x + $width}]
          set placed 1
          break
        }
        if {!$placed} {
          # Past a bin whose budget is spent, in whole sites
          set key [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]]
          if {[dict get $budget $key] < $smallest} {
            set next [expr {($x / $bin_size + 1) * $bin_size}]
            set x [expr {$x + max(1, ($next - $x + $site - 1) / $site) * $site}]
          } else {
            set x [expr {$x + $site}]
          }
        }
      }
      set x [expr {max($x, $s1)}]
    }
  }
  global_connect
  puts [format "decap cells: %d (%s), %.0f um2, reserve %.2f of each bin's row area" \
    $count [join [lmap {name n} $by_master {string cat $name " " $n}] ", "] \
    [expr {double($cap_area) / $dbu / $dbu}] $reserve]
}

decap::insert
