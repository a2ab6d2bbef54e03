# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# Read port and its clock on the north edge over the west column
set_io_pin_constraint -region top:[span [expr {0.02 * $width}] [expr {0.27 * $width}]] \
  -pin_names [get_ports m_axi_*]
set_io_pin_constraint -region top:[span [expr {0.27 * $width}] [expr {0.29 * $width}]] \
  -pin_names [get_ports {axi_clk axi_rst_n}]

# Command link on the west edge above the keep-out
set_io_pin_constraint -region left:[span [expr {0.35 * $height}] [expr {0.90 * $height}]] \
  -pin_names [get_ports cmd_*]

# Voxel stream on the east edge below the macros
set_io_pin_constraint -region right:[span [expr {0.05 * $height}] [expr {0.25 * $height}]] \
  -pin_names [get_ports vox_*]

# Core clock, reset and test ports on the south edge east of the keep-out
set_io_pin_constraint -region bottom:[span [expr {0.24 * $width}] [expr {0.40 * $width}]] \
  -pin_names [get_ports {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}]
