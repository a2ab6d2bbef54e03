// Core half of the crossing flush handshake.
// A core reset, or a flush wanted by the fabric half, blocks the core side and
// raises req. The core pointers are cleared once the fabric half acknowledges,
// req falls when the core reset has also ended, and the core side runs again
// when the acknowledge has fallen.
module dsc_xing_core (
  input  logic clk,
  input  logic xing_rst_n,
  input  logic rst_n,
  input  logic fabric_ack,
  input  logic fabric_want,
  output logic req,
  output logic run,
  output logic clear,
  output logic fabric_reset
);

  // req is the top state bit, so it leaves a flop without decoding
  typedef enum logic [1:0] {
    RUN     = 2'b00,
    REQUEST = 2'b10,
    CLEARED = 2'b11,
    RELEASE = 2'b01
  } state_t;

  state_t state;
  state_t state_next;
  logic   released;
  logic   ack_seen;
  logic   want_seen;
  logic   flush;

  dsc_sync #(
    .WIDTH (3)
  ) inputs (
    .clk   (clk),
    .rst_n (xing_rst_n),
    .d     ({rst_n, fabric_ack, fabric_want}),
    .q     ({released, ack_seen, want_seen})
  );

  assign flush = !released || want_seen;

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (flush) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (ack_seen) begin
          state_next = CLEARED;
        end
      end
      CLEARED: begin
        if (released) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!ack_seen && flush) begin
          state_next = REQUEST;
        end else if (!ack_seen) begin
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge xing_rst_n) begin
    if (!xing_rst_n) begin
      state        <= REQUEST;
      fabric_reset <= 1'b1;
    end else begin
      state        <= state_next;
      fabric_reset <= state_next != RUN && (fabric_reset || want_seen);
    end
  end

  assign req   = state[1];
  assign run   = state == RUN && !flush;
  assign clear = state == REQUEST && ack_seen;

endmodule
