// Unit testbench of dsc_reset_sync
`timescale 1ns / 1ps

module reset_sync_tb;

  localparam realtime PERIOD = 10.0;
  localparam realtime SETTLE = 0.1;

  logic clk           = 1'b0;
  logic clock_running = 1'b0;
  logic rst_n_in      = 1'b1;
  logic test_mode     = 1'b0;
  logic rst_n_out;

  dsc_reset_sync dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  // The clock can be held low, so that an assertion is seen with no edge
  always begin
    #(PERIOD / 2);
    if (clock_running) clk = ~clk;
  end

  int      edges;
  realtime rise_time;
  realtime fall_time;

  always @(posedge clk) edges++;
  always @(posedge rst_n_out) rise_time = $realtime;
  always @(negedge rst_n_out) fall_time = $realtime;

  int errors = 0;
  int checks = 0;

  task automatic finish_run();
    if (errors > 0) begin
      $display("FAIL");
      $fatal(1, "reset_sync_tb: %0d errors", errors);
    end
    $display("checks %0d", checks);
    $display("PASS");
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 10) finish_run();
  endtask

  task automatic expect_output(input logic expected, input string what);
    checks++;
    if (rst_n_out !== expected) begin
      fail($sformatf("%s: rst_n_out is %b, expected %b", what, rst_n_out, expected));
    end
  endtask

  task automatic stop_clock();
    @(negedge clk);
    clock_running = 1'b0;
  endtask

  task automatic start_clock();
    clock_running = 1'b1;
  endtask

  // Assert at a phase after a rising edge, hold over some edges, release at
  // another phase, and time the release against the clock edges.
  task automatic reset_cycle(input realtime assert_phase, input int edges_low,
                             input realtime release_phase);
    realtime assert_time;
    realtime first_edge;
    realtime second_edge;
    string   label;

    label = $sformatf("assert at +%0.2f, %0d edges low, release at +%0.2f",
                      assert_phase, edges_low, release_phase);

    @(posedge clk);
    expect_output(1'b1, {label, ", before the cycle"});
    #(assert_phase);
    rst_n_in    = 1'b0;
    assert_time = $realtime;
    #(SETTLE);
    expect_output(1'b0, {label, ", right after rst_n_in fell"});
    checks++;
    if (fall_time != assert_time) begin
      fail($sformatf("%s: output fell at %0.3f ns, rst_n_in at %0.3f ns", label, fall_time,
                     assert_time));
    end

    repeat (edges_low) begin
      @(posedge clk);
      #(SETTLE);
      expect_output(1'b0, {label, ", edge while rst_n_in is low"});
    end

    if (edges_low == 0) begin
      #(release_phase - assert_phase - SETTLE);
    end else begin
      #(release_phase - SETTLE);
    end
    rst_n_in = 1'b1;

    @(posedge clk);
    first_edge = $realtime;
    #(SETTLE);
    expect_output(1'b0, {label, ", first edge after release"});

    @(posedge clk);
    second_edge = $realtime;
    #(SETTLE);
    expect_output(1'b1, {label, ", second edge after release"});
    checks++;
    if (rst_n_out === 1'b1 && rise_time != second_edge) begin
      fail($sformatf("%s: output rose at %0.3f ns, second edge at %0.3f ns", label, rise_time,
                     second_edge));
    end

    repeat (3) begin
      @(posedge clk);
      #(SETTLE);
      expect_output(1'b1, {label, ", after release"});
    end
  endtask

  // Assertion with the clock stopped
  task automatic stopped_clock_assert(input realtime delay);
    int edges_before;

    stop_clock();
    edges_before = edges;
    #(delay);
    rst_n_in = 1'b0;
    #(SETTLE);
    expect_output(1'b0, $sformatf("clock stopped, %0.2f ns after the last edge", delay));
    #(5 * PERIOD);
    expect_output(1'b0, "clock stopped, long after assertion");
    checks++;
    if (edges != edges_before) fail("clock edge while the clock was stopped");

    // release with the clock still stopped, then restart it
    rst_n_in = 1'b1;
    #(3 * PERIOD);
    expect_output(1'b0, "clock stopped, released with no edge");
    start_clock();
    @(posedge clk);
    #(SETTLE);
    expect_output(1'b0, "clock restarted, first edge");
    @(posedge clk);
    #(SETTLE);
    expect_output(1'b1, "clock restarted, second edge");
  endtask

  // Scan bypass, with the clock running and stopped
  task automatic bypass_check(input bit clock_on);
    realtime change_time;
    string   label;

    label = clock_on ? "test_mode, clock running" : "test_mode, clock stopped";
    if (!clock_on) stop_clock();
    test_mode = 1'b1;
    #(SETTLE);
    expect_output(rst_n_in, {label, ", entry"});

    repeat (40) begin
      #($urandom_range(1370, 30) / 100.0);
      rst_n_in    = ~rst_n_in;
      change_time = $realtime;
      #(0.01);
      expect_output(rst_n_in, {label, ", output does not follow rst_n_in"});
      checks++;
      if ((rst_n_in && rise_time != change_time) || (!rst_n_in && fall_time != change_time)) begin
        fail($sformatf("%s: output changed at %0.3f ns, rst_n_in at %0.3f ns", label,
                       rst_n_in ? rise_time : fall_time, change_time));
      end
    end

    // Leave bypass in reset and release through the synchronizer again
    rst_n_in = 1'b0;
    #(1.0);
    test_mode = 1'b0;
    if (!clock_on) start_clock();
    repeat (2) @(posedge clk);
    #(2.0);
    rst_n_in = 1'b1;
    @(posedge clk);
    #(SETTLE);
    expect_output(1'b0, {label, ", first edge after leaving bypass"});
    @(posedge clk);
    #(SETTLE);
    expect_output(1'b1, {label, ", second edge after leaving bypass"});
  endtask

  initial begin
    #(20 * 1000 * PERIOD);
    $display("ERROR watchdog: no result after %0d clock periods", 20 * 1000);
    $display("FAIL");
    $fatal(1, "reset_sync_tb timed out");
  end

  realtime phases[8] = '{0.1, 1.0, 2.5, 4.9, 5.0, 5.1, 7.5, 9.9};
  int      seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // power-up reset
    #(1.0);
    rst_n_in = 1'b0;
    #(SETTLE);
    expect_output(1'b0, "power-up assertion");
    start_clock();
    repeat (3) @(posedge clk);
    #(3.0);
    rst_n_in = 1'b1;
    repeat (2) @(posedge clk);
    #(SETTLE);
    expect_output(1'b1, "power-up release");

    // release phases, with resets long and short
    foreach (phases[i]) begin
      reset_cycle(0.5, 2, phases[i]);
      reset_cycle(phases[i], 1, phases[(i + 3) % 8]);
      if (phases[i] > 0.5) reset_cycle(0.3, 0, phases[i]);
    end

    repeat (100) begin
      realtime assert_phase;
      realtime release_phase;
      int      edges_low;

      assert_phase  = $urandom_range(9800, 100) / 1000.0;
      release_phase = $urandom_range(9800, 100) / 1000.0;
      edges_low     = $urandom_range(3);
      if (edges_low == 0 && release_phase <= assert_phase + SETTLE) edges_low = 1;
      reset_cycle(assert_phase, edges_low, release_phase);
    end

    stopped_clock_assert(1.3);
    stopped_clock_assert(4.0);

    bypass_check(1'b1);
    bypass_check(1'b0);
    reset_cycle(2.0, 1, 6.0);

    finish_run();
  end

endmodule
