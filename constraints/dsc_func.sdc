# dsc functional mode

set core_period 7.8125
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set axi_period 10.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# The setup uncertainty stays at 3% of the base period after the ECO.
set_clock_uncertainty -setup 0.234375 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

# Test controls
# test_mode is held off, which removes the reset bypass and its paths between the
# clocks. The flow leaves scan_en free, so that the shift paths get hold repair
# along with the functional ones; sign-off holds it off.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en reaches the registers of both clocks but only changes while they are
  # stopped, so in the flow its own paths are bounded to the shift period.
  set_max_delay -ignore_clock_latency 40.0 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {cmd_ready cmd_error}]
set_load 0.010 [get_ports vox_t*]
set_load 0.015 [get_ports m_axi_*]
set_load 0.010 [get_ports scan_out*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set axi_ref [at_mean_arrival axi_clk]

# Command link
set cmd_in [get_ports {cmd_valid cmd_data*}]
set cmd_out [get_ports {cmd_ready cmd_error}]
set_input_delay {*}$core_ref -max [expr {0.45 * $core_period}] $cmd_in
set_input_delay {*}$core_ref -min 0.0 $cmd_in
set_output_delay {*}$core_ref -max [expr {0.45 * $core_period}] $cmd_out
set_output_delay {*}$core_ref -min 0.0 $cmd_out

# Voxel stream
set vox_in [get_ports vox_tready]
set vox_out [get_ports {vox_tdata* vox_tvalid vox_tlast vox_tuser}]
set_input_delay {*}$core_ref -max [expr {0.40 * $core_period}] $vox_in
set_input_delay {*}$core_ref -min 0.0 $vox_in
set_output_delay {*}$core_ref -max [expr {0.40 * $core_period}] $vox_out
set_output_delay {*}$core_ref -min 0.0 $vox_out

# Read port
set axi_in [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_out [get_ports {m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready}]
set_input_delay {*}$axi_ref -max 5.0 $axi_in
set_input_delay {*}$axi_ref -min 0.0 $axi_in
set_output_delay {*}$axi_ref -max 5.0 $axi_out
set_output_delay {*}$axi_ref -min 0.0 $axi_out

# Resets and test ports
# Chain 7 and the fabric reset belong to axi_clk, every other port to core_clk.
set core_misc_in [get_ports {core_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_misc_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set axi_misc_in [get_ports {axi_rst_n scan_in[7]}]
set axi_misc_out [get_ports {scan_out[7]}]
set_input_delay {*}$core_ref -max [expr {0.40 * $core_period}] $core_misc_in
set_input_delay {*}$core_ref -min 0.0 $core_misc_in
set_output_delay {*}$core_ref -max [expr {0.40 * $core_period}] $core_misc_out
set_output_delay {*}$core_ref -min 0.0 $core_misc_out
set_input_delay {*}$axi_ref -max [expr {0.40 * $axi_period}] $axi_misc_in
set_input_delay {*}$axi_ref -min 0.0 $axi_misc_in
set_output_delay {*}$axi_ref -max [expr {0.40 * $axi_period}] $axi_misc_out
set_output_delay {*}$axi_ref -min 0.0 $axi_misc_out

# Crossings
# The two clocks are asynchronous. Every path between them ends at a synchronizer
# (meta and held, in each dsc_sync and dsc_reset_sync) or leaves a crossing FIFO's
# storage. Each is bounded to 5 ns without clock latency (a datapath-only maximum
# delay), which keeps the skew between crossing paths below a period for the
# crossing flush (specification, section Flushing the crossings), and only those
# paths lose their hold check.
set crossing_bound 5.0
set other_clock [dict create core_clk axi_clk axi_clk core_clk]

foreach register [get_cells {*.meta* *.held*}] {
  set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
  if {![llength $clock_pin]} continue
  set clock [get_name [get_property $clock_pin clocks]]
  foreach pin_name {D RESET_B} {
    set endpoint [get_pins -of_objects $register -filter "lib_pin_name == $pin_name"]
    set sources {}
    foreach start [get_fanin -to $endpoint -flat -startpoints_only] {
      foreach start_clock [get_property $start clocks] {
        if {[get_name $start_clock] eq [dict get $other_clock $clock]} {
          lappend sources $start
        }
      }
    }
    if {[llength $sources]} {
      # Bound the synchronizer input from the other clock
      set_max_delay -ignore_clock_latency $crossing_bound -from $sources -to $endpoint
      # No hold check across the crossing
      set_false_path -hold -from $sources -to $endpoint
    }
  }
}

# A FIFO word is written a whole synchronizer delay before the other side may read
# it, so its paths into the reading domain get the same bound.
set words [dict create core_clk {} axi_clk {}]
foreach word [get_cells *.memory*] {
  set clock_pin [get_pins -of_objects $word -filter "lib_pin_name == CLK"]
  if {![llength $clock_pin]} continue
  set clock [get_name [get_property $clock_pin clocks]]
  dict lappend words $clock $word
}
dict for {clock writer_words} $words {
  set reader [get_clocks [dict get $other_clock $clock]]
  # Bound the FIFO words into the reading clock
  set_max_delay -ignore_clock_latency $crossing_bound -from $writer_words -to $reader
  # No hold check across the crossing
  set_false_path -hold -from $writer_words -to $reader
}

# Reset ports
# Both resets are asynchronous inputs. In functional mode they reach only the reset
# synchronizers. In test mode they bypass them and reach every register, and the
# tester releases them with the clocks stopped. Their paths are therefore bounded
# to the period and have no removal check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $axi_period -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
