// Output FIFO and voxel stream.
// The lookup takes a credit for every voxel it issues and the credit returns
// when the voxel leaves on the stream. With DEPTH entries and DEPTH credits
// the back end can always write, so vox_tready never reaches it. Each entry
// is loaded through its own clock gate.
module dsc_out #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        take,
  output logic        no_credit,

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

  // FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      vox_tvalid    <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer == POINTER'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (write_valid & !pop) begin
        count      <= count + 1'b1;
        vox_tvalid <= 1'b1;
      end else if (pop & !write_valid) begin
        count      <= count - 1'b1;
        vox_tvalid <= count != (POINTER + 1)'(1);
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
      value <= {write_user, write_last, write_data};
    end

    assign entry[n] = value;
  end

  assign {vox_tuser, vox_tlast, vox_tdata} = entry[read_pointer];

endmodule
