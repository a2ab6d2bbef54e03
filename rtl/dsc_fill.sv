// Fill writer: turns returned beats into bank words.
// Each bank word pairs a sample with its radial successor, so the word for
// beat w is written when beat w + 1 arrives, using the beat kept from the
// previous cycle. All four banks of the chunk's family are written at once.
// The bursts of a chunk return quad by quad, so the quad base steps by D per
// burst until it reaches the family's ring size.
// The bank write port is registered: a word reaches the banks one cycle after
// its beat is accepted, and chunk_written follows the chunk's last write by
// the same cycle, so a ring's written top never runs ahead of its banks.
module dsc_fill (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             rd_valid,
  input  logic [63:0]      rd_data,
  input  logic             rd_error,

  input  logic             chunk_valid,
  input  logic             chunk_family,
  input  logic [3:0]       chunk_slot,
  input  logic [4:0]       chunk_beats,
  output logic             chunk_done,

  input  logic [1:0][4:0]  depth,
  input  logic [1:0][8:0]  ring_size,

  output logic [1:0]       write_enable,
  output logic [7:0]       write_address,
  output logic [3:0][31:0] write_data,
  output logic [1:0]       chunk_written,
  output logic             read_error
);

  logic [4:0]  beat;
  logic [3:0]  slot;
  logic [7:0]  quad_base;
  logic [63:0] previous;
  logic        accept;
  logic        write;
  logic        last_beat;
  logic        burst_done;
  logic [4:0]  chunk_depth;
  logic [8:0]  quad_next;
  logic [3:0]  slot_next;

  assign accept      = rd_valid & chunk_valid & !flush;
  assign write       = accept & (beat != 5'd0);
  assign last_beat   = beat == chunk_beats - 5'd1;
  assign burst_done  = write & last_beat;
  assign chunk_depth = depth[chunk_family];
  assign quad_next   = {1'b0, quad_base} + {4'd0, chunk_depth};
  assign slot_next   = ({1'b0, slot} + 5'd1 == chunk_depth) ? 4'd0 : slot + 4'd1;
  assign chunk_done  = burst_done & quad_next == ring_size[chunk_family];

  // position within the burst and the chunk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat      <= '0;
      slot      <= '0;
      quad_base <= '0;
    end else if (flush) begin
      beat      <= '0;
      quad_base <= '0;
    end else if (accept) begin
      if (beat == 5'd0) begin
        beat <= 5'd1;
        slot <= chunk_slot;
      end else if (last_beat) begin
        beat      <= 5'd0;
        quad_base <= chunk_done ? 8'd0 : quad_next[7:0];
      end else begin
        beat <= beat + 5'd1;
        slot <= slot_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      previous <= rd_data;
    end
  end

  // bank words, registered ahead of the banks
  logic [3:0][31:0] word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign word[lane] = {rd_data[16 * lane +: 16], previous[16 * lane +: 16]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= '0;
      chunk_written <= '0;
    end else begin
      write_enable  <= {write & chunk_family, write & !chunk_family};
      chunk_written <= {chunk_done & chunk_family, chunk_done & !chunk_family};
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      write_address <= quad_base + {4'd0, slot};
      write_data    <= word;
    end
  end

  assign read_error = rd_valid & rd_error;

endmodule
