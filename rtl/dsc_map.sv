// Scales slice position, angle and radius to fan coordinates. Each coordinate
// is an exact difference times a 16-bit reciprocal. We take the difference in
// the first stage and reduce its nine radix-4 Booth rows to a sum and a carry
// vector in the second. The third stage adds the low and high halves of that
// pair apart, and the fourth adds the low carry into the high half and cuts
// the product into index and fraction.
module dsc_map #(
  parameter int F = 8,
  parameter int SIDE = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] slice_pos,
  input  logic [19:0]        rho,
  input  logic signed [17:0] theta,
  input  logic signed [15:0] slice_origin,
  input  logic [15:0]        slice_recip,
  input  logic signed [17:0] angle_origin,
  input  logic [15:0]        angle_recip,
  input  logic [19:0]        range_origin,
  input  logic [15:0]        range_recip,
  input  logic [SIDE-1:0]    side_in,
  output logic signed [16:0] s_int,
  output logic [F-1:0]       s_frac,
  output logic signed [10:0] a_int,
  output logic [F-1:0]       a_frac,
  output logic signed [16:0] r_int,
  output logic [F-1:0]       r_frac,
  output logic [SIDE-1:0]    side_out
);

  localparam int MAP_STAGES = dsc_pkg::MAP_LATENCY;

  logic [2:0][20:0] minuend;
  logic [2:0][20:0] subtrahend;
  logic [2:0][15:0] recip;
  logic [MAP_STAGES-1:0][SIDE-1:0] side_q;

  assign minuend[0] = 21'(slice_pos);
  assign minuend[1] = 21'(theta);
  assign minuend[2] = {1'b0, rho};
  assign subtrahend[0] = 21'(slice_origin);
  assign subtrahend[1] = 21'(angle_origin);
  assign subtrahend[2] = {1'b0, range_origin};
  assign recip[0] = slice_recip;
  assign recip[1] = angle_recip;
  assign recip[2] = range_recip;

  // Slice, angle and range differences are 17, 19 and 21 bits wide.
  for (genvar c = 0; c < 3; c++) begin : coordinate
    localparam int W = 17 + 2 * c;
    localparam int N = W + 16;
    localparam int SPLIT = (N + 1) / 2;

    // Every row is kept with its sign bit inverted, which adds 2^W x 4^k, and
    // row 0 carries the correction 0xAAAB x 2^W modulo 2^N. The low two bits
    // of the correction fold with the sign of row 0 into {!s, s, s}. The sign
    // of row 8 falls at 2^N and drops out.
    localparam logic [N-1:0] ROW0_CONST = N'(64'hAAA8 << W);

    logic signed [W-1:0] diff;
    logic [17:-1]        digits;
    logic [8:0][W:0]     row;
    logic [8:0]          negate;
    logic [N-1:0]        operand [23];
    logic [N-1:0]        partial_sum;
    logic [N-1:0]        partial_carry;
    logic [SPLIT:0]      low;
    logic [N-SPLIT-1:0]  high;
    logic [N-1:0]        product;

    // Difference
    always_ff @(posedge clk)
      diff <= W'(minuend[c]) - W'(subtrahend[c]);

    // Booth rows
    assign digits = {2'b00, recip[c], 1'b0};

    always_comb begin
      for (int k = 0; k < 9; k++) begin
        logic one;
        logic two;
        one = digits[2*k] ^ digits[2*k-1];
        two = (digits[2*k+1] & !digits[2*k] & !digits[2*k-1]) | (!digits[2*k+1] & digits[2*k] & digits[2*k-1]);
        negate[k] = digits[2*k+1];
        row[k] = ((one ? {diff[W-1], diff} : '0) | (two ? {diff, 1'b0} : '0)) ^ {(W+1){negate[k]}};
      end
    end

    // The +1 of a negated row goes into the free low bits of the next row.
    always_comb begin
      operand[0] = ROW0_CONST | N'({!row[0][W], row[0][W], row[0][W], row[0][W-1:0]});
      for (int k = 1; k < 9; k++)
        operand[k] = (N'({!row[k][W], row[k][W-1:0]}) << (2 * k)) | (N'(negate[k-1]) << (2 * k - 2));

      // Carry-save tree
      for (int i = 0; i < 7; i++) begin
        operand[9 + 2 * i] = operand[3 * i] ^ operand[3 * i + 1] ^ operand[3 * i + 2];
        operand[10 + 2 * i] = ((operand[3 * i] & operand[3 * i + 1])
                             | (operand[3 * i + 2] & (operand[3 * i] ^ operand[3 * i + 1]))) << 1;
      end
    end

    // Sum and carry
    always_ff @(posedge clk) begin
      partial_sum <= operand[21];
      partial_carry <= operand[22];
    end

    // Half sums
    always_ff @(posedge clk) begin
      low <= {1'b0, partial_sum[SPLIT-1:0]} + {1'b0, partial_carry[SPLIT-1:0]};
      high <= partial_sum[N-1:SPLIT] + partial_carry[N-1:SPLIT];
    end

    // Product
    assign product = {high + (N-SPLIT)'(low[SPLIT]), low[SPLIT-1:0]};

    // Index and fraction
    if (c == 0) begin : slice_cut
      always_ff @(posedge clk) begin
        s_int <= product[32:16];
        s_frac <= product[15:16-F];
      end
    end else if (c == 1) begin : angle_cut
      always_ff @(posedge clk) begin
        a_int <= product[34:24];
        a_frac <= product[23:24-F];
      end
    end else begin : range_cut
      always_ff @(posedge clk) begin
        r_int <= product[36:20];
        r_frac <= product[19:20-F];
      end
    end
  end

  // Side band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      side_q <= '0;
    else
      side_q <= {side_q[MAP_STAGES-2:0], side_in};
  end

  assign side_out = side_q[MAP_STAGES-1];

endmodule
