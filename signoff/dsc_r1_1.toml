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

[frozen]
start = "build/orfs/results/ihp-sg13g2/dsc/$start/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["command.shadow_format*", "command.vox_format*", "out.order*",
          "command.write_valid*", "command.cmd_error*", "out.g_entry*", "out.head*",
          "map_a.coordinate[0].partial_sum[4]", "cordic_a.rho_q[12]", "out.count[4]"]
reason = "the functional round keeps the routed 128 MHz base's pins, pin order, outline and clock tree, and changes the logic only at the voxel-format registers: the three new scan flops, the registers whose next state the change gives new inputs (the FIFO entries and head, write_valid and cmd_error), and the three registers whose scan input the round moves to a new flop in its chain (the positions that the round chose on this start)"

[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]
