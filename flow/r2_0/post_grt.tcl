# Repair after the flow's own global-route repairs (POST_GLOBAL_ROUTE_TCL)
#
# As release 1.0's (flow/post_grt.tcl), with two margins: hold is repaired to
# the flow's HOLD_SLACK_MARGIN at both corners, and antennas to 20% under the
# ratio, so that OpenROAD's antenna report finds no net above 0.9 of it after
# detailed routing.

log_cmd estimate_parasitics -global_routing
repair_design_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_design.rpt

log_cmd estimate_parasitics -global_routing
repair_timing_helper -hold
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold.rpt

log_cmd repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post.log

log_cmd estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
