// Window lookup of one family, two stages on the front-end clock.
// The first stage runs the field test and turns the quad offsets into the
// bank address of quad (s_i, a_i) rounded down to even indices. The second is
// the slot where the voxel meets the ring state. The word's slot is found from
// the top boundary and the boundary's slot, since every served word lies at
// most D below it, and an odd index moves a bank on by one quad.
module dsc_lookup #(
  parameter int F = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               probe_in,
  input  logic signed [16:0] s_int,
  input  logic [F-1:0]       s_frac,
  input  logic signed [10:0] a_int,
  input  logic [F-1:0]       a_frac,
  input  logic signed [16:0] r_int,
  input  logic [F-1:0]       r_frac,

  input  logic [7:0]         qs0,
  input  logic [7:0]         qa0,
  input  logic [3:0]         qs_last,
  input  logic [3:0]         qa_last,
  input  logic [4:0]         depth,
  input  logic [7:0]         row_size,
  input  logic [9:0]         words,

  input  logic [9:0]         floor,
  input  logic [9:0]         bound,
  input  logic [3:0]         bound_slot,
  input  logic [9:0]         top,

  output logic               in_field,
  output logic               hit,
  output logic               inside_ring,
  output logic [9:0]         word,
  output logic [3:0][7:0]    address,
  output logic               slice_odd,
  output logic               angle_odd,
  output logic [F-1:0]       s_frac_out,
  output logic [F-1:0]       a_frac_out,
  output logic [F-1:0]       r_frac_out
);

  // stage 1: field test and bank base addresses
  logic signed [17:0] slice_offset;
  logic signed [11:0] angle_offset;
  logic               slice_inside;
  logic               angle_inside;
  logic               range_inside;
  logic [9:0]         floor_target;
  logic [4:0]         slice_low;
  logic [4:0]         angle_low;

  logic               field_1;
  logic [7:0]         corner_1;
  logic [1:0]         odd_1;
  logic [9:0]         word_1;
  logic [2:0][F-1:0]  frac_1;

  assign slice_offset = s_int - $signed({9'd0, qs0, 1'b0});
  assign angle_offset = a_int - $signed({3'd0, qa0, 1'b0});
  assign slice_inside = !slice_offset[17] && slice_offset[16:0] <= {12'd0, qs_last, 1'b0};
  assign angle_inside = !angle_offset[11] && angle_offset[10:0] <= {6'd0, qa_last, 1'b0};
  assign range_inside = !r_int[16] && r_int[15:0] < {6'd0, words};

  // The probe's word is its plane floor, r_int - 1 clamped to [0, W].
  always_comb begin
    if (r_int[16] || r_int[15:0] == 16'd0) begin
      floor_target = '0;
    end else if (r_int[15:0] > {6'd0, words}) begin
      floor_target = words;
    end else begin
      floor_target = r_int[9:0] - 10'd1;
    end
  end

  // Only the low offset bits reach the address, so they are taken apart
  // from the full-width field test.
  assign slice_low = s_int[4:0] - {qs0[3:0], 1'b0};
  assign angle_low = a_int[4:0] - {qa0[3:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_1 <= 1'b0;
    end else begin
      field_1 <= slice_inside && angle_inside && range_inside;
    end
  end

  always_ff @(posedge clk) begin
    corner_1  <= {4'd0, slice_low[4:1]} * row_size + {4'd0, angle_low[4:1]} * {3'd0, depth};
    odd_1     <= {slice_low[0], angle_low[0]};
    word_1    <= probe_in ? floor_target : r_int[9:0];
    frac_1    <= {s_frac, a_frac, r_frac};
  end

  // stage 2: slot and ring tests
  logic              field_2;
  logic [7:0]        corner_2;
  logic [1:0]        odd_2;
  logic [9:0]        word_2;
  logic [2:0][F-1:0] frac_2;
  logic [4:0]        below;
  logic [4:0]        slot_raw;
  logic [3:0]        slot;
  logic [7:0]        slot_address;
  logic [7:0]        slice_step;
  logic [7:0]        angle_step;
  logic [7:0]        both_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_2 <= 1'b0;
    end else begin
      field_2 <= field_1;
    end
  end

  always_ff @(posedge clk) begin
    corner_2 <= corner_1;
    odd_2    <= odd_1;
    word_2   <= word_1;
    frac_2   <= frac_1;
  end

  assign below    = bound[4:0] - word_2[4:0];
  assign slot_raw = {1'b0, bound_slot} - below;
  assign slot     = slot_raw[4] ? slot_raw[3:0] + depth[3:0] : slot_raw[3:0];

  // An odd slice index takes bank 0 from the next quad, and likewise for the angle.
  assign slot_address = corner_2 + {4'd0, slot};
  assign slice_step   = odd_2[1] ? row_size : 8'd0;
  assign angle_step   = odd_2[0] ? {3'd0, depth} : 8'd0;

  always_comb begin
    case (odd_2)
      2'b00:   both_step = 8'd0;
      2'b01:   both_step = {3'd0, depth};
      2'b10:   both_step = row_size;
      default: both_step = row_size + {3'd0, depth};
    endcase
  end

  assign address[0] = slot_address + both_step;
  assign address[1] = slot_address + slice_step;
  assign address[2] = slot_address + angle_step;
  assign address[3] = slot_address;

  assign in_field    = field_2;
  assign hit         = word_2 < top;
  assign inside_ring = word_2 >= floor && word_2 < bound;
  assign word        = word_2;
  assign slice_odd   = odd_2[1];
  assign angle_odd   = odd_2[0];
  assign {s_frac_out, a_frac_out, r_frac_out} = frac_2;

endmodule
