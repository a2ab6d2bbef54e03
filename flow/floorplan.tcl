# Keep-out and scan flops, after the floorplan is initialized

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Keep-out
# The south-west corner, a fifth of the die wide and a quarter high, is left to the
# process monitor and its analog routing: no cells, no wires, no power grid.
set keepout_ux [expr {[$die xMax] / 5}]
set keepout_uy [expr {[$die yMax] / 4}]
odb::dbBlockage_create $block [$die xMin] [$die yMin] $keepout_ux $keepout_uy

foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq "TopMetal2"} continue
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $keepout_ux $keepout_uy
}

# Rows that reach into the keep-out restart at its east edge, so that no Metal1
# rail is drawn there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_uy || [$box xMin] >= $keepout_ux} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin_x [$box xMin]
  set first_site [expr {($keepout_ux - $origin_x + $site_width - 1) / $site_width}]
  set x [expr {$origin_x + $first_site * $site_width}]
  set count [expr {[$row getSiteCount] - $first_site}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $site_width
  }
}

# Scan flops
# The swap must come before the power grid: scan_replace fails on a database that
# already has one.
source $::env(FLOW_DIR)/scan_replace.tcl
