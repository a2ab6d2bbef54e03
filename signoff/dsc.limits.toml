# Ilmenite-DSC, block dsc: the specification's limits for the 128 MHz base revision.
# The ECO configuration includes this file unchanged and adds its own 7.5 ns targets.

kind = "block"
kit = "ihp-sg13g2"

# Planned size about 31,000 cells; this is a ceiling at twice that.
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: setup uncertainty 3% of the period, hold uncertainty 50 ps.

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.234375]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk", "axi_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports: hold is checked with zero external delay.

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["vox_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: a 32 x 32 x 32 volume at most 1.3 core cycles per voxel, stalls included.

[[goal]]
figure = "bench_cycles_per_voxel"
max = 1.3

# Outline at RTL freeze: 53% starting utilization at the floorplan (cells after scan
# and ties, plus macros, over the core less the keep-out) on a 1.5:1 die gives about
# 2229 x 1486 um.

[[goal]]
figure = "die_area_um2"
max = 3320000
