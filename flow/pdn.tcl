# Power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps carry the block's pins, one VDD and one VSS every 100.8 um. The
# chip's TopMetal2 straps are expected to cross them every 151.2 um, and those
# crossings are the feed points for the 3% static drop limit on each rail.
# TopMetal2 itself is left empty for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.8 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4, VDD! in the lower third of the macro
# and VDDARRAY! above it. Metal5 straps at a 20 um pitch cross both bands at least
# twice for each net and join the TopMetal1 straps above. Metal5 carries no straps
# over the logic: they would run parallel to the Metal1 rails without joining them,
# and pdngen stalls on their clashes with the rail via stacks.
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -grid_over_boundary \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
