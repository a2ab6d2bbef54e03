# Bad-input cases of the functional round's clock-wire hold
# (eco/functional_procs.tcl), on a routed database given as DB:
#   1. every clock wire encoded as FIXED and back as ROUTED gives the same
#      opcodes and data (the round's own comparison), the wire type of a
#      held wire reads FIXED, and a held wire that is destroyed comes back;
#   2. the comparison rejects a call list with one point moved by one site;
#   3. a new cell put with a signal pin under a clock net's Metal2 wire is
#      found and moved clear, and the same cell in a row without clock wire
#      nearby is neither found nor moved;
#   4. a resized cell left in place keeps its size, and moved 10 um or more
#      it gets its old cell and place back and is kept from sizing until the
#      round's end;
#   5. a new cell under a clock wire with every site around it taken (a soft
#      placement blockage, which the site search counts as taken) is left in
#      place and stops the round.
# Each case prints PASS or FAIL; any FAIL, or a case that cannot run, ends the
# script with an error.

namespace eval eco {}
set here [file dirname [file normalize [info script]]]
set project [file dirname [file dirname [file dirname $here]]]
source $project/flow/route_eco.tcl
source $project/eco/procs.tcl
source $project/eco/functional_procs.tcl

# the standard cells' Liberty, for the sizing in case 4
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set failures 0
proc verdict {ok text} {
  upvar failures failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# 1. Round trip of every clock wire
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    lappend nets $net
  }
}
set streams [dict create]
foreach net $nets {
  dict set streams [$net getName] [eco::fn_wire_stream [$net getWire]]
}
eco::fn_hold_clock_wires
set sample [lindex $nets 0]
set decoder [odb::dbWireDecoder]
$decoder begin [$sample getWire]
$decoder next
set held_type [$decoder getWireType]
# a held wire destroyed, as the global router's incremental update does
odb::dbWire_destroy [$sample getWire]
set lost [expr {[$sample getWire] eq "NULL"}]
eco::fn_restore_held_wires
set decoder [odb::dbWireDecoder]
$decoder begin [$sample getWire]
$decoder next
verdict [expr {$lost && [$decoder getWireType] eq "FIXED" &&
               [eco::fn_wire_stream [$sample getWire]] eq [dict get $streams [$sample getName]]}] \
  "destroyed held wire of [$sample getName] restored as FIXED with its opcodes and data"
eco::fn_release_clock_wires
set same 0
foreach net $nets {
  if {[eco::fn_wire_stream [$net getWire]] eq [dict get $streams [$net getName]]} {
    incr same
  }
}
verdict [expr {[llength $nets] > 0 && $same == [llength $nets] && $held_type eq "FIXED"}] \
  "round trip: $same of [llength $nets] clock wires unchanged, held wire type $held_type"

# 2. A call list with one point moved must be rejected
set calls [eco::fn_wire_calls [$sample getWire] FIXED]
set index [lsearch -index 0 -exact [lrange $calls 1 end] addPoint]
if {$index < 0} {
  error "no point in the wire of [$sample getName]"
}
incr index
lset calls $index 1 [expr {[lindex $calls $index 1] + 480}]
set rejected [catch {eco::fn_encode_wire $sample $calls FIXED [dict get $streams [$sample getName]]} message]
verdict [expr {$rejected && [string match "*not reproduced*" $message] &&
               [eco::fn_wire_stream [$sample getWire]] eq [dict get $streams [$sample getName]]}] \
  "spoiled call list rejected ($message), wire kept"

# 3. Pin test and move
remove_fillers
eco::snapshot
set spacing [[[ord::get_db_tech] findLayer Metal2] getSpacing]
set bins [eco::fn_bin_boxes [eco::fn_clock_boxes Metal2 $spacing]]
set master [[ord::get_db] findMaster sg13g2_nand2_1]
set probe [odb::dbInst_create $block $master clock_hold_probe]
set probe_net [odb::dbNet_create $block clock_hold_probe_net]
[$probe findITerm A] connect $probe_net
# Sites are tried row by row, every 97th site, until one free site puts the
# probe's pin A under a clock wire and another leaves all its pins clear.
proc try_place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {$inst eq $probe} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  # macros and other cells taller than a row take every row they cover
  dict lappend taken [expr {[$box yMax] - 1}] [list [$box xMin] [$box xMax]]
}
set width [$master getWidth]
set blocked_at ""
set clear_at ""
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x y
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set intervals {}
  dict for {key items} $taken {
    if {$key >= $y && $key < $y + $height} {
      lappend intervals {*}$items
    }
  }
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    if {[$box yMin] < $y + $height && [$box yMax] > $y} {
      lappend intervals [list [$box xMin] [$box xMax]]
    }
  }
  for {set k 0} {$k < [$row getSiteCount] - 10} {incr k 97} {
    set x [expr {$row_x + $k * $site}]
    set free 1
    foreach interval $intervals {
      lassign $interval x1 x2
      if {$x1 < $x + $width && $x2 > $x} {
        set free 0
        break
      }
    }
    if {!$free} continue
    try_place $probe $x $y [$row getOrient]
    set blocked [eco::fn_blocked_pins $probe $bins]
    if {$blocked_at eq "" && "A" in $blocked} {
      set blocked_at [list $x $y [$row getOrient]]
    } elseif {$clear_at eq "" && [llength $blocked] == 0} {
      set clear_at [list $x $y [$row getOrient]]
    }
    if {$blocked_at ne "" && $clear_at ne ""} break
  }
  if {$blocked_at ne "" && $clear_at ne ""} break
}
if {$blocked_at eq "" || $clear_at eq ""} {
  error "no free site found for the probe cell (under a clock wire: '$blocked_at', clear: '$clear_at')"
}
try_place $probe {*}$blocked_at
set moved [eco::fn_clear_clock_wires]
verdict [expr {$moved == 1 && [$probe getLocation] ne [lrange $blocked_at 0 1] &&
               [llength [eco::fn_blocked_pins $probe $bins]] == 0}] \
  "probe under a clock wire at [lrange $blocked_at 0 1] found and moved to [$probe getLocation]"
try_place $probe {*}$clear_at
set moved [eco::fn_clear_clock_wires]
verdict [expr {$moved == 0 && [$probe getLocation] eq [lrange $clear_at 0 1]}] \
  "probe clear of clock wires at [lrange $clear_at 0 1] left in place"

# 4. A resized cell that stays in place keeps its new size; moved 10 um or
#    more, it gets its old cell and place back and is kept from sizing.
odb::dbInst_destroy $probe
proc row_taken {block y height skip} {
  set intervals {}
  foreach inst [$block getInsts] {
    if {$inst eq $skip} continue
    set box [$inst getBBox]
    if {[$box yMin] < $y + $height && [$box yMax] > $y} {
      lappend intervals [list [$box xMin] [$box xMax]]
    }
  }
  return $intervals
}
proc is_free {intervals x width} {
  foreach interval $intervals {
    lassign $interval x1 x2
    if {$x1 < $x + $width && $x2 > $x} {
      return 0
    }
  }
  return 1
}
set pairs {sg13g2_inv_1 sg13g2_inv_2 sg13g2_buf_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nand2_2}
set victim ""
set db [ord::get_db]
eco::load_families
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![dict exists $pairs $old] || ![eco::resizable $inst]} continue
  set new [dict get $pairs $old]
  lassign [$inst getLocation] x0 y0
  set row ""
  foreach candidate [$block getRows] {
    lassign [$candidate getOrigin] row_x row_y
    set row_end [expr {$row_x + [$candidate getSiteCount] * [[$candidate getSite] getWidth]}]
    if {$row_y == $y0 && $x0 >= $row_x && $x0 < $row_end} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} continue
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set new_width [[$db findMaster $new] getWidth]
  set intervals [row_taken $block $y0 $height $inst]
  if {![is_free $intervals $x0 $new_width]} continue
  replace_cell [get_cells [$inst getName]] $new
  if {[llength [eco::fn_blocked_pins $inst $bins]] > 0} {
    replace_cell [get_cells [$inst getName]] $old
    continue
  }
  # a free site 25 to 200 sites along the same row piece, pins clear
  set far ""
  for {set k 25} {$k <= 200 && $far eq ""} {incr k} {
    foreach x [list [expr {$x0 + $k * $site}] [expr {$x0 - $k * $site}]] {
      if {$x < $row_x || $x + $new_width > $row_end || ![is_free $intervals $x $new_width]} continue
      $inst setLocation $x $y0
      set clear [expr {[llength [eco::fn_blocked_pins $inst $bins]] == 0}]
      $inst setLocation $x0 $y0
      if {$clear} {
        set far $x
        break
      }
    }
  }
  if {$far eq ""} {
    replace_cell [get_cells [$inst getName]] $old
    continue
  }
  set victim $inst
  break
}
if {$victim eq ""} {
  error "no resizable cell with room to grow in place and a free site 25 sites or more away"
}
set name [$victim getName]
set eco::resized [dict create $name $old]
set kept_in_place [eco::fn_fit_resized 5.0]
verdict [expr {$kept_in_place == 0 && [[$victim getMaster] getName] eq $new &&
               [$victim getLocation] eq [list $x0 $y0] && [dict exists $eco::resized $name]}] \
  "$name resized from $old to $new in place: size kept"
$victim setLocation $far $y0
set taken_back [eco::fn_fit_resized 5.0]
verdict [expr {$taken_back == 1 && [[$victim getMaster] getName] eq $old &&
               [$victim getLocation] eq [list $x0 $y0] && [$victim isDoNotTouch] &&
               ![dict exists $eco::resized $name] && ![eco::resizable $victim]}] \
  "$name resized to $new and moved [format %.2f [expr {abs($far - $x0) / 1000.0}]] um: given back $old at its place and kept from sizing"
eco::fn_release_kept
verdict [expr {![$victim isDoNotTouch]}] "$name free for sizing again at the round's end"

# 5. A new cell under a clock wire with every site around it taken stops the
#    round before routing.
set probe [odb::dbInst_create $block $master clock_hold_probe2]
[$probe findITerm A] connect $probe_net
try_place $probe {*}$blocked_at
lassign $blocked_at bx by
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# a soft blockage, which the placement check passes over the cells under it
set blockage [odb::dbBlockage_create $block [expr {$bx - 70 * 480}] [expr {$by - 5 * $row_height}] \
  [expr {$bx + 70 * 480}] [expr {$by + 6 * $row_height}]]
$blockage setSoft
eco::fn_clear_clock_wires
set stopped [catch {eco::fn_require_clear} message]
verdict [expr {$stopped && [string match "*clock_hold_probe2*" $message] &&
               [$probe getLocation] eq [list $bx $by]}] \
  "probe under a clock wire with no free site near: left in place and the round stopped ($message)"
set eco::fn_stuck {}
verdict [expr {![catch {eco::fn_require_clear}]}] "no cell left under a clock wire: the round goes on"

if {$failures > 0} {
  error "clock hold cases: $failures failed"
}
puts "clock hold cases: all passed"
