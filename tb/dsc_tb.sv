// Top-level testbench of dsc, checked against the reference model's case files

/* verilator lint_off ZERODLY */
module dsc_tb;

  localparam int CASE_WORDS = 1 << 21;
  localparam int MAX_VOLUMES = 64;
  localparam int MAX_JOBS = 256;
  localparam int MAX_FAILURES = 20;
  localparam int WATCHDOG_CYCLES = 50000;
  localparam longint CYCLE_LIMIT = 3000000;
  localparam int QUIET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 16;
  localparam logic [31:0] RESERVED_WRITE = 32'h1001_0019;
  localparam real WORKLOAD_LIMIT = 1.3;
  localparam real ENVELOPE_LIMIT = 1.06;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  bit clocks_on = 1'b1;
  int core_period = 7813;
  int axi_period = 10000;

  // Design ports
  logic        cmd_valid;
  logic        cmd_ready;
  logic [31:0] cmd_data;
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
  logic        vox_tready = 1'b0;
  logic        vox_tlast;
  logic        vox_tuser;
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Run options
  string  test_name = "";
  int     seed = 1;
  real    period_ns = 7.8125;
  real    core_ns = 0.0;
  bit     have_core_ns = 1'b0;
  real    axi_ns = 10.0;

  // Traffic profile
  int cmd_gap_percent = 0;
  int cmd_gap_max = 0;
  int tready_percent = 100;
  int stall_percent = 0;
  int stall_max = 0;
  int start_stall_min = 0;
  int start_stall_max = 0;
  int arready_percent = 100;
  int latency_min = 12;
  int latency_max = 12;
  int gap_percent = 0;
  longint unsigned slave_seed = 64'h1;

  // Frame seen by the slave, switched at each START
  logic [31:0] frame_seed = '0;
  logic [15:0] frame_and = 16'hFFFF;
  logic [15:0] frame_or = 16'h0000;
  logic [31:0] frame_low = '0;
  logic [31:0] frame_end = '0;
  logic [31:0] frame_slverr = 32'hFFFF_FFFF;
  logic        stale = 1'b0;

  int slave_outstanding;
  int slave_quiet;
  int slave_ar_count;
  int slave_beat_count;
  int slave_stale_beats;
  int slave_error_beats;
  int slave_failures;

  axi_slave frame_buffer (
    .clk             (axi_clk),
    .rst_n           (axi_rst_n),
    .araddr          (m_axi_araddr),
    .arlen           (m_axi_arlen),
    .arvalid         (m_axi_arvalid),
    .arready         (m_axi_arready),
    .rdata           (m_axi_rdata),
    .rresp           (m_axi_rresp),
    .rlast           (m_axi_rlast),
    .rvalid          (m_axi_rvalid),
    .rready          (m_axi_rready),
    .frame_seed      (frame_seed),
    .and_mask        (frame_and),
    .or_mask         (frame_or),
    .valid_low       (frame_low),
    .valid_end       (frame_end),
    .slverr_addr     (frame_slverr),
    .stale           (stale),
    .checks_on       (checks_on),
    .arready_percent (arready_percent),
    .latency_min     (latency_min),
    .latency_max     (latency_max),
    .gap_percent     (gap_percent),
    .random_seed     (slave_seed),
    .outstanding     (slave_outstanding),
    .quiet_cycles    (slave_quiet),
    .ar_count        (slave_ar_count),
    .beat_count      (slave_beat_count),
    .stale_beats     (slave_stale_beats),
    .error_beats     (slave_error_beats),
    .failures        (slave_failures)
  );

  // Case file and volume table
  logic [31:0] case_words [CASE_WORDS];
  int volume_count = 0;
  int vol_flags [MAX_VOLUMES];
  int vol_cmd_base [MAX_VOLUMES];
  int vol_cmd_count [MAX_VOLUMES];
  int vol_vox_base [MAX_VOLUMES];
  int vol_vox_count [MAX_VOLUMES];
  int vol_start_word [MAX_VOLUMES];
  int vol_nx [MAX_VOLUMES];
  int vol_ny [MAX_VOLUMES];

  // Jobs: one submission of a volume's commands and the voxels it must produce
  int     job_count = 0;
  int     job_volume [MAX_JOBS];
  int     job_first_word [MAX_JOBS];
  bit     job_early [MAX_JOBS];
  bit     job_first_accepted [MAX_JOBS];
  bit     job_started [MAX_JOBS];
  bit     job_cmd_done [MAX_JOBS];
  bit     job_vox_done [MAX_JOBS];
  bit     job_retired [MAX_JOBS];
  bit     job_abandoned [MAX_JOBS];
  bit     job_fabric_hit [MAX_JOBS];
  bit     job_error_unknown [MAX_JOBS];
  bit     job_zeroed [MAX_JOBS];
  int     job_voxels [MAX_JOBS];
  int     job_zero_from [MAX_JOBS];
  longint job_clear_cycle [MAX_JOBS];
  longint job_start_cycle [MAX_JOBS];
  longint job_end_cycle [MAX_JOBS];
  longint job_fabric_cycle [MAX_JOBS];
  longint job_offer_cycle [MAX_JOBS];
  int     job_offer_outstanding [MAX_JOBS];
  bit     job_overlap [MAX_JOBS];

  // Bench state
  int     failures = 0;
  bit     checks_on = 1'b0;
  longint core_cycle = 0;
  int     edges_since_release = 0;
  int     cmd_job = 0;
  int     cmd_word = -1;
  int     cmd_gap = 0;
  int     vox_job = 0;
  int     retire_job = 0;
  int     idle_cycles = 0;
  int     last_ar_count = 0;
  int     last_beat_count = 0;
  bit     started_since_reset = 1'b0;
  bit     cmd_pause = 1'b0;
  logic   fsm_valid = 1'b0;
  logic [31:0] fsm_data = '0;
  logic   probe_valid = 1'b0;
  logic [31:0] probe_data = '0;
  bit     prev_wait = 1'b0;
  logic [17:0] prev_voxel = '0;
  int     stall_left = 0;
  longint unsigned core_rng = 64'h1;
  int     voxels_checked = 0;
  int     core_resets = 0;
  int     fabric_resets = 0;
  int     beats_held_back = 0;

  assign cmd_valid = cmd_pause ? probe_valid : fsm_valid;
  assign cmd_data = cmd_pause ? probe_data : fsm_data;

  // Helpers
  task automatic fail(string reason);
    if (!checks_on)
      return;
    failures++;
    $display("BENCH FAIL %0t core cycle %0d: %s", $time, core_cycle, reason);
    if (failures + slave_failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopping after %0d failures", failures + slave_failures);
      $finish;
    end
  endtask

  function automatic int unsigned next_random();
    core_rng ^= core_rng << 13;
    core_rng ^= core_rng >> 7;
    core_rng ^= core_rng << 17;
    return core_rng[31:0];
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [31:0] volume_word(int volume, int index);
    return case_words[vol_cmd_base[volume] + index];
  endfunction

  function automatic string voxel_place(int volume, int index);
    int nx;
    int ny;
    nx = vol_nx[volume];
    ny = vol_ny[volume];
    return $sformatf("(i %0d, j %0d, k %0d)", index % nx, (index / nx) % ny, index / (nx * ny));
  endfunction

  // Case file
  task automatic load_case();
    string path;
    int fd;
    int pos;
    path = {"tests/cases/", test_name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    $fclose(fd);
    for (int index = 0; index < CASE_WORDS; index++)
      case_words[index] = 32'hFFFF_FFFF;
    $readmemh(path, case_words);

    volume_count = int'(case_words[0]);
    if (volume_count < 1 || volume_count > MAX_VOLUMES) begin
      $display("BENCH FAIL %s: bad volume count %h", path, case_words[0]);
      $finish;
    end
    pos = 1;
    for (int volume = 0; volume < volume_count; volume++) begin
      int word;
      logic [31:0] size;
      if (pos + 8 >= CASE_WORDS || case_words[pos][31:16] != 16'h5D5C) begin
        $display("BENCH FAIL %s: volume %0d record does not start with 5D5C at word %0d", path, volume, pos);
        $finish;
      end
      vol_flags[volume] = int'(case_words[pos][15:0]);
      vol_cmd_count[volume] = int'(case_words[pos + 1]);
      vol_vox_count[volume] = int'(case_words[pos + 2]);
      vol_cmd_base[volume] = pos + 8;
      vol_vox_base[volume] = pos + 8 + vol_cmd_count[volume];
      if (vol_cmd_count[volume] < 1 || vol_vox_base[volume] + vol_vox_count[volume] > CASE_WORDS) begin
        $display("BENCH FAIL %s: volume %0d sizes out of range", path, volume);
        $finish;
      end
      for (int index = 0; index < vol_vox_count[volume]; index++)
        if (case_words[vol_vox_base[volume] + index][31:18] != 14'd0) begin
          $display("BENCH FAIL %s: volume %0d voxel %0d malformed or file truncated", path, volume, index);
          $finish;
        end

      // Walk the packets for the START position and the volume size
      vol_start_word[volume] = -1;
      size = '0;
      word = 0;
      while (word < vol_cmd_count[volume]) begin
        logic [31:0] header;
        header = case_words[vol_cmd_base[volume] + word];
        if (header[31:28] == 4'h1) begin
          for (int count = 0; count < int'(header[23:16]); count++)
            if (int'(header[7:0]) + count == 4 && word + 1 + count < vol_cmd_count[volume])
              size = case_words[vol_cmd_base[volume] + word + 1 + count];
          word += 1 + int'(header[23:16]);
        end else if (header[31:28] == 4'h2) begin
          vol_start_word[volume] = word;
          word += 5;
        end else
          word += 1;
      end
      vol_nx[volume] = int'(size[5:0]) + 1;
      vol_ny[volume] = int'(size[13:8]) + 1;
      if (vol_start_word[volume] < 0 && vol_vox_count[volume] != 0) begin
        $display("BENCH FAIL %s: volume %0d expects voxels but has no START", path, volume);
        $finish;
      end
      pos = vol_vox_base[volume] + vol_vox_count[volume];
    end
  endtask

  // Clocks
  initial begin
    #(core_period / 3);
    while (clocks_on) begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  initial begin
    #(axi_period / 7);
    while (clocks_on) begin
      axi_clk = 1'b1;
      #(axi_period / 2);
      axi_clk = 1'b0;
      #(axi_period - axi_period / 2);
    end
  end

  // Core-side bench: command driver, voxel checker, port rules
  always @(posedge core_clk) begin
    bit accepted;
    bit progress;
    core_cycle++;
    progress = 1'b0;

    if (!core_rst_n)
      edges_since_release = 0;
    else if (edges_since_release < 1000000)
      edges_since_release++;

    // Ports while the core is in reset, synchronizer included
    if (edges_since_release <= 2) begin
      if (cmd_ready)
        fail("cmd_ready high during core reset");
      if (vox_tvalid)
        fail("vox_tvalid high during core reset");
      if (cmd_error)
        fail("cmd_error high during core reset");
    end

    // Abandon everything in flight on a core reset
    if (!core_rst_n) begin
      for (int job = retire_job; job < job_count; job++)
        if (!job_retired[job]) begin
          if (!job_vox_done[job])
            job_abandoned[job] = 1'b1;
          job_retired[job] = 1'b1;
        end
      cmd_job = job_count;
      vox_job = job_count;
      retire_job = job_count;
      cmd_word = -1;
      cmd_gap = 0;
      fsm_valid <= 1'b0;
      prev_wait = 1'b0;
      started_since_reset = 1'b0;
    end

    // Command link
    accepted = cmd_valid && cmd_ready;
    if (accepted)
      progress = 1'b1;
    if (core_rst_n && !cmd_pause) begin
      if (accepted) begin
        int volume;
        volume = job_volume[cmd_job];
        if (!job_first_accepted[cmd_job]) begin
          job_first_accepted[cmd_job] = 1'b1;
          job_clear_cycle[cmd_job] = core_cycle;
        end
        if (cmd_word == vol_start_word[volume])
          start_accepted(cmd_job);
        cmd_word++;
        if (cmd_word >= vol_cmd_count[volume]) begin
          job_cmd_done[cmd_job] = 1'b1;
          if (vol_start_word[volume] < 0) begin
            job_vox_done[cmd_job] = 1'b1;
            job_end_cycle[cmd_job] = core_cycle;
          end
          cmd_job++;
          cmd_word = -1;
        end
        fsm_valid <= 1'b0;
        if (chance(cmd_gap_percent))
          cmd_gap = random_range(1, cmd_gap_max);
      end
      if (!fsm_valid || accepted) begin
        if (cmd_gap > 0)
          cmd_gap--;
        else if (cmd_job < job_count && job_may_send(cmd_job)) begin
          if (cmd_word < 0)
            cmd_word = job_first_word[cmd_job];
          if (cmd_word == vol_start_word[job_volume[cmd_job]]) begin
            job_offer_cycle[cmd_job] = core_cycle;
            job_offer_outstanding[cmd_job] = slave_outstanding;
          end
          fsm_valid <= 1'b1;
          fsm_data <= volume_word(job_volume[cmd_job], cmd_word);
        end
      end
    end

    // Voxel stream rules
    if (core_rst_n && prev_wait) begin
      if (!vox_tvalid)
        fail("vox_tvalid fell before vox_tready");
      else if ({vox_tuser, vox_tlast, vox_tdata} != prev_voxel)
        fail($sformatf("voxel changed from %h to %h while waiting for vox_tready",
                       prev_voxel, {vox_tuser, vox_tlast, vox_tdata}));
    end
    prev_wait = core_rst_n && vox_tvalid && !vox_tready;
    prev_voxel = {vox_tuser, vox_tlast, vox_tdata};
    if (core_rst_n && vox_tvalid && !(vox_job < job_count && job_started[vox_job]))
      fail($sformatf("vox_tvalid high with voxel %h and no started volume", vox_tdata));
    else if (core_rst_n && vox_tvalid && vox_tready) begin
      progress = 1'b1;
      check_voxel(vox_job);
    end

    // Error flag while a clean volume runs
    if (retire_job < job_count && !job_retired[retire_job] && job_first_accepted[retire_job]
        && vol_flags[job_volume[retire_job]][0] == 1'b0 && !job_fabric_hit[retire_job]
        && !job_error_unknown[retire_job] && core_cycle > job_clear_cycle[retire_job] + 2
        && !(retire_job + 1 < job_count && job_first_accepted[retire_job + 1])
        && core_rst_n && cmd_error) begin
      fail($sformatf("cmd_error set during volume %0d (job %0d, voxel %0d), which expects none",
                     job_volume[retire_job], retire_job, job_voxels[retire_job]));
      job_error_unknown[retire_job] = 1'b1;
    end

    // Retire the oldest finished volume and check its error flag
    while (retire_job < job_count && job_abandoned[retire_job])
      retire_job++;
    if (core_rst_n && retire_job < job_count && job_vox_done[retire_job]) begin
      int job;
      job = retire_job;
      if (job + 1 < job_count && job_started[job + 1]) begin
        job_retired[job] = 1'b1;
        retire_job++;
      end else if (core_cycle >= job_end_cycle[job] + longint'(SETTLE_CYCLES) && slave_quiet >= QUIET_CYCLES) begin
        bit expected;
        expected = vol_flags[job_volume[job]][0] || job_fabric_hit[job];
        if (!(job + 1 < job_count && job_first_accepted[job + 1]) && !job_error_unknown[job]
            && cmd_error != expected)
          fail($sformatf("volume %0d (job %0d) ended with cmd_error %b, expected %b",
                         job_volume[job], job, cmd_error, expected));
        job_retired[job] = 1'b1;
        retire_job++;
      end
    end

    // Renderer back-pressure
    if (stall_left > 0) begin
      stall_left--;
      vox_tready <= 1'b0;
    end else if (chance(stall_percent)) begin
      stall_left = random_range(1, stall_max);
      vox_tready <= 1'b0;
    end else
      vox_tready <= chance(tready_percent);

    // Watchdog
    if (slave_ar_count != last_ar_count || slave_beat_count != last_beat_count)
      progress = 1'b1;
    last_ar_count = slave_ar_count;
    last_beat_count = slave_beat_count;
    idle_cycles = progress ? 0 : idle_cycles + 1;
    if (idle_cycles > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: no progress for %0d core cycles (job %0d of %0d, voxel %0d)",
               WATCHDOG_CYCLES, vox_job, job_count,
               vox_job < job_count ? job_voxels[vox_job] : -1);
      $finish;
    end
    if (core_cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog: run exceeded %0d core cycles", CYCLE_LIMIT);
      $finish;
    end
  end

  function automatic bit job_may_send(int job);
    int previous;
    if (job == 0)
      return 1'b1;
    previous = job - 1;
    if (job_abandoned[previous] || job_retired[previous])
      return 1'b1;
    return job_early[job] && job_cmd_done[previous] && vol_flags[job_volume[previous]][0] == 1'b0
           && !job_fabric_hit[previous];
  endfunction

  task automatic start_accepted(int job);
    int volume;
    int base;
    volume = job_volume[job];
    base = vol_cmd_base[volume] - 8;
    if (slave_outstanding != 0 || m_axi_arvalid)
      fail($sformatf("START of volume %0d accepted with %0d bursts outstanding, arvalid %b",
                     volume, slave_outstanding, m_axi_arvalid));
    job_started[job] = 1'b1;
    job_start_cycle[job] = core_cycle;
    started_since_reset = 1'b1;

    // Hold the previous volume's last voxels at the port while this volume
    // starts behind them
    if (job > 0 && job_started[job - 1] && !job_vox_done[job - 1] && !job_abandoned[job - 1]) begin
      job_overlap[job] = 1'b1;
      if (start_stall_max > 0)
        stall_left = random_range(start_stall_min, start_stall_max);
    end
    stale <= 1'b0;
    frame_seed <= case_words[base + 3];
    frame_and <= case_words[base + 4][15:0];
    frame_or <= case_words[base + 4][31:16];
    frame_low <= case_words[base + 5];
    frame_end <= case_words[base + 6];
    frame_slverr <= case_words[base + 7];
    if (vol_vox_count[volume] == 0) begin
      job_vox_done[job] = 1'b1;
      job_end_cycle[job] = core_cycle;
    end
  endtask

  task automatic check_voxel(int job);
    int volume;
    int index;
    logic [31:0] expected;
    volume = job_volume[job];
    index = job_voxels[job];
    expected = case_words[vol_vox_base[volume] + index];
    voxels_checked++;

    if (vox_tlast != expected[16] || vox_tuser != expected[17])
      fail($sformatf("volume %0d voxel %0d %s: tlast %b tuser %b, expected %b %b",
                     volume, index, voxel_place(volume, index), vox_tlast, vox_tuser,
                     expected[16], expected[17]));
    if (job_zeroed[job]) begin
      if (vox_tdata != 16'h0000)
        fail($sformatf("volume %0d voxel %0d %s: %h after the fabric reset split at voxel %0d, expected zero",
                       volume, index, voxel_place(volume, index), vox_tdata, job_zero_from[job]));
    end else if (vox_tdata != expected[15:0]) begin
      if (job_fabric_hit[job] && core_cycle > job_fabric_cycle[job] && vox_tdata == 16'h0000) begin
        job_zeroed[job] = 1'b1;
        job_zero_from[job] = index;
      end else
        fail($sformatf("volume %0d voxel %0d %s: got %h, expected %h",
                       volume, index, voxel_place(volume, index), vox_tdata, expected[15:0]));
    end

    job_voxels[job]++;
    if (job_voxels[job] == vol_vox_count[volume]) begin
      if (job_fabric_hit[job])
        $display("BENCH INFO fabric reset in volume %0d, zero from voxel %0d of %0d", volume,
                 job_zeroed[job] ? job_zero_from[job] : vol_vox_count[volume], vol_vox_count[volume]);
      job_vox_done[job] = 1'b1;
      job_end_cycle[job] = core_cycle;
      vox_job++;
      while (vox_job < job_count && job_abandoned[vox_job])
        vox_job++;
    end
  endtask

  // A new read address needs a volume started since the last core reset.
  // One first seen at the fabric edge of the reset was raised before it. The
  // fabric side learns of a core reset through its two-stage synchronizer, so
  // a request it had already taken may still appear in the next two cycles.
  // The slave answers both kinds as data to be discarded.
  bit ar_held = 1'b0;
  int axi_edges_since_core_reset = 1000;
  int addresses_at_reset = 0;
  int late_addresses = 0;
  always @(posedge axi_clk) begin
    if (!core_rst_n)
      axi_edges_since_core_reset = 0;
    else if (axi_edges_since_core_reset < 1000)
      axi_edges_since_core_reset++;
    if (axi_rst_n && m_axi_arvalid && !ar_held && !started_since_reset) begin
      if (axi_edges_since_core_reset > 2)
        fail($sformatf("read address %h presented with no volume started", m_axi_araddr));
      else if (axi_edges_since_core_reset == 0)
        addresses_at_reset++;
      else
        late_addresses++;
    end
    ar_held = axi_rst_n && m_axi_arvalid && !m_axi_arready;
  end

  // Beats held back by a full data crossing, counted up to the first reset
  always @(posedge axi_clk)
    if (checks_on && axi_rst_n && core_rst_n && core_resets == 0 && fabric_resets == 0
        && m_axi_rvalid && !m_axi_rready)
      beats_held_back++;

  // Scenario steps. They act between clock edges to stay clear of the
  // bench's own edge-triggered logic.
  task automatic between_edges();
    @(negedge core_clk);
  endtask

  function automatic int submit(int volume, bit early);
    int job;
    job = job_count;
    if (job >= MAX_JOBS) begin
      $display("BENCH FAIL too many jobs");
      $finish;
    end
    job_volume[job] = volume;
    job_first_word[job] = 0;
    job_early[job] = early;
    job_voxels[job] = 0;
    job_count = job + 1;
    return job;
  endfunction

  task automatic wait_retired(int job);
    wait (job_retired[job] || job_abandoned[job]);
    between_edges();
  endtask

  task automatic run_volume(int volume);
    int job;
    between_edges();
    job = submit(volume, 1'b0);
    wait_retired(job);
  endtask

  task automatic run_all(bit early);
    int last;
    between_edges();
    last = 0;
    for (int volume = 0; volume < volume_count; volume++)
      last = submit(volume, early);
    wait_retired(last);
  endtask

  // Offer one word on the command link right now and check the edge it is
  // taken at: exactly at expected_edge after a core reset, by latest_edge otherwise
  task automatic offer_word(logic [31:0] word, int expected_edge, int latest_edge, string what);
    int edge_number;
    bit taken;
    cmd_pause = 1'b1;
    probe_data = word;
    probe_valid = 1'b1;
    edge_number = 0;
    taken = 1'b0;
    while (!taken && edge_number < 2000) begin
      @(posedge core_clk);
      edge_number++;
      taken = cmd_ready;
    end
    #(core_period / 4);
    probe_valid = 1'b0;
    if (!taken)
      fail($sformatf("%s: word %h not accepted", what, word));
    else if (expected_edge > 0 && edge_number != expected_edge)
      fail($sformatf("%s: word %h accepted at edge %0d after the reset, expected edge %0d",
                     what, word, edge_number, expected_edge));
    else if (latest_edge > 0 && edge_number > latest_edge)
      fail($sformatf("%s: word %h accepted at edge %0d after the reset, expected by edge %0d",
                     what, word, edge_number, latest_edge));
  endtask

  function automatic int running_job();
    for (int job = retire_job; job < job_count; job++)
      if (job_started[job] && !job_vox_done[job] && !job_abandoned[job])
        return job;
    return -1;
  endfunction

  // Assert the chosen resets now, hold them for 16 cycles of the slower clock
  // and release them a quarter core period after a core edge.
  task automatic pulse_resets(bit core, bit fabric);
    int hold;
    if (fabric) begin
      int job;
      fabric_resets++;
      job = running_job();
      if (job >= 0) begin
        job_fabric_hit[job] = 1'b1;
        job_fabric_cycle[job] = core_cycle;
      end
      for (int done = retire_job; done < job_count; done++)
        if (job_vox_done[done] && !job_retired[done])
          job_error_unknown[done] = 1'b1;
      axi_rst_n = 1'b0;
    end
    if (core) begin
      int job;
      job = running_job();
      if (job >= 0)
        $display("BENCH INFO core reset in volume %0d at voxel %0d with %0d bursts outstanding",
                 job_volume[job], job_voxels[job], slave_outstanding);
      core_resets++;
      cmd_pause = 1'b1;
      probe_valid = 1'b0;
      stale = 1'b1;
      core_rst_n = 1'b0;
    end
    hold = 16 * (core_period > axi_period ? core_period : axi_period);
    #(hold);
    @(posedge core_clk);
    #(core_period / 4);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // Core reset with the next volume's first word offered as it ends
  task automatic core_reset_then(int volume, bit fabric_too, bit start_must_wait = 1'b0);
    int job;
    pulse_resets(1'b1, fabric_too);
    offer_word(volume_word(volume, 0), 3, 0, "first word after core reset");
    job = submit(volume, 1'b0);
    job_first_word[job] = 1;
    job_first_accepted[job] = 1'b1;
    job_clear_cycle[job] = core_cycle;
    cmd_pause = 1'b0;
    wait (job_started[job] || job_abandoned[job]);
    if (start_must_wait) begin
      $display("BENCH INFO START of volume %0d offered with %0d bursts outstanding, accepted %0d cycles later",
               volume, job_offer_outstanding[job], job_start_cycle[job] - job_offer_cycle[job]);
      if (job_offer_outstanding[job] == 0)
        fail($sformatf("START of volume %0d was offered with no burst outstanding, so the wait for idle went untested",
                       volume));
    end
    wait_retired(job);
  endtask

  // Fabric reset during a running volume, with a reserved-register write as the access
  task automatic fabric_reset_during(int job);
    pulse_resets(1'b0, 1'b1);
    offer_word(RESERVED_WRITE, 0, 2, "write after fabric reset");
    offer_word(32'h0000_0000, 0, 2, "write data after fabric reset");
    cmd_pause = 1'b0;
    wait_retired(job);
    if (!job_fabric_hit[job])
      fail($sformatf("fabric reset missed volume %0d", job_volume[job]));
  endtask

  // Wait until the volume has sent the given share of its voxels, then for
  // the next read beat or read address; fail if the volume ends first
  task automatic wait_trigger(int job, int percent, bit on_beat, int count);
    int base;
    wait (job_started[job]);
    wait (job_voxels[job] * 100 >= percent * vol_vox_count[job_volume[job]] || job_vox_done[job]
          || job_abandoned[job]);
    base = on_beat ? slave_beat_count : slave_ar_count;
    if (on_beat)
      wait (slave_beat_count >= base + count || job_vox_done[job] || job_abandoned[job]);
    else
      wait (slave_ar_count >= base + count || job_vox_done[job] || job_abandoned[job]);
    if (job_vox_done[job] || job_abandoned[job])
      fail($sformatf("volume %0d finished before its reset trigger", job_volume[job]));
  endtask

  task automatic wait_core_edges(int count);
    repeat (count) @(posedge core_clk);
    #(core_period / 4);
  endtask

  // One trial of the reset sweep: start a volume, reset it at an offset from a
  // transfer, then replay it in full
  task automatic reset_trial(int volume, bit core, bit fabric, int percent, bit on_beat, int count,
                            int offset);
    int job;
    between_edges();
    job = submit(volume, 1'b0);
    wait_trigger(job, percent, on_beat, count);
    wait_core_edges(offset);
    if (core)
      core_reset_then(volume, fabric);
    else begin
      fabric_reset_during(job);
      run_volume(volume);
    end
  endtask

  // Tests
  task automatic test_throughput(string figure, real limit);
    real cycles;
    run_all(1'b0);
    cycles = real'(job_end_cycle[0] - job_start_cycle[0]) / real'(vol_vox_count[0]);
    $display("FIGURE %s %0.4f", figure, cycles);
    if (cycles > limit)
      fail($sformatf("%s is %0.4f, above its limit of %0.2f", figure, cycles, limit));
  endtask

  task automatic test_reset_core();
    // Interrupt each even volume just after a read address, with bursts
    // outstanding, and offer the next volume as the reset ends
    for (int volume = 0; volume + 1 < volume_count; volume += 2) begin
      int job;
      between_edges();
      job = submit(volume, 1'b0);
      wait (job_started[job]);
      wait (job_voxels[job] >= (volume / 2 + 1) * vol_vox_count[volume] / 4 || job_vox_done[job]);
      wait (slave_outstanding >= 4 || job_vox_done[job]);
      wait_trigger(job, 0, 1'b0, 1);
      core_reset_then(volume + 1, 1'b0, 1'b1);
    end
    if (volume_count % 2 == 1)
      run_volume(volume_count - 1);
    run_volume(0);
  endtask

  task automatic test_back_to_back();
    int job;
    run_all(1'b1);
    for (int next = 1; next < volume_count; next++)
      if (job_offer_cycle[next] >= job_end_cycle[next - 1])
        fail($sformatf("START of volume %0d was offered only after volume %0d ended, so it was not back to back",
                       next, next - 1));

    // Fabric reset between volumes, next volume offered as it ends. The error
    // flag must not move, so it is checked before the CLEAR goes out.
    between_edges();
    pulse_resets(1'b0, 1'b1);
    if (cmd_error != vol_flags[job_volume[job_count - 1]][0])
      fail($sformatf("cmd_error %b after a fabric reset between volumes, expected %b", cmd_error,
                     vol_flags[job_volume[job_count - 1]][0]));
    offer_word(volume_word(volume_count - 1, 0), 0, 2, "first word after fabric reset");
    job = submit(volume_count - 1, 1'b0);
    job_first_word[job] = 1;
    job_first_accepted[job] = 1'b1;
    job_clear_cycle[job] = core_cycle;
    cmd_pause = 1'b0;
    wait_retired(job);
  endtask

  task automatic test_resets();
    int trial;
    int job;
    trial = 0;

    // Each reset alone and both together in mid-traffic
    reset_trial(trial++ % volume_count, 1'b1, 1'b0, 40, 1'b1, 1, 3);
    reset_trial(trial++ % volume_count, 1'b0, 1'b1, 40, 1'b1, 1, 3);
    reset_trial(trial++ % volume_count, 1'b1, 1'b1, 40, 1'b1, 1, 3);

    // Both at a random point of a volume
    between_edges();
    job = submit(trial++ % volume_count, 1'b0);
    wait (job_started[job]);
    wait_core_edges(random_range(10, 2 * vol_vox_count[job_volume[job]] / 3));
    if (job_vox_done[job])
      fail("volume finished before the random reset");
    core_reset_then(job_volume[job], 1'b1);

    // Sweep the offset from a read beat and from a read address. Odd
    // offsets fall in the first fill, even ones in the middle of the volume.
    for (int offset = 0; offset < 8; offset++) begin
      int percent;
      int beats;
      percent = (offset % 2 == 1) ? 0 : 50;
      beats = (offset % 2 == 1) ? 8 : 1;
      reset_trial(trial++ % volume_count, 1'b1, 1'b0, percent, 1'b1, beats, offset);
      reset_trial(trial++ % volume_count, 1'b0, 1'b1, percent, 1'b1, beats, offset);
    end
    for (int offset = 0; offset < 4; offset++) begin
      int percent;
      int addresses;
      percent = (offset % 2 == 1) ? 0 : 30;
      addresses = (offset % 2 == 1) ? 3 : 1;
      reset_trial(trial++ % volume_count, 1'b1, 1'b0, percent, 1'b0, addresses, offset);
      reset_trial(trial++ % volume_count, 1'b0, 1'b1, percent, 1'b0, addresses, offset);
    end
    for (int offset = 0; offset < 3; offset++)
      reset_trial(trial++ % volume_count, 1'b1, 1'b1, 20 + 30 * offset, 1'b1, 1, 2 * offset);

    run_all(1'b0);
  endtask

  // Volumes back to back, with the resets that their flags ask for (bit 2
  // core, bit 3 fabric) once the volume before has retired. A START behind a
  // clean volume must be taken while that volume still has voxels in the
  // block, or the case does not test the voxel order it was written for.
  task automatic test_formats();
    int last;
    int behind [$];
    int overlaps;
    last = -1;
    between_edges();
    for (int volume = 0; volume < volume_count; volume++) begin
      bit core;
      bit fabric;
      core = vol_flags[volume][2];
      fabric = vol_flags[volume][3];
      if (last >= 0 && (core || fabric))
        wait_retired(last);
      if (core) begin
        core_reset_then(volume, fabric);
        last = job_count - 1;
      end else begin
        if (fabric) begin
          pulse_resets(1'b0, 1'b1);
          if (last >= 0 && cmd_error != vol_flags[job_volume[last]][0])
            fail($sformatf("cmd_error %b after a fabric reset between volumes, expected %b", cmd_error,
                           vol_flags[job_volume[last]][0]));
          between_edges();
        end
        if (last >= 0 && !job_retired[last] && vol_flags[job_volume[last]][0] == 1'b0)
          behind.push_back(job_count);
        last = submit(volume, 1'b1);
      end
    end
    wait_retired(last);

    overlaps = 0;
    foreach (behind[n]) begin
      if (job_overlap[behind[n]])
        overlaps++;
      else
        fail($sformatf("START of volume %0d was accepted after every voxel of volume %0d had left",
                       job_volume[behind[n]], job_volume[behind[n] - 1]));
    end
    $display("BENCH INFO %0d of %0d STARTs accepted with voxels of the previous volume in the block",
             overlaps, behind.size());
  endtask

  // Traffic profiles
  task automatic profile_ideal(int latency);
    cmd_gap_percent = 0;
    tready_percent = 100;
    stall_percent = 0;
    arready_percent = 100;
    latency_min = latency;
    latency_max = latency;
    gap_percent = 0;
  endtask

  task automatic profile_moderate();
    cmd_gap_percent = 10;
    cmd_gap_max = 3;
    tready_percent = 90;
    stall_percent = 0;
    arready_percent = 80;
    latency_min = 6;
    latency_max = 40;
    gap_percent = 10;
  endtask

  // Long renderer stalls, one of them at every START that overtakes voxels
  task automatic profile_formats();
    profile_moderate();
    tready_percent = 80;
    stall_percent = 1;
    stall_max = 100;
    start_stall_min = 100;
    start_stall_max = 500;
  endtask

  task automatic profile_random();
    cmd_gap_percent = 30;
    cmd_gap_max = 8;
    tready_percent = 60;
    stall_percent = 1;
    stall_max = 150;
    arready_percent = 40;
    latency_min = 1;
    latency_max = 80;
    gap_percent = 25;
  endtask

  // Main sequence
  initial begin
    real period;
    string figure;

    for (int job = 0; job < MAX_JOBS; job++) begin
      job_volume[job] = 0;
      job_first_word[job] = 0;
      job_early[job] = 1'b0;
      job_first_accepted[job] = 1'b0;
      job_started[job] = 1'b0;
      job_cmd_done[job] = 1'b0;
      job_vox_done[job] = 1'b0;
      job_retired[job] = 1'b0;
      job_abandoned[job] = 1'b0;
      job_fabric_hit[job] = 1'b0;
      job_error_unknown[job] = 1'b0;
      job_zeroed[job] = 1'b0;
      job_voxels[job] = 0;
      job_zero_from[job] = 0;
      job_clear_cycle[job] = 0;
      job_start_cycle[job] = 0;
      job_end_cycle[job] = 0;
      job_fabric_cycle[job] = 0;
      job_offer_cycle[job] = 0;
      job_offer_outstanding[job] = 0;
      job_overlap[job] = 1'b0;
    end

    // Options; +core_ns wins over the +period_ns the sign-off run appends
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    have_core_ns = $value$plusargs("core_ns=%f", core_ns);
    period = have_core_ns ? core_ns : period_ns;
    if (period < 1.0 || period > 100.0) begin
      $display("BENCH FAIL core period %f ns out of range", period);
      $finish;
    end
    core_period = int'(period * 1000.0);
    void'($value$plusargs("axi_ns=%f", axi_ns));
    if (axi_ns < 1.0 || axi_ns > 100.0) begin
      $display("BENCH FAIL fabric period %f ns out of range", axi_ns);
      $finish;
    end
    axi_period = int'(axi_ns * 1000.0);
    core_rng = 64'h9E3779B97F4A7C15 ^ longint'(seed);
    slave_seed = 64'hC2B2AE3D27D4EB4F ^ longint'(seed);

    // Power-up: both resets asserted before the first edge
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #(1);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    stale = 1'b1;

    load_case();
    $display("BENCH INFO test %s seed %0d core period %0d ps axi period %0d ps, %0d volumes",
             test_name, seed, core_period, axi_period, volume_count);

    case (test_name)
      "workload", "envelope": profile_ideal(12);
      "reset_core": profile_ideal(45);
      "back_to_back": profile_ideal(12);
      "random1", "random2": profile_random();
      "formats": profile_formats();
      default: profile_moderate();
    endcase

    // A register whose reset net starts low sees no reset edge, and one on a
    // stopped gated clock then keeps its random start value in simulation.
    // A second reset pulse gives every reset net a falling edge, as the
    // reset level would in silicon. Checks start with that second pulse.
    #(20 * axi_period);
    @(posedge core_clk);
    #(core_period / 4);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #(4 * axi_period);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    checks_on = 1'b1;
    #(20 * axi_period);
    @(posedge core_clk);
    #(core_period / 4);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    between_edges();

    case (test_name)
      "workload": begin
        if (have_core_ns)
          figure = $sformatf("cycles_per_voxel_%0dp%0d", int'($floor(core_ns)),
                             int'($floor((core_ns - $floor(core_ns)) * 10.0 + 0.5)));
        else
          figure = "cycles_per_voxel";
        test_throughput(figure, WORKLOAD_LIMIT);
      end
      "envelope": test_throughput("envelope_cycles_per_voxel", ENVELOPE_LIMIT);
      "random1", "random2", "ring_edges", "corners", "corners_r1_1": run_all(1'b1);
      "formats": test_formats();
      "reset_core": test_reset_core();
      "back_to_back": test_back_to_back();
      "resets": test_resets();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    // Let the last volume retire, then stop the clocks and let the run end
    repeat (200) @(posedge core_clk);
    for (int job = 0; job < job_count; job++)
      if (!job_retired[job] && !job_abandoned[job])
        fail($sformatf("job %0d (volume %0d) never retired", job, job_volume[job]));
    $display("BENCH INFO %0d jobs, %0d voxels checked, %0d core resets, %0d fabric resets", job_count,
             voxels_checked, core_resets, fabric_resets);
    $display("BENCH INFO %0d bursts, %0d beats, %0d error beats, %0d beats to be discarded", slave_ar_count,
             slave_beat_count, slave_error_beats, slave_stale_beats);
    // Full data crossing
    if (axi_period < core_period) begin
      $display("BENCH INFO m_axi_rready held back a beat in %0d fabric cycles", beats_held_back);
      if (beats_held_back == 0)
        fail("fabric clock faster than the core, but the data crossing never filled");
    end
    if (addresses_at_reset + late_addresses > 0)
      $display("BENCH INFO read addresses around a core reset: %0d raised before it, %0d within two cycles after it",
               addresses_at_reset, late_addresses);
    if (failures + slave_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures + slave_failures);
    clocks_on = 1'b0;
  end

endmodule
