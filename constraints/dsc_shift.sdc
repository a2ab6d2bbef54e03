# dsc scan shift mode

set shift_period 40.0

# Clocks
# The tester shifts both chains at 25 MHz.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

# Test controls
# Shift opens every clock gate, bypasses the reset synchronizers and selects the
# scan inputs. Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports axi_rst_n]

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
set budget [expr {0.40 * $shift_period}]

# Ports on the core clock
set core_in [get_ports {cmd_valid cmd_data* vox_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {cmd_ready cmd_error vox_tdata* vox_tvalid vox_tlast vox_tuser scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_ref -max $budget $core_in
set_input_delay {*}$core_ref -min 0.0 $core_in
set_output_delay {*}$core_ref -max $budget $core_out
set_output_delay {*}$core_ref -min 0.0 $core_out

# Ports on the fabric clock
set axi_in [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid scan_in[7]}]
set axi_out [get_ports {m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready scan_out[7]}]
set_input_delay {*}$axi_ref -max $budget $axi_in
set_input_delay {*}$axi_ref -min 0.0 $axi_in
set_output_delay {*}$axi_ref -max $budget $axi_out
set_output_delay {*}$axi_ref -min 0.0 $axi_out

# Crossings
# The two clocks are asynchronous. Every path between them ends at a synchronizer
# (meta and held, in each dsc_sync and dsc_reset_sync) or leaves a crossing FIFO's
# storage. Each is bounded to 5 ns without clock latency, as in functional mode
# (specification, section Flushing the crossings), and only those paths lose
# their hold check.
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
