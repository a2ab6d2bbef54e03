// Unit testbench of dsc_ring: clears in every state, each followed by a fresh volume
`timescale 1ns / 1ps

module ring_clear_tb;

  localparam int PERIOD = 10;

  typedef enum int {
    PLAN_IDLE_EVEN,
    PLAN_IDLE_ODD,
    PLAN_REMAINDER,
    PLAN_STEP
  } plan_t;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic               rst_n         = 1'b0;
  logic               clear         = 1'b0;
  logic [4:0]         depth         = 5'd8;
  logic [4:0]         chunk         = 5'd4;
  logic [9:0]         words         = 10'd100;
  logic               settle        = 1'b0;
  logic [9:0]         target        = '0;
  logic               busy;
  logic [9:0]         floor;
  logic [9:0]         bound;
  logic [3:0]         bound_slot;
  logic [9:0]         top;
  logic [9:0]         oldest_floor  = '0;
  logic               fetch_ready;
  logic signed [11:0] fetch_lead;
  logic [9:0]         fetch_base;
  logic [4:0]         fetch_beats;
  logic [3:0]         fetch_slot;
  logic               fetch_taken   = 1'b0;
  logic               chunk_written = 1'b0;

  dsc_ring dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .depth         (depth),
    .chunk         (chunk),
    .words         (words),
    .settle        (settle),
    .target        (target),
    .busy          (busy),
    .floor         (floor),
    .bound         (bound),
    .bound_slot    (bound_slot),
    .top           (top),
    .oldest_floor  (oldest_floor),
    .fetch_ready   (fetch_ready),
    .fetch_lead    (fetch_lead),
    .fetch_base    (fetch_base),
    .fetch_beats   (fetch_beats),
    .fetch_slot    (fetch_slot),
    .fetch_taken   (fetch_taken),
    .chunk_written (chunk_written)
  );

  // errors
  int errors = 0;
  int cycle  = 0;

  function automatic void finish_run();
    if (errors > 0) begin
      $display("FAIL");
      $fatal(1, "ring_clear_tb: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s (D %0d, k %0d, W %0d)", cycle, message, depth, chunk, words);
    if (errors >= 10) finish_run();
  endfunction

  function automatic void expect_value(input string name, input int actual, input int expected);
    if (actual != expected) fail($sformatf("%s is %0d, expected %0d", name, actual, expected));
  endfunction

  initial begin
    #(PERIOD * 2_000_000);
    $display("ERROR watchdog: no result after 2000000 cycles");
    $display("FAIL");
    $fatal(1, "ring_clear_tb timed out");
  end

  // Volume as the bench knows it. A volume opens with its first probe, and
  // its slot is known once that probe has finished.
  bit open;
  bit settled;
  bit first_probe;
  bit probing;
  int probe_age;
  int start;
  int floor_expected;
  int takes;
  int writes;
  int outstanding;
  bit pick_ready;
  int lagging_floor;

  function automatic int boundary(input int n);
    int b = start + n * int'(chunk);
    return b > int'(words) ? int'(words) : b;
  endfunction

  // index of the largest b_n with b_n <= lo + D
  function automatic int ring_index(input int lo);
    int n = 0;
    while (boundary(n) < int'(words) && boundary(n + 1) <= lo + int'(depth)) n++;
    return n;
  endfunction

  // Outputs through a clear window, which lasts from the first clear edge to
  // the next settle edge
  bit         holding;
  bit         emptied_seen;
  logic [9:0] kept_floor;
  logic [9:0] kept_bound;
  logic [3:0] kept_slot;
  logic [4:0] kept_beats;
  logic [9:0] emptied_base;
  logic [3:0] emptied_slot;

  // clear coverage
  int idle_even_clears;
  int idle_odd_clears;
  int remainder_clears;
  int remainder_last_clears;
  int step_clears;
  int step_slot_clears;
  int clear_count;

  function automatic void count_clear();
    int next;

    if (!busy) begin
      if (bound_slot[0]) idle_odd_clears++;
      else idle_even_clears++;
    end else if (first_probe && probe_age < 10) begin
      remainder_clears++;
      if (probe_age == 9) remainder_last_clears++;
    end else begin
      step_clears++;
      if (bound < words) begin
        next = boundary((int'(bound) - start) / int'(chunk) + 1);
        if (next <= floor_expected + int'(depth) && next % int'(depth) != int'(bound_slot)) begin
          step_slot_clears++;
        end
      end
    end
  endfunction

  // One clock cycle. Inputs are driven after the falling edge, and the
  // outputs are checked after the next one.
  bit applied_clear;
  bit applied_settle;
  int applied_target;
  bit taken;
  bit written;
  bit test_before;
  bit ready_before;
  bit settled_before;
  int base_before;
  int oldest_before;

  function automatic void drive(input bit do_clear, input bit do_settle, input int settle_target);
    applied_clear  = do_clear;
    applied_settle = do_settle;
    applied_target = settle_target;
    clear          = do_clear;
    settle         = do_settle;
    target         = do_settle ? 10'(settle_target) : 10'($urandom);
    taken          = !do_clear && pick_ready && outstanding < 4 && $urandom_range(3) != 0;
    written        = !do_clear && outstanding > 0 && $urandom_range(2) == 0;
    fetch_taken    = taken;
    chunk_written  = written;
    oldest_floor   = $urandom_range(3) == 0 ? floor : 10'(lagging_floor);

    // fetch test of the chunk at fetch_base, as the scheduler would see it
    test_before = open && !do_clear && !taken && boundary(takes) < int'(words)
               && boundary(takes + 1) <= int'(oldest_floor) + int'(depth);
    ready_before   = fetch_ready;
    settled_before = settled;
    base_before    = fetch_base;
    oldest_before  = oldest_floor;

    if (do_clear && !holding) begin
      kept_floor   = floor;
      kept_bound   = bound;
      kept_slot    = bound_slot;
      kept_beats   = fetch_beats;
      emptied_seen = 1'b0;
      clear_count++;
      count_clear();
    end
  endfunction

  function automatic void observe();
    cycle++;

    // bench state after the edge
    if (applied_clear) begin
      holding     = 1'b1;
      open        = 1'b0;
      settled     = 1'b0;
      probing     = 1'b0;
      takes       = 0;
      writes      = 0;
      outstanding = 0;
      pick_ready  = 1'b0;
    end else begin
      pick_ready   = ready_before && !taken;
      takes       += int'(taken);
      writes      += int'(written);
      outstanding += int'(taken) - int'(written);
      if (probing) probe_age++;
      if (applied_settle) begin
        holding        = 1'b0;
        first_probe    = !open;
        floor_expected = applied_target;
        probing        = 1'b1;
        probe_age      = 0;
        if (!open) begin
          open          = 1'b1;
          start         = applied_target;
          lagging_floor = applied_target;
        end
      end
      if ($urandom_range(3) == 0) lagging_floor = floor;
    end

    // registered outputs of the fetch side
    expect_value("fetch_lead", int'(fetch_lead), base_before - oldest_before);
    if (fetch_ready && !test_before) fail("fetch_ready with no chunk that passes the fetch test");
    if (!fetch_ready && test_before && settled_before) begin
      fail("fetch_ready low for a chunk that passes the fetch test");
    end

    // The clear keeps the bounds and leaves the ring empty until the next
    // first probe.
    if (holding) begin
      expect_value("busy after clear", busy, 0);
      expect_value("floor after clear", floor, kept_floor);
      expect_value("bound after clear", bound, kept_bound);
      expect_value("bound_slot after clear", bound_slot, kept_slot);
      expect_value("fetch_beats after clear", fetch_beats, kept_beats);
      expect_value("top after clear", top, 0);
      if (!emptied_seen) begin
        emptied_base = fetch_base;
        emptied_slot = fetch_slot;
        emptied_seen = 1'b1;
      end
      expect_value("fetch_base after clear", fetch_base, emptied_base);
      expect_value("fetch_slot after clear", fetch_slot, emptied_slot);
    end

    if (open) begin
      expect_value("floor", floor, floor_expected);
      expect_value("top", top, boundary(writes));
      expect_value("fetch_base", fetch_base, boundary(takes));
      expect_value("fetch_beats", fetch_beats, boundary(takes + 1) - boundary(takes) + 1);
      if (settled || takes > 0) expect_value("fetch_slot", fetch_slot, boundary(takes) % depth);

      if (probing && !busy) begin
        probing = 1'b0;
        settled = 1'b1;
      end else if (probing && probe_age > 1100) begin
        fail("busy did not fall after a probe");
        probing = 1'b0;
      end
      if (settled && !probing) begin
        expect_value("bound", bound, boundary(ring_index(floor_expected)));
        expect_value("bound_slot", bound_slot, bound % depth);
      end
    end
  endfunction

  // The cycle work runs in its own process and the tasks only hand it a
  // request. Verilator inlines a task at every call, and with the work inlined
  // in each caller the bench took three times as long to build.
  bit request_clear;
  bit request_settle;
  int request_target;
  int requested;
  int completed;

  always begin
    wait (requested != completed);
    drive(request_clear, request_settle, request_target);
    @(posedge clk);
    @(negedge clk);
    observe();
    completed++;
  end

  task automatic tick(input bit do_clear, input bit do_settle, input int settle_target);
    request_clear  = do_clear;
    request_settle = do_settle;
    request_target = settle_target;
    requested++;
    wait (completed == requested);
  endtask

  task automatic idle_ticks(input int count);
    repeat (count) tick(1'b0, 1'b0, 0);
  endtask

  // A new volume may bring a new ring configuration
  task automatic new_config();
    depth = 5'($urandom_range(16, 4));
    chunk = 5'($urandom_range(depth, 1));
    case ($urandom_range(2))
      0: words = 10'($urandom_range(2 * depth, 1));
      1: words = 10'($urandom_range(100, 1));
      default: words = 10'($urandom_range(1023, 1));
    endcase
  endtask

  task automatic give_clear();
    repeat ($urandom_range(3) == 0 ? $urandom_range(3, 2) : 1) tick(1'b1, 1'b0, 0);
    idle_ticks($urandom_range(2));
    if ($urandom_range(1) == 1) new_config();

    // last_full is registered, so the first probe waits two cycles
    idle_ticks($urandom_range(6, 2));
  endtask

  function automatic int first_floor();
    case ($urandom_range(7))
      0: return 0;
      1: return int'(words);
      2: return int'(words) > 20 ? int'(words) - $urandom_range(20) : $urandom_range(words);
      default: return $urandom_range(words);
    endcase
  endfunction

  function automatic int next_floor();
    int lo = floor_expected + $urandom_range(2 * depth);
    return lo > int'(words) ? int'(words) : lo;
  endfunction

  localparam int NO_CLEAR   = -1;
  localparam int STEP_CLEAR = -2;

  // Probe, then clear at probe age clear_age if the ring is still busy.
  // STEP_CLEAR picks an age at which the ring takes a step.
  task automatic probe(input int lo, input int clear_age, output bit cleared);
    int steps;
    int previous_floor;

    cleared        = 1'b0;
    previous_floor = floor_expected;
    tick(1'b0, 1'b1, lo);
    steps = first_probe ? ring_index(lo) : ring_index(lo) - ring_index(previous_floor);
    // a first probe starts to step after its ten-cycle remainder
    if (clear_age == STEP_CLEAR) begin
      clear_age = steps > 0 ? (first_probe ? 10 : 0) + $urandom_range(steps - 1) : NO_CLEAR;
    end
    while (busy && probing) begin
      if (probe_age == clear_age) begin
        give_clear();
        cleared = 1'b1;
        return;
      end
      tick(1'b0, 1'b0, 0);
    end
    idle_ticks($urandom_range(4));
  endtask

  task automatic run_volume(input plan_t plan);
    bit cleared;
    int probes;

    case (plan)
      // Half of these land in the last remainder cycle, which loads the slot
      PLAN_REMAINDER: begin
        probe(first_floor(), $urandom_range(1) ? 9 : $urandom_range(8), cleared);
        if (!cleared) give_clear();
      end

      PLAN_STEP: begin
        probe(first_floor(), $urandom_range(3) == 0 ? STEP_CLEAR : NO_CLEAR, cleared);
        probes = 0;
        while (!cleared && probes < 8 && floor_expected < int'(words)) begin
          probe(next_floor(), STEP_CLEAR, cleared);
          probes++;
        end
        if (!cleared) give_clear();
      end

      default: begin
        probe(first_floor(), NO_CLEAR, cleared);
        probes = 0;
        while (bound_slot[0] != (plan == PLAN_IDLE_ODD) && probes < 8
               && floor_expected < int'(words)) begin
          probe(next_floor(), NO_CLEAR, cleared);
          probes++;
        end
        give_clear();
      end
    endcase
  endtask

  int seed;
  int clears;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("clears=%d", clears)) clears = 400;
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    idle_ticks(2);

    while (clear_count < clears) begin
      run_volume(plan_t'($urandom_range(3)));
    end

    $display("clears %0d: idle even %0d, idle odd %0d, remainder %0d (last cycle %0d), step %0d (slot moving %0d)",
             clear_count, idle_even_clears, idle_odd_clears, remainder_clears,
             remainder_last_clears, step_clears, step_slot_clears);

    // A plan that was never reached leaves a mutant unseen
    if (idle_even_clears < 20 || idle_odd_clears < 20 || remainder_last_clears < 10
        || step_slot_clears < 10) begin
      fail("too few clears of some kind");
    end

    finish_run();
  end

endmodule
