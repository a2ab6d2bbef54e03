# Repair after the flow's own global-route repairs and antenna repair
#
# The flow's hold repair and antenna repair come after its repair_design, and in
# the first routed database (R04) hold buffers and diodes left 624 slew and 49
# capacitance misses at the slow corner. Slew, capacitance and hold are
# therefore repaired once more here, and antennas after them, on global-route
# parasitics at both corners.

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

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post.log

log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
