// Scales slice position, angle and radius to fan coordinates. Each coordinate
// is an exact difference times a 16-bit reciprocal. The difference is taken in
// the first stage. The second stage sums the radix-4 Booth rows of the
// reciprocal in two groups, and the third adds the groups and cuts the product
// into index and fraction.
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

    // Each Booth row is stored as its sign bit inverted followed by its low
    // bits. The constant takes back the 2^W that this adds to every row.
    localparam logic [W+9:0] LOW_CONST = (W + 10)'(-(64'd341 << W));
    localparam logic [W+7:0] HIGH_CONST = (W + 8)'(-(64'd85 << W));

    logic signed [W-1:0] diff;
    logic [17:-1]        digits;
    logic [8:0][W:0]     row;
    logic [W+9:0]        low_neg;
    logic [W+7:0]        high_neg;
    logic [W+9:0]        low;
    logic [W+7:0]        high;
    logic [W+15:0]       product;

    // Difference
    always_ff @(posedge clk)
      diff <= W'(minuend[c]) - W'(subtrahend[c]);

    // Booth rows
    assign digits = {2'b00, recip[c], 1'b0};

    always_comb begin
      low_neg = '0;
      high_neg = '0;
      for (int k = 0; k < 9; k++) begin
        logic one;
        logic two;
        logic neg;
        one = digits[2*k] ^ digits[2*k-1];
        two = (digits[2*k+1] & !digits[2*k] & !digits[2*k-1]) | (!digits[2*k+1] & digits[2*k] & digits[2*k-1]);
        neg = digits[2*k+1];
        row[k] = ((one ? {diff[W-1], diff} : '0) | (two ? {diff, 1'b0} : '0)) ^ {(W+1){neg}};
        if (k < 5)
          low_neg[2*k] = neg;
        else
          high_neg[2*(k-5)] = neg;
      end
    end

    // Row groups
    always_ff @(posedge clk) begin
      low <= (W+10)'({!row[0][W], row[0][W-1:0]})
           + ((W+10)'({!row[1][W], row[1][W-1:0]}) << 2)
           + ((W+10)'({!row[2][W], row[2][W-1:0]}) << 4)
           + ((W+10)'({!row[3][W], row[3][W-1:0]}) << 6)
           + ((W+10)'({!row[4][W], row[4][W-1:0]}) << 8)
           + low_neg
           + LOW_CONST;
      high <= (W+8)'({!row[5][W], row[5][W-1:0]})
            + ((W+8)'({!row[6][W], row[6][W-1:0]}) << 2)
            + ((W+8)'({!row[7][W], row[7][W-1:0]}) << 4)
            + ((W+8)'({!row[8][W], row[8][W-1:0]}) << 6)
            + high_neg
            + HIGH_CONST;
    end

    // Product
    assign product = (W+16)'($signed(low)) + ((W+16)'($signed(high)) << 10);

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
