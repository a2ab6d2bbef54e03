// Ring bounds of one family: plane floor, top boundary, written top and the
// next chunk to fetch. A probe moves the floor and then steps the top
// boundary one chunk a cycle. The first probe of a volume also fixes the
// ring start and finds its slot with a ten-cycle remainder, after which every
// slot is kept by adding chunk lengths.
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

  state_t      state;
  logic        started;
  logic [3:0]  count;
  logic [9:0]  dividend;
  logic [3:0]  remainder;
  logic [4:0]  partial_in;
  logic [3:0]  partial;
  logic [10:0] bound_next;
  logic [9:0]  bound_step;
  logic        can_step;
  logic [4:0]  bound_slot_sum;
  logic [10:0] fetch_sum;
  logic [9:0]  fetch_top;
  logic [4:0]  fetch_slot_sum;
  logic signed [11:0] fetch_room;
  logic [10:0] top_sum;

  // remainder step for the ring start
  assign partial_in = {remainder, dividend[9]};
  assign partial    = partial_in >= depth ? 4'(partial_in - depth) : partial_in[3:0];

  // top boundary step
  assign bound_next     = {1'b0, bound} + {6'd0, chunk};
  assign bound_step     = bound_next > {1'b0, words} ? words : bound_next[9:0];
  assign can_step       = bound < words && {1'b0, bound_step} <= {1'b0, floor} + {6'd0, depth};
  assign bound_slot_sum = {1'b0, bound_slot} + (bound_step[4:0] - bound[4:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      started    <= 1'b0;
      count      <= '0;
      dividend   <= '0;
      remainder  <= '0;
      floor      <= '0;
      bound      <= '0;
      bound_slot <= '0;
    end else if (clear) begin
      state   <= IDLE;
      started <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (settle) begin
            floor <= target;
            if (started) begin
              state <= STEP;
            end else begin
              bound     <= target;
              dividend  <= target;
              remainder <= '0;
              count     <= '0;
              state     <= REMAINDER;
            end
          end
        end
        REMAINDER: begin
          remainder <= partial;
          dividend  <= {dividend[8:0], 1'b0};
          count     <= count + 4'd1;
          if (count == 4'd9) begin
            bound_slot <= partial;
            started    <= 1'b1;
            state      <= STEP;
          end
        end
        STEP: begin
          if (can_step) begin
            bound      <= bound_step;
            bound_slot <= bound_slot_sum >= depth ? bound_slot_sum[3:0] - depth[3:0]
                                                  : bound_slot_sum[3:0];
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
  assign fetch_sum      = {1'b0, fetch_base} + {6'd0, chunk};
  assign fetch_top      = fetch_sum > {1'b0, words} ? words : fetch_sum[9:0];
  assign fetch_beats    = fetch_top[4:0] - fetch_base[4:0] + 5'd1;
  assign fetch_slot_sum = {1'b0, fetch_slot} + (fetch_top[4:0] - fetch_base[4:0]);
  assign fetch_room     = {2'b00, fetch_top} - {2'b00, oldest_floor};
  assign fetch_lead     = {2'b00, fetch_base} - {2'b00, oldest_floor};
  assign fetch_ready    = started && fetch_base < words && fetch_room <= $signed({7'd0, depth});
  assign top_sum        = {1'b0, top} + {6'd0, chunk};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_base <= '0;
      fetch_slot <= '0;
      top        <= '0;
    end else if (clear) begin
      fetch_base <= '0;
      fetch_slot <= '0;
      top        <= '0;
    end else if (state == REMAINDER) begin
      if (count == 4'd0) begin
        fetch_base <= bound;
        top        <= bound;
      end
      if (count == 4'd9) begin
        fetch_slot <= partial;
      end
    end else begin
      if (fetch_taken) begin
        fetch_base <= fetch_top;
        fetch_slot <= fetch_slot_sum >= depth ? fetch_slot_sum[3:0] - depth[3:0]
                                              : fetch_slot_sum[3:0];
      end
      if (chunk_written) begin
        top <= top_sum > {1'b0, words} ? words : top_sum[9:0];
      end
    end
  end

endmodule
