# Scan flop swap

scan_replace

# scan_replace leaves the timing exceptions pointing at the registers it removed,
# so the constraints are read again on the new netlist.
sta::clear_sta
read_sdc $::env(DSC_SDC)

# Every register must now have a scan twin, or its chain would be cut.
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
  if {[$master findMTerm SCE] ne "NULL"} continue
  lappend plain "[$inst getName] ([$master getName])"
}
if {[llength $plain]} {
  error "registers without a scan twin: [join [lrange $plain 0 9] {, }]"
}
