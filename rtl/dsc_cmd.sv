// Command link: packet parser, configuration registers and the error flag.
// WRITE data lands in the shadow set one cycle after its transfer. A START
// copies the shadow set into the active set with its first data word, checks
// the descriptor the cycle after its last one, and then waits until the
// previous volume has retired. cmd_ready is a register, so a header is
// looked at for one cycle before it is taken whenever a START would have to
// wait. Every register group has its own clock gate instead of load muxes,
// except VOX_FORMAT's shadow, which came in after the clock tree was built.
module dsc_cmd (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [31:0]          cmd_data,
  output logic                 cmd_error,

  // volume control
  input  logic                 start_allowed,
  output logic                 descriptor_ready,
  output logic                 volume_start,
  output logic                 volume_illegal,

  // errors from the core
  input  logic                 overflow_error,
  input  logic                 fabric_error,
  input  logic                 read_error,

  // active volume
  output logic signed [15:0]   x0,
  output logic signed [15:0]   y0,
  output logic [14:0]          z0,
  output logic [9:0]           dx,
  output logic [9:0]           dy,
  output logic [9:0]           dz,
  output logic [5:0]           nx_last,
  output logic [5:0]           ny_last,
  output logic [5:0]           nz_last,

  // active families, index 0 for family A and 1 for family B
  output logic [1:0][14:0]     depth,
  output logic [1:0][15:0]     slice_origin,
  output logic [1:0][15:0]     slice_recip,
  output logic [1:0][17:0]     angle_origin,
  output logic [1:0][15:0]     angle_recip,
  output logic [1:0][19:0]     range_origin,
  output logic [1:0][15:0]     range_recip,
  output logic [1:0][28:0]     frame_base,
  output logic [1:0][7:0]      nqa,
  output logic [1:0][10:0]     nr,
  output logic [1:0][7:0]      qs0,
  output logic [1:0][7:0]      qa0,
  output logic [1:0][3:0]      qs_last,
  output logic [1:0][3:0]      qa_last,
  output logic [1:0][4:0]      ring_depth,
  output logic [1:0][4:0]      chunk,
  output logic [1:0][7:0]      row_size,
  output logic [1:0][8:0]      ring_size,

  // active voxel format, 1 for {amplitude, coherence}
  output logic                 vox_format
);

  typedef enum logic [1:0] {
    HEADER,
    WRITE,
    START
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ready;
  logic        transfer;
  logic [3:0]  kind;
  logic [7:0]  count;
  logic [7:0]  index;
  logic [1:0]  word;
  logic        index_exists;
  logic        index_reserved;
  logic        start_last;
  logic        clear;
  logic        pending;
  logic        checking;
  logic        check_done;
  logic        legal;
  logic        illegal_header;
  logic        illegal_index;
  logic [1:0][7:0] nqs;
  logic [1:0][8:0] row_words;

  assign cmd_ready = ready & rst_n;
  assign transfer  = cmd_valid & cmd_ready;
  assign kind      = cmd_data[31:28];

  // parser
  always_comb begin
    state_next = state;
    if (transfer) begin
      case (state)
        HEADER: begin
          if (kind == 4'h1 && cmd_data[23:16] != 8'd0) begin
            state_next = WRITE;
          end else if (kind == 4'h2) begin
            state_next = START;
          end
        end
        WRITE: begin
          if (count == 8'd1) begin
            state_next = HEADER;
          end
        end
        default: begin
          if (word == 2'd3) begin
            state_next = HEADER;
          end
        end
      endcase
    end
  end

  assign start_last       = transfer && state == START && word == 2'd3;
  assign descriptor_ready = start_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      count <= '0;
      index <= '0;
      word  <= '0;
    end else begin
      state <= state_next;
      if (transfer) begin
        case (state)
          HEADER: begin
            count <= cmd_data[23:16];
            index <= cmd_data[7:0];
            word  <= '0;
          end
          WRITE: begin
            count <= count - 8'd1;
            index <= index + 8'd1;
          end
          default: begin
            word <= word + 2'd1;
          end
        endcase
      end
    end
  end

  // A header that would be a waiting START is held for a look first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b1;
    end else if (state_next != HEADER) begin
      ready <= 1'b1;
    end else if (start_last || checking) begin
      ready <= 1'b0;
    end else begin
      ready <= (start_allowed & !pending & !check_done)
             | (cmd_valid & !transfer & kind != 4'h2);
    end
  end

  // register index decode
  always_comb begin
    index_exists   = index <= 8'h05 || (index >= 8'h10 && index <= 8'h1A)
                  || (index >= 8'h20 && index <= 8'h2A);
    index_reserved = index[3:0] == 4'h9 || index[3:0] == 4'hA;
  end

  assign clear          = transfer && state == HEADER && kind == 4'h3;
  assign illegal_header = transfer && state == HEADER
                       && kind != 4'h1 && kind != 4'h2 && kind != 4'h3;
  assign illegal_index  = transfer && state == WRITE && !index_exists;

  // write data, one cycle behind its transfer
  logic        write_valid;
  logic [7:0]  write_index;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= transfer && state == WRITE && index_exists && !index_reserved;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= index;
    write_data  <= cmd_data;
  end

  // shadow registers, one clock gate per register index
  logic [4:0]       volume_clk;
  logic [1:0][8:0]  family_clk;

  logic signed [15:0] shadow_x0;
  logic signed [15:0] shadow_y0;
  logic [14:0]        shadow_z0;
  logic [29:0]        shadow_step;
  logic [17:0]        shadow_size;
  logic [1:0][14:0]   shadow_depth;
  logic [1:0][15:0]   shadow_slice_origin;
  logic [1:0][15:0]   shadow_slice_recip;
  logic [1:0][17:0]   shadow_angle_origin;
  logic [1:0][15:0]   shadow_angle_recip;
  logic [1:0][19:0]   shadow_range_origin;
  logic [1:0][15:0]   shadow_range_recip;
  logic [1:0][28:0]   shadow_frame_base;
  logic [1:0][26:0]   shadow_frame_size;

  for (genvar n = 0; n < 5; n++) begin : g_volume_gate
    dsc_clock_gate gate (
      .clk         (clk),
      .enable      (write_valid && write_index == 8'(n)),
      .test_enable (test_mode),
      .gclk        (volume_clk[n])
    );
  end

  always_ff @(posedge volume_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_x0 <= '0;
    end else begin
      shadow_x0 <= write_data[15:0];
    end
  end

  always_ff @(posedge volume_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_y0 <= '0;
    end else begin
      shadow_y0 <= write_data[15:0];
    end
  end

  always_ff @(posedge volume_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_z0 <= '0;
    end else begin
      shadow_z0 <= write_data[14:0];
    end
  end

  always_ff @(posedge volume_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_step <= '0;
    end else begin
      shadow_step <= write_data[29:0];
    end
  end

  always_ff @(posedge volume_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_size <= '0;
    end else begin
      shadow_size <= {write_data[21:16], write_data[13:8], write_data[5:0]};
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_family
    for (genvar n = 0; n < 9; n++) begin : g_gate
      dsc_clock_gate gate (
        .clk         (clk),
        .enable      (write_valid && write_index == 8'(16 * (f + 1) + n)),
        .test_enable (test_mode),
        .gclk        (family_clk[f][n])
      );
    end

    logic [14:0] family_depth;
    logic [15:0] family_slice_origin;
    logic [15:0] family_slice_recip;
    logic [17:0] family_angle_origin;
    logic [15:0] family_angle_recip;
    logic [19:0] family_range_origin;
    logic [15:0] family_range_recip;
    logic [28:0] family_frame_base;
    logic [26:0] family_frame_size;

    always_ff @(posedge family_clk[f][0] or negedge rst_n) begin
      if (!rst_n) begin
        family_depth <= '0;
      end else begin
        family_depth <= write_data[14:0];
      end
    end

    always_ff @(posedge family_clk[f][1] or negedge rst_n) begin
      if (!rst_n) begin
        family_slice_origin <= '0;
      end else begin
        family_slice_origin <= write_data[15:0];
      end
    end

    always_ff @(posedge family_clk[f][2] or negedge rst_n) begin
      if (!rst_n) begin
        family_slice_recip <= '0;
      end else begin
        family_slice_recip <= write_data[15:0];
      end
    end

    always_ff @(posedge family_clk[f][3] or negedge rst_n) begin
      if (!rst_n) begin
        family_angle_origin <= '0;
      end else begin
        family_angle_origin <= write_data[17:0];
      end
    end

    always_ff @(posedge family_clk[f][4] or negedge rst_n) begin
      if (!rst_n) begin
        family_angle_recip <= '0;
      end else begin
        family_angle_recip <= write_data[15:0];
      end
    end

    always_ff @(posedge family_clk[f][5] or negedge rst_n) begin
      if (!rst_n) begin
        family_range_origin <= '0;
      end else begin
        family_range_origin <= write_data[19:0];
      end
    end

    always_ff @(posedge family_clk[f][6] or negedge rst_n) begin
      if (!rst_n) begin
        family_range_recip <= '0;
      end else begin
        family_range_recip <= write_data[15:0];
      end
    end

    always_ff @(posedge family_clk[f][7] or negedge rst_n) begin
      if (!rst_n) begin
        family_frame_base <= '0;
      end else begin
        family_frame_base <= write_data[31:3];
      end
    end

    always_ff @(posedge family_clk[f][8] or negedge rst_n) begin
      if (!rst_n) begin
        family_frame_size <= '0;
      end else begin
        family_frame_size <= {write_data[26:16], write_data[15:8], write_data[7:0]};
      end
    end

    assign shadow_depth[f]        = family_depth;
    assign shadow_slice_origin[f] = family_slice_origin;
    assign shadow_slice_recip[f]  = family_slice_recip;
    assign shadow_angle_origin[f] = family_angle_origin;
    assign shadow_angle_recip[f]  = family_angle_recip;
    assign shadow_range_origin[f] = family_range_origin;
    assign shadow_range_recip[f]  = family_range_recip;
    assign shadow_frame_base[f]   = family_frame_base;
    assign shadow_frame_size[f]   = family_frame_size;
  end

  // VOX_FORMAT shadow
  // A load enable rather than a clock gate, so that release 1.1 adds no
  // clock-tree cell to the routed database.
  logic shadow_format;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_format <= 1'b0;
    end else if (write_valid && write_index == 8'h05) begin
      shadow_format <= write_data[0];
    end
  end

  // active set, copied with the first descriptor word
  logic copy_clk;

  dsc_clock_gate copy_gate (
    .clk         (clk),
    .enable      (transfer && state == START && word == 2'd0),
    .test_enable (test_mode),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      x0           <= '0;
      y0           <= '0;
      z0           <= '0;
      {dz, dy, dx} <= '0;
      {nz_last, ny_last, nx_last} <= '0;
      depth        <= '0;
      slice_origin <= '0;
      slice_recip  <= '0;
      angle_origin <= '0;
      angle_recip  <= '0;
      range_origin <= '0;
      range_recip  <= '0;
      frame_base   <= '0;
      nr           <= '0;
      nqa          <= '0;
      nqs          <= '0;
      vox_format   <= 1'b0;
    end else begin
      x0           <= shadow_x0;
      y0           <= shadow_y0;
      z0           <= shadow_z0;
      {dz, dy, dx} <= shadow_step;
      {nz_last, ny_last, nx_last} <= shadow_size;
      depth        <= shadow_depth;
      slice_origin <= shadow_slice_origin;
      slice_recip  <= shadow_slice_recip;
      angle_origin <= shadow_angle_origin;
      angle_recip  <= shadow_angle_recip;
      range_origin <= shadow_range_origin;
      range_recip  <= shadow_range_recip;
      frame_base   <= shadow_frame_base;
      vox_format   <= shadow_format;
      for (int f = 0; f < 2; f++) begin
        {nr[f], nqa[f], nqs[f]} <= shadow_frame_size[f];
      end
    end
  end

  // descriptor words: footprint and ring of A, then of B
  logic [3:0] descriptor_clk;

  for (genvar n = 0; n < 4; n++) begin : g_descriptor
    dsc_clock_gate gate (
      .clk         (clk),
      .enable      (transfer && state == START && word == 2'(n)),
      .test_enable (test_mode),
      .gclk        (descriptor_clk[n])
    );

    if (n % 2 == 0) begin : g_footprint
      logic [23:0] footprint;

      always_ff @(posedge descriptor_clk[n] or negedge rst_n) begin
        if (!rst_n) begin
          footprint <= '0;
        end else begin
          footprint <= cmd_data[23:0];
        end
      end

      assign {qa_last[n / 2], qs_last[n / 2], qa0[n / 2], qs0[n / 2]} = footprint;
    end else begin : g_ring
      logic [4:0] ring;
      logic [4:0] length;

      always_ff @(posedge descriptor_clk[n] or negedge rst_n) begin
        if (!rst_n) begin
          ring   <= '0;
          length <= '0;
        end else begin
          ring   <= cmd_data[4:0];
          length <= cmd_data[12:8];
        end
      end

      assign ring_depth[n / 2] = ring;
      assign chunk[n / 2]      = length;
    end
  end

  // Descriptor check. A small shift-add multiplier forms QA x D and then
  // QS x QA x D for each family, five cycles a product. The link is held
  // meanwhile, so the check's error comes before any later CLEAR.
  logic [1:0]  check_step;
  logic [2:0]  check_count;
  logic [12:0] product;
  logic [12:0] multiplicand;
  logic [4:0]  multiplier;
  logic [12:0] product_next;
  logic        check_family;
  logic [1:0]  ring_fits;

  assign check_family = check_step[1];
  assign product_next = product + (multiplier[0] ? multiplicand : 13'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking    <= 1'b0;
      check_done  <= 1'b0;
      check_step  <= '0;
      check_count <= '0;
    end else if (start_last) begin
      checking    <= 1'b1;
      check_step  <= '0;
      check_count <= '0;
    end else begin
      check_done <= checking && check_step == 2'd3 && check_count == 3'd5;
      if (checking) begin
        check_count <= check_count + 3'd1;
        if (check_count == 3'd5) begin
          check_count <= '0;
          check_step  <= check_step + 2'd1;
          if (check_step == 2'd3) begin
            checking <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      if (check_count == 3'd0) begin
        product <= '0;
        if (!check_step[0]) begin
          multiplicand <= {8'd0, 5'(qa_last[check_family]) + 5'd1};
          multiplier   <= ring_depth[check_family];
        end else begin
          multiplicand <= {4'd0, row_words[check_family]};
          multiplier   <= 5'(qs_last[check_family]) + 5'd1;
        end
      end else begin
        product      <= product_next;
        multiplicand <= {multiplicand[11:0], 1'b0};
        multiplier   <= {1'b0, multiplier[4:1]};
        if (check_count == 3'd5) begin
          if (!check_step[0]) begin
            row_words[check_family] <= product_next[8:0];
          end else begin
            ring_size[check_family] <= product_next[8:0];
            ring_fits[check_family] <= product_next <= 13'd256;
          end
        end
      end
    end
  end

  assign row_size[0] = row_words[0][7:0];
  assign row_size[1] = row_words[1][7:0];

  always_comb begin
    legal = 1'b1;
    for (int f = 0; f < 2; f++) begin
      if (ring_depth[f] < 5'd4 || ring_depth[f] > 5'd16
          || chunk[f] == 5'd0 || chunk[f] > ring_depth[f]
          || !ring_fits[f]
          || {1'b0, qs0[f]} + {5'd0, qs_last[f]} + 9'd1 > {1'b0, nqs[f]}
          || {1'b0, qa0[f]} + {5'd0, qa_last[f]} + 9'd1 > {1'b0, nqa[f]}
          || nr[f] < 11'd2 || nr[f] > 11'd1024) begin
        legal = 1'b0;
      end
    end
  end

  // volume start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= 1'b0;
      volume_illegal <= 1'b0;
    end else if (check_done) begin
      pending        <= 1'b1;
      volume_illegal <= !legal;
    end else if (volume_start) begin
      pending <= 1'b0;
    end
  end

  assign volume_start = pending & start_allowed;

  // sticky error, a new error wins over a CLEAR in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_error <= 1'b0;
    end else if (illegal_header | illegal_index | (check_done & !legal)
                 | overflow_error | fabric_error | read_error) begin
      cmd_error <= 1'b1;
    end else if (clear) begin
      cmd_error <= 1'b0;
    end
  end

endmodule
