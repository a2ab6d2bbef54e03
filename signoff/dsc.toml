include = ["signoff/dsc.limits.toml", "signoff/dsc_power.toml", "signoff/dsc_common.toml"]
patience = 2
design = "design.json"

[vars]
variant = "base"                 # signoff run signoff/dsc.toml -D variant=NAME judges another flow variant

[files]
synth = "build/orfs/results/ihp-sg13g2/dsc/$variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/dsc/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/dsc/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]

