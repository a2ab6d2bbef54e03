# Release 2.0 at 128 MHz: release 1.1's RTL implemented again (flow variant r2_0)
include = ["signoff/dsc.limits.toml", "signoff/dsc_power.toml", "signoff/dsc_common.toml"]
patience = 2
design = "design.json"

[vars]
variant = "r2_0"                 # the routed base of release 2.0

[files]
synth = "build/orfs/results/ihp-sg13g2/dsc/r2_0/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/dsc/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/dsc/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]
