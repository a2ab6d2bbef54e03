// Fabric half of the crossing flush handshake.
// A fabric reset blocks the fabric side and raises want. When req arrives the
// fabric pointers are cleared, and the acknowledge is given once the fabric
// reset has ended. The block is released when req falls.
module dsc_xing_fabric (
  input  logic clk,
  input  logic xing_rst_n,
  input  logic rst_n,
  input  logic core_req,
  output logic ack,
  output logic want,
  output logic block,
  output logic clear
);

  typedef enum logic [1:0] {
    RUN   = 2'b00,
    WAIT  = 2'b01,
    CLEAR = 2'b11,
    ACK   = 2'b10
  } state_t;

  state_t state;
  state_t state_next;
  logic   released;
  logic   req_seen;
  logic   want_next;

  dsc_sync #(
    .WIDTH (2)
  ) inputs (
    .clk   (clk),
    .rst_n (xing_rst_n),
    .d     ({rst_n, core_req}),
    .q     ({released, req_seen})
  );

  // A reset seen during ACK is kept in want and served by the next flush
  assign want_next = !released || (want && !(state == CLEAR));

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (req_seen) begin
          state_next = CLEAR;
        end else if (!released) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (req_seen) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (released) begin
          state_next = ACK;
        end
      end
      ACK: begin
        if (!req_seen && want_next) begin
          state_next = WAIT;
        end else if (!req_seen) begin
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge xing_rst_n) begin
    if (!xing_rst_n) begin
      state <= WAIT;
      want  <= 1'b1;
      ack   <= 1'b0;
    end else begin
      state <= state_next;
      want  <= want_next;
      ack   <= state_next == ACK;
    end
  end

  assign block = state != RUN;
  assign clear = state == CLEAR;

endmodule
