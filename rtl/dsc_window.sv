// Window of one family: four banks, the read registers and the parity swap.
// A read issued into the bank address registers comes back two cycles later
// in the tap registers, which take B_DOUT directly because the macro's access
// time leaves no room for logic in front of them. The swap after the tap
// registers puts the eight taps in slice, angle, range order.
module dsc_window #(
  parameter int SIDE = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 read_valid,
  input  logic [3:0][7:0]      read_address,
  input  logic                 slice_odd,
  input  logic                 angle_odd,
  input  logic [SIDE-1:0]      side_in,

  input  logic                 write_enable,
  input  logic [7:0]           write_address,
  input  logic [3:0][31:0]     write_data,

  output logic [7:0][15:0]     taps,
  output logic [SIDE-1:0]      side_out
);

  logic            read_enable;
  logic [3:0][7:0] bank_address;
  logic [3:0][31:0] bank_data;
  logic [3:0][31:0] tap_word;
  logic [2:0][1:0] parity;
  logic [2:0][SIDE-1:0] side;

  // bank address registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= read_address;
  end

  // banks, index 2i + j for slice parity i and angle parity j
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    dsc_sram sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[bank]),
      .read_enable   (read_enable),
      .read_address  (bank_address[bank]),
      .read_data     (bank_data[bank])
    );
  end

  // tap registers
  always_ff @(posedge clk) begin
    tap_word <= bank_data;
  end

  // side band, one register per stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= '0;
      side   <= '0;
    end else begin
      parity <= {parity[1:0], {slice_odd, angle_odd}};
      side   <= {side[1:0], side_in};
    end
  end

  // parity swap
  always_comb begin
    for (int ds = 0; ds < 2; ds++) begin
      for (int da = 0; da < 2; da++) begin
        logic [1:0] bank;
        bank = {1'(ds) ^ parity[2][1], 1'(da) ^ parity[2][0]};
        taps[4 * ds + 2 * da]     = tap_word[bank][15:0];
        taps[4 * ds + 2 * da + 1] = tap_word[bank][31:16];
      end
    end
  end

  assign side_out = side[2];

endmodule
