// Vectoring CORDIC that turns a lateral offset and an axial depth into radius
// and angle, one iteration per pipeline stage. X and Y are kept only as wide
// as their largest value over every legal input. The angle is not accumulated
// stage by stage. We carry the direction bits and rebuild theta in the last
// stage from a table of the first six steps plus the later bits.
module dsc_cordic #(
  parameter int F = 8,
  parameter int SIDE = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [16:0] lateral,
  input  logic [15:0]        axial,
  input  logic [SIDE-1:0]    side_in,
  output logic [19:0]        rho,
  output logic signed [17:0] theta,
  output logic [SIDE-1:0]    side_out
);

  localparam int N = dsc_pkg::cordic_latency(F);

  // From step 17 on the angle step rounds to zero.
  localparam int STEPS = (N < 17) ? N : 17;

  // Largest |Y_n| over every axial depth and every lateral offset in
  // -32768..32768, found by exhaustive sweep (tests/unit/cordic_bounds.c).
  // X_n stays below 2^19 over the same set.
  function automatic int y_width(int n);
    case (n)
      0, 1: return 19;
      2, 3: return 18;
      4: return 17;
      5: return 16;
      6: return 15;
      7: return 14;
      8: return 13;
      9: return 12;
      10: return 11;
      11: return 10;
      12: return 9;
      13: return 8;
      14, 15: return 7;
      16: return 6;
      default: return 5;
    endcase
  endfunction

  // Angle after the first six steps, with the later steps taken as negative
  function automatic logic [63:0][17:0] base_table();
    logic [63:0][17:0] table_value;
    int sum;
    for (int index = 0; index < 64; index++) begin
      sum = 0;
      for (int n = 0; n < 6; n++) begin
        if (index[n])
          sum += dsc_pkg::atan_step(n);
        else
          sum -= dsc_pkg::atan_step(n);
      end
      for (int n = 6; n < STEPS; n++)
        sum -= dsc_pkg::atan_step(n);
      table_value[index] = 18'(sum);
    end
    return table_value;
  endfunction

  localparam logic [63:0][17:0] ANGLE_BASE = base_table();

  logic [18:0]        x_stage [0:N-1];
  logic signed [18:0] y_stage [0:N-1];
  logic [N-1:0]       direction [0:N-1];
  logic [18:0]        rho_q;
  logic [N-1:0][SIDE-1:0] side_q;

  assign x_stage[0] = {1'b0, axial, 2'b00};
  assign y_stage[0] = {lateral, 2'b00};
  assign direction[0] = '0;

  for (genvar n = 0; n < N; n++) begin : stage
    logic        positive;
    logic [18:0] y_shifted;
    logic [18:0] x_next;

    assign positive = !y_stage[n][18];
    assign y_shifted = 19'(y_stage[n] >>> n);
    // Add or subtract by inverting the operand and carrying in, to keep one adder
    assign x_next = x_stage[n] + (y_shifted ^ {19{!positive}}) + 19'(!positive);

    if (n < N - 1) begin : rotate
      localparam int YW = y_width(n + 1);
      logic [YW-1:0]        x_shifted;
      logic [YW-1:0]        y_next;
      logic [18:0]          x_q;
      logic signed [YW-1:0] y_q;
      logic [N-1:0]         direction_q;

      assign x_shifted = YW'(x_stage[n] >> n);
      assign y_next = YW'(y_stage[n]) + (x_shifted ^ {YW{positive}}) + YW'(positive);

      always_ff @(posedge clk) begin
        x_q <= x_next;
        y_q <= y_next;
        direction_q <= direction[n] | (N'(positive) << n);
      end

      assign x_stage[n + 1] = x_q;
      assign y_stage[n + 1] = 19'(y_q);
      assign direction[n + 1] = direction_q;
    end else begin : last
      logic [N-1:0] bits;
      logic [17:0]  late_sum;

      assign bits = direction[n] | (N'(positive) << n);

      // Steps 6 and on are exact powers of two. The table lookup and this
      // 18-bit add share the last stage, which is short of other logic.
      always_comb begin
        late_sum = '0;
        for (int k = 6; k < STEPS; k++)
          late_sum[17 - k] = bits[k];
      end

      always_ff @(posedge clk) begin
        rho_q <= x_next;
        theta <= ANGLE_BASE[bits[5:0]] + late_sum;
      end
    end
  end

  assign rho = {1'b0, rho_q};

  // Side band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      side_q <= '0;
    else
      side_q <= {side_q[N-2:0], side_in};
  end

  assign side_out = side_q[N-1];

endmodule
