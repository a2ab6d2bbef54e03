// Voxel scan generator on the front-end clock.
// After a start it walks x and y once to their last values and takes the
// smallest lateral offset of each family from them. It then sends, for every
// plane, one probe followed by the plane's voxels, x fastest, one token a
// cycle. The slice positions are rebuilt at the CORDIC outputs from the token
// markers instead of travelling through the CORDIC stages.
module dsc_scan (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,

  input  logic signed [15:0] x0,
  input  logic signed [15:0] y0,
  input  logic [14:0]        z0,
  input  logic [9:0]         dx,
  input  logic [9:0]         dy,
  input  logic [9:0]         dz,
  input  logic [5:0]         nx_last,
  input  logic [5:0]         ny_last,
  input  logic [5:0]         nz_last,
  input  logic [14:0]        depth_a,
  input  logic [14:0]        depth_b,

  // tokens into the CORDICs
  output logic               valid,
  output logic               probe,
  output logic               last,
  output logic               user,
  output logic               final_voxel,
  output logic signed [16:0] lateral_a,
  output logic [15:0]        axial_a,
  output logic signed [16:0] lateral_b,
  output logic [15:0]        axial_b,

  // token leaving the CORDICs and its slice positions
  input  logic               exit_valid,
  input  logic               exit_probe,
  input  logic               exit_last,
  output logic signed [15:0] slice_a,
  output logic signed [15:0] slice_b
);

  typedef enum logic [1:0] {
    IDLE,
    EXTENT,
    OFFSET,
    RUN
  } state_t;

  state_t             state;
  logic [16:0]        offset_x;
  logic [16:0]        offset_y;
  logic               probe_phase;
  logic [5:0]         i;
  logic [5:0]         j;
  logic [5:0]         k;
  logic signed [15:0] x;
  logic signed [15:0] y;
  logic [14:0]        z;
  logic               row_end;
  logic               plane_end;
  logic               volume_end;
  logic               extent_done;

  // Smallest |position| of a row, zero when the row crosses zero.
  function automatic logic [16:0] nearest(input logic signed [15:0] first,
                                          input logic signed [15:0] final_position);
    logic [16:0] first_magnitude;
    logic [16:0] final_magnitude;
    first_magnitude = first[15] ? 17'(-{first[15], first}) : {1'b0, first};
    final_magnitude = final_position[15] ? 17'(-{final_position[15], final_position})
                                         : {1'b0, final_position};
    if (first <= 16'sd0 && final_position >= 16'sd0) begin
      return '0;
    end
    return first_magnitude < final_magnitude ? first_magnitude : final_magnitude;
  endfunction

  assign row_end     = i == nx_last;
  assign plane_end   = row_end && j == ny_last;
  assign volume_end  = plane_end && k == nz_last;
  assign extent_done = i == nx_last && j == ny_last;

  // scan state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      probe_phase <= 1'b0;
      i           <= '0;
      j           <= '0;
      k           <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXTENT;
            i     <= '0;
            j     <= '0;
          end
        end
        EXTENT: begin
          if (i != nx_last) begin
            i <= i + 6'd1;
          end
          if (j != ny_last) begin
            j <= j + 6'd1;
          end
          if (extent_done) begin
            state <= OFFSET;
          end
        end
        OFFSET: begin
          state       <= RUN;
          probe_phase <= 1'b1;
          i           <= '0;
          j           <= '0;
          k           <= '0;
        end
        RUN: begin
          if (probe_phase) begin
            probe_phase <= 1'b0;
          end else if (volume_end) begin
            state <= IDLE;
          end else if (plane_end) begin
            probe_phase <= 1'b1;
            i           <= '0;
            j           <= '0;
            k           <= k + 6'd1;
          end else if (row_end) begin
            i <= '0;
            j <= j + 6'd1;
          end else begin
            i <= i + 6'd1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // positions, walked once to the far corner before the scan
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        x <= x0;
        y <= y0;
        z <= z0;
      end
      EXTENT: begin
        if (i != nx_last) begin
          x <= x + {6'd0, dx};
        end
        if (j != ny_last) begin
          y <= y + {6'd0, dy};
        end
      end
      OFFSET: begin
        offset_x <= nearest(x0, x);
        offset_y <= nearest(y0, y);
        x        <= x0;
        y        <= y0;
      end
      RUN: begin
        if (!probe_phase) begin
          if (plane_end) begin
            x <= x0;
            y <= y0;
            z <= z + {5'd0, dz};
          end else if (row_end) begin
            x <= x0;
            y <= y + {6'd0, dy};
          end else begin
            x <= x + {6'd0, dx};
          end
        end
      end
      default: ;
    endcase
  end

  // token registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= 1'b0;
      probe       <= 1'b0;
      last        <= 1'b0;
      user        <= 1'b0;
      final_voxel <= 1'b0;
    end else begin
      valid       <= state == RUN;
      probe       <= probe_phase;
      last        <= !probe_phase && row_end;
      user        <= !probe_phase && i == 6'd0 && j == 6'd0 && k == 6'd0;
      final_voxel <= !probe_phase && volume_end;
    end
  end

  always_ff @(posedge clk) begin
    lateral_a <= probe_phase ? offset_x : {x[15], x};
    lateral_b <= probe_phase ? offset_y : {y[15], y};
    axial_a   <= {1'b0, z} + {1'b0, depth_a};
    axial_b   <= {1'b0, z} + {1'b0, depth_b};
  end

  // Slice positions of the token at the CORDIC outputs. The front end holds
  // as a whole, so these registers step in lock with the CORDIC stages.
  always_ff @(posedge clk) begin
    if (start || (exit_valid && exit_probe)) begin
      slice_a <= y0;
      slice_b <= x0;
    end else if (exit_valid && exit_last) begin
      slice_a <= slice_a + {6'd0, dy};
      slice_b <= x0;
    end else if (exit_valid) begin
      slice_b <= slice_b + {6'd0, dx};
    end
  end

endmodule
