// Unit testbench for dsc_blend
module blend_tb;
  localparam int LATENCY = dsc_pkg::BLEND_LATENCY;
  localparam int LINE_BITS = 35;
  localparam int SIDE = 21;
  localparam int MAX_LINES = 1 << 16;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [11:0]         amplitude_a;
  logic [3:0]          coherence_a;
  logic                in_field_a;
  logic [11:0]         amplitude_b;
  logic [3:0]          coherence_b;
  logic                in_field_b;
  logic [SIDE-1:0]     side_in;
  logic [15:0]         voxel;
  logic [SIDE-1:0]     side_out;

  logic [LINE_BITS-1:0] stimulus [MAX_LINES];
  int                   applied_at [MAX_LINES];
  int                   count;
  int                   out_file;
  int                   errors;
  string                stimulus_name;
  string                output_name;

  dsc_blend #(.SIDE(SIDE)) dut (.*);

  always #5 clk = !clk;

  initial begin
    if (!$value$plusargs("count=%d", count) || !$value$plusargs("stimulus=%s", stimulus_name) ||
        !$value$plusargs("output=%s", output_name))
      $fatal(1, "missing plusargs");
    $readmemh(stimulus_name, stimulus);
    out_file = $fopen(output_name, "w");
    errors = 0;

    side_in = '1;
    {amplitude_a, coherence_a, in_field_a, amplitude_b, coherence_b, in_field_b} = '0;
    repeat (LATENCY + 2) begin
      @(negedge clk);
      if (side_out != '0)
        errors++;
    end
    side_in = '0;
    rst_n = 1'b1;

    for (int cycle = 0; cycle < count + LATENCY + 2; cycle++) begin
      @(negedge clk);
      if (side_out[SIDE-1]) begin
        $fwrite(out_file, "%0d %h\n", side_out[SIDE-2:0], voxel);
        if (applied_at[side_out[SIDE-2:0]] + LATENCY != cycle)
          errors++;
      end
      if (cycle < count) begin
        {side_in[SIDE-1], amplitude_a, coherence_a, in_field_a, amplitude_b, coherence_b, in_field_b} = stimulus[cycle];
        side_in[SIDE-2:0] = (SIDE - 1)'(cycle);
        applied_at[cycle] = cycle;
      end else begin
        side_in = '0;
      end
    end

    $fwrite(out_file, "errors %0d\n", errors);
    $fclose(out_file);
    $finish;
  end

endmodule
