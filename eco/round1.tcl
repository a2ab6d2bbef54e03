# ECO round 1 of the 133.3 MHz revision: setup repair at 7.5 ns by cell sizing
#
# The cells on the failing paths are resized on the base's extraction, with the
# unchanged cells locked in place. Only the nets of changed or moved cells lose
# their wires; the router still takes up neighbours that their new routes meet.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/route_eco.tcl
source [file join [file dirname [info script]] procs.tcl]
eco::start "base at 7.5 ns"

# Sizing
eco::size_for_setup 0.1 0.03 200
eco::report "after sizing, on the base's extraction"
eco::legalize

# Routing
eco::route_changed $::env(REPORTS_DIR)/eco1_drc.rpt
eco::extract $::env(RESULTS_DIR)/eco1.spef
eco::report "after routing"

eco::finish
