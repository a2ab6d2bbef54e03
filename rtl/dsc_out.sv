// Output FIFO and voxel stream.
// The lookup takes a credit for every voxel it issues and the credit returns
// when the voxel leaves on the stream. With DEPTH entries and DEPTH credits
// the back end can always write, so vox_tready never reaches it. Each entry
// is loaded through its own clock gate. The voxel format is applied at the
// FIFO's write side, so every voxel enters the FIFO in its own volume's order.
module dsc_out #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        take,
  output logic        no_credit,
  input  logic        taken,
  input  logic        format,

  input  logic        write_valid,
  input  logic [15:0] write_data,
  input  logic        write_last,
  input  logic        write_user,

  output logic        vox_tvalid,
  input  logic        vox_tready,
  output logic [15:0] vox_tdata,
  output logic        vox_tlast,
  output logic        vox_tuser
);

  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER:0]          credits;
  logic [POINTER:0]          credits_next;
  logic [POINTER:0]          count;
  logic [POINTER-1:0]        write_pointer;
  logic [POINTER-1:0]        read_pointer;
  logic [DEPTH-1:0][17:0]    entry;
  logic                      pop;

  assign pop = vox_tvalid & vox_tready;

  // credits
  always_comb begin
    credits_next = credits;
    if (take & !pop) begin
      credits_next = credits - 1'b1;
    end else if (pop & !take) begin
      credits_next = credits + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits   <= (POINTER + 1)'(DEPTH);
      no_credit <= 1'b0;
    end else begin
      credits   <= credits_next;
      no_credit <= credits_next == '0;
    end
  end

  // voxel order
  // The order register takes the active format in the cycle after each voxel
  // issues (taken is the lookup's registered issue, which keeps the late issue
  // net off this register). The active set changes at the earliest four cycles
  // after a volume's last voxel issues, and the next volume's first voxel
  // issues long after this volume's last voxel has been written, so the
  // register holds a volume's own format for all of its voxels.
  logic        order;
  logic [15:0] voxel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= 1'b0;
    end else if (taken) begin
      order <= format;
    end
  end

  assign voxel = order ? {write_data[11:0], write_data[15:12]} : write_data;

  // FIFO and output register
  // The voxel stream leaves from a register of its own (head), so that no port
  // sees the FIFO's read multiplexer. The head is loaded from the FIFO when it
  // is empty or being taken, and straight from the write port when the FIFO is
  // empty as well, so a voxel written in one cycle is on the stream in the
  // next, as without the head. A write always loads the entry at the write
  // pointer, so that no entry's clock gate waits for vox_tready; the pointer
  // and the count move only when the voxel stays in the FIFO. The head adds a
  // place to the DEPTH entries, and the DEPTH credits keep both from filling.
  logic head_free;
  logic bypass;
  logic stored;
  logic refill;

  assign head_free = !vox_tvalid | vox_tready;
  assign refill    = head_free & (count != '0);
  assign bypass    = head_free & (count == '0) & write_valid;
  assign stored    = write_valid & !bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      vox_tvalid    <= 1'b0;
    end else begin
      if (stored) begin
        write_pointer <= write_pointer == POINTER'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= read_pointer == POINTER'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (stored & !refill) begin
        count <= count + 1'b1;
      end else if (refill & !stored) begin
        count <= count - 1'b1;
      end
      if (head_free) begin
        vox_tvalid <= refill | bypass;
      end
    end
  end

  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic entry_clk;
    logic [17:0] value;

    dsc_clock_gate gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer == POINTER'(n)),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {write_user, write_last, voxel};
    end

    assign entry[n] = value;
  end

  // The head is a plain enabled register with a reset, so that the stream's
  // outputs are defined from reset and no clock gate waits for vox_tready.
  logic [17:0] head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (refill) begin
      head <= entry[read_pointer];
    end else if (bypass) begin
      head <= {write_user, write_last, voxel};
    end
  end

  assign {vox_tuser, vox_tlast, vox_tdata} = head;

endmodule
