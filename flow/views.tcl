# Hand-off views of the routed block at one corner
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
set views $::env(VIEWS_DIR)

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
puts "clock period [get_property [get_clocks core_clk] period]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

log_cmd write_timing_model -scene $corner $views/dsc_$corner.lib

# Abstract
# write_abstract_lef obstructs the keep-out too, so the set's LEF is written
# from this one with the keep-out opened (scripts/open_keepout.py).
log_cmd write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)_abstract.lef

# Pin order
# Pins are counted from the west end of the north and south edges and from the
# south end of the east and west edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "views: port [$bterm getName] has not exactly one pin shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set along [expr {$edge in {north south} ? $x : $y}]
  lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
    [[$box getTechLayer] getName] [expr {$along / $dbu}]]
}

set channel [open $views/dsc_pins.csv w]
puts $channel "port,direction,edge,order,layer,position_um"
foreach edge {north east south west} {
  set order 0
  foreach pin [lsort -real -index 4 [lsearch -all -inline -exact -index 2 $pins $edge]] {
    lassign $pin name direction - layer position
    puts $channel [format "%s,%s,%s,%d,%s,%.3f" $name $direction $edge [incr order] $layer $position]
  }
}
close $channel

# Clock insertion delay
# The derates are taken off first, so the figures are nominal, as in the
# model's clock tree path arcs. Every sink is a rising-edge flop or an SRAM
# clock pin, so the rise arrival at the pin is its latency.
unset_timing_derate
set channel [open $views/dsc_latency_$corner.csv w]
puts $channel "clock,sinks,pins,min_ns,max_ns"
foreach clock [all_clocks] {
  set sinks [dict create registers {} macros {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    dict lappend sinks [expr {[$master isBlock] ? "macros" : "registers"}] $pin
  }
  dict for {kind sink_pins} $sinks {
    set early [lmap pin $sink_pins {get_property $pin arrival_min_rise}]
    set late [lmap pin $sink_pins {get_property $pin arrival_max_rise}]
    if {[llength $sink_pins]} {
      set span [format "%.4f,%.4f" [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    } else {
      set span ","
    }
    puts $channel "[get_name $clock],$kind,[llength $sink_pins],$span"
  }
}
close $channel
