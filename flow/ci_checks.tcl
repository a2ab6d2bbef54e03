# CI checks on the globally placed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DB)] 2_floorplan.sdc

set failures 0
proc fail {text} {
  upvar failures failures
  puts "CI FAIL: $text"
  incr failures
}

# Constraints
# The committed SDC is read afresh, so that a name it misses on this netlist shows
# in the log as a warning, which the Makefile counts.
read_sdc $::env(DSC_SDC)

sta::with_output_to_variable setup_report {
  check_setup -verbose
}
# Spare flops (flow/r2_0/spares.tcl) have their clock pins tied low on purpose,
# so they are left out of the unclocked pins by name; a heading whose pins
# were all spares goes with them.
set spare_pattern {^\s*spare_c[0-9]{2}_r[0-9]{2}_[a-z0-9_]+_[0-9]+/}
set groups {}
set spares 0
foreach line [split $setup_report "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s} $line] || ![llength $groups]} {
    lappend groups [list $line {} 0]
    continue
  }
  lassign [lindex $groups end] heading items left_out
  if {[regexp $spare_pattern $line]} {
    incr left_out
    incr spares
  } else {
    lappend items $line
  }
  lset groups end [list $heading $items $left_out]
}
foreach group $groups {
  lassign $group heading items left_out
  if {[llength $items] || !$left_out} {
    fail "check_setup: $heading"
    foreach item $items {
      fail "check_setup: $item"
    }
  }
}
puts "check_setup: spare flop pins left out: $spares"

sta::with_output_to_variable unconstrained_report {
  report_checks -unconstrained -path_delay min_max -group_path_count 1000 -format end
}
foreach line [split $unconstrained_report "\n"] {
  if {[string match "*unconstrained*" $line]} {
    fail "unconstrained path: [string trim $line]"
  }
}

# Supplies
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_supplies] <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts "supply pins not connected: $open_supplies"
if {$open_supplies > 10} {
  fail "$open_supplies supply pins in all are not connected"
}

# Macros and grid
# Standard cells are only globally placed here, off the rails, so they are removed
# from this session: check_placement then judges the macros alone, and
# check_power_grid the grid and the macros' supply pins.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "macro placement: $message"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "power grid of [$net getName]: $message"
  }
}

puts "CI checks: $failures failures"
if {$failures} {
  exit 1
}
