# ECO round 1 of the 133.3 MHz revision: setup and hold repair at 7.5 ns
#
# The round starts from the routed 128 MHz database and changes only cell sizes,
# buffers and the places of new or resized cells. Unchanged cells stay locked,
# and only the nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/route_eco.tcl
load_design eco_start.odb eco_start.sdc

set ::env(CORE_PERIOD) 7.5
set ::clock_tree_built 1
read_sdc $::env(DSC_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
eco::extract $::env(RESULTS_DIR)/eco_before.spef
eco::report "before round 1"

# Repairs
remove_fillers
eco::snapshot
log_cmd global_route -start_incremental

# The resizer estimates the nets it changes and ignores the extracted ones, so
# it works on global-route parasitics. Buffer removal is left out, because it
# leaves long unbuffered wires behind (R04: 558 slew misses on global-route
# parasitics after the flow's last repair).
log_cmd estimate_parasitics -global_routing

log_cmd repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_buffer_removal -verbose
log_cmd repair_timing -hold -hold_margin 0.03 -verbose

eco::legalize
eco::destroy_wires
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing
eco::route $::env(REPORTS_DIR)/eco_drc.rpt

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

eco::extract $::env(RESULTS_DIR)/eco_after.spef
eco::report "after round 1"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
