// Ilmenite-DSC scan converter, top level.
module dsc #(
  parameter int F = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // command link
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,
  output logic        cmd_error,

  // frame buffer read port
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,

  // voxel stream
  output logic [15:0] vox_tdata,
  output logic        vox_tvalid,
  input  logic        vox_tready,
  output logic        vox_tlast,
  output logic        vox_tuser,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CORDIC_SIDE_A = 5;
  localparam int WINDOW_SIDE_A = 4 + 3 * F;
  localparam int WINDOW_SIDE_B = 1 + 3 * F;

  // Credits cover the window, interpolator and blend stages, the FIFO write,
  // the pop and the registered credit flag.
  localparam int OUT_DEPTH = 5 + dsc_pkg::INTERP_LATENCY + dsc_pkg::BLEND_LATENCY;

  // The scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // resets
  logic core_rst_sync_n;
  logic axi_rst_sync_n;

  dsc_reset_sync core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  dsc_reset_sync axi_reset (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_sync_n)
  );

  // front-end clock gates
  logic hold;
  logic scan_clk;
  logic cordic_clk_a;
  logic cordic_clk_b;
  logic map_clk_a;
  logic map_clk_b;
  logic lookup_clk_a;
  logic lookup_clk_b;

  dsc_clock_gate scan_gate (
    .clk (core_clk), .enable (!hold), .test_enable (test_mode), .gclk (scan_clk)
  );
  dsc_clock_gate cordic_gate_a (
    .clk (core_clk), .enable (!hold), .test_enable (test_mode), .gclk (cordic_clk_a)
  );
  dsc_clock_gate cordic_gate_b (
    .clk (core_clk), .enable (!hold), .test_enable (test_mode), .gclk (cordic_clk_b)
  );
  dsc_clock_gate map_gate_a (
    .clk (core_clk), .enable (!hold), .test_enable (test_mode), .gclk (map_clk_a)
  );
  dsc_clock_gate map_gate_b (
    .clk (core_clk), .enable (!hold), .test_enable (test_mode), .gclk (map_clk_b)
  );
  dsc_clock_gate lookup_gate_a (
    .clk (core_clk), .enable (!hold), .test_enable (test_mode), .gclk (lookup_clk_a)
  );
  dsc_clock_gate lookup_gate_b (
    .clk (core_clk), .enable (!hold), .test_enable (test_mode), .gclk (lookup_clk_b)
  );

  // command link and configuration
  logic               start_allowed;
  logic               descriptor_ready;
  logic               volume_start;
  logic               volume_illegal;
  logic               overflow_error;
  logic               fabric_error;
  logic               read_error;
  logic signed [15:0] x0;
  logic signed [15:0] y0;
  logic [14:0]        z0;
  logic [9:0]         dx;
  logic [9:0]         dy;
  logic [9:0]         dz;
  logic [5:0]         nx_last;
  logic [5:0]         ny_last;
  logic [5:0]         nz_last;
  logic [1:0][14:0]   depth;
  logic [1:0][15:0]   slice_origin;
  logic [1:0][15:0]   slice_recip;
  logic [1:0][17:0]   angle_origin;
  logic [1:0][15:0]   angle_recip;
  logic [1:0][19:0]   range_origin;
  logic [1:0][15:0]   range_recip;
  logic [1:0][28:0]   frame_base;
  logic [1:0][7:0]    nqa;
  logic [1:0][10:0]   nr;
  logic [1:0][7:0]    qs0;
  logic [1:0][7:0]    qa0;
  logic [1:0][3:0]    qs_last;
  logic [1:0][3:0]    qa_last;
  logic [1:0][4:0]    ring_depth;
  logic [1:0][4:0]    chunk;
  logic [1:0][7:0]    row_size;
  logic [1:0][8:0]    ring_size;
  logic               vox_format;

  dsc_cmd command (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_error      (cmd_error),
    .start_allowed    (start_allowed),
    .descriptor_ready (descriptor_ready),
    .volume_start     (volume_start),
    .volume_illegal   (volume_illegal),
    .overflow_error (overflow_error),
    .fabric_error   (fabric_error),
    .read_error     (read_error),
    .x0             (x0),
    .y0             (y0),
    .z0             (z0),
    .dx             (dx),
    .dy             (dy),
    .dz             (dz),
    .nx_last        (nx_last),
    .ny_last        (ny_last),
    .nz_last        (nz_last),
    .depth          (depth),
    .slice_origin   (slice_origin),
    .slice_recip    (slice_recip),
    .angle_origin   (angle_origin),
    .angle_recip    (angle_recip),
    .range_origin   (range_origin),
    .range_recip    (range_recip),
    .frame_base     (frame_base),
    .nqa            (nqa),
    .nr             (nr),
    .qs0            (qs0),
    .qa0            (qa0),
    .qs_last        (qs_last),
    .qa_last        (qa_last),
    .ring_depth     (ring_depth),
    .chunk          (chunk),
    .row_size       (row_size),
    .ring_size      (ring_size),
    .vox_format     (vox_format)
  );

  // scan generator
  logic               scan_valid;
  logic               scan_probe;
  logic               scan_last;
  logic               scan_user;
  logic               scan_final;
  logic signed [16:0] lateral_a;
  logic signed [16:0] lateral_b;
  logic [15:0]        axial_a;
  logic [15:0]        axial_b;
  logic signed [15:0] slice_a;
  logic signed [15:0] slice_b;
  logic [CORDIC_SIDE_A-1:0] cordic_side_a;
  logic                     cordic_side_b;

  dsc_scan scan (
    .clk         (scan_clk),
    .rst_n       (core_rst_sync_n),
    .start       (volume_start),
    .x0          (x0),
    .y0          (y0),
    .z0          (z0),
    .dx          (dx),
    .dy          (dy),
    .dz          (dz),
    .nx_last     (nx_last),
    .ny_last     (ny_last),
    .nz_last     (nz_last),
    .depth_a     (depth[0]),
    .depth_b     (depth[1]),
    .valid       (scan_valid),
    .probe       (scan_probe),
    .last        (scan_last),
    .user        (scan_user),
    .final_voxel (scan_final),
    .lateral_a   (lateral_a),
    .axial_a     (axial_a),
    .lateral_b   (lateral_b),
    .axial_b     (axial_b),
    .exit_valid  (cordic_side_a[4]),
    .exit_probe  (cordic_side_a[3]),
    .exit_last   (cordic_side_a[2]),
    .slice_a     (slice_a),
    .slice_b     (slice_b)
  );

  // CORDICs, family A on x and family B on y
  logic [19:0]              rho_a;
  logic [19:0]              rho_b;
  logic signed [17:0]       theta_a;
  logic signed [17:0]       theta_b;

  dsc_cordic #(
    .F    (F),
    .SIDE (CORDIC_SIDE_A)
  ) cordic_a (
    .clk      (cordic_clk_a),
    .rst_n    (core_rst_sync_n),
    .lateral  (lateral_a),
    .axial    (axial_a),
    .side_in  ({scan_valid, scan_probe, scan_last, scan_user, scan_final}),
    .rho      (rho_a),
    .theta    (theta_a),
    .side_out (cordic_side_a)
  );

  dsc_cordic #(
    .F    (F),
    .SIDE (1)
  ) cordic_b (
    .clk      (cordic_clk_b),
    .rst_n    (core_rst_sync_n),
    .lateral  (lateral_b),
    .axial    (axial_b),
    .side_in  (scan_probe),
    .rho      (rho_b),
    .theta    (theta_b),
    .side_out (cordic_side_b)
  );

  // coordinate scaling
  logic [1:0][16:0]  s_int;
  logic [1:0][F-1:0] s_frac;
  logic [1:0][10:0]  a_int;
  logic [1:0][F-1:0] a_frac;
  logic [1:0][16:0]  r_int;
  logic [1:0][F-1:0] r_frac;
  logic [4:0]        token_a;
  logic              token_probe_b;

  dsc_map #(
    .F    (F),
    .SIDE (5)
  ) map_a (
    .clk          (map_clk_a),
    .rst_n        (core_rst_sync_n),
    .slice_pos    (slice_a),
    .rho          (rho_a),
    .theta        (theta_a),
    .slice_origin (slice_origin[0]),
    .slice_recip  (slice_recip[0]),
    .angle_origin (angle_origin[0]),
    .angle_recip  (angle_recip[0]),
    .range_origin (range_origin[0]),
    .range_recip  (range_recip[0]),
    .side_in      (cordic_side_a),
    .s_int        (s_int[0]),
    .s_frac       (s_frac[0]),
    .a_int        (a_int[0]),
    .a_frac       (a_frac[0]),
    .r_int        (r_int[0]),
    .r_frac       (r_frac[0]),
    .side_out     (token_a)
  );

  dsc_map #(
    .F    (F),
    .SIDE (1)
  ) map_b (
    .clk          (map_clk_b),
    .rst_n        (core_rst_sync_n),
    .slice_pos    (slice_b),
    .rho          (rho_b),
    .theta        (theta_b),
    .slice_origin (slice_origin[1]),
    .slice_recip  (slice_recip[1]),
    .angle_origin (angle_origin[1]),
    .angle_recip  (angle_recip[1]),
    .range_origin (range_origin[1]),
    .range_recip  (range_recip[1]),
    .side_in      (cordic_side_b),
    .s_int        (s_int[1]),
    .s_frac       (s_frac[1]),
    .a_int        (a_int[1]),
    .a_frac       (a_frac[1]),
    .r_int        (r_int[1]),
    .r_frac       (r_frac[1]),
    .side_out     (token_probe_b)
  );

  // lookup, rings and fill scheduling
  logic                  no_credit;
  logic                  issue;
  logic                  issued;
  logic                  issue_last;
  logic                  issue_user;
  logic [1:0]            issue_field;
  logic [1:0][3:0][7:0]  issue_address;
  logic [1:0]            issue_slice_odd;
  logic [1:0]            issue_angle_odd;
  logic [1:0][F-1:0]     issue_s_frac;
  logic [1:0][F-1:0]     issue_a_frac;
  logic [1:0][F-1:0]     issue_r_frac;
  logic                  chunk_valid;
  logic                  chunk_family;
  logic [3:0]            chunk_slot;
  logic [4:0]            chunk_beats;
  logic                  chunk_done;
  logic [1:0]            chunk_written;
  logic                  req_valid;
  logic                  req_ready;
  logic [31:0]           req_addr;
  logic [4:0]            req_beats;
  logic                  fabric_idle;
  logic                  fabric_reset;

  dsc_sched #(
    .F (F)
  ) sched (
    .clk             (core_clk),
    .lookup_clk_a    (lookup_clk_a),
    .lookup_clk_b    (lookup_clk_b),
    .rst_n           (core_rst_sync_n),
    .descriptor_ready (descriptor_ready),
    .volume_start     (volume_start),
    .volume_illegal   (volume_illegal),
    .start_allowed    (start_allowed),
    .overflow_error  (overflow_error),
    .fabric_error    (fabric_error),
    .qs0             (qs0),
    .qa0             (qa0),
    .qs_last         (qs_last),
    .qa_last         (qa_last),
    .depth           (ring_depth),
    .chunk           (chunk),
    .nqa             (nqa),
    .nr              (nr),
    .frame_base      (frame_base),
    .row_size        (row_size),
    .token_valid     (token_a[4]),
    .token_probe     (token_a[3]),
    .token_last      (token_a[2]),
    .token_user      (token_a[1]),
    .token_final     (token_a[0]),
    .token_probe_b   (token_probe_b),
    .s_int           (s_int),
    .s_frac          (s_frac),
    .a_int           (a_int),
    .a_frac          (a_frac),
    .r_int           (r_int),
    .r_frac          (r_frac),
    .no_credit       (no_credit),
    .hold            (hold),
    .issue           (issue),
    .issued          (issued),
    .issue_last      (issue_last),
    .issue_user      (issue_user),
    .issue_field     (issue_field),
    .issue_address   (issue_address),
    .issue_slice_odd (issue_slice_odd),
    .issue_angle_odd (issue_angle_odd),
    .issue_s_frac    (issue_s_frac),
    .issue_a_frac    (issue_a_frac),
    .issue_r_frac    (issue_r_frac),
    .chunk_valid     (chunk_valid),
    .chunk_family    (chunk_family),
    .chunk_slot      (chunk_slot),
    .chunk_beats     (chunk_beats),
    .chunk_done      (chunk_done),
    .chunk_written   (chunk_written),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_addr        (req_addr),
    .req_beats       (req_beats),
    .fabric_idle     (fabric_idle),
    .fabric_reset    (fabric_reset)
  );

  // read path
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_error;

  dsc_rdpath rdpath (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_beats     (req_beats),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_error      (rd_error),
    .fabric_idle   (fabric_idle),
    .fabric_reset  (fabric_reset),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_sync_n),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .test_mode     (test_mode)
  );

  // fill writer
  logic [1:0]       write_enable;
  logic [7:0]       write_address;
  logic [3:0][31:0] write_data;

  dsc_fill fill (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .flush           (fabric_reset),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_error        (rd_error),
    .chunk_valid     (chunk_valid),
    .chunk_family    (chunk_family),
    .chunk_slot      (chunk_slot),
    .chunk_beats     (chunk_beats),
    .chunk_done      (chunk_done),
    .depth           (ring_depth),
    .ring_size       (ring_size),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .chunk_written   (chunk_written),
    .read_error      (read_error)
  );

  // windows
  logic [7:0][15:0]         taps_a;
  logic [7:0][15:0]         taps_b;
  logic [WINDOW_SIDE_A-1:0] window_side_a;
  logic [WINDOW_SIDE_B-1:0] window_side_b;

  dsc_window #(
    .SIDE (WINDOW_SIDE_A)
  ) window_a (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .read_valid    (issue & issue_field[0]),
    .read_address  (issue_address[0]),
    .slice_odd     (issue_slice_odd[0]),
    .angle_odd     (issue_angle_odd[0]),
    .side_in       ({issue, issue_field[0], issue_last, issue_user,
                     issue_s_frac[0], issue_a_frac[0], issue_r_frac[0]}),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .taps          (taps_a),
    .side_out      (window_side_a)
  );

  dsc_window #(
    .SIDE (WINDOW_SIDE_B)
  ) window_b (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .read_valid    (issue & issue_field[1]),
    .read_address  (issue_address[1]),
    .slice_odd     (issue_slice_odd[1]),
    .angle_odd     (issue_angle_odd[1]),
    .side_in       ({issue_field[1], issue_s_frac[1], issue_a_frac[1], issue_r_frac[1]}),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .taps          (taps_b),
    .side_out      (window_side_b)
  );

  // interpolation
  logic [11:0] amplitude_a;
  logic [11:0] amplitude_b;
  logic [3:0]  coherence_a;
  logic [3:0]  coherence_b;
  logic [3:0]  interp_side_a;
  logic        interp_side_b;

  dsc_interp #(
    .F    (F),
    .SIDE (4)
  ) interp_a (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .taps      (taps_a),
    .s_frac    (window_side_a[3*F-1:2*F]),
    .a_frac    (window_side_a[2*F-1:F]),
    .r_frac    (window_side_a[F-1:0]),
    .side_in   (window_side_a[3*F+3:3*F]),
    .amplitude (amplitude_a),
    .coherence (coherence_a),
    .side_out  (interp_side_a)
  );

  dsc_interp #(
    .F    (F),
    .SIDE (1)
  ) interp_b (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .taps      (taps_b),
    .s_frac    (window_side_b[3*F-1:2*F]),
    .a_frac    (window_side_b[2*F-1:F]),
    .r_frac    (window_side_b[F-1:0]),
    .side_in   (window_side_b[3*F]),
    .amplitude (amplitude_b),
    .coherence (coherence_b),
    .side_out  (interp_side_b)
  );

  // blend
  logic [15:0] voxel;
  logic [2:0]  blend_side;

  dsc_blend #(
    .SIDE (3)
  ) blend (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .amplitude_a (amplitude_a),
    .coherence_a (coherence_a),
    .in_field_a  (interp_side_a[2]),
    .amplitude_b (amplitude_b),
    .coherence_b (coherence_b),
    .in_field_b  (interp_side_b),
    .side_in     ({interp_side_a[3], interp_side_a[1:0]}),
    .voxel       (voxel),
    .side_out    (blend_side)
  );

  // output
  dsc_out #(
    .DEPTH (OUT_DEPTH)
  ) out (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .take        (issue),
    .no_credit   (no_credit),
    .taken       (issued),
    .format      (vox_format),
    .write_valid (blend_side[2]),
    .write_data  (voxel),
    .write_last  (blend_side[1]),
    .write_user  (blend_side[0]),
    .vox_tvalid  (vox_tvalid),
    .vox_tready  (vox_tready),
    .vox_tdata   (vox_tdata),
    .vox_tlast   (vox_tlast),
    .vox_tuser   (vox_tuser)
  );

endmodule
