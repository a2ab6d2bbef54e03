# ECO round 1 of the 133.3 MHz revision: setup and hold repair at 7.5 ns
#
# The round starts from the routed 128 MHz database and changes only cell sizes,
# buffers and the places of new or resized cells, with the unchanged cells
# locked. The signal wires are routed again, with the guides of a new global
# route, and the repair is then repeated on the extracted block in the routing
# session.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/route_eco.tcl
load_design eco_start.odb eco_start.sdc

set ::env(CORE_PERIOD) 7.5
set ::clock_tree_built 1
read_sdc $::env(DSC_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
eco::extract $::env(RESULTS_DIR)/eco_start.spef
eco::report "base at 7.5 ns"

# Repair on the base's placement
# In a new session the resizer builds its estimate of a changed net from that
# net's detailed wires, and on R09's base it stopped on the first move with
# RSZ-0074 (a route that reached 1 of 2 pins in one routing cell, net
# _003083_), with the guides of every net routed again too. So every signal
# wire is removed and the block is routed globally from scratch, which gives the
# resizer and the router consistent routes.
remove_fillers
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "signal wires removed: $destroyed"
source $::env(FLOW_DIR)/fastroute.tcl
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt

eco::snapshot
log_cmd global_route -start_incremental
log_cmd estimate_parasitics -global_routing
eco::load_spef $::env(RESULTS_DIR)/eco_start.spef
log_cmd repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose

# Hold is repaired on the base's extraction, as in the rounds that follow,
# because global-route estimates saw 7 of R08's 84 to 146 hold misses.
log_cmd estimate_parasitics -global_routing
eco::load_spef $::env(RESULTS_DIR)/eco_start.spef
log_cmd repair_timing -hold -hold_margin 0.05 -verbose
eco::legalize
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Routing, then repair rounds in the routing session
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
log_cmd detailed_route {*}$route_arguments
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  repair_antennas
  log_cmd detailed_route {*}$route_arguments
  incr antenna_round
}
eco::repair_routed $::env(RESULTS_DIR)/eco 3 $route_arguments 0

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
