// Smoke bench: runs the volumes of one case file through dsc with an ideal
// AXI slave and compares every voxel with the model's expectation.
// Options: +case=FILE, +volumes=N (default all), +latency=N fabric cycles
// before the first beat of a burst (default 12), +ready=P holds vox_tready high
// in P percent of the cycles (default 100), +stream sends every command word
// without waiting for the voxels (cmd_error is then only printed),
// +fabric_reset=N or +core_reset=N resets that side once N voxels of the first
// volume have arrived, +verbose prints every voxel.
`timescale 1ns / 1ps

module smoke_tb;

  localparam real CORE_PERIOD = 7.8125;
  localparam real AXI_PERIOD  = 10.0;
  localparam int  MAX_WORDS   = 1 << 20;

  logic        core_clk = 1'b0;
  logic        axi_clk  = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n  = 1'b0;
  logic        cmd_valid  = 1'b0;
  logic        cmd_ready;
  logic [31:0] cmd_data   = '0;
  logic        cmd_error;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;
  logic        m_axi_rready;
  logic [15:0] vox_tdata;
  logic        vox_tvalid;
  logic        vox_tready = 1'b1;
  logic        vox_tlast;
  logic        vox_tuser;
  logic [7:0]  scan_out;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(AXI_PERIOD / 2) axi_clk = !axi_clk;

  dsc dut (
    .core_clk, .core_rst_n, .axi_clk, .axi_rst_n,
    .cmd_valid, .cmd_ready, .cmd_data, .cmd_error,
    .m_axi_araddr, .m_axi_arlen, .m_axi_arvalid, .m_axi_arready,
    .m_axi_rdata, .m_axi_rresp, .m_axi_rlast, .m_axi_rvalid, .m_axi_rready,
    .vox_tdata, .vox_tvalid, .vox_tready, .vox_tlast, .vox_tuser,
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out
  );

  // case file
  logic [31:0] words [MAX_WORDS];
  int          volume_count;
  int          volume_limit;
  int          latency;
  int          ready_percent;
  bit          verbose;
  bit          stream;
  int          fabric_reset_at;
  int          core_reset_at;
  bit          markers_only;

  // volume records
  localparam int MAX_VOLUMES = 64;

  int record [MAX_VOLUMES];
  int memory_volume;

  // memory of the volume the block is working on
  logic [31:0] seed;
  logic [15:0] and_mask;
  logic [15:0] or_mask;
  logic [31:0] valid_low;
  logic [31:0] valid_end;
  logic [31:0] slverr_address;

  always_comb begin
    seed           = words[record[memory_volume] + 3];
    and_mask       = words[record[memory_volume] + 4][15:0];
    or_mask        = words[record[memory_volume] + 4][31:16];
    valid_low      = words[record[memory_volume] + 5];
    valid_end      = words[record[memory_volume] + 6];
    slverr_address = words[record[memory_volume] + 7];
  end

  // The next volume's memory applies from its start inside the block.
  int starts = 0;

  always @(posedge core_clk) begin
    if (dut.volume_start) begin
      starts <= starts + 1;
    end
  end

  assign memory_volume = starts > 0 ? starts - 1 : 0;

  function automatic logic [63:0] frame_word(logic [31:0] address);
    logic [63:0] z;
    z = {32'd0, address} >> 3;
    z = z * 64'h9E3779B97F4A7C15 + {32'd0, seed};
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] beat_data(logic [31:0] address);
    logic [63:0] z;
    logic [63:0] data;
    if (address < valid_low || address >= valid_end || address == slverr_address) begin
      return '0;
    end
    z = frame_word(address);
    for (int lane = 0; lane < 4; lane++) begin
      data[16 * lane +: 16] = (z[16 * lane +: 16] & and_mask) | or_mask;
    end
    return data;
  endfunction

  function automatic logic [1:0] beat_response(logic [31:0] address);
    if (address < valid_low || address >= valid_end) begin
      return 2'd3;
    end
    if (address == slverr_address) begin
      return 2'd2;
    end
    return 2'd0;
  endfunction

  // ideal AXI slave: bursts answered in order after a fixed latency
  typedef struct {
    logic [31:0] address;
    int          beats;
    longint      ready_time;
  } burst_t;

  burst_t bursts[$];
  longint axi_cycle = 0;
  int     beat_index = 0;
  int     bursts_seen = 0;

  assign m_axi_arready = 1'b1;

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
    if (!axi_rst_n) begin
      bursts.delete();
      beat_index = 0;
    end else if (m_axi_arvalid && m_axi_arready) begin
      bursts.push_back('{m_axi_araddr, int'(m_axi_arlen) + 1, axi_cycle + latency});
      bursts_seen <= bursts_seen + 1;
    end
    if (m_axi_rvalid && m_axi_rready) begin
      if (m_axi_rlast) begin
        void'(bursts.pop_front());
        beat_index = 0;
      end else begin
        beat_index = beat_index + 1;
      end
    end
  end

  always_comb begin
    m_axi_rvalid = 1'b0;
    m_axi_rdata  = '0;
    m_axi_rresp  = '0;
    m_axi_rlast  = 1'b0;
    if (bursts.size() > 0 && bursts[0].ready_time <= axi_cycle) begin
      m_axi_rvalid = 1'b1;
      m_axi_rdata  = beat_data(bursts[0].address + 32'(8 * beat_index));
      m_axi_rresp  = beat_response(bursts[0].address + 32'(8 * beat_index));
      m_axi_rlast  = beat_index == bursts[0].beats - 1;
    end
  end

  // voxel check
  int     expected_base;
  int     expected_count;
  int     received;
  int     mismatches;
  int     total_mismatches;
  longint core_cycle = 0;
  longint start_cycle;
  longint last_cycle;

  // Count the cycles where a voxel waits at the lookup for a credit while
  // the stream is ready, which should never happen with the FIFO sized right.
  int credit_stalls = 0;

  always @(posedge core_clk) begin
    if (ready_percent < 100) begin
      vox_tready <= ($urandom % 100) < ready_percent;
    end
    if (ready_percent == 100 && dut.sched.voxel_waiting && dut.no_credit) begin
      credit_stalls <= credit_stalls + 1;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (cmd_valid && cmd_ready && cmd_data[31:28] == 4'h2 && start_cycle < 0) begin
      start_cycle <= core_cycle;
    end
    if (vox_tvalid && vox_tready) begin
      logic [17:0] got;
      logic [17:0] want;
      got  = {vox_tuser, vox_tlast, vox_tdata};
      want = (received < expected_count) ? words[expected_base + received][17:0] : 18'h3FFFF;
      if (verbose) begin
        $display("voxel %0d: %05x expected %05x", received, got, want);
      end
      if (markers_only) begin
        got[15:0]  = 16'd0;
        want[15:0] = 16'd0;
      end
      if (got !== want) begin
        if (mismatches < 10) begin
          $display("MISMATCH voxel %0d: got %05x expected %05x", received, got, want);
        end
        mismatches <= mismatches + 1;
      end
      received   <= received + 1;
      last_cycle <= core_cycle;
    end
  end

  // Command words of one volume, in order. cmd_ready is sampled mid-cycle,
  // where it holds the value the next rising edge will see.
  task automatic send_commands(int volume);
    int command_count;
    bit taken;
    command_count = words[record[volume] + 1];
    for (int n = 0; n < command_count; n++) begin
      @(negedge core_clk);
      cmd_valid = 1'b1;
      cmd_data  = words[record[volume] + 8 + n];
      taken     = cmd_ready;
      while (!taken) begin
        @(negedge core_clk);
        taken = cmd_ready;
      end
    end
    @(negedge core_clk);
    cmd_valid = 1'b0;
  endtask

  initial begin
    string case_file;
    int    position;
    int    failures;

    if (!$value$plusargs("case=%s", case_file)) begin
      case_file = "tests/cases/workload.hex";
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 12;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    verbose = $test$plusargs("verbose");
    for (int n = 0; n < MAX_WORDS; n++) begin
      words[n] = 'x;
    end
    $readmemh(case_file, words);
    volume_count = words[0];
    if (!$value$plusargs("volumes=%d", volume_limit) || volume_limit > volume_count) begin
      volume_limit = volume_count;
    end

    stream = $test$plusargs("stream");
    if (!$value$plusargs("fabric_reset=%d", fabric_reset_at)) begin
      fabric_reset_at = -1;
    end
    if (!$value$plusargs("core_reset=%d", core_reset_at)) begin
      core_reset_at = -1;
    end

    position = 1;
    for (int volume = 0; volume < volume_limit; volume++) begin
      record[volume] = position;
      position += 8 + words[position + 1] + words[position + 2];
    end

    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    repeat (10) @(posedge core_clk);

    if (stream) begin
      fork
        for (int volume = 0; volume < volume_limit; volume++) begin
          send_commands(volume);
        end
      join_none
    end

    failures = 0;
    for (int volume = 0; volume < volume_limit; volume++) begin
      int flags;
      int voxel_count;
      bit abandoned;
      flags          = words[record[volume]];
      voxel_count    = words[record[volume] + 2];
      expected_base  = record[volume] + 8 + words[record[volume] + 1];
      expected_count = voxel_count;
      received       = 0;
      mismatches     = 0;
      start_cycle    = -1;
      abandoned      = 1'b0;
      markers_only   = 1'b0;

      if (!stream) begin
        send_commands(volume);
      end

      // The inner fork keeps disable fork away from the command driver.
      fork
        begin
          fork
            begin
              wait (received == voxel_count);
            end
            begin
              repeat (voxel_count * 20 + 20000) @(posedge core_clk);
            end
            begin
              if (volume == 0 && fabric_reset_at >= 0) begin
                wait (received == fabric_reset_at);
                markers_only = 1'b1;
                @(negedge axi_clk);
                axi_rst_n = 1'b0;
                repeat (20) @(negedge axi_clk);
                axi_rst_n = 1'b1;
              end
              if (volume == 0 && core_reset_at >= 0) begin
                wait (received == core_reset_at);
                @(negedge core_clk);
                core_rst_n = 1'b0;
                repeat (20) @(negedge core_clk);
                core_rst_n = 1'b1;
                abandoned = 1'b1;
              end
              wait (0);
            end
          join_any
          disable fork;
        end
      join
      repeat (50) @(posedge core_clk);

      if (abandoned) begin
        $display("volume %0d: abandoned by the core reset after %0d voxels", volume, received);
        continue;
      end
      if (received != voxel_count || mismatches != 0
          || (!stream && fabric_reset_at < 0 && cmd_error != flags[0])
          || (volume == 0 && fabric_reset_at >= 0 && !cmd_error)) begin
        failures++;
      end
      $display("volume %0d: %0d of %0d voxels, %0d mismatches, cmd_error %0d expected %0d, %0d bursts, %0d credit stalls",
               volume, received, voxel_count, mismatches, cmd_error,
               (volume == 0 && fabric_reset_at >= 0) ? 1 : flags[0], bursts_seen, credit_stalls);
      if (!stream) begin
        $display("volume %0d: %0.3f core cycles per voxel from the START header",
                 volume, real'(last_cycle - start_cycle) / real'(voxel_count > 0 ? voxel_count : 1));
      end
    end
    $display("%s: %0d of %0d volumes failed", failures == 0 ? "PASS" : "FAIL", failures,
             volume_limit);
    $finish;
  end

endmodule
