# Release 1.1 at 133.3 MHz: the voxel-format round on the last timing round
include = ["signoff/dsc.limits.toml", "signoff/dsc_power.toml", "signoff/dsc_common.toml"]
patience = 2
design = "design_r1_1.json"

[vars]
variant = "r1_1_eco"             # the functional round's flow variant
start = "eco2"                   # the routed 133.3 MHz revision that the round starts from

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
reason = "the functional round keeps the 133.3 MHz revision's last timing round's pins, pin order, outline and clock tree, and changes the logic only at the voxel-format registers: the three new scan flops, the registers whose next state the change gives new inputs (the FIFO entries and head, write_valid and cmd_error), and the three registers whose scan input the round moves to a new flop in its chain (the positions that the round chose on this start)"

[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]

[[mode]]
name = "func_7p5"
sdc = ["constraints/dsc_func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]

# 7.5 ns targets
# The setup uncertainty stays at 3% of the base period.

[[timing.clock]]
name = ["core_clk"]
modes = ["func_7p5"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.234375]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func_7p5"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["cmd_*"]
modes = ["func_7p5"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["vox_*"]
modes = ["func_7p5"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["m_axi_*"]
modes = ["func_7p5"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["func_7p5"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Reset crossings in the 7.5 ns mode

[[crossing]]
scheme = "reset"
modes = ["func_7p5"]
from = ["core_rst_n"]
to = ["core_reset.held", "core_reset.meta"]
reason = "core reset port, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func_7p5"]
from = ["axi_rst_n"]
to = ["axi_reset.held", "axi_reset.meta"]
reason = "fabric reset port, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func_7p5"]
from = ["axi_reset.held", "core_reset.held"]
reason = "each domain's synchronized reset reaches the other domain only through the crossing reset synchronizers"
