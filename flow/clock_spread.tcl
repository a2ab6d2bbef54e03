# Spread of core_clk's latency to the registers, by the path each register's clock takes
#
# Run like the views (one corner, the views' scaled extraction, no derate). For
# each register clock pin the script walks the tree back to the port and counts
# its buffers and clock gates, then prints the latency range of each kind of
# path and the earliest and latest registers with their paths.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/route_eco.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set sdc $::env(RESULTS_DIR)/clock_spread.sdc
exec grep -v {^set_driving_cell} $::env(DSC_SDC) > $sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
eco::load_spef $::env(RESULTS_DIR)/6_final.spef
unset_timing_derate

# Tree path of one sink: buffers and gates between the port and the pin
proc clock_path {iterm} {
  set buffers 0
  set gates {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } else {
      incr buffers
      set net [[$inst findITerm A] getNet]
    }
  }
  return [list $buffers $gates]
}

set block [ord::get_db_block]
set port [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
set port_y [expr {([$port yMin] + [$port yMax]) / 2}]
set rows {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [clock_path $iterm] buffers gates
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / 1000.0}]
  lappend rows [list [get_property $pin arrival_max_rise] $buffers [llength $gates] \
    [lindex $gates end] $distance [$inst getName]]
}

set latencies [lmap row $rows {lindex $row 0}]
puts [format "core_clk registers: %d, latency %.3f to %.3f ns, mean %.3f ns" [llength $rows] \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]

# SRAM clock pins
set macro_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macro_pins [get_property $pin arrival_max_rise]
  }
}
if {[llength $macro_pins]} {
  puts [format "core_clk SRAM clock pins: %d, latency %.3f to %.3f ns" [llength $macro_pins] \
    [tcl::mathfunc::min {*}$macro_pins] [tcl::mathfunc::max {*}$macro_pins]]
}

# By kind of path
set kinds [dict create]
foreach row $rows {
  lassign $row latency buffers gated
  dict lappend kinds [list $gated $buffers] $latency
}
puts "gates  buffers  registers  min_ns  max_ns"
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $kinds]]] {
  set values [dict get $kinds $key]
  puts [format "%5d  %7d  %9d  %6.3f  %6.3f" {*}$key [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Extremes
set sorted [lsort -real -index 0 $rows]
puts "earliest registers: latency, buffers, gates, last gate, distance from the clock port (um), register"
foreach row [lrange $sorted 0 4] {
  puts [format "  %.3f  %d  %d  %s  %.0f  %s" {*}$row]
}
puts "latest registers"
foreach row [lrange $sorted end-4 end] {
  puts [format "  %.3f  %d  %d  %s  %.0f  %s" {*}$row]
}

# Clock-tree cells and clock nets
set clock_nets 0
set tree_cells 0
set gates 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {[string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
    incr gates
  } else {
    incr tree_cells
  }
}
puts "clock nets: $clock_nets, clock-tree cells: $tree_cells (clock gates aside: $gates)"
