// Trilinear interpolation of eight taps, amplitude and coherence separately.
// We never form p1 - p0, because a lerp equals (p0 x (2^F - f) + p1 x f + 2^(F-1)) >> F.
// Row j of that sum is p1 where fraction bit j is set and p0 where it is clear,
// and one more p0 row makes up the 2^F. Each lerp reduces its rows and the
// rounding constant to a sum and a carry in one stage and adds them in the next,
// range first, then angle, then slice.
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
  localparam int ROWS = F + 2;

  logic [1:0][F-1:0] angle_frac;
  logic [3:0][F-1:0] slice_frac;
  logic [STAGES-1:0][SIDE-1:0] side_q;

  // Fractions delayed to their row stage
  always_ff @(posedge clk) begin
    angle_frac <= {angle_frac[0], a_frac};
    slice_frac <= {slice_frac[2:0], s_frac};
  end

  // Amplitude is 12 bits at bit 0, coherence 4 bits at bit 12.
  for (genvar c = 0; c < 2; c++) begin : channel
    localparam int W = (c == 0) ? 12 : 4;
    localparam int LSB = (c == 0) ? 0 : 12;
    localparam int N = W + F;
    localparam logic [N-1:0] ROUND = N'(1) << (F - 1);

    // Lerps 0 to 3 run along range, 4 and 5 along angle, 6 along slice.
    logic [6:0][W-1:0] p0;
    logic [6:0][W-1:0] p1;
    logic [6:0][F-1:0] weight;
    logic [6:0][W-1:0] value;

    // Lerp operands
    for (genvar k = 0; k < 4; k++) begin : range_operands
      assign p0[k] = taps[2*k][LSB +: W];
      assign p1[k] = taps[2*k+1][LSB +: W];
      assign weight[k] = r_frac;
    end

    for (genvar k = 0; k < 2; k++) begin : angle_operands
      assign p0[4+k] = value[2*k];
      assign p1[4+k] = value[2*k+1];
      assign weight[4+k] = angle_frac[1];
    end

    assign p0[6] = value[4];
    assign p1[6] = value[5];
    assign weight[6] = slice_frac[3];

    for (genvar k = 0; k < 7; k++) begin : lerp
      logic [N-1:0] operand [3*ROWS-4];
      logic [N-1:0] partial_sum;
      logic [N-1:0] partial_carry;
      logic [N-1:0] total;

      // Rows and carry-save tree
      always_comb begin
        for (int j = 0; j < F; j++)
          operand[j] = N'(weight[k][j] ? p1[k] : p0[k]) << j;
        operand[F] = N'(p0[k]);
        operand[F+1] = ROUND;

        for (int i = 0; i < ROWS - 2; i++) begin
          operand[ROWS + 2 * i] = operand[3 * i] ^ operand[3 * i + 1] ^ operand[3 * i + 2];
          operand[ROWS + 2 * i + 1] = ((operand[3 * i] & operand[3 * i + 1])
                                     | (operand[3 * i + 2] & (operand[3 * i] ^ operand[3 * i + 1]))) << 1;
        end
      end

      always_ff @(posedge clk) begin
        partial_sum <= operand[3*ROWS-6];
        partial_carry <= operand[3*ROWS-5];
      end

      // Final add
      assign total = partial_sum + partial_carry;

      always_ff @(posedge clk)
        value[k] <= total[N-1:F];
    end

    if (c == 0) begin : amplitude_out
      assign amplitude = value[6];
    end else begin : coherence_out
      assign coherence = value[6];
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
