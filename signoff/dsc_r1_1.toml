# Release 1.1 at 128 MHz: the voxel-format round on the routed 128 MHz base
include = ["signoff/dsc.limits.toml", "signoff/dsc_power.toml", "signoff/dsc_common.toml"]
patience = 2
design = "design_r1_1.json"

[vars]
variant = "r1_1_base"            # the functional round's flow variant
start = "base"                   # the routed database that the round starts from

[files]
synth = "build/orfs/results/ihp-sg13g2/dsc/r1_1_synth/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/dsc/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/dsc/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]
