// Ring bounds of one family: plane floor, top boundary, written top and the
// next chunk to fetch. A probe raises the floor to its word, never lowering
// it within a volume, and then steps the top boundary one chunk a cycle. The
// first probe of a volume also fixes the ring start and finds its slot with a
// ten-cycle remainder. The top boundary and the fetch each hold the boundary
// after them with its slot, so a step copies those and only works out the one
// after.
module dsc_ring (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic [4:0]        depth,
  input  logic [4:0]        chunk,
  input  logic [9:0]        words,

  // plane floor
  input  logic              settle,
  input  logic [9:0]        target,
  output logic              busy,
  output logic [9:0]        floor,
  output logic [9:0]        bound,
  output logic [3:0]        bound_slot,
  output logic [9:0]        top,

  // chunk fetch
  input  logic [9:0]        oldest_floor,
  output logic              fetch_ready,
  output logic signed [11:0] fetch_lead,
  output logic [9:0]        fetch_base,
  output logic [4:0]        fetch_beats,
  output logic [3:0]        fetch_slot,
  input  logic              fetch_taken,
  input  logic              chunk_written
);

  typedef enum logic [1:0] {
    IDLE,
    REMAINDER,
    STEP
  } state_t;

  function automatic logic [3:0] wrap(input logic [4:0] sum, input logic [4:0] modulus);
    return sum >= modulus ? 4'(sum - modulus) : sum[3:0];
  endfunction

  state_t      state;
  logic        started;
  logic [3:0]  count;
  logic [9:0]  dividend;
  logic [3:0]  remainder;
  logic [4:0]  partial_in;
  logic [3:0]  partial;
  logic [3:0]  start_next_slot;

  logic [9:0]  floor_next;
  logic [10:0] reach;
  logic [9:0]  bound_next;
  logic [3:0]  bound_next_slot;
  logic        can_step;
  logic [9:0]  bound_sum;
  logic        bound_clip;
  logic [4:0]  bound_gap;
  logic [9:0]  bound_after;
  logic [3:0]  bound_slot_after;

  logic [9:0]  fetch_top;
  logic [3:0]  fetch_top_slot;
  logic        fetch_more;
  logic [9:0]  fetch_sum;
  logic        fetch_clip;
  logic [4:0]  fetch_gap;
  logic [9:0]  fetch_after;
  logic [3:0]  fetch_slot_after;

  logic signed [10:0] last_full;
  logic [9:0]  start_sum;
  logic        start_clip;
  logic [9:0]  start_after;
  logic [9:0]  top_sum;

  // The probe radius rounds down at every CORDIC shift, so it can come out one
  // word lower on a later plane. The floor keeps the largest probe word of the
  // volume, so the top boundary, the fetch test and lo_old never fall.
  assign floor_next = started && floor > target ? floor : target;

  // remainder step for the ring start
  assign partial_in      = {remainder, dividend[9]};
  assign partial         = partial_in >= depth ? 4'(partial_in - depth) : partial_in[3:0];
  assign start_next_slot = wrap({1'b0, partial} + (bound_next[4:0] - bound[4:0]), depth);

  // A chunk from boundary b is cut at the end of the line when b is above
  // W - k. The compare works on registers, so it runs beside the adds.
  always_ff @(posedge clk) begin
    last_full <= $signed({1'b0, words}) - $signed({6'd0, chunk});
  end

  // first boundary after the ring start
  assign start_sum   = target + {5'd0, chunk};
  assign start_clip  = $signed({1'b0, target}) > last_full;
  assign start_after = start_clip ? words : start_sum;

  // next top boundary
  assign bound_sum        = bound_next + {5'd0, chunk};
  assign bound_clip       = $signed({1'b0, bound_next}) > last_full;
  assign bound_after      = bound_clip ? words : bound_sum;
  assign bound_gap        = bound_clip ? words[4:0] - bound_next[4:0] : chunk;
  assign bound_slot_after = wrap({1'b0, bound_next_slot} + bound_gap, depth);
  assign can_step         = bound < words && {1'b0, bound_next} <= reach;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      started         <= 1'b0;
      count           <= '0;
      dividend        <= '0;
      remainder       <= '0;
      floor           <= '0;
      reach           <= '0;
      bound           <= '0;
      bound_slot      <= '0;
      bound_next      <= '0;
      bound_next_slot <= '0;
    end else if (clear) begin
      state   <= IDLE;
      started <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (settle) begin
            floor <= floor_next;
            reach <= {1'b0, floor_next} + {6'd0, depth};
            if (started) begin
              state <= STEP;
            end else begin
              bound      <= target;
              bound_next <= start_after;
              dividend   <= target;
              remainder  <= '0;
              count      <= '0;
              state      <= REMAINDER;
            end
          end
        end
        REMAINDER: begin
          remainder <= partial;
          dividend  <= {dividend[8:0], 1'b0};
          count     <= count + 4'd1;
          if (count == 4'd9) begin
            bound_slot      <= partial;
            bound_next_slot <= start_next_slot;
            started         <= 1'b1;
            state           <= STEP;
          end
        end
        STEP: begin
          if (can_step) begin
            bound           <= bound_next;
            bound_slot      <= bound_next_slot;
            bound_next      <= bound_after;
            bound_next_slot <= bound_slot_after;
          end else begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;

  // chunk fetch and written top
  assign fetch_sum        = fetch_top + {5'd0, chunk};
  assign fetch_clip       = $signed({1'b0, fetch_top}) > last_full;
  assign fetch_after      = fetch_clip ? words : fetch_sum;
  assign fetch_gap        = fetch_clip ? words[4:0] - fetch_top[4:0] : chunk;
  assign fetch_slot_after = wrap({1'b0, fetch_top_slot} + fetch_gap, depth);
  assign top_sum          = top + {5'd0, chunk};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_base     <= '0;
      fetch_slot     <= '0;
      fetch_top      <= '0;
      fetch_top_slot <= '0;
      fetch_beats    <= '0;
      fetch_more     <= 1'b0;
      top            <= '0;
    end else if (clear) begin
      fetch_base <= '0;
      fetch_slot <= '0;
      fetch_more <= 1'b0;
      top        <= '0;
    end else if (!started) begin
      if (state == IDLE && settle) begin
        fetch_base  <= target;
        fetch_top   <= start_after;
        fetch_beats <= start_clip ? words[4:0] - target[4:0] + 5'd1 : chunk + 5'd1;
        fetch_more  <= target < words;
        top         <= target;
      end
      if (state == REMAINDER && count == 4'd9) begin
        fetch_slot     <= partial;
        fetch_top_slot <= start_next_slot;
      end
    end else begin
      if (fetch_taken) begin
        fetch_base     <= fetch_top;
        fetch_slot     <= fetch_top_slot;
        fetch_top      <= fetch_after;
        fetch_top_slot <= fetch_slot_after;
        fetch_beats    <= fetch_gap + 5'd1;
        fetch_more     <= fetch_top < words;
      end
      if (chunk_written) begin
        top <= $signed({1'b0, top}) > last_full ? words : top_sum;
      end
    end
  end

  // The fetch test is registered, and the scheduler registers its choice
  // again, so a start acts on the floor of two cycles before. That is safe
  // because the floor never falls within a volume (floor_next). The test is
  // cleared in the cycle of a fetch, since the chunk it passed has just been
  // taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ready <= 1'b0;
    end else begin
      fetch_ready <= started && !clear && !fetch_taken && fetch_more
                  && {1'b0, fetch_top} <= {1'b0, oldest_floor} + {6'd0, depth};
    end
  end

  always_ff @(posedge clk) begin
    fetch_lead <= {2'b00, fetch_base} - {2'b00, oldest_floor};
  end

endmodule
