// Read path between the core and the AXI read port.
// Chunk requests cross to the read master and returned beats cross back
// through two Gray-pointer FIFOs. A reset of either domain flushes both
// crossings with a handshake led by the core side, while the read master keeps
// its burst count so that after a core reset the old beats are dropped.
// Crossing state is cleared asynchronously only while both resets are asserted.
module dsc_rdpath (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_addr,
  input  logic [4:0]  req_beats,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_error,
  output logic        fabric_idle,
  output logic        fabric_reset,

  input  logic        axi_clk,
  input  logic        axi_rst_n,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,

  input  logic        test_mode
);

  logic        both_rst_n;
  logic        core_xing_rst_n;
  logic        fabric_xing_rst_n;

  logic        core_req;
  logic        core_run;
  logic        core_clear;
  logic        fabric_ack;
  logic        fabric_want;
  logic        fabric_block;
  logic        fabric_clear;

  logic        req_push;
  logic        req_full;
  logic        req_pop;
  logic        req_empty;
  logic [33:0] req_entry;

  logic        beat_push;
  logic        beat_full;
  logic [64:0] beat_entry;
  logic        beat_pop;
  logic        beat_empty;
  logic [64:0] beat_out;

  logic        master_idle;
  logic        master_idle_seen;
  logic [7:0]  pending;

  // Crossing reset, asserted only while both domains are in reset
  assign both_rst_n = core_rst_n || axi_rst_n;

  dsc_reset_sync core_xing_reset (
    .clk       (core_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_xing_rst_n)
  );

  dsc_reset_sync fabric_xing_reset (
    .clk       (axi_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_xing_rst_n)
  );

  // Flush handshake
  dsc_xing_core xing_core (
    .clk          (core_clk),
    .xing_rst_n   (core_xing_rst_n),
    .rst_n        (core_rst_n),
    .fabric_ack   (fabric_ack),
    .fabric_want  (fabric_want),
    .req          (core_req),
    .run          (core_run),
    .clear        (core_clear),
    .fabric_reset (fabric_reset)
  );

  dsc_xing_fabric xing_fabric (
    .clk        (axi_clk),
    .xing_rst_n (fabric_xing_rst_n),
    .rst_n      (axi_rst_n),
    .core_req   (core_req),
    .ack        (fabric_ack),
    .want       (fabric_want),
    .block      (fabric_block),
    .clear      (fabric_clear)
  );

  // Request crossing
  assign req_ready = core_run && !req_full;
  assign req_push  = req_valid && req_ready;

  dsc_cdc_fifo #(
    .WIDTH      (34),
    .DEPTH_LOG2 (2)
  ) requests (
    .wr_clk   (core_clk),
    .wr_rst_n (core_xing_rst_n),
    .wr_clear (core_clear),
    .wr_push  (req_push),
    .wr_data  ({req_addr[31:3], req_beats}),
    .wr_full  (req_full),
    .rd_clk   (axi_clk),
    .rd_rst_n (fabric_xing_rst_n),
    .rd_clear (fabric_clear),
    .rd_pop   (req_pop),
    .rd_data  (req_entry),
    .rd_empty (req_empty)
  );

  // Read master
  dsc_axi_rd master (
    .clk           (axi_clk),
    .rst_n         (axi_rst_n),
    .block         (fabric_block),
    .idle          (master_idle),
    .req_empty     (req_empty),
    .req_entry     (req_entry),
    .req_pop       (req_pop),
    .beat_full     (beat_full),
    .beat_push     (beat_push),
    .beat_entry    (beat_entry),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  // Read data crossing
  dsc_cdc_fifo #(
    .WIDTH      (65),
    .DEPTH_LOG2 (3)
  ) beats (
    .wr_clk   (axi_clk),
    .wr_rst_n (fabric_xing_rst_n),
    .wr_clear (fabric_clear),
    .wr_push  (beat_push),
    .wr_data  (beat_entry),
    .wr_full  (beat_full),
    .rd_clk   (core_clk),
    .rd_rst_n (core_xing_rst_n),
    .rd_clear (core_clear),
    .rd_pop   (beat_pop),
    .rd_data  (beat_out),
    .rd_empty (beat_empty)
  );

  assign beat_pop = core_run && !beat_empty;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= beat_pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_pop) begin
      {rd_error, rd_data} <= beat_out;
    end
  end

  // Beats requested and not yet delivered
  // At most 228 beats can be owed (four queued requests, eight bursts out, a
  // split tail and a full data crossing), so eight bits are enough.
  always_ff @(posedge core_clk or negedge core_xing_rst_n) begin
    if (!core_xing_rst_n) begin
      pending <= 8'd0;
    end else if (core_clear) begin
      pending <= 8'd0;
    end else begin
      pending <= pending + (req_push ? 8'(req_beats) : 8'd0) - 8'(beat_pop);
    end
  end

  // Idle
  dsc_sync idle_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (master_idle),
    .q     (master_idle_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fabric_idle <= 1'b0;
    end else begin
      fabric_idle <= core_run && !req_push && pending == 8'd0 && master_idle_seen;
    end
  end

endmodule
