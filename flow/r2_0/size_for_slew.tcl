# Slew and capacitance misses of a route-stage round, mended by sizing
#
# Sourced by flow/r2_0/route_repair.tcl with the option R2_0_CLOCK_BALANCE.
# The driver of each net with a miss on the round's extraction takes the
# next drive strength of its family, and the misses are read again, until
# none is left or no driver has a larger size. A size change keeps the
# net's extracted wires, so each step is timed on the extraction. Clock-tree
# cells, clock gates, registers, spare cells and cells held dont_touch are
# not sized.

namespace eval slew {}

# Pins named by report_check_types as over a slew or capacitance limit
proc slew::violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Next size of a master in its family (sg13g2_<function>_<drive>), or ""
proc slew::next_size {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  if {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|fill|decap|antenna|tie|dlygate)} $master]} {
    return ""
  }
  foreach size {1 2 4 8 16} {
    if {$size <= $drive} continue
    if {[[ord::get_db] findMaster ${family}_$size] ne "NULL"} {
      return ${family}_$size
    }
  }
  return ""
}

proc slew::size_drivers {{passes 10}} {
  set block [ord::get_db_block]
  set sized 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pins [slew::violators]
    puts "slew and capacitance misses, pass $pass: [llength $pins] pins"
    if {![llength $pins]} break
    set drivers [dict create]
    foreach name $pins {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq "" || [$pin instance] eq "NULL"} {
        puts "  $name: not a cell pin, left"
        continue
      }
      set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        puts "  $name: net [$net getName] has no cell driver, left"
        continue
      }
      dict set drivers [$driver getInst] 1
    }
    set changed 0
    foreach inst [dict keys $drivers] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set next [slew::next_size $master]
      if {$next eq "" || [$inst isDoNotTouch] || [string match spare_* $name]} {
        puts "  $name ($master): no larger size, left"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $next]
      puts "  $name: $master -> $next"
      incr changed
      incr sized
    }
    if {!$changed} break
  }
  puts "drivers sized for slew and capacitance: $sized"
}
