// Frame-buffer model on the AXI4 read port, with its own protocol checks

/* verilator lint_off ZERODLY */
module axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic        arvalid,
  output logic        arready,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready,

  input  logic [31:0] frame_seed,
  input  logic [15:0] and_mask,
  input  logic [15:0] or_mask,
  input  logic [31:0] valid_low,
  input  logic [31:0] valid_end,
  input  logic [31:0] slverr_addr,
  input  logic        stale,
  input  logic        checks_on,

  input  int          arready_percent,
  input  int          latency_min,
  input  int          latency_max,
  input  int          gap_percent,
  input  longint unsigned random_seed,

  output int          outstanding,
  output int          quiet_cycles,
  output int          ar_count,
  output int          beat_count,
  output int          stale_beats,
  output int          error_beats,
  output int          failures
);

  localparam int MAX_OUTSTANDING = 8;

  typedef struct packed {
    logic [31:0] addr;
    int          beats;
    int          sent;
    longint      ready_cycle;
    bit          stale;
  } burst_t;

  burst_t bursts[$];
  longint cycle = 0;
  longint unsigned rng = 64'h1;
  bit seeded = 1'b0;
  int release_cycles = 0;

  bit          ar_waiting = 1'b0;
  logic [31:0] ar_waiting_addr = '0;
  logic [7:0]  ar_waiting_len = '0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    outstanding = 0;
    quiet_cycles = 0;
    ar_count = 0;
    beat_count = 0;
    stale_beats = 0;
    error_beats = 0;
    failures = 0;
  end

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0];
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [63:0] frame_word(logic [31:0] addr, logic [31:0] seed,
                                             logic [15:0] and_bits, logic [15:0] or_bits);
    logic [63:0] z;
    logic [63:0] word;
    z = {35'd0, addr[31:3]} * 64'h9E3779B97F4A7C15 + {32'd0, seed};
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    z = z ^ (z >> 31);
    for (int lane = 0; lane < 4; lane++)
      word[16*lane +: 16] = (z[16*lane +: 16] & and_bits) | or_bits;
    return word;
  endfunction

  task automatic fail(string reason);
    if (!checks_on)
      return;
    failures++;
    $display("BENCH FAIL %0t axi: %s", $time, reason);
  endtask

  // Present the next beat of the head burst. Error beats carry nonzero
  // data, which the design must write to its window as zero.
  task automatic present_beat();
    logic [31:0] addr;
    addr = bursts[0].addr + 32'(8 * bursts[0].sent);
    rvalid <= 1'b1;
    rlast <= (bursts[0].sent == bursts[0].beats - 1);
    if (bursts[0].stale) begin
      // A discarded burst gets scrambled data and a SLVERR on every other
      // beat, so any use of it shows up in the voxels or in cmd_error.
      rdata <= ~frame_word(addr, frame_seed, 16'hFFFF, 16'h0000);
      rresp <= bursts[0].sent[0] ? 2'd2 : 2'd0;
    end else if (addr < valid_low || addr >= valid_end) begin
      rdata <= ~frame_word(addr, frame_seed, and_mask, or_mask);
      rresp <= 2'd3;
    end else if (addr == slverr_addr) begin
      rdata <= ~frame_word(addr, frame_seed, and_mask, or_mask);
      rresp <= 2'd2;
    end else begin
      rdata <= frame_word(addr, frame_seed, and_mask, or_mask);
      rresp <= 2'd0;
    end
  endtask

  // Ports in reset
  always @(posedge clk) begin
    if (!rst_n && arvalid)
      fail("m_axi_arvalid high during fabric reset");
    if (!rst_n && rready)
      fail("m_axi_rready high during fabric reset");
  end

  always @(posedge clk or negedge rst_n) begin
    if (!seeded) begin
      rng = random_seed ^ 64'h5DEECE66D2545F49;
      if (rng == 0)
        rng = 64'h1;
      seeded = 1'b1;
    end

    if (!rst_n) begin
      bursts.delete();
      outstanding = 0;
      ar_waiting = 1'b0;
      release_cycles = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rdata <= '0;
      rresp <= '0;
      if (clk)
        quiet_cycles++;
    end else begin
      cycle++;
      if (release_cycles < 1000)
        release_cycles++;

      // Address channel
      if (ar_waiting && !arvalid)
        fail("m_axi_arvalid fell before m_axi_arready");
      else if (ar_waiting && (araddr != ar_waiting_addr || arlen != ar_waiting_len))
        fail($sformatf("read address changed while waiting: %h/%0d became %h/%0d",
                       ar_waiting_addr, ar_waiting_len, araddr, arlen));
      if (arvalid && !ar_waiting) begin
        if (araddr[2:0] != 3'd0)
          fail($sformatf("read address %h not 8-byte aligned", araddr));
        if (arlen > 8'd15)
          fail($sformatf("burst of %0d beats at %h", arlen + 1, araddr));
        if (int'(araddr[11:0]) + 8 * (int'(arlen) + 1) > 4096)
          fail($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", araddr, arlen + 1));
      end
      if (arvalid && arready) begin
        burst_t burst;
        int latency;
        latency = latency_min;
        if (latency_max > latency_min)
          latency += int'(next_random() % unsigned'(latency_max - latency_min + 1));
        burst.addr = araddr;
        burst.beats = int'(arlen) + 1;
        burst.sent = 0;
        burst.ready_cycle = cycle + longint'(latency);
        burst.stale = stale;
        bursts.push_back(burst);
        outstanding++;
        ar_count++;
        if (outstanding > MAX_OUTSTANDING)
          fail($sformatf("%0d bursts outstanding", outstanding));
      end
      ar_waiting = arvalid && !arready;
      ar_waiting_addr = araddr;
      ar_waiting_len = arlen;

      if (stale)
        foreach (bursts[index])
          bursts[index].stale = 1'b1;

      // Data channel
      if (rvalid && rready) begin
        beat_count++;
        if (bursts[0].stale)
          stale_beats++;
        else if (rresp != 2'd0)
          error_beats++;
        bursts[0].sent++;
        if (bursts[0].sent == bursts[0].beats) begin
          void'(bursts.pop_front());
          outstanding--;
        end
      end
      if (!rvalid || rready) begin
        if (bursts.size() > 0 && bursts[0].ready_cycle <= cycle && !chance(gap_percent))
          present_beat();
        else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      // Ready for an address in the first cycles after reset, then as configured
      arready <= release_cycles <= 2 || chance(arready_percent);

      if (bursts.size() == 0 && !arvalid)
        quiet_cycles++;
      else
        quiet_cycles = 0;
    end
  end

endmodule
