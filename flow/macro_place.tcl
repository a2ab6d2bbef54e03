# Window SRAMs in the north-east corner

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Each window's macros, in bank order
set windows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
  set window [lindex [split [$inst getName] .] 0]
  dict lappend windows $window [$inst getName]
}
if {[dict size $windows] != 2} {
  error "expected the SRAMs of two windows, found [dict keys $windows]"
}
dict for {window names} $windows {
  if {[llength $names] != 4} {
    error "window $window has [llength $names] SRAMs, not 4"
  }
}

set master [[$block findInst [lindex [dict get $windows [lindex [dict keys $windows] 0]] 0]] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Sandwiches
# Each window is a row of two macros facing down (R0) over a row of two facing up
# (MX), with the channel between them holding its tap registers and interpolator.
# The two windows stand back to back, flush with the north and east core edges.
set channel [expr {round(210.0 * $dbu)}]
set column_gap [expr {round(60.0 * $dbu)}]
set back_gap [expr {round(5.0 * $dbu)}]

set east_x [expr {[$core xMax] - $width}]
set west_x [expr {$east_x - $column_gap - $width}]
set top_y [expr {[$core yMax] - $height}]

proc place_row {names x_list y orient} {
  foreach name $names x $x_list {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

set y $top_y
foreach window [lsort [dict keys $windows]] {
  set banks [lsort -dictionary [dict get $windows $window]]
  place_row [lrange $banks 0 1] [list $west_x $east_x] $y R0
  set y [expr {$y - $channel - $height}]
  place_row [lrange $banks 2 3] [list $west_x $east_x] $y MX
  set y [expr {$y - $back_gap - $height}]
}

# Halos
# Rows stop 18 um short of the pin edges and 10 um short of the sides.
cut_rows -halo_width_x 10 -halo_width_y 18
