// Flush test of every scan chain of a dsc netlist
`timescale 1ns/1ps

// Scan flops with a clock-to-Q delay
// Q is delayed by 100 ps because Icarus gives the kit models zero delay, so a flop on
// a shallow branch of the clock tree would otherwise change its successor's SCD in the
// same time step, before the edge has reached the successor through more buffers and
// gates, and bits would be lost. The simulated netlist uses these in place of the
// kit's scan flops.
module scan_flop_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire q_cell;
  sg13g2_sdfrbpq_1 flop (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
endmodule

module scan_flop_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire q_cell;
  sg13g2_sdfrbpq_2 flop (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
endmodule

module scan_tb;

  localparam integer CHAINS = 8;
  localparam integer AXI_CHAIN = 7;
  localparam integer MAX_BITS = 4096;
  localparam integer RESET_CYCLES = 20;

  // The fabric clock runs slower than the core clock in this test, so that a flop
  // stitched into a chain of the other domain drops bits instead of passing.
  localparam real CORE_HALF = 20.0;
  localparam real AXI_HALF = 25.0;

  reg core_clk = 1'b0;
  reg axi_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg axi_rst_n = 1'b0;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [7:0] scan_in = 8'd0;

  wire cmd_ready;
  wire cmd_error;
  wire [31:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire m_axi_arvalid;
  wire m_axi_rready;
  wire [15:0] vox_tdata;
  wire vox_tvalid;
  wire vox_tlast;
  wire vox_tuser;
  wire [7:0] scan_out;

  dsc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data(32'd0),
    .cmd_error(cmd_error),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b0),
    .m_axi_rdata(64'd0),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(1'b0),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .vox_tdata(vox_tdata),
    .vox_tvalid(vox_tvalid),
    .vox_tready(1'b1),
    .vox_tlast(vox_tlast),
    .vox_tuser(vox_tuser),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #7;
    forever #(AXI_HALF) axi_clk = ~axi_clk;
  end

  integer length [0:CHAINS-1];
  integer traced [0:CHAINS-1];
  integer check [0:CHAINS-1];
  integer polarity [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  reg pattern [0:CHAINS*MAX_BITS-1];
  reg [31:0] lfsr;
  integer pattern_bits;
  integer longest;
  integer core_longest;
  integer chain;
  integer lane;
  integer argument;
  integer bit_index;
  integer failures;
  integer checked_chains;
  reg shifting = 1'b0;
  integer core_cycle = 0;
  integer axi_cycle = 0;
  reg core_done = 1'b0;
  reg axi_done = 1'b0;

  // Chain lengths from the trace
  initial begin
    longest = 0;
    core_longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      polarity[chain] = 0;
      traced[chain] = 0;
      check[chain] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), argument))
        length[chain] = argument;
      if ($value$plusargs($sformatf("polarity%0d=%%d", chain), argument))
        polarity[chain] = argument;
      if ($value$plusargs($sformatf("traced%0d=%%d", chain), argument))
        traced[chain] = argument;
      if ($value$plusargs($sformatf("check%0d=%%d", chain), argument))
        check[chain] = argument;
      if (length[chain] > longest)
        longest = length[chain];
      if (chain != AXI_CHAIN && length[chain] > core_longest)
        core_longest = length[chain];
      wrong[chain] = 0;
      unknown[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end

    // Pseudo-random pattern, its own stretch for every chain
    pattern_bits = longest + 100;
    if (pattern_bits > MAX_BITS) begin
      $display("FLUSH FAIL: chains longer than the bench holds (%0d flops)", longest);
      $finish;
    end
    lfsr = 32'hACE1_2468;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (bit_index = 0; bit_index < pattern_bits; bit_index = bit_index + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain * MAX_BITS + bit_index] = lfsr[0];
      end
  end

  // One shift cycle of one chain, at the falling edge of its clock
  task shift_step;
    input integer index;
    input integer cycle;
    reg expected;
    begin
      if (length[index] > 0 && cycle >= length[index] && cycle < length[index] + pattern_bits) begin
        expected = pattern[index * MAX_BITS + cycle - length[index]] ^ (polarity[index] != 0);
        checked[index] = checked[index] + 1;
        if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1)
          unknown[index] = unknown[index] + 1;
        if (scan_out[index] !== expected) begin
          wrong[index] = wrong[index] + 1;
          if (first_error[index] < 0)
            first_error[index] = cycle - length[index];
        end
      end
      scan_in[index] = cycle < pattern_bits ? pattern[index * MAX_BITS + cycle] : 1'b0;
    end
  endtask

  always @(negedge core_clk) begin
    if (shifting && !core_done) begin
      for (lane = 0; lane < CHAINS; lane = lane + 1)
        if (lane != AXI_CHAIN)
          shift_step(lane, core_cycle);
      core_cycle = core_cycle + 1;
      if (core_cycle >= core_longest + pattern_bits)
        core_done = 1'b1;
    end
  end

  always @(negedge axi_clk) begin
    if (shifting && !axi_done) begin
      shift_step(AXI_CHAIN, axi_cycle);
      axi_cycle = axi_cycle + 1;
      if (axi_cycle >= length[AXI_CHAIN] + pattern_bits)
        axi_done = 1'b1;
    end
  end

  // Reset, then shift
  // In test mode both reset ports act on the flops directly, so they are held high
  // for the whole shift after a reset of the length the interface asks for.
  initial begin
    fork
      repeat (RESET_CYCLES) @(posedge core_clk);
      repeat (RESET_CYCLES) @(posedge axi_clk);
    join
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    repeat (2) @(posedge axi_clk);
    shifting = 1'b1;
    wait (core_done && axi_done);

    failures = 0;
    checked_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (check[chain] != 0) begin
        checked_chains = checked_chains + 1;
        if (length[chain] == 0) begin
          failures = failures + 1;
          $display("chain %0d: FAIL, not traced", chain);
        end else if (wrong[chain] != 0 || checked[chain] != pattern_bits) begin
          failures = failures + 1;
          $display("chain %0d: FAIL, %0d of %0d bits wrong (%0d unknown), first at bit %0d after %0d cycles",
                   chain, wrong[chain], checked[chain], unknown[chain], first_error[chain], length[chain]);
        end else if (traced[chain] == 0)
          $display("chain %0d: FAIL, trace failed, %0d bits back after %0d cycles", chain, checked[chain], length[chain]);
        else
          $display("chain %0d: PASS, %0d bits back after %0d cycles", chain, checked[chain], length[chain]);
      end
    end
    if (failures == 0 && checked_chains > 0)
      $display("FLUSH PASS");
    else
      $display("FLUSH FAIL");
    $finish;
  end

  // Time-out
  initial begin
    #(RESET_CYCLES * 100.0 + 1000.0 + 2.0 * AXI_HALF * (2 * MAX_BITS + 100));
    $display("FLUSH FAIL: time-out");
    $finish;
  end

endmodule
