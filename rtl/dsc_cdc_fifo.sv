// Dual-clock FIFO with Gray-coded pointers and synchronous pointer clears
module dsc_cdc_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR   = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [PTR-1:0] wr_bin;
  logic [PTR-1:0] wr_bin_next;
  logic [PTR-1:0] wr_gray;
  logic [PTR-1:0] rd_gray_seen;

  logic [PTR-1:0] rd_bin;
  logic [PTR-1:0] rd_bin_next;
  logic [PTR-1:0] rd_gray;
  logic [PTR-1:0] wr_gray_seen;

  // Write side
  assign wr_bin_next = wr_bin + PTR'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      memory[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  dsc_sync #(
    .WIDTH (PTR)
  ) rd_to_wr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  assign wr_full = wr_gray == {~rd_gray_seen[PTR-1:PTR-2], rd_gray_seen[PTR-3:0]};

  // Read side
  assign rd_bin_next = rd_bin + PTR'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  dsc_sync #(
    .WIDTH (PTR)
  ) wr_to_rd (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign rd_empty = rd_gray == wr_gray_seen;
  assign rd_data  = memory[rd_bin[DEPTH_LOG2-1:0]];

endmodule
