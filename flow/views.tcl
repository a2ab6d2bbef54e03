# Hand-off timing view of the routed block at one corner
#
# Each corner is written in a session of its own: with several corners loaded,
# write_timing_model gives the fast view the slow clock-to-output. The driving
# cells are left out of the SDC, because the model would count the clock port's
# driver into every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/route_eco.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: one corner per session, got '$corner'"
}

# Functional constraints without drivers
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set sdc $::env(RESULTS_DIR)/views_$corner.sdc
exec grep -v {^set_driving_cell} $::env(DSC_SDC) > $sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Extracted wires, scaled as sign-off scales them
eco::load_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

log_cmd write_timing_model -scene $corner $::env(RESULTS_DIR)/dsc_$corner.lib
log_cmd write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/dsc.lef
