# Spare cells of release 2.0
#
# A group of spare gates and one spare scan flop stands at each point of a
# grid over the standard-cell rows, for a later metal-only change (Ilmenite-DSC
# specification, section Physical design of release 2.0, Spare cells). Every
# spare input is tied low by a tie cell of its group, at most eight inputs a
# tie; outputs are left open. The spare flop's clock, data, scan and reset pins
# are tied low too: it hangs on no clock tree. The cells are marked dont_touch,
# so that repair and resizing leave them alone, and are found by their names:
#
#   spare_<column>_<row>_<kind>_<k>     spare cell, e.g. spare_c03_r05_nand2_2_0
#   spare_<column>_<row>_tie_<k>        its group's tie cells
#
# Sourced after global placement; detailed placement legalizes them with the rest.

namespace eval spare {
  variable prefix $::env(SPARE_PREFIX)
  # kind: master and count in each group
  variable kinds {
    sg13g2_inv_2 2
    sg13g2_nand2_2 2
    sg13g2_nor2_2 2
    sg13g2_a21oi_2 1
    sg13g2_o21ai_1 1
    sg13g2_mux2_2 1
    sg13g2_xor2_1 1
    sg13g2_buf_4 1
    sg13g2_sdfrbpq_1 1
  }
  variable columns 10
  variable rows 7
  variable tie_master sg13g2_tielo
  variable tie_fanout 8
}

# The row that holds a point, or NULL
proc spare::row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

proc spare::insert {} {
  variable prefix
  variable kinds
  variable columns
  variable rows
  variable tie_master
  variable tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set tie [$db findMaster $tie_master]
  foreach mterm [$tie getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_port [$mterm getName]
    }
  }
  set groups 0
  set cells 0
  set spares {}
  set tie_nets {}
  set skipped {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row_index 0} {$row_index < $rows} {incr row_index} {
      set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + int(($row_index + 0.5) * [$core dy] / $rows)}]
      set group [format "%sc%02d_r%02d" $prefix $column $row_index]
      set row [spare::row_at $x $y]
      if {$row eq "NULL"} {
        lappend skipped $group
        continue
      }
      set row_y [[$row getBBox] yMin]
      set site [[$row getSite] getWidth]
      set at [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]

      # The group's cells side by side along the row, from the grid point
      set inputs {}
      foreach {name count} $kinds {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
          error "no master $name"
        }
        set kind [string map {sg13g2_ ""} $name]
        for {set k 0} {$k < $count} {incr k} {
          set inst [odb::dbInst_create $block $master "${group}_${kind}_$k"]
          $inst setLocation $at $row_y
          $inst setPlacementStatus PLACED
          lappend spares $inst
          set at [expr {$at + [$master getWidth]}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              lappend inputs $iterm
            }
          }
          incr cells
        }
      }
      # Tie cells, each for at most tie_fanout inputs
      set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
      for {set k 0} {$k < $ties} {incr k} {
        set inst [odb::dbInst_create $block $tie "${group}_tie_$k"]
        $inst setLocation $at $row_y
        $inst setPlacementStatus PLACED
        lappend spares $inst
        set at [expr {$at + [$tie getWidth]}]
        set net [odb::dbNet_create $block "${group}_tie_${k}_net"]
        [$inst findITerm $tie_port] connect $net
        foreach iterm [lrange $inputs [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
          $iterm connect $net
        }
        lappend tie_nets $net
        incr cells
      }
      incr groups
    }
  }
  global_connect

  # Marked once connected: odb refuses to connect a dont_touch cell's pins.
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  puts "spare cells: $groups groups, $cells cells (tie cells included); grid points off the rows: [llength $skipped] ([join $skipped {, }])"
}

spare::insert
