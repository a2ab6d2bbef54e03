# Static IR probe on a routed database, as the ORFS final report runs it
# (vectorless power at the slow corner, 1.2 V, fed over the block's supply
# pins), with the layer resistances either as the database holds them or as
# the kit's technology LEF gives them. The platform's setRC.tcl writes its
# timing-fit wire values into the database's layers (Metal1 1.367 ohm/sq,
# vias 2 ohm), and the final report's analysis reads those.
#
#   DB=.../6_final.odb OUT=vdd.csv RES=db|kit openroad -exit -no_init scripts/ir_probe.tcl
#
# Run record R23 gives what it found. Not a check: it judges nothing.
foreach var {DB OUT RES} {
  if {![info exists ::env($var)]} { error "ir_probe: $var is not set" }
}
if {$::env(RES) ni {db kit}} { error "ir_probe: RES must be db or kit" }
read_liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(DB)
read_sdc [file rootname $::env(DB)].sdc
set tech [ord::get_db_tech]
# The kit's values (sg13g2_tech.lef: RESISTANCE RPERSQ for wires, per cut for vias)
set kit {Cont 22.0 Metal1 0.135 Via1 20.0 Metal2 0.103 Via2 20.0 Metal3 0.103 Via3 20.0
         Metal4 0.103 Via4 20.0 Metal5 0.103 TopVia1 4.0 TopMetal1 0.021 TopVia2 2.2 TopMetal2 0.0145}
switch $::env(RES) {
  db {}
  kit { dict for {layer ohms} $kit { [$tech findLayer $layer] setResistance $ohms } }
}
dict for {layer ohms} $kit { puts "layer $layer [[$tech findLayer $layer] getResistance]" }
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -voltage_file $::env(OUT)
