// Unit testbench of dsc_rdpath with a random AXI slave and reset sweeps
`timescale 1ps / 1ps

module rdpath_tb;

  typedef struct {
    logic [63:0] data;
    logic        error;
    logic [31:0] addr;
  } beat_t;

  typedef struct {
    logic [31:0] addr;
    logic [7:0]  len;
  } burst_t;

  typedef struct {
    logic [31:0] addr;
    logic [7:0]  len;
    longint      due;
  } slave_burst_t;

  // Clocks
  int core_period;
  int axi_period;
  int axi_phase;
  int seed;
  int min_reset;

  logic core_clk = 1'b0;
  logic axi_clk  = 1'b0;

  task automatic read_clock_options();
    if (!$value$plusargs("core_ps=%d", core_period)) core_period = 7500;
    if (!$value$plusargs("axi_ps=%d", axi_period)) axi_period = 10000;
    if (!$value$plusargs("axi_phase=%d", axi_phase)) axi_phase = 1300;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    min_reset = 16 * ((core_period > axi_period) ? core_period : axi_period);
  endtask

  initial begin
    read_clock_options();
    void'($urandom(seed));
    fork
      begin
        #1;
        forever #(core_period / 2) core_clk = ~core_clk;
      end
      begin
        #(1 + axi_phase);
        forever #(axi_period / 2) axi_clk = ~axi_clk;
      end
    join
  end

  longint axi_cycle = 0;

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
  end

  // Resets, synchronized as in the top level
  logic core_rst_raw_n = 1'b0;
  logic axi_rst_raw_n  = 1'b0;
  logic core_rst_n;
  logic axi_rst_n;

  dsc_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_raw_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  dsc_reset_sync axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_raw_n),
    .test_mode (1'b0),
    .rst_n_out (axi_rst_n)
  );

  // Device under test
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [31:0] req_addr = '0;
  logic [4:0]  req_beats = 5'd1;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_error;
  logic        fabric_idle;
  logic        fabric_reset;

  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic        m_axi_arvalid;
  logic        m_axi_arready = 1'b0;
  logic [63:0] m_axi_rdata = '0;
  logic [1:0]  m_axi_rresp = '0;
  logic        m_axi_rlast = 1'b0;
  logic        m_axi_rvalid = 1'b0;
  logic        m_axi_rready;

  dsc_rdpath dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_beats     (req_beats),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_error      (rd_error),
    .fabric_idle   (fabric_idle),
    .fabric_reset  (fabric_reset),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .test_mode     (1'b0)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
    if (errors >= 20) begin
      $display("FAIL: stopped after %0d errors", errors);
      $fatal(1, "rdpath_tb failed");
    end
  endtask

  // Frame content
  function automatic logic [63:0] word_at(input logic [31:0] addr);
    return {addr ^ 32'h5a5a_c3c3, ~addr};
  endfunction

  function automatic logic [1:0] resp_at(input logic [31:0] addr);
    logic [28:0] word;
    word = addr[31:3];
    if (word % 29 == 5) return 2'b10;
    if (word % 37 == 11) return 2'b11;
    if (word % 61 == 17) return 2'b01;
    return 2'b00;
  endfunction

  // Core model and scoreboard
  logic [3:0] generation = 4'd0;
  beat_t      expected_beats[$];
  burst_t     expected_bursts[$];
  bit         traffic = 1'b0;
  int         push_percent = 60;
  bit         boundary_bias = 1'b1;
  bit         wait_for_idle = 1'b0;
  burst_t     directed_requests[$];
  bit         fabric_reset_owed = 1'b0;
  bit         fabric_reset_seen = 1'b0;
  int         requests_pushed = 0;
  int         beats_checked = 0;
  int         error_beats = 0;
  int         splits = 0;
  int         fabric_reset_pulses = 0;

  // The generation sits in bits 31:28, and bit 27 stays clear so that the
  // second burst of a split request keeps it.
  function automatic logic [31:0] random_addr();
    logic [31:0] addr;
    addr = {generation, 8'($urandom), 20'($urandom)};
    addr[2:0] = 3'b000;
    addr[27] = 1'b0;
    if (boundary_bias && $urandom_range(99) < 40) begin
      addr[11:3] = 9'd511 - 9'($urandom_range(17));
    end
    return addr;
  endfunction

  task automatic record_request(input logic [31:0] addr, input logic [4:0] beats);
    logic [8:0]  room;
    logic [31:0] second;
    beat_t       beat;
    requests_pushed++;
    for (int i = 0; i < beats; i++) begin
      beat.addr  = addr + 32'(8 * i);
      beat.error = resp_at(beat.addr) != 2'b00;
      beat.data  = beat.error ? 64'd0 : word_at(beat.addr);
      expected_beats.push_back(beat);
    end
    room = 9'd511 - addr[11:3] + 9'd1;
    if (addr[11:3] != 9'd0 && 32'(beats) > 32'(room)) begin
      second = {addr[31:12] + 20'd1, 12'd0};
      expected_bursts.push_back('{addr, 8'(room - 1)});
      expected_bursts.push_back('{second, 8'(beats - 5'(room) - 5'd1)});
      splits++;
    end else begin
      expected_bursts.push_back('{addr, 8'(beats - 5'd1)});
    end
  endtask

  task automatic forget_requests();
    expected_beats.delete();
    expected_bursts.delete();
    generation = generation + 4'd1;
  endtask

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_valid <= 1'b0;
    end else begin
      if (rd_valid) begin
        if (fabric_reset) begin
          fail("read beat while fabric_reset is high");
        end
        if (expected_beats.size() == 0) begin
          fail($sformatf("unexpected beat %h error %b", rd_data, rd_error));
        end else begin
          if (rd_data !== expected_beats[0].data || rd_error !== expected_beats[0].error) begin
            fail($sformatf("beat for %h: got %h/%b, expected %h/%b", expected_beats[0].addr,
                           rd_data, rd_error, expected_beats[0].data, expected_beats[0].error));
          end
          error_beats += int'(rd_error);
          void'(expected_beats.pop_front());
          beats_checked++;
        end
      end

      if (fabric_reset && !fabric_reset_seen) begin
        forget_requests();
        fabric_reset_pulses++;
      end
      fabric_reset_seen <= fabric_reset;
      if (fabric_reset) begin
        fabric_reset_owed = 1'b0;
      end

      if (fabric_idle) begin
        wait_for_idle <= 1'b0;
        if (expected_beats.size() != 0) begin
          fail($sformatf("fabric_idle with %0d beats still owed, first %h", expected_beats.size(), expected_beats[0].addr));
        end
        if (slave_outstanding != 0 || m_axi_arvalid) begin
          fail("fabric_idle while the slave still has bursts");
        end
      end

      if (req_valid && req_ready) begin
        record_request(req_addr, req_beats);
      end
      if (fabric_reset && !fabric_reset_seen) begin
        req_valid <= 1'b0;
      end else if ((!req_valid || req_ready) && directed_requests.size() != 0) begin
        req_valid <= 1'b1;
        req_addr  <= directed_requests[0].addr;
        req_beats <= directed_requests[0].len[4:0];
        void'(directed_requests.pop_front());
      end else if ((!req_valid || req_ready) && traffic && !wait_for_idle && !fabric_reset
                   && $urandom_range(99) < push_percent) begin
        req_valid <= 1'b1;
        req_addr  <= random_addr();
        req_beats <= 5'($urandom_range(17, 1));
      end else if (req_valid && req_ready) begin
        req_valid <= 1'b0;
      end
    end
  end

  // Core reset forgets every request and waits for idle before new traffic
  always @(negedge core_rst_raw_n) begin
    forget_requests();
    wait_for_idle = 1'b1;
  end

  always @(negedge axi_rst_raw_n) begin
    fabric_reset_owed = 1'b1;
  end

  // Old requests may be issued only until the read master sees the core reset
  bit     old_request_allowed = 1'b0;
  longint core_reset_time = 0;
  longint latest_old_issue = 0;

  always @(negedge core_rst_raw_n) begin
    old_request_allowed = 1'b1;
    core_reset_time = $time;
  end

  always @(posedge core_rst_n) begin
    old_request_allowed = 1'b0;
  end

  always @(negedge axi_rst_raw_n) begin
    old_request_allowed = 1'b0;
  end

  // AXI slave
  int           arready_percent = 70;
  int           max_latency = 40;
  int           min_latency = 0;
  int           gap_percent = 20;
  slave_burst_t slave_bursts[$];
  int           slave_outstanding = 0;
  int           beat_index = 0;
  bit           ar_waiting = 1'b0;
  logic [31:0]  ar_held_addr;
  logic [7:0]   ar_held_len;
  int           max_outstanding = 0;
  int           discarded_beats = 0;
  int           bursts_accepted = 0;
  int           data_stalls = 0;

  always @(posedge axi_clk) begin
    if (!axi_rst_raw_n) begin
      slave_bursts.delete();
      slave_outstanding = 0;
      beat_index = 0;
      ar_waiting = 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid  <= 1'b0;
      m_axi_rlast   <= 1'b0;
    end else begin
      // Address channel
      if (m_axi_arvalid) begin
        if (ar_waiting) begin
          if (m_axi_araddr !== ar_held_addr || m_axi_arlen !== ar_held_len) begin
            fail("address changed before ARREADY");
          end
        end else begin
          if (m_axi_araddr[31:28] != generation) begin
            if (!old_request_allowed) begin
              fail($sformatf("request %h from before a reset issued after it", m_axi_araddr));
            end else if ($time - core_reset_time > latest_old_issue) begin
              latest_old_issue = $time - core_reset_time;
            end
          end
          if (m_axi_arlen > 8'd16 || m_axi_araddr[2:0] != 3'd0) begin
            fail($sformatf("bad burst %h len %0d", m_axi_araddr, m_axi_arlen));
          end
          if (32'(m_axi_araddr[11:0]) + 8 * (32'(m_axi_arlen) + 1) > 4096) begin
            fail($sformatf("burst %h len %0d crosses 4 KB", m_axi_araddr, m_axi_arlen));
          end
        end
        if (slave_outstanding + 1 > 8) begin
          fail("more than eight bursts outstanding");
        end
        if (m_axi_arready) begin
          if (m_axi_araddr[31:28] == generation) begin
            if (expected_bursts.size() == 0) begin
              fail($sformatf("unexpected burst %h", m_axi_araddr));
            end else begin
              if (m_axi_araddr !== expected_bursts[0].addr || m_axi_arlen !== expected_bursts[0].len) begin
                fail($sformatf("burst %h len %0d, expected %h len %0d", m_axi_araddr, m_axi_arlen,
                               expected_bursts[0].addr, expected_bursts[0].len));
              end
              void'(expected_bursts.pop_front());
            end
          end
          slave_bursts.push_back('{m_axi_araddr, m_axi_arlen,
                                   axi_cycle + longint'($urandom_range(max_latency, min_latency))});
          slave_outstanding++;
          bursts_accepted++;
          ar_waiting = 1'b0;
        end else begin
          ar_waiting   = 1'b1;
          ar_held_addr = m_axi_araddr;
          ar_held_len  = m_axi_arlen;
        end
      end else if (ar_waiting) begin
        fail("ARVALID fell before ARREADY");
        ar_waiting = 1'b0;
      end
      if (slave_outstanding > max_outstanding) begin
        max_outstanding = slave_outstanding;
      end
      m_axi_arready <= $urandom_range(99) < arready_percent;

      // Data channel
      if (m_axi_rvalid && !m_axi_rready) begin
        data_stalls++;
      end
      if (m_axi_rvalid && m_axi_rready) begin
        if (slave_bursts[0].addr[31:28] != generation) begin
          discarded_beats++;
        end
        if (m_axi_rlast) begin
          void'(slave_bursts.pop_front());
          slave_outstanding--;
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
      if (!m_axi_rvalid || m_axi_rready) begin
        if (slave_bursts.size() != 0 && slave_bursts[0].due <= axi_cycle
            && $urandom_range(99) >= gap_percent) begin
          logic [31:0] addr;
          addr = slave_bursts[0].addr + 32'(8 * beat_index);
          m_axi_rvalid <= 1'b1;
          m_axi_rdata  <= word_at(addr);
          m_axi_rresp  <= resp_at(addr);
          m_axi_rlast  <= beat_index == int'(slave_bursts[0].len);
        end else begin
          m_axi_rvalid <= 1'b0;
        end
      end
    end
  end

  // Handshake timing, measured on isolated resets
  longint flush_assert_time = -1;
  longint flush_release_time = -1;
  longint worst_block = 0;
  longint worst_tail = 0;
  bit     measuring = 1'b0;

  always @(posedge core_clk) begin
    if (measuring && flush_assert_time >= 0 && dut.xing_core.state != 2'b00
        && dut.xing_fabric.state != 2'b00) begin
      if ($time - flush_assert_time > worst_block) begin
        worst_block = $time - flush_assert_time;
      end
      flush_assert_time = -1;
    end
    if (measuring && flush_release_time >= 0 && dut.xing_core.state == 2'b00
        && dut.xing_fabric.state == 2'b00) begin
      if ($time - flush_release_time > worst_tail) begin
        worst_tail = $time - flush_release_time;
      end
      flush_release_time = -1;
    end
  end

  // Stimulus helpers
  task automatic wait_idle(input string where);
    longint limit;
    limit = $time + 200_000_000;
    @(posedge core_clk);
    @(posedge core_clk);
    while (!(fabric_idle && !req_valid && expected_beats.size() == 0 && core_rst_n && axi_rst_n)) begin
      @(posedge core_clk);
      if ($time > limit) begin
        fail($sformatf("%s: no idle within 200 us", where));
        return;
      end
    end
    if (fabric_reset_owed) begin
      fail($sformatf("%s: fabric reset without fabric_reset", where));
      fabric_reset_owed = 1'b0;
    end
  endtask

  // Reset edges are kept 50 ps off the clock edges, so that the bench never
  // samples a beat and its own reset in the same time step.
  task automatic leave_clock_edges();
    while (($time - 1) % (core_period / 2) == 0 || ($time - 1 - axi_phase) % (axi_period / 2) == 0) begin
      #50;
    end
  endtask

  task automatic reset_pulse(input int kind, input int length);
    leave_clock_edges();
    if (kind != 1) core_rst_raw_n = 1'b0;
    if (kind != 0) axi_rst_raw_n = 1'b0;
    #(length);
    leave_clock_edges();
    core_rst_raw_n = 1'b1;
    axi_rst_raw_n  = 1'b1;
  endtask

  task automatic push_now(input logic [31:0] addr, input logic [4:0] beats);
    int target;
    target = requests_pushed + 1;
    directed_requests.push_back('{addr, 8'(beats)});
    while (requests_pushed < target) @(posedge core_clk);
  endtask

  task automatic run_traffic(input int requests);
    int target;
    target = requests_pushed + requests;
    traffic = 1'b1;
    while (requests_pushed < target) @(posedge core_clk);
    traffic = 1'b0;
  endtask

  // Test mode bypass
  logic bypass_in = 1'b0;
  logic bypass_out;

  dsc_reset_sync bypass (
    .clk       (core_clk),
    .rst_n_in  (bypass_in),
    .test_mode (1'b1),
    .rst_n_out (bypass_out)
  );

  // Test sequence
  int sweep_step;
  int sweep_span;
  int random_rounds;
  int kind_errors[3];

  initial begin
    read_clock_options();
    if (!$value$plusargs("sweep_step=%d", sweep_step)) sweep_step = 250;
    if (!$value$plusargs("sweep_span=%d", sweep_span)) sweep_span = 400000;
    if (!$value$plusargs("random_rounds=%d", random_rounds)) random_rounds = 1000;

    // Power-up
    #(2 * min_reset);
    core_rst_raw_n = 1'b1;
    axi_rst_raw_n  = 1'b1;
    wait_idle("power-up");

    // Test mode
    #1000;
    bypass_in = 1'b1;
    #1;
    if (bypass_out !== 1'b1) fail("test_mode does not bypass the reset release");
    bypass_in = 1'b0;
    #1;
    if (bypass_out !== 1'b0) fail("test_mode does not bypass the reset assertion");

    // Random traffic
    for (int round = 0; round < 6; round++) begin
      arready_percent = 20 + 16 * round;
      gap_percent     = 50 - 8 * round;
      push_percent    = 30 + 14 * round;
      run_traffic(600);
      wait_idle("random traffic");
    end
    $display("traffic: %0d beats checked, %0d with errors, %0d splits, %0d bursts, at most %0d outstanding, %0d cycles with RREADY low",
             beats_checked, error_beats, splits, bursts_accepted, max_outstanding, data_stalls);
    if (max_outstanding != 8) fail("traffic never reached eight outstanding bursts");
    if (splits == 0 || error_beats == 0) fail("traffic missed splits or error beats");

    // Core resets at minimum length with long latency
    min_latency = 40;
    max_latency = 40;
    arready_percent = 100;
    gap_percent = 0;
    for (int round = 0; round < 30; round++) begin
      traffic = 1'b1;
      push_percent = 100;
      while (slave_outstanding < 6 + round % 3) @(posedge axi_clk);
      #(round * 777 % axi_period);
      traffic = 1'b0;
      reset_pulse(0, min_reset);
      wait_idle("core reset under load");
      run_traffic(20);
      wait_idle("traffic after core reset");
    end
    $display("core resets: %0d old beats dropped, last old burst issued %0d ps after the reset",
             discarded_beats, latest_old_issue);
    if (discarded_beats == 0) fail("core resets hit no outstanding burst");
    min_latency = 0;

    // Fabric resets and both together
    for (int kind = 1; kind < 3; kind++) begin
      for (int round = 0; round < 30; round++) begin
        max_latency = 5 + round;
        arready_percent = 50 + round;
        gap_percent = 20;
        push_percent = 80;
        traffic = 1'b1;
        #($urandom_range(3000000, 200000));
        traffic = 1'b0;
        reset_pulse(kind, min_reset + $urandom_range(min_reset));
        wait_idle(kind == 1 ? "fabric reset" : "both resets");
        run_traffic(20);
        wait_idle("traffic after reset");
      end
    end

    // Overlapping resets
    for (int round = 0; round < 60; round++) begin
      int lead;
      lead = $urandom_range(2 * min_reset);
      traffic = 1'b1;
      #($urandom_range(1000000, 100000));
      traffic = 1'b0;
      fork
        begin
          leave_clock_edges();
          core_rst_raw_n = 1'b0;
          #(min_reset + $urandom_range(min_reset));
          core_rst_raw_n = 1'b1;
        end
        begin
          #(lead);
          leave_clock_edges();
          axi_rst_raw_n = 1'b0;
          #(min_reset + $urandom_range(min_reset));
          axi_rst_raw_n = 1'b1;
        end
      join
      wait_idle("overlapping resets");
      run_traffic(10);
      wait_idle("traffic after overlapping resets");
    end
    $display("resets so far: %0d fabric_reset pulses, %0d errors", fabric_reset_pulses, errors);

    // Reset offset sweep over one request crossing
    max_latency = 12;
    arready_percent = 100;
    gap_percent = 0;
    for (int kind = 0; kind < 3; kind++) begin
      int errors_before;
      errors_before = errors;
      for (int offset = 0; offset < sweep_span; offset += sweep_step) begin
        logic [31:0] addr;
        wait_idle("sweep start");
        addr = random_addr();
        addr[11:3] = 9'd505;
        push_now(addr, 5'd17);
        push_now(random_addr(), 5'd3);
        #(offset);
        measuring = 1'b1;
        flush_assert_time = $time;
        reset_pulse(kind, min_reset);
        flush_release_time = $time;
        wait_idle("sweep reset");
        measuring = 1'b0;
        push_now(random_addr(), 5'd17);
        push_now(random_addr(), 5'd2);
        wait_idle("sweep after reset");
      end
      kind_errors[kind] = errors - errors_before;
    end
    $display("sweep (step %0d ps over %0d ps): errors core %0d, fabric %0d, both %0d",
             sweep_step, sweep_span, kind_errors[0], kind_errors[1], kind_errors[2]);
    $display("handshake: reset to both sides blocked at most %0d ps, release to both running at most %0d ps",
             worst_block, worst_tail);

    // Random mix of traffic and resets
    max_latency = 40;
    for (int round = 0; round < random_rounds; round++) begin
      int kind;
      arready_percent = $urandom_range(100, 10);
      gap_percent = $urandom_range(60);
      push_percent = $urandom_range(100, 10);
      traffic = 1'b1;
      #($urandom_range(2000000, 1000));
      kind = $urandom_range(3);
      if (kind < 3) begin
        reset_pulse(kind, min_reset + $urandom_range(3 * min_reset));
      end
      traffic = 1'b0;
      wait_idle("random mix");
    end

    $display("total: %0d requests, %0d beats checked, %0d dropped after core resets, %0d fabric_reset pulses",
             requests_pushed, beats_checked, discarded_beats, fabric_reset_pulses);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "rdpath_tb failed");
    end
    $display("PASS");
    $finish;
  end

endmodule

`ifdef RDPATH_TB_JITTER
// Synchronizer model with metastability: a bit that changed less than
// RDPATH_TB_JITTER ps before a sampling edge may be taken one edge late.
module dsc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] last;
  longint           changed [WIDTH];

  initial begin
    last = 'x;
    for (int i = 0; i < WIDTH; i++) changed[i] = 0;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== last[i]) begin
        changed[i] = $time;
      end
    end
    last = d;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= '0;
      q    <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if ($time - changed[i] < `RDPATH_TB_JITTER && $urandom_range(1) == 1) begin
          meta[i] <= meta[i];
        end else begin
          meta[i] <= d[i];
        end
      end
      q <= meta;
    end
  end

endmodule
`endif
