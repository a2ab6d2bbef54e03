# Flow settings that break the floorplan plan; scripts/check_floorplan.py must fail on them.
# Signals would reach TopMetal2, which belongs to the chip, and the fabric chain is missing.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
