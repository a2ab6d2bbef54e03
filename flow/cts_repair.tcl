# Timing repair after the clock tree

# Port delays follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(DSC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks early
# The SRAM inputs need about 1 ns of hold at the slow corner, against 0.4 ns of
# clock-to-output from the registers that drive them. Each macro's clock pins are
# therefore moved up the tree to a net that arrives about 0.6 ns before the mean
# register, through a buffer of their own next to the macro. This also gives the
# read path from B_DOUT to the tap registers the same time.
set advance 0.6
set block [ord::get_db_block]
lassign [::clock_arrival::measure core_clk] clock_name register_pins means
set target [expr {[dict get $means slow] * 1e9 - $advance}]

proc arrival_ns {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times core_clk slow] * 1e9}]
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
  set leaf [[$inst findITerm B_CLK] getNet]

  # Walk up through clock buffers to the first net early enough
  set net $leaf
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [arrival_ns $driver] <= $target} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {$net eq $leaf} continue

  set master [[$driver getInst] getMaster]
  set name "[$inst getName]_clock_early"
  set buffer [odb::dbInst_create $block $master $name]
  set early [odb::dbNet_create $block "${name}_net"]
  $early setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $early
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $early
  }
  set pin_box [[$inst findITerm B_CLK] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "SRAM clocks moved up the tree: $moved"

global_connect
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
