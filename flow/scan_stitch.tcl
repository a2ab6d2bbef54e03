# Scan chains, stitched in placement order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The port that clocks a register, found through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# A register whose output feeds one other register and nothing else, such as a
# synchronizer's first stage, must not end a chain.
proc feeds_one_register {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCE] ne "NULL"}]
}

# Registers by domain
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "cannot trace the clock of [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend registers $clock [list $x $y $inst]
}

# Serpentine order: north along the west half of a strip, south along the east half,
# alternating direction in 30 um bands, so that a chain starts and ends at the south.
proc serpentine {entries dbu} {
  set band [expr {30 * $dbu}]
  set by_x [lsort -integer -index 0 $entries]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side {north south} part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    set keyed {}
    foreach entry $part {
      lassign $entry x y inst
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      if {$side eq "south"} {
        set row [expr {-$row}]
        set along [expr {-$along}]
      }
      lappend keyed [list $row $along $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set scan_enable [port_net scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock registers first last"

foreach clock [lsort -unique $chain_clocks] {
  set chains [lsearch -all -exact $chain_clocks $clock]
  if {![dict exists $registers $clock]} {
    error "no registers on $clock for chains $chains"
  }
  set entries [lsort -integer -index 0 [dict get $registers $clock]]
  set count [llength $entries]
  set strips [llength $chains]

  foreach chain $chains strip [lsearch -all $chains *] {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set order [serpentine [lrange $entries $first $last] $dbu]

    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [feeds_one_register [lindex $order $end]]} {
      incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $previous
      }
    }

    # The RTL ties scan_out low; the tie cell goes once the chain takes the port.
    set out [$block findBTerm scan_out\[$chain\]]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL"} {
      set loads 0
      set ties {}
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } else {
          lappend ties [$iterm getInst]
        }
      }
      if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
      }
    }

    puts $report "$chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  }
}
close $report
