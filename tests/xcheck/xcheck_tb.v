// Four-state check of a dsc netlist: no control output is unknown once reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  reg core_clk = 1'b0;
  reg axi_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg axi_rst_n = 1'b0;
  reg cmd_valid = 1'b0;
  reg [31:0] cmd_data = 32'd0;
  reg vox_tready = 1'b1;
  reg m_axi_arready = 1'b1;
  reg [63:0] m_axi_rdata = 64'd0;
  reg [1:0] m_axi_rresp = 2'd0;
  reg m_axi_rlast = 1'b0;
  reg m_axi_rvalid = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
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

  integer errors = 0;
  integer checks = 0;
  reg checking = 1'b0;

  dsc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_error(cmd_error),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .vox_tdata(vox_tdata),
    .vox_tvalid(vox_tvalid),
    .vox_tready(vox_tready),
    .vox_tlast(vox_tlast),
    .vox_tuser(vox_tuser),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #3.90625 core_clk = ~core_clk;
  always #5 axi_clk = ~axi_clk;

  // Control outputs sampled on their own clock
  always @(negedge core_clk) begin
    if (checking) begin
      checks = checks + 1;
      if (^{cmd_ready, cmd_error, vox_tvalid} === 1'bx) begin
        errors = errors + 1;
        $display("XCHECK: unknown core output at %0t: cmd_ready=%b cmd_error=%b vox_tvalid=%b", $time, cmd_ready, cmd_error, vox_tvalid);
      end
      if (vox_tvalid === 1'b1 && ^{vox_tlast, vox_tuser} === 1'bx) begin
        errors = errors + 1;
        $display("XCHECK: unknown stream marker at %0t", $time);
      end
    end
  end

  always @(negedge axi_clk) begin
    if (checking) begin
      checks = checks + 1;
      if (^{m_axi_arvalid, m_axi_rready} === 1'bx) begin
        errors = errors + 1;
        $display("XCHECK: unknown fabric output at %0t: arvalid=%b rready=%b", $time, m_axi_arvalid, m_axi_rready);
      end
      if (m_axi_arvalid === 1'b1 && ^{m_axi_araddr, m_axi_arlen} === 1'bx) begin
        errors = errors + 1;
        $display("XCHECK: unknown read address at %0t", $time);
      end
    end
  end

  task send_word(input [31:0] word);
    begin
      @(posedge core_clk);
      #1;
      cmd_valid = 1'b1;
      cmd_data = word;
      @(posedge core_clk);
      while (cmd_ready !== 1'b1) @(posedge core_clk);
      #1;
      cmd_valid = 1'b0;
    end
  endtask

  initial begin
    // Reset held for the minimum length and more, then released
    #400;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
    repeat (40) @(posedge core_clk);

    // An illegal header sets the flag, a CLEAR clears it
    send_word(32'hF000_0000);
    repeat (4) @(posedge core_clk);
    if (cmd_error !== 1'b1) begin
      errors = errors + 1;
      $display("XCHECK: cmd_error is %b after an illegal header", cmd_error);
    end
    send_word(32'h3000_0000);
    repeat (4) @(posedge core_clk);
    if (cmd_error !== 1'b0) begin
      errors = errors + 1;
      $display("XCHECK: cmd_error is %b after a CLEAR", cmd_error);
    end

    // A second core reset alone, the fabric running on
    core_rst_n = 1'b0;
    #200;
    core_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);

    if (errors == 0 && checks > 200)
      $display("XCHECK PASS: %0d samples", checks);
    else
      $display("XCHECK FAIL: %0d errors in %0d samples", errors, checks);
    $finish;
  end

  initial begin
    #100000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
