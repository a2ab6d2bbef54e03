# Repair on extracted parasitics after detailed routing
#
# The flow's last repairs see global-route estimates only, and the first routed
# database (R04) read 0.9 ns worse in setup once extracted, with slew, capacitance
# and a few hold misses on top. This stage extracts the routed database as
# sign-off does, repairs it, reroutes only the nets whose pins changed, and writes
# the result as 6_1_fill.odb for the flow's final report and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/route_eco.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(DSC_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
eco::extract $::env(RESULTS_DIR)/5_4_repair_before.spef
eco::report "before repair"

# Repairs
remove_fillers
eco::snapshot
log_cmd global_route -start_incremental

# The resizer estimates the nets it changes and ignores the extracted ones, so
# it works on global-route parasitics. Buffer removal is left out, because it
# leaves long unbuffered wires behind (R04: 558 slew misses on global-route
# parasitics after the flow's last repair).
log_cmd estimate_parasitics -global_routing

# test_mode is held by case analysis, so the resizer leaves its net to the clock
# gates' test enables alone. It is repaired with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
log_cmd repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports test_mode]
eco::split_clock_leaves 0.165
log_cmd repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
log_cmd repair_timing -hold -hold_margin 0.03 -verbose
log_cmd repair_design -slew_margin 10 -cap_margin 10 -verbose

eco::legalize
eco::destroy_wires
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

# Detailed routing
eco::route $::env(REPORTS_DIR)/5_4_repair_drc.rpt

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

eco::extract $::env(RESULTS_DIR)/5_4_repair_after.spef
eco::report "after repair"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
