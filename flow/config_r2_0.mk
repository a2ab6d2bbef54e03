# OpenROAD-flow-scripts configuration of the release 2 implementation (flow
# variant r2_0)
#
# The RTL under rtl/ implemented from synthesis on release 1.0's floorplan,
# macro and grid scripts, which config.mk names and which are not changed. What
# differs is set below, after config.mk (Ilmenite-DSC specification, section
# Physical design of release 2.0).

include $(dir $(DESIGN_CONFIG))config.mk

export R2_0_DIR = $(FLOW_DIR)/r2_0

# Pins
# Every signal pin at its release 1.0 place, from a pin file written once from
# release 1.0's database (scripts/write_pin_file.tcl). The same file is read at
# the floorplan and again after the placement that ignores the pins.
export IO_CONSTRAINTS = $(R2_0_DIR)/pins_r1_0.tcl
export PRE_IO_PLACEMENT_TCL = $(R2_0_DIR)/pins.tcl

# Placement
# Timing-driven, on the netlist with its scan flops and chains, which the
# placement step reads from the database written after stitching.
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(R2_0_DIR)/global_place.tcl

# Spare cells, inserted after global placement (flow/r2_0/spares.tcl)
export SPARE_PREFIX = spare_

# Decap cells, inserted before detailed routing (flow/r2_0/decap.tcl)
export PRE_DETAIL_ROUTE_TCL = $(R2_0_DIR)/decap.tcl

# Antennas: repaired with a margin at global route
export POST_GLOBAL_ROUTE_TCL = $(R2_0_DIR)/post_grt.tcl
# The route stage routes once; antenna repair after it runs in the repair
# rounds, each in a process of its own (flow/r2_0/route_round.tcl).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Share of each 100 um bin's row area that the decaps leave free
export DECAP_RESERVE = 0.20

# Setup is repaired to a margin, for the timing rounds' start
export SETUP_SLACK_MARGIN = 0.10

# The flow's own antenna repair at global route is replaced by the one with a
# margin in POST_GLOBAL_ROUTE_TCL.
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(R2_0_DIR)/fastroute.tcl
