# ECO round 2 of the 133.3 MHz revision: hold mending after round 1
#
# Each endpoint whose hold slack on the extraction is under a small margin gets
# a delay cell in front of its pin, if setup there has room for it. Only the
# nets that change are routed again. The resizer is not used, because in a new
# session it builds its estimate of a changed net from the routed wires and
# stopped on RSZ-0074 (a route that reached 1 of 2 pins, R09).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/route_eco.tcl
source [file join [file dirname [info script]] procs.tcl]
eco::start "round 1 at 7.5 ns"

# Endpoints short of the hold margin at any corner
# The margin covers the change that rerouting a mended net brings to the next
# extraction.
set hold_margin 0.02
set endpoints [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
    dict set endpoints $pin $slack
  }
}
puts "hold endpoints under [format %.3f $hold_margin] ns: [dict size $endpoints]"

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

# Routing
eco::route_changed $::env(REPORTS_DIR)/eco2_drc.rpt
eco::extract $::env(RESULTS_DIR)/eco2.spef
eco::report "after hold mending"

eco::finish
