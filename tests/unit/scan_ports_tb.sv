// Testbench of dsc's scan outputs in the RTL. Before the chains are stitched,
// scan_out is tied low (Ilmenite-DSC interface, section Ports), so it must read
// 8'h00 from time zero in every mode: in reset, in functional operation with
// command, read and voxel traffic, in scan shift and in capture.
`timescale 1ns / 1ps

/* verilator lint_off ZERODLY */
module scan_ports_tb;

  localparam realtime CORE_PERIOD = 7.8125;
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam realtime AXI_PERIOD = 10.0;
  localparam int MAX_ERRORS = 10;

  realtime core_period = CORE_PERIOD;

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_clk    = 1'b0;
  logic        axi_rst_n  = 1'b0;
  logic        cmd_valid  = 1'b0;
  logic        cmd_ready;
  logic [31:0] cmd_data   = '0;
  logic        cmd_error;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic        m_axi_arvalid;
  logic        m_axi_arready = 1'b0;
  logic [63:0] m_axi_rdata   = '0;
  logic [1:0]  m_axi_rresp   = '0;
  logic        m_axi_rlast   = 1'b0;
  logic        m_axi_rvalid  = 1'b0;
  logic        m_axi_rready;
  logic [15:0] vox_tdata;
  logic        vox_tvalid;
  logic        vox_tready = 1'b0;
  logic        vox_tlast;
  logic        vox_tuser;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  dsc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cmd_error     (cmd_error),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .vox_tdata     (vox_tdata),
    .vox_tvalid    (vox_tvalid),
    .vox_tready    (vox_tready),
    .vox_tlast     (vox_tlast),
    .vox_tuser     (vox_tuser),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always begin
    #(core_period / 2);
    core_clk = ~core_clk;
  end

  always begin
    #(AXI_PERIOD / 2);
    axi_clk = ~axi_clk;
  end

  int    errors = 0;
  int    checks = 0;
  string phase  = "time zero";

  task automatic finish_run();
    if (errors > 0) begin
      $display("FAIL");
      $fatal(1, "scan_ports_tb: %0d errors", errors);
    end
    $display("checks %0d", checks);
    $display("PASS");
    $finish;
  endtask

  task automatic expect_low(input string where);
    checks++;
    if (scan_out !== 8'h00) begin
      errors++;
      $display("ERROR at %0.3f ns: %s, %s: scan_out is %b, expected 00000000", $realtime, phase,
               where, scan_out);
      if (errors >= MAX_ERRORS) finish_run();
    end
  endtask

  // Sampled on both edges of both clocks, and on any change at all
  always @(posedge core_clk) expect_low("rising core_clk");
  always @(negedge core_clk) expect_low("falling core_clk");
  always @(posedge axi_clk) expect_low("rising axi_clk");
  always @(negedge axi_clk) expect_low("falling axi_clk");
  always @(scan_out) expect_low("scan_out changed");

  // Read responder: addresses are taken at random, and each burst returns
  // arlen + 1 beats of random data in order, with random gaps.
  int unsigned pending_beats[$];
  int unsigned beats_left = 0;
  bit          responding = 1'b0;
  int unsigned reads = 0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      pending_beats.delete();
      beats_left    <= 0;
      responding    <= 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid  <= 1'b0;
      m_axi_rlast   <= 1'b0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        pending_beats.push_back(int'(m_axi_arlen) + 1);
        reads++;
      end
      m_axi_arready <= ($urandom_range(3) != 0);
      if (m_axi_rvalid && m_axi_rready) begin
        m_axi_rvalid <= 1'b0;
        m_axi_rlast  <= 1'b0;
        if (beats_left == 1) responding <= 1'b0;
        beats_left <= beats_left - 1;
      end else if (!m_axi_rvalid) begin
        if (!responding && pending_beats.size() > 0) begin
          beats_left <= pending_beats.pop_front();
          responding <= 1'b1;
        end else if (responding && $urandom_range(4) != 0) begin
          m_axi_rvalid <= 1'b1;
          m_axi_rdata  <= {$urandom, $urandom};
          m_axi_rresp  <= 2'b00;
          m_axi_rlast  <= (beats_left == 1);
        end
      end
    end
  end

  // Random command words: mostly small WRITEs, some STARTs and CLEARs, and now and
  // then an illegal header. Data words are random.
  int unsigned words_left = 0;
  int unsigned accepted = 0;

  function automatic logic [31:0] next_header();
    int unsigned pick;
    pick = $urandom_range(99);
    if (pick < 55) begin
      words_left = $urandom_range(6, 1);
      return {4'h1, 4'h0, 8'(words_left), 8'h00, 8'($urandom_range(8'h2f))};
    end else if (pick < 80) begin
      words_left = 4;
      return {4'h2, 28'($urandom)};
    end else if (pick < 95) begin
      words_left = 0;
      return {4'h3, 28'($urandom)};
    end else begin
      words_left = 0;
      return {4'($urandom_range(15, 4)), 28'($urandom)};
    end
  endfunction

  // The throughput workload's configuration and START (Ilmenite-DSC
  // specification, section Throughput), so that the block reads and streams
  // voxels: WRITE of VOL_X0 to VOL_SIZE, WRITE of both families' registers,
  // START with both descriptors.
  localparam int WORKLOAD_WORDS = 31;
  localparam logic [31:0] WORKLOAD [WORKLOAD_WORDS] = '{
    32'h10050000, 32'hffffff84, 32'hffffff84, 32'h00000000, 32'h00802008, 32'h001f1f1f,
    32'h10090010, 32'h00000400, 32'hfffffc30, 32'h00000842, 32'hffff0d0f, 32'h00002131,
    32'h00001001, 32'h00009b75, 32'h10000000, 32'h01002020,
    32'h10090020, 32'h00000400, 32'hfffffc30, 32'h00000842, 32'hffff0d0f, 32'h00002131,
    32'h00001001, 32'h00009b75, 32'h10400000, 32'h01002020,
    32'h20000000, 32'h00550d0d, 32'h00000307, 32'h00550d0d, 32'h00000307
  };

  logic [31:0] queued_words[$];
  bit          traffic = 1'b0;

  always @(posedge core_clk) begin
    vox_tready <= ($urandom_range(3) != 0);
    if (!cmd_valid || cmd_ready) begin
      if (cmd_valid) accepted++;
      if (queued_words.size() > 0) begin
        cmd_valid <= 1'b1;
        cmd_data  <= queued_words.pop_front();
      end else if (!traffic || $urandom_range(3) == 0) begin
        cmd_valid <= 1'b0;
      end else if (words_left > 0) begin
        cmd_valid <= 1'b1;
        cmd_data  <= $urandom;
        words_left--;
      end else begin
        cmd_valid <= 1'b1;
        cmd_data  <= next_header();
      end
    end
  end

  int unsigned voxels = 0;
  always @(posedge core_clk) if (vox_tvalid && vox_tready) voxels++;

  // Scan inputs change every core cycle in every phase
  always @(negedge core_clk) scan_in <= 8'($urandom);

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    #(20_000_000.0);
    $display("ERROR watchdog: no result after 20 ms");
    $display("FAIL");
    $fatal(1, "scan_ports_tb timed out");
  end

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    #(0.1);
    expect_low("before any clock edge");

    phase = "both resets low";
    core_cycles(20);

    phase = "functional, workload volume";
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    foreach (WORKLOAD[i]) queued_words.push_back(WORKLOAD[i]);
    core_cycles(8000);
    if (reads == 0 || voxels == 0) begin
      errors++;
      $display("ERROR at %0.3f ns: the workload volume gave %0d read bursts and %0d voxels", $realtime,
               reads, voxels);
    end

    phase = "functional, random commands";
    traffic = 1'b1;
    core_cycles(6000);

    phase = "functional, scan_en high";
    scan_en = 1'b1;
    core_cycles(500);
    scan_en = 1'b0;

    phase = "functional, fabric reset during traffic";
    axi_rst_n = 1'b0;
    core_cycles(13);
    axi_rst_n = 1'b1;
    core_cycles(1000);

    phase = "functional, core reset during traffic";
    core_rst_n = 1'b0;
    core_cycles(7);
    core_rst_n = 1'b1;
    core_cycles(2000);

    phase = "scan shift at 25 MHz";
    traffic = 1'b0;
    core_cycles(2);
    core_period = SHIFT_PERIOD;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    core_cycles(1000);

    phase = "capture";
    scan_en = 1'b0;
    core_cycles(3);
    scan_en = 1'b1;
    core_cycles(200);

    phase = "test mode, resets through the bypass";
    repeat (20) begin
      core_rst_n = 1'($urandom);
      axi_rst_n  = 1'($urandom);
      scan_en    = 1'($urandom);
      #($urandom_range(9000, 100) / 100.0);
      expect_low("after a reset or scan_en change");
    end
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;

    phase = "functional again";
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    core_period = CORE_PERIOD;
    core_rst_n  = 1'b0;
    axi_rst_n   = 1'b0;
    core_cycles(10);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    traffic    = 1'b1;
    core_cycles(2000);

    $display("traffic: %0d command words, %0d read bursts, %0d voxels", accepted, reads, voxels);
    finish_run();
  end

endmodule
