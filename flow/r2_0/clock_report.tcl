# Latency of each clock's registers and SRAM clock pins on the loaded
# parasitics (the latest corner's, as the flow loads them), for the stage logs

namespace eval clock_report {}

proc clock_report::latency {title} {
  puts "== clock latency, $title"
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "INF" || $arrival eq ""} continue
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $arrival
      } else {
        lappend registers $arrival
      }
    }
    if {![llength $registers]} continue
    set sum 0.0
    foreach value $registers {
      set sum [expr {$sum + $value}]
    }
    puts [format "%s: %d register clock pins, latency %.3f to %.3f ns (spread %.3f, mean %.3f)" \
      $name [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
      [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}] \
      [expr {$sum / [llength $registers]}]]
    if {[llength $macros]} {
      puts [format "%s: %d SRAM clock pins, latency %.3f to %.3f ns" $name [llength $macros] \
        [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
  }
  puts "slew violations (every net) [sta::max_slew_violation_count]"
}
