# ECO round 2 of the 133.3 MHz revision: hold mending at the endpoints that round 1 left
#
# repair_timing -hold leaves a few endpoints in each round, where its estimate of
# the nets it changed reads met and the next extraction does not. Each endpoint
# that misses hold on the extraction here gets a delay cell in front of its pin,
# if setup there has room for it. Only the nets that change are routed again.
# The global router routes just the nets without wires, so the resizer's
# estimates, which stopped on RSZ-0074 in a new session, are not needed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/route_eco.tcl
load_design eco_start.odb eco_start.sdc

set ::env(CORE_PERIOD) 7.5
set ::clock_tree_built 1
read_sdc $::env(DSC_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
eco::extract $::env(RESULTS_DIR)/eco_start.spef
eco::report "round 1 at 7.5 ns"

remove_fillers
eco::snapshot

# Endpoints that miss hold at any corner
set endpoints [dict create]
foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
    dict set endpoints $pin $slack
  }
}
puts "hold endpoints to mend: [dict size $endpoints]"

# Delay cells
# A cell goes in only where setup keeps 1 ns, well above the cell's slow delay.
set mended 0
dict for {pin slack} $endpoints {
  set setup [get_property [get_pins $pin] slack_max]
  if {$setup < 1.0} {
    puts "left: $pin (hold [format %.3f $slack] ns, setup [format %.3f $setup] ns)"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  lassign [$inst getLocation] x y
  lassign [eco::on_site $x $y] x y
  set x_um [ord::dbu_to_microns $x]
  set y_um [ord::dbu_to_microns $y]
  log_cmd insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin] \
    -location [list $x_um $y_um] -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
  puts "mended: $pin (hold [format %.3f $slack] ns, setup [format %.3f $setup] ns)"
  incr mended
}
puts "delay cells inserted: $mended"
global_connect
eco::legalize

# Routing of the changed nets
eco::destroy_changed_wires
source $::env(FLOW_DIR)/fastroute.tcl
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco2_drc.rpt -verbose 1]
log_cmd detailed_route {*}$route_arguments
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  repair_antennas
  log_cmd detailed_route {*}$route_arguments
  incr antenna_round
}
eco::extract $::env(RESULTS_DIR)/eco2.spef
eco::report "after hold mending"

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
