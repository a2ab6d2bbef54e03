# Global routing layers of release 2.0: release 1.0's adjustments, and the
# clock nets on Metal3 to Metal5, off the pin-access layer Metal2
source $::env(FLOW_DIR)/fastroute.tcl
set_routing_layers -clock Metal3-Metal5
