# Release 2.0 at 133.3 MHz: timing rounds on release 2.0's routed 128 MHz base
include = ["signoff/dsc.limits.toml", "signoff/dsc_power.toml", "signoff/dsc_common.toml"]
patience = 2
design = "design.json"

[vars]
variant = "r2_0_eco2"            # the last timing round's flow variant
base = "r2_0"                     # release 2.0's routed 128 MHz base, which the rounds start from

[files]
synth = "build/orfs/results/ihp-sg13g2/dsc/$base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/dsc/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/dsc/$variant/6_final.gds"

[frozen]
start = "build/orfs/results/ihp-sg13g2/dsc/$base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 2.0's 133.3 MHz revision keeps its base's netlist function, pins, pin order, outline and clock-tree structure, and changes only cell sizes, buffers and places"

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
