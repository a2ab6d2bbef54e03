// Trilinear interpolation of eight taps, amplitude and coherence separately.
// Every lerp takes two stages. The first forms the difference of the two
// points, and the second multiplies it by the fraction and adds the base point
// and the rounding constant in one sum. Range goes first, then angle, then slice.
module dsc_interp #(
  parameter int F = 8,
  parameter int SIDE = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0][15:0]     taps,
  input  logic [F-1:0]         s_frac,
  input  logic [F-1:0]         a_frac,
  input  logic [F-1:0]         r_frac,
  input  logic [SIDE-1:0]      side_in,
  output logic [11:0]          amplitude,
  output logic [3:0]           coherence,
  output logic [SIDE-1:0]      side_out
);

  localparam int STAGES = dsc_pkg::INTERP_LATENCY;

  logic [F-1:0]      range_frac;
  logic [2:0][F-1:0] angle_frac;
  logic [4:0][F-1:0] slice_frac;
  logic [STAGES-1:0][SIDE-1:0] side_q;

  // Fractions delayed to their multiply stage
  always_ff @(posedge clk) begin
    range_frac <= r_frac;
    angle_frac <= {angle_frac[1:0], a_frac};
    slice_frac <= {slice_frac[3:0], s_frac};
  end

  // Amplitude is 12 bits at bit 0, coherence 4 bits at bit 12.
  for (genvar c = 0; c < 2; c++) begin : channel
    localparam int W = (c == 0) ? 12 : 4;
    localparam int LSB = (c == 0) ? 0 : 12;
    localparam logic [W+F-1:0] ROUND = (W + F)'(1) << (F - 1);

    logic [3:0][W-1:0]        range_base;
    logic [3:0][W:0]          range_diff;
    logic [3:0][W-1:0]        range_value;
    logic [1:0][W-1:0]        angle_base;
    logic [1:0][W:0]          angle_diff;
    logic [1:0][W-1:0]        angle_value;
    logic [W-1:0]             slice_base;
    logic signed [W:0]        slice_diff;
    logic [W-1:0]             result;

    // Range differences
    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        range_base[k] <= taps[2*k][LSB +: W];
        range_diff[k] <= $signed({1'b0, taps[2*k+1][LSB +: W]}) - $signed({1'b0, taps[2*k][LSB +: W]});
      end
    end

    // Range lerps
    for (genvar k = 0; k < 4; k++) begin : range_lerp
      logic signed [W+F-1:0] product;
      logic [W+F-1:0]        total;

      assign product = $signed(range_diff[k]) * $signed({1'b0, range_frac});
      assign total = {range_base[k], F'(0)} + product + ROUND;

      always_ff @(posedge clk)
        range_value[k] <= total[W+F-1:F];
    end

    // Angle differences
    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++) begin
        angle_base[k] <= range_value[2*k];
        angle_diff[k] <= $signed({1'b0, range_value[2*k+1]}) - $signed({1'b0, range_value[2*k]});
      end
    end

    // Angle lerps
    for (genvar k = 0; k < 2; k++) begin : angle_lerp
      logic signed [W+F-1:0] product;
      logic [W+F-1:0]        total;

      assign product = $signed(angle_diff[k]) * $signed({1'b0, angle_frac[2]});
      assign total = {angle_base[k], F'(0)} + product + ROUND;

      always_ff @(posedge clk)
        angle_value[k] <= total[W+F-1:F];
    end

    // Slice difference
    always_ff @(posedge clk) begin
      slice_base <= angle_value[0];
      slice_diff <= $signed({1'b0, angle_value[1]}) - $signed({1'b0, angle_value[0]});
    end

    // Slice lerp
    if (1) begin : slice_lerp
      logic signed [W+F-1:0] product;
      logic [W+F-1:0]        total;

      assign product = slice_diff * $signed({1'b0, slice_frac[4]});
      assign total = {slice_base, F'(0)} + product + ROUND;

      always_ff @(posedge clk)
        result <= total[W+F-1:F];
    end

    if (c == 0) begin : amplitude_out
      assign amplitude = result;
    end else begin : coherence_out
      assign coherence = result;
    end
  end

  // Side band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      side_q <= '0;
    else
      side_q <= {side_q[STAGES-2:0], side_in};
  end

  assign side_out = side_q[STAGES-1];

endmodule
