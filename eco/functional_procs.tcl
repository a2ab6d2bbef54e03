# Procedures of the functional round
#
# Release 1.0's rounds keep their own procedures unchanged (eco/procs.tcl and
# flow/route_eco.tcl), since their databases must rebuild as released. The hold
# mending below therefore repeats round 2's steps instead of sharing them.

# Patch commands, as scripts/eco_patch.py writes them
# The patch names cells and nets as write_verilog does, without the escapes
# that the database keeps before brackets, so both are found through an index.
namespace eval eco {
  variable fn_insts [dict create]
  variable fn_nets [dict create]
}

proc eco::fn_index {} {
  variable fn_insts
  variable fn_nets
  set fn_insts [dict create]
  set fn_nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set fn_insts [string map {\\ ""} [$inst getName]] $inst
  }
  foreach net [$block getNets] {
    dict set fn_nets [string map {\\ ""} [$net getName]] $net
  }
}

proc eco::fn_net {name} {
  variable fn_nets
  if {[dict exists $fn_nets $name]} {
    error "net $name exists already"
  }
  dict set fn_nets $name [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco::fn_cell {name master x y} {
  variable fn_insts
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  dict set fn_insts $name $inst
  set half_width [expr {[$cell getWidth] / 2}]
  set half_height [expr {[$cell getHeight] / 2}]
  lassign [eco::on_site [expr {[ord::microns_to_dbu $x] - $half_width}] \
    [expr {[ord::microns_to_dbu $y] - $half_height}]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco::fn_connect {name pin net_name} {
  variable fn_insts
  variable fn_nets
  if {![dict exists $fn_insts $name] || ![dict exists $fn_nets $net_name]} {
    error "cannot connect $name/$pin to $net_name"
  }
  set inst [dict get $fn_insts $name]
  set net [dict get $fn_nets $net_name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco::fn_remove {name} {
  variable fn_insts
  if {![dict exists $fn_insts $name]} {
    error "no cell $name to remove"
  }
  odb::dbInst_destroy [dict get $fn_insts $name]
  dict unset fn_insts $name
}

# Nets that the patch left without pins lose their wires with them
proc eco::fn_drop_empty_nets {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  puts "nets left without pins and removed: $dropped"
}

proc eco::fn_write_places {path} {
  set channel [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    puts $channel [format "%s %.3f %.3f" [string map {\\ ""} [$inst getName]] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  close $channel
}

proc eco::fn_read {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [string trimright $text]
}

# New clock sinks, for the frozen-layout check: each new register's clock pin
proc eco::fn_write_sinks {patch path} {
  set sinks [open $path w]
  foreach line [split [eco::fn_read $patch] "\n"] {
    if {[lindex $line 0] eq "eco::fn_connect" && [lindex $line 2] eq "CLK"} {
      puts $sinks "[lindex $line 1] CLK [lindex $line 3]"
    }
  }
  close $sinks
}

# scripts/eco_patch.py --check on a netlist; expect 1 for a pass, 0 for a failure
proc eco::fn_netlist_check {netlist expect} {
  set status [catch {exec python3 $::env(FN_PATCH_SCRIPT) --new $::env(ECO_NEW_NETLIST) \
    --check $netlist} output]
  puts "netlist check of [file tail $netlist]: [lindex [split $output \n] end]"
  if {($status == 0) != $expect} {
    error "netlist check of $netlist gave [expr {$status == 0 ? {a pass} : {a failure}}]"
  }
}

# Setup, hold at each corner, slew and capacitance, for the round's record
proc eco::fn_figures {label} {
  puts [format "figures %s: setup WNS %.3f ns, TNS %.3f ns" $label \
    [eco::worst_ns max] [eco::tns_ns]]
  foreach name $::env(CORNERS) {
    set worst 1e30
    foreach path [find_timing_paths -path_delay min -corner $name -group_path_count 1 -sort_by_slack] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "figures %s: hold at %s %.3f ns" $label $name $worst]
  }
  puts "figures $label: slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

# New cells whose output slew on the extraction is over the limit given get
# the next drive strength of their family
proc eco::fn_size_new_cells {{limit 0.3}} {
  eco::load_families
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match fmt_* $name]} continue
    set master [[$inst getMaster] getName]
    set family [eco::family_of $master]
    if {$family eq ""} continue
    set worst 0.0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $limit} continue
    set sizes [lsort -dictionary [dict get $::eco::families $family]]
    set next [lindex $sizes [expr {[lsearch $sizes $master] + 1}]]
    if {$next eq ""} continue
    replace_cell [get_cells $name] $next
    puts [format "sized %s %s -> %s (slew %.3f ns)" $name $master $next $worst]
    incr changed
  }
  puts "new cells sized: $changed"
  return $changed
}

# A delay cell in front of every endpoint under the hold margin at any corner
# where setup keeps 1 ns, as in the timing rounds' second round
proc eco::fn_mend_hold {margin} {
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
      dict set endpoints $pin $slack
    }
  }
  puts "hold endpoints under [format %.3f $margin] ns: [dict size $endpoints]"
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
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name fmt_hold_$mended -net_name fmt_hold_net_$mended
    puts "mended: $pin (hold [format %.3f $slack] ns, setup [format %.3f $setup] ns)"
    incr mended
  }
  puts "delay cells inserted: $mended"
  global_connect
  return $mended
}

# Routing of the changed nets, as eco::route_changed, but with antenna diodes
# put in by this script: repair_antennas stopped on signal 11 in
# RepairAntennas::setDiodeLoc on both revisions of R16, after the patch had
# removed cells. Each gate pin that check_antennas reports gets a diode next to
# its cell, and only the nets that change are routed again.
proc eco::fn_route_changed {drc_report} {
  variable fn_hold
  if {$fn_hold} {
    eco::fn_clear_clock_wires
    eco::fn_require_clear
  }
  eco::destroy_changed_wires
  if {$fn_hold} {
    eco::fn_hold_clock_wires
  }
  set rules [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "non-default rules lifted for routing: [dict size $rules]"

  source $::env(FLOW_DIR)/fastroute.tcl
  log_cmd global_route -congestion_report_file [file rootname $drc_report]_congestion.rpt
  if {$fn_hold} {
    eco::fn_restore_held_wires
  }
  set arguments [list -output_drc $drc_report -verbose 1]
  log_cmd detailed_route {*}$arguments
  for {set round 1} {$round <= 3} {incr round} {
    set pins [eco::fn_antenna_pins [file rootname $drc_report]_antenna$round.rpt]
    if {[llength $pins] == 0} break
    log_cmd global_route -start_incremental
    eco::fn_add_diodes $pins
    eco::legalize
    if {$fn_hold} {
      eco::fn_clear_clock_wires
      eco::fn_require_clear
    }
    log_cmd global_route -end_incremental
    if {$fn_hold} {
      eco::fn_restore_held_wires
    }
    log_cmd detailed_route {*}$arguments
  }

  if {$fn_hold} {
    eco::fn_release_clock_wires
  }
  set block [ord::get_db_block]
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
}

# Clock wires held while the patch is routed
# The detailed router rips up and reroutes any net with a ROUTED wire next to a
# violation it repairs, clock nets included: in R16 it moved segments of 12 and
# 11 clock nets near the new cells, which the frozen-layout check rejected. A
# wire of type FIXED is read by the router as a fixed net, an obstacle that it
# neither rips up nor writes back. Every clock net that keeps a wire (the ones
# whose pins the patch changed have just lost theirs) is encoded again with
# wire type FIXED for the router's run and back to ROUTED after it. Each new
# encoding must give the old wire's opcodes and data index by index (wire-type
# bits aside), or the round stops.
namespace eval eco {
  variable fn_held {}
  variable fn_stuck {}
  # set by eco/functional.tcl
  variable fn_hold 0
}

proc eco::fn_hold_clock_wires {} {
  variable fn_held
  variable fn_held_wires
  set fn_held {}
  set fn_held_wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set stream [eco::fn_wire_stream [$net getWire]]
    set calls [eco::fn_wire_calls [$net getWire] FIXED]
    eco::fn_encode_wire $net $calls FIXED $stream
    lappend fn_held [$net getName]
    dict set fn_held_wires [$net getName] [list $calls $stream]
  }
  puts "clock nets held with FIXED wires for routing: [llength $fn_held]"
}

# The global router's incremental update destroys the wire of every net that
# it marks dirty, held or not: in the trial of R18 on the 133.3 MHz revision it
# took the wire of a cordic leaf net after antenna diodes were put next to one
# of its sinks. Each held net whose wire is gone or differs gets its held wire
# back before the detailed router runs.
proc eco::fn_restore_held_wires {} {
  variable fn_held
  variable fn_held_wires
  set block [ord::get_db_block]
  set restored {}
  foreach name $fn_held {
    set net [$block findNet $name]
    lassign [dict get $fn_held_wires $name] calls stream
    set wire [$net getWire]
    if {$wire ne "NULL" && [eco::fn_wire_stream $wire] eq $stream} continue
    eco::fn_encode_wire $net $calls FIXED $stream
    lappend restored $name
  }
  puts "held clock wires restored after global routing: [llength $restored] $restored"
}

proc eco::fn_release_clock_wires {} {
  variable fn_held
  set block [ord::get_db_block]
  set released 0
  foreach name $fn_held {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "held clock net $name lost its wire during routing"
    }
    eco::fn_set_wire_type $net ROUTED
    incr released
  }
  set fn_held {}
  puts "clock nets released to ROUTED wires: $released"
}

# A wire's opcodes and data, one item per index, with the wire type of the
# path opcodes (PATH, SHORT, JUNCTION, VWIRE) masked
proc eco::fn_wire_stream {wire} {
  set stream {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set opcode [$wire getOpcode $index]
    if {($opcode & 0x1F) in {0 1 2 13}} {
      set opcode [expr {$opcode & 0x1F}]
    }
    lappend stream "$opcode:[$wire getData $index]"
  }
  return $stream
}

# The encoder calls that build a wire again with another wire type. A
# junction's path gets its first point from the junction, so the point that
# the decoder gives after it is not added again (an extension on it goes into
# newPathExt). RECT offsets are read from the data after their opcode.
proc eco::fn_wire_calls {wire type} {
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) == 14} {
      lappend rects $index
    }
  }
  set calls {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set junction_point 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$junction_point && $opcode != $odb::dbWireDecoder_RULE} {
      set junction_point 0
      if {$opcode == $odb::dbWireDecoder_POINT} continue
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [lindex $calls end] command junction
        set rule [lrange [lindex $calls end] 3 end]
        lset calls end [list newPathExt $junction [lindex [$decoder getPoint_ext] 2] $type {*}$rule]
        continue
      }
      error "junction without its point in [[$wire getNet] getName]"
    }
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        set call [list newPath [$decoder getLayer] $type]
      } $odb::dbWireDecoder_JUNCTION {
        set call [list newPath [$decoder getJunctionValue] $type]
        set junction_point 1
      } $odb::dbWireDecoder_SHORT {
        set call [list newPathShort [$decoder getJunctionValue] [$decoder getLayer] $type]
      } $odb::dbWireDecoder_VWIRE {
        set call [list newPathVirtualWire [$decoder getJunctionValue] [$decoder getLayer] $type]
      } $odb::dbWireDecoder_POINT {
        set call [list addPoint {*}[lrange [$decoder getPoint] 0 1]]
      } $odb::dbWireDecoder_POINT_EXT {
        # three integers select the encoder's point with an extension
        set call [list addPoint {*}[lrange [$decoder getPoint_ext] 0 2]]
      } $odb::dbWireDecoder_VIA {
        set call [list addVia [$decoder getVia]]
      } $odb::dbWireDecoder_TECH_VIA {
        set call [list addTechVia [$decoder getTechVia]]
      } $odb::dbWireDecoder_RECT {
        if {[llength $rects] == 0} {
          error "RECT without its opcode in [[$wire getNet] getName]"
        }
        set index [lindex $rects 0]
        set rects [lrange $rects 1 end]
        set call [list addRect]
        for {set step 0} {$step < 4} {incr step} {
          lappend call [$wire getData [expr {$index + $step}]]
        }
      } $odb::dbWireDecoder_ITERM {
        set call [list addITerm [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        set call [list addBTerm [$decoder getBTerm]]
      } $odb::dbWireDecoder_RULE {
        lset calls end [concat [lindex $calls end] [list [$decoder getRule]]]
        continue
      } default {
        error "wire opcode $opcode not handled in [[$wire getNet] getName]"
      }
    lappend calls $call
  }
  return $calls
}

proc eco::fn_set_wire_type {net type} {
  set wire [$net getWire]
  eco::fn_encode_wire $net [eco::fn_wire_calls $wire $type] $type [eco::fn_wire_stream $wire]
}

# A net's wire built from encoder calls; the new wire replaces the net's wire,
# if it has one, only if it has the expected opcodes and data
proc eco::fn_encode_wire {net calls type expected} {
  set wire [$net getWire]
  set new [odb::dbWire_create [$net getBlock]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $new
  foreach call $calls {
    $encoder {*}$call
  }
  $encoder end
  if {[eco::fn_wire_stream $new] ne $expected} {
    odb::dbWire_destroy $new
    error "wire of [$net getName] not reproduced with wire type $type"
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $new attach $net
}

# Gate pins with an antenna violation, from check_antennas's report
proc eco::fn_antenna_pins {report} {
  set violations [check_antennas -report_file $report]
  set pins {}
  set listed {}
  set pin ""
  foreach line [split [eco::fn_read $report] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst term]} {
      set pin [list $inst $term]
      lappend listed $pin
    } elseif {$pin ne "" && [string match *VIOLATED* $line] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  # A report that marks no line takes every pin it lists.
  if {$violations > 0 && [llength $pins] == 0} {
    set pins [lsort -unique $listed]
  }
  if {$violations > 0 && [llength $pins] == 0} {
    error "check_antennas found $violations violations, and its report names no pin"
  }
  puts "antenna violations at [llength $pins] pins: $pins"
  return $pins
}

proc eco::fn_add_diodes {pins} {
  variable fn_diodes
  if {![info exists fn_diodes]} {
    set fn_diodes 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  foreach pin $pins {
    lassign $pin inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "antenna report names no cell $inst_name"
    }
    set net [[$inst findITerm $term] getNet]
    # A held clock net must be free for the router to reach its new diode.
    variable fn_held
    set held [lsearch -exact $fn_held [$net getName]]
    if {$held >= 0} {
      eco::fn_set_wire_type $net ROUTED
      set fn_held [lreplace $fn_held $held $held]
      puts "clock net [$net getName] released for a diode"
    }
    set diode [odb::dbInst_create $block $master fmt_antenna_$fn_diodes]
    incr fn_diodes
    lassign [$inst getLocation] x y
    lassign [eco::on_site $x $y] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts "diode [$diode getName] on [$net getName] at $inst_name/$term"
  }
  global_connect
}

# Changed cells kept clear of the clock wires
# With the clock wires held, a signal pin that a clock net's Metal2 wire passes
# over, or comes within Metal2 spacing of, cannot be reached: the router's via
# onto Metal2 shorts with the wire, and the router cannot move it. A trial on
# R16's base left 16 such shorts at 8 new cells after 20 iterations. Before each
# routing, every cell that the round placed or changed and that has such a pin
# is moved to the nearest free site (same row first, up to 60 sites and four
# rows away, in any piece of a row that the macros split) where none of its
# pins has one; unchanged cells stay where they are. The router does not report
# a short with a held wire: in R18's trial on the 133.3 MHz revision, a resized
# cell that the search then missed (it took only one piece of each split row)
# had its input wired onto a held clock wire, which sign-off's LVS found. A cell
# that still finds no site leaves the clock nets over its pins free for the
# router, which may then move them, and the frozen-layout check names them.
# In R18's fourth trial that fallback lost the wire of the one clock net it
# left free (an open that sign-off found). It is gone: a resized cell that
# finds no clear site gets its old size back (eco::fn_fit_resized), and any
# other changed cell left under a clock wire stops the round before the router
# runs (eco::fn_require_clear).
# Metal2 boxes of the clock nets' wires, each grown by the given margin
proc eco::fn_clock_boxes {layer_name margin} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous ""
    set layer ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || \
            $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$previous ne "" && $layer eq $layer_name} {
          lassign $previous px py
          set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2 + $margin}]
          lappend boxes [list [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
                           [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}] [$net getName]]
        }
        set previous [list $x $y]
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
          lappend boxes [list [expr {$x + [$box xMin] - $margin}] [expr {$y + [$box yMin] - $margin}] \
                           [expr {$x + [$box xMax] + $margin}] [expr {$y + [$box yMax] + $margin}] [$net getName]]
        }
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  return $boxes
}

# Clock-wire boxes binned by 20 um tiles, for the pin tests below
proc eco::fn_bin_boxes {boxes} {
  set bins [dict create]
  set tile 20000
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $tile}]} {$bx <= $x2 / $tile} {incr bx} {
      for {set by [expr {$y1 / $tile}]} {$by <= $y2 / $tile} {incr by} {
        dict lappend bins $bx,$by $box
      }
    }
  }
  return $bins
}

# Signal pins of a cell that a clock-wire box overlaps
proc eco::fn_blocked_pins {inst bins} {
  set tile 20000
  set blocked {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set hit 0
    for {set bx [expr {[$pin xMin] / $tile}]} {$bx <= [$pin xMax] / $tile && !$hit} {incr bx} {
      for {set by [expr {[$pin yMin] / $tile}]} {$by <= [$pin yMax] / $tile && !$hit} {incr by} {
        if {![dict exists $bins $bx,$by]} continue
        foreach box [dict get $bins $bx,$by] {
          lassign $box x1 y1 x2 y2
          if {$x1 < [$pin xMax] && $x2 > [$pin xMin] && $y1 < [$pin yMax] && $y2 > [$pin yMin]} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend blocked [[$iterm getMTerm] getName]
    }
  }
  return $blocked
}

# Clock nets whose boxes come over a cell's signal pins
proc eco::fn_blocking_nets {inst bins} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    dict for {key boxes} $bins {
      foreach box $boxes {
        lassign $box x1 y1 x2 y2 net
        if {$x1 < [$pin xMax] && $x2 > [$pin xMin] && $y1 < [$pin yMax] && $y2 > [$pin yMin] && $net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

# Cells that the round placed or changed, moved off the clock wires
proc eco::fn_clear_clock_wires {} {
  variable insts
  variable fn_stuck
  set fn_stuck {}
  set block [ord::get_db_block]
  set spacing [[[ord::get_db_tech] findLayer Metal2] getSpacing]
  set bins [eco::fn_bin_boxes [eco::fn_clock_boxes Metal2 $spacing]]
  set movable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts $name] &&
        [dict get $insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[llength [eco::fn_blocked_pins $inst $bins]] > 0} {
      lappend movable $inst
    }
  }
  puts "changed cells with a pin under a clock wire: [llength $movable]"
  if {[llength $movable] == 0} {
    return 0
  }

  # Rows by their y, and the cells and blockages that take up each row
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [[$row getSite] getWidth]
    # rows beside the macros come in several pieces at the same y
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site}] $site [$row getOrient] [[$row getSite] getHeight]]
  }
  set first [lindex [lsort -integer [dict keys $rows]] 0]
  set height [lindex [dict get $rows $first] 0 4]
  set taken [dict create]
  set occupants [list]
  foreach inst [$block getInsts] {
    lappend occupants [list [$inst getBBox] [$inst getName]]
  }
  foreach blockage [$block getBlockages] {
    lappend occupants [list [$blockage getBBox] blockage]
  }
  foreach occupant $occupants {
    lassign $occupant box name
    set low [expr {max(0, ([$box yMin] - $first) / $height)}]
    set high [expr {([$box yMax] - 1 - $first) / $height}]
    for {set k $low} {$k <= $high} {incr k} {
      dict lappend taken [expr {$first + $k * $height}] [list [$box xMin] [$box xMax] $name]
    }
  }

  set moved 0
  foreach inst $movable {
    set name [$inst getName]
    lassign [$inst getLocation] x0 y0
    set orient0 [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach dy {0 1 -1 2 -2 3 -3 4 -4} {
      set y [expr {$y0 + $dy * $height}]
      if {![dict exists $rows $y]} continue
      foreach piece [dict get $rows $y] {
        lassign $piece row_x row_end site orient
        for {set step -60} {$step <= 60} {incr step} {
          set x [expr {$x0 + $step * $site}]
          if {$x < $row_x || $x + $width > $row_end} continue
          lappend candidates [list [expr {abs($step * $site) + abs($dy * $height)}] $x $y $orient]
        }
      }
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y orient
      set free 1
      if {![dict exists $taken $y]} { dict set taken $y {} }
      foreach item [dict get $taken $y] {
        lassign $item x1 x2 other
        if {$other ne $name && $x1 < $x + $width && $x2 > $x} {
          set free 0
          break
        }
      }
      if {!$free} continue
      $inst setOrient $orient
      $inst setLocation $x $y
      if {[llength [eco::fn_blocked_pins $inst $bins]] == 0} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      $inst setOrient $orient0
      $inst setLocation $x0 $y0
      lappend fn_stuck $name
      puts "left under a clock wire: $name (clock nets [eco::fn_blocking_nets $inst $bins])"
      continue
    }
    # the cell's old rows free up, its new row is taken
    dict for {row_y items} $taken {
      set kept {}
      foreach item $items {
        if {[lindex $item 2] ne $name} { lappend kept $item }
      }
      dict set taken $row_y $kept
    }
    dict lappend taken $y [list $x [expr {$x + $width}] $name]
    puts "moved off a clock wire: $name by [format %.2f [expr {($x - $x0) / 1000.0}]], [format %.2f [expr {($y - $y0) / 1000.0}]] um"
    incr moved
  }
  check_placement -verbose
  return $moved
}

# A round that would route a changed cell whose signal pin lies under a held
# clock wire stops here, since the router would short the pin's via onto the
# wire without reporting it.
proc eco::fn_require_clear {} {
  variable fn_stuck
  if {[llength $fn_stuck] > 0} {
    error "changed cells with a signal pin under a clock wire and no clear site within 60 sites and four rows: $fn_stuck"
  }
}

# Resized cells that must keep their size
# The timing rounds' sizing (eco::size_for_setup) judges a move with the cell
# in place. A larger cell that does not fit beside its neighbours is moved by
# the legalizer, and in R18's fourth trial on the 133.3 MHz revision a buffer
# sized from sg13g2_buf_4 to sg13g2_buf_16 went 18.6 um away, to where no site
# kept its pins clear of the clock wires; the routed result missed 7.5 ns by
# 7 ps where the sizing had counted on +9 ps. After each legalization, every
# cell that the sizing resized and that either moved more than max_move um
# from where it stood or has a pin under a clock wire with no clear site near
# gets its old cell and place back, and is marked do-not-touch, so that the
# sizing looks for another move. The marks are taken off at the round's end.
namespace eval eco {
  variable fn_kept {}
}

proc eco::fn_fit_resized {max_move} {
  variable insts
  variable resized
  variable fn_stuck
  variable fn_kept
  set block [ord::get_db_block]
  eco::fn_clear_clock_wires
  set reverted 0
  foreach name [dict keys $resized] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $insts $name]} continue
    lassign [dict get $insts $name] master0 location0
    lassign $location0 x0 y0
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $x0, $y - $y0) / 1000.0}]
    set stuck [expr {$name in $fn_stuck}]
    if {$distance <= $max_move && !$stuck} continue
    set master [[$inst getMaster] getName]
    replace_cell [get_cells $name] $master0
    $inst setLocation $x0 $y0
    foreach row [$block getRows] {
      lassign [$row getOrigin] row_x row_y
      if {$row_y == $y0} {
        $inst setOrient [$row getOrient]
        break
      }
    }
    $inst setDoNotTouch 1
    lappend fn_kept $name
    dict unset resized $name
    set index [lsearch -exact $fn_stuck $name]
    if {$index >= 0} {
      set fn_stuck [lreplace $fn_stuck $index $index]
    }
    puts [format "size kept: %s back from %s to %s (moved %.2f um%s)" $name $master $master0 \
      $distance [expr {$stuck ? ", pins under a clock wire with no clear site" : ""}]]
    incr reverted
  }
  puts "resized cells given their old size back: $reverted"
  return $reverted
}

# Setup repair of the round: the timing rounds' sizing, legalized, with every
# resize that the legalizer cannot keep in place taken back and the sizing run
# again without it, at most five times
proc eco::fn_repair_setup {max_move} {
  for {set pass 1} {$pass <= 5} {incr pass} {
    eco::size_for_setup 0.0 0.03 50
    eco::legalize
    if {[eco::fn_fit_resized $max_move] == 0} {
      return
    }
    eco::legalize
  }
  error "setup repair: resizes still taken back after five passes"
}

proc eco::fn_release_kept {} {
  variable fn_kept
  set block [ord::get_db_block]
  foreach name $fn_kept {
    [$block findInst $name] setDoNotTouch 0
  }
  puts "cells kept at their size in setup repair: [llength $fn_kept] $fn_kept"
  set fn_kept {}
}
