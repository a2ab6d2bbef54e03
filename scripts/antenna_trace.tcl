# OpenROAD's antenna figures for the nets of the gates that the strict antenna
# deck flags. The deck names a gate by its place only, so every signal net of
# each cell or macro that holds the place is checked with a per-pin report.
# Environment: ODB (routed database), POINTS (the deck's antenna_strict.txt),
# PLACES (where the cells found for each place go).
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set points {}
set in [open $::env(POINTS)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*[\d.]+\s+gate at \(([-\d.]+), ([-\d.]+)\)} $line -> x y]} {
    lappend points [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $x $y]
  }
}
close $in
if {[llength $points] == 0} {
  puts "antenna trace: no gate place read from $::env(POINTS)"
  exit 1
}

set out [open $::env(PLACES) w]
set nets {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach point $points {
    lassign $point px py x y
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
    puts $out "gate at ($x, $y) in [$inst getName] ([[$inst getMaster] getName])"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal]} continue
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      lappend nets [$net getName]
    }
  }
}
close $out
foreach name [lsort -unique $nets] {
  puts "=== net $name"
  check_antennas -net $name -verbose
}
