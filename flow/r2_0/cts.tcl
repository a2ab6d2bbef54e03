# Clock trees and timing repair of release 2.0, in a flow session of its own
# (make r2_0-cts). Reads 3_place.odb, writes 4_1_cts.odb and 4_cts.sdc.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_place.odb 3_place.sdc
source $::env(R2_0_DIR)/clock_tree.tcl

# Clock wires are estimated on Metal4, the layer of the trunk, until routing.
set_wire_rc -clock -layer Metal4

# The trees. An SRAM's tap joins core_clk's tree at height 4, three levels
# before the registers' leaves (specification, section Clock tree: SRAM taps).
set trees {}
foreach {clock tap_height} {core_clk 4 axi_clk 4} {
  lappend trees {*}[ctree::build_clock $clock $tap_height]
}
global_connect

# Legalized with the rest of the cells; the tree's cells move the least
log_cmd detailed_placement
check_placement -verbose

# Port delays follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(DSC_SDC)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -placement
source $::env(R2_0_DIR)/clock_report.tcl
clock_report::latency "after the tree"

# Setup and hold at both corners
repair_timing_helper
log_cmd detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
clock_report::latency "after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
