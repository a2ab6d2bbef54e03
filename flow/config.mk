# OpenROAD-flow-scripts configuration for dsc

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = dsc
export DESIGN_NICKNAME = dsc
export PLATFORM = ihp-sg13g2

# Sources and constraints
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/dsc_pkg.sv \
                        $(filter-out %/dsc_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/dsc_func.sdc
# The flow sources the SDC again after the clock tree, when SDC_FILE is no longer set.
export DSC_SDC = $(SDC_FILE)

# SRAM views
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_NAME
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Wire parasitics of the flow's estimates: the platform's, with Metal5 fitted to
# the sign-off extraction (see the file).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Both corners are repaired, since the SRAM inputs need their hold at the slow corner too.
export CORNERS = slow fast

# Synthesis
# The area script maps the pipelines for speed on this kit, and the buffers that it
# leaves are counted out of the area.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7812.5

# Floorplan
# Outline from the measured cell and macro area at 53% utilization, 1.5:1.
export DIE_AREA = 0 0 2203.20 1470.42
export CORE_AREA = 9.60 7.56 2193.60 1462.86
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 18
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl

# Placement
# Timing-driven placement is off because the scan swap leaves it with stale arcs.
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
# Scan chains 0 to 6 on the core clock, chain 7 on the fabric clock
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk axi_clk

# Clock tree
# The kit's fanout limit of 8 also binds the tree.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.05
# Routed wires came out longer than the estimates in R04 (624 slew misses at the
# slow corner), so repair_design keeps a fifth of each limit in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
# The layer adjustments are stored at the floorplan for the placer and set again
# before global routing, so that a change to them needs only the routing rerun.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Decap cells placed before detailed routing break Metal1 rules on this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
