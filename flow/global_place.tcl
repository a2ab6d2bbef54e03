# Supplies of the port buffers

# buffer_ports adds cells after the power grid, and the stock flow joins their
# supply pins only at the final report.
global_connect
