# Layer parasitics for the flow's estimates (LAYER_PARASITICS_FILE)
#
# The platform's values, with Metal5's wire capacitance taken from the sign-off
# extraction. scripts/fit_layer_rc.py fitted each layer's capacitance over the
# 7,487 routed nets of at least 100 um of R05 (routed DEF against its SPEF):
#
#   layer    fit fF/um  x1.12 (slow)  platform fF/um
#   Metal2      0.1455        0.1629      0.1691
#   Metal3      0.1478        0.1656      0.1828
#   Metal4      0.1457        0.1632      0.1665
#   Metal5      0.1844        0.2065      0.0857
#
# Metal2 to Metal4 are within 10% of the slow corner's extraction, Metal5 is
# 2.4 times under it, and nets of 800 um or more, which climb to Metal5, came
# out with a median 1.37 times the platform's estimate on their own routed
# lengths. Metal5 gets the slow corner's fitted value.

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.065E-04
