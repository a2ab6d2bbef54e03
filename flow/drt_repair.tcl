# Repair on extracted parasitics, in the detailed-routing session
#
# The router keeps its own view of the routed block for the rest of this
# session, so after the repair it routes only the nets that changed. A new
# session stopped on DRT-1010 in two trials, each on a database that had been
# extracted in its own session (scripts/check_wires.py), and a whole new route
# moved setup and hold by more than the repair had gained (R05, trial on the
# R04 database).

source $::env(FLOW_DIR)/route_eco.tcl

# The routed block before repair, to restart from
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

set ::clock_tree_built 1
read_sdc $::env(DSC_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X

# Up to four rounds, each only while the extraction still misses. A reroute
# also moves neighbouring wires, and in R13 the second round's reroute left one
# endpoint at -0.105 ns with no round left to repair it.
eco::repair_routed $::env(RESULTS_DIR)/5_2_route 4 $::all_args
