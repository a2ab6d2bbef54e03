// Coherence-weighted blend of the two families' samples. The first stage
// folds every case of the blend table into one weighted mean and forms its
// numerator and divisor. A restoring divide then produces two quotient bits
// per stage.
module dsc_blend #(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [11:0]     amplitude_a,
  input  logic [3:0]      coherence_a,
  input  logic            in_field_a,
  input  logic [11:0]     amplitude_b,
  input  logic [3:0]      coherence_b,
  input  logic            in_field_b,
  input  logic [SIDE-1:0] side_in,
  output logic [15:0]     voxel,
  output logic [SIDE-1:0] side_out
);

  localparam int STAGES = dsc_pkg::BLEND_LATENCY;
  localparam int DIVIDE_STAGES = STAGES - 1;

  logic [11:0] first_amplitude;
  logic [3:0]  first_coherence;
  logic [11:0] second_amplitude;
  logic [3:0]  second_coherence;
  logic [4:0]  coherence_sum;
  logic        zero_sum;
  logic [3:0]  first_weight;
  logic [3:0]  second_weight;
  logic [4:0]  divisor;
  logic [16:0] numerator;

  logic [DIVIDE_STAGES:0][16:0] work;
  logic [DIVIDE_STAGES:0][4:0]  divisor_q;
  logic [DIVIDE_STAGES:0][3:0]  coherence_q;
  logic [STAGES-1:0][SIDE-1:0]  side_q;

  // A family alone is blended with itself, which returns its own sample.
  // Neither family gives two zero samples and so a zero voxel.
  assign first_amplitude = in_field_a ? amplitude_a : (in_field_b ? amplitude_b : '0);
  assign first_coherence = in_field_a ? coherence_a : (in_field_b ? coherence_b : '0);
  assign second_amplitude = in_field_b ? amplitude_b : (in_field_a ? amplitude_a : '0);
  assign second_coherence = in_field_b ? coherence_b : (in_field_a ? coherence_a : '0);

  // With both coherences zero, unit weights give (A_a + A_b + 1) >> 1.
  assign coherence_sum = 5'(first_coherence) + 5'(second_coherence);
  assign zero_sum = (coherence_sum == '0);
  assign first_weight = first_coherence | 4'(zero_sum);
  assign second_weight = second_coherence | 4'(zero_sum);
  assign divisor = coherence_sum | {3'b000, zero_sum, 1'b0};
  assign numerator = 17'(first_weight) * 17'(first_amplitude)
                   + 17'(second_weight) * 17'(second_amplitude)
                   + 17'(divisor >> 1);

  // Weighted sum
  always_ff @(posedge clk) begin
    work[0] <= numerator;
    divisor_q[0] <= divisor;
    coherence_q[0] <= 4'((coherence_sum + 5'd1) >> 1);
  end

  // Restoring divide
  // work holds the partial remainder above the numerator bits still to be
  // brought down, which give way to quotient bits from the bottom.
  for (genvar n = 0; n < DIVIDE_STAGES; n++) begin : divide
    logic [2:0][16:0] partial;

    assign partial[0] = work[n];

    for (genvar b = 0; b < 2; b++) begin : quotient_bit
      logic [5:0] trial;
      logic [5:0] difference;
      logic       fits;

      assign trial = partial[b][16:11];
      assign difference = trial - 6'(divisor_q[n]);
      assign fits = !difference[5];
      assign partial[b + 1] = {fits ? difference[4:0] : trial[4:0], partial[b][10:0], fits};
    end

    always_ff @(posedge clk) begin
      work[n + 1] <= partial[2];
      divisor_q[n + 1] <= divisor_q[n];
      coherence_q[n + 1] <= coherence_q[n];
    end
  end

  assign voxel = {coherence_q[DIVIDE_STAGES], work[DIVIDE_STAGES][11:0]};

  // Side band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      side_q <= '0;
    else
      side_q <= {side_q[STAGES-2:0], side_in};
  end

  assign side_out = side_q[STAGES-1];

endmodule
