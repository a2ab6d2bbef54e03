# Release 1.0's pin places, set again after the placement that ignores the pins
# (PRE_IO_PLACEMENT_TCL); place_pins then finds every pin placed.
source $::env(R2_0_DIR)/pins_r1_0.tcl
