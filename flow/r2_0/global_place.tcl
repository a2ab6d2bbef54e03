# After global placement of release 2.0 (POST_GLOBAL_PLACE_TCL)

# Supplies of the port buffers, which buffer_ports adds after the power grid
global_connect

# Spare cells, which detailed placement then legalizes with the rest
source $::env(R2_0_DIR)/spares.tcl
