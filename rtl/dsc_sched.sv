// Lookup slot, hold and fill scheduling for both families.
// Tokens leave the scaling units in step and pass one lookup per family. A
// voxel in the last lookup stage is issued to the back end once both of its
// in-field families hit and it holds an output credit, otherwise the front-end
// clocks stop. A probe in that stage moves both rings to the new plane. Chunks
// are requested one family at a time, one burst per footprint quad, and each
// chunk leaves an entry in the queue that the fill writer follows.
module dsc_sched #(
  parameter int F = 8
) (
  input  logic                  clk,
  input  logic                  lookup_clk_a,
  input  logic                  lookup_clk_b,
  input  logic                  rst_n,

  // volume control
  input  logic                  descriptor_ready,
  input  logic                  volume_start,
  input  logic                  volume_illegal,
  output logic                  start_allowed,
  output logic                  overflow_error,
  output logic                  fabric_error,

  // configuration, index 0 for family A and 1 for family B
  input  logic [1:0][7:0]       qs0,
  input  logic [1:0][7:0]       qa0,
  input  logic [1:0][3:0]       qs_last,
  input  logic [1:0][3:0]       qa_last,
  input  logic [1:0][4:0]       depth,
  input  logic [1:0][4:0]       chunk,
  input  logic [1:0][7:0]       nqa,
  input  logic [1:0][10:0]      nr,
  input  logic [1:0][28:0]      frame_base,
  input  logic [1:0][7:0]       row_size,

  // tokens from the scaling units
  input  logic                  token_valid,
  input  logic                  token_probe,
  input  logic                  token_last,
  input  logic                  token_user,
  input  logic                  token_final,
  input  logic                  token_probe_b,
  input  logic [1:0][16:0]      s_int,
  input  logic [1:0][F-1:0]     s_frac,
  input  logic [1:0][10:0]      a_int,
  input  logic [1:0][F-1:0]     a_frac,
  input  logic [1:0][16:0]      r_int,
  input  logic [1:0][F-1:0]     r_frac,

  // hold and issue
  input  logic                  no_credit,
  output logic                  hold,
  output logic                  issue,
  output logic                  issued,
  output logic                  issue_last,
  output logic                  issue_user,
  output logic [1:0]            issue_field,
  output logic [1:0][3:0][7:0]  issue_address,
  output logic [1:0]            issue_slice_odd,
  output logic [1:0]            issue_angle_odd,
  output logic [1:0][F-1:0]     issue_s_frac,
  output logic [1:0][F-1:0]     issue_a_frac,
  output logic [1:0][F-1:0]     issue_r_frac,

  // chunk queue head for the fill writer
  output logic                  chunk_valid,
  output logic                  chunk_family,
  output logic [3:0]            chunk_slot,
  output logic [4:0]            chunk_beats,
  input  logic                  chunk_done,
  input  logic [1:0]            chunk_written,

  // read path
  output logic                  req_valid,
  input  logic                  req_ready,
  output logic [31:0]           req_addr,
  output logic [4:0]            req_beats,
  input  logic                  fabric_idle,
  input  logic                  fabric_reset
);

  logic [1:0] lookup_clk;
  logic [1:0] token_probes;

  assign lookup_clk   = {lookup_clk_b, lookup_clk_a};
  assign token_probes = {token_probe_b, token_probe};

  // volume state
  logic       busy;
  logic       scanning;
  logic       failed;
  logic       fabric_seen;

  // per-family geometry, fixed at the volume start
  logic [1:0][9:0] words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= '0;
    end else if (volume_start) begin
      for (int f = 0; f < 2; f++) begin
        words[f] <= 10'(nr[f] - 11'd1);
      end
    end
  end

  // token markers through the lookup stages
  logic [1:0] slot_valid;
  logic [1:0] slot_probe;
  logic [1:0] slot_last;
  logic [1:0] slot_user;
  logic [1:0] slot_final;

  always_ff @(posedge lookup_clk_a or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_probe <= '0;
      slot_last  <= '0;
      slot_user  <= '0;
      slot_final <= '0;
    end else begin
      slot_valid <= {slot_valid[0], token_valid};
      slot_probe <= {slot_probe[0], token_probe};
      slot_last  <= {slot_last[0], token_last};
      slot_user  <= {slot_user[0], token_user};
      slot_final <= {slot_final[0], token_final};
    end
  end

  // lookups and rings
  logic [1:0]       field;
  logic [1:0]       hit;
  logic [1:0]       inside_ring;
  logic [1:0][9:0]  word;
  logic [1:0][9:0]  floor;
  logic [1:0][9:0]  bound;
  logic [1:0][3:0]  bound_slot;
  logic [1:0][9:0]  top;
  logic [1:0]       ring_busy;
  logic             settle;
  logic [1:0][9:0]  oldest_floor;
  logic [1:0]       fetch_ready;
  logic [1:0][11:0] fetch_lead;
  logic [1:0][9:0]  fetch_base;
  logic [1:0][4:0]  fetch_beats;
  logic [1:0][3:0]  fetch_slot;
  logic [1:0]       fetch_taken;
  logic             chunk_start;

  for (genvar f = 0; f < 2; f++) begin : g_family
    dsc_lookup #(
      .F (F)
    ) lookup (
      .clk         (lookup_clk[f]),
      .rst_n       (rst_n),
      .probe_in    (token_probes[f]),
      .s_int       (s_int[f]),
      .s_frac      (s_frac[f]),
      .a_int       (a_int[f]),
      .a_frac      (a_frac[f]),
      .r_int       (r_int[f]),
      .r_frac      (r_frac[f]),
      .qs0         (qs0[f]),
      .qa0         (qa0[f]),
      .qs_last     (qs_last[f]),
      .qa_last     (qa_last[f]),
      .depth       (depth[f]),
      .row_size    (row_size[f]),
      .words       (words[f]),
      .floor       (floor[f]),
      .bound       (bound[f]),
      .bound_slot  (bound_slot[f]),
      .top         (top[f]),
      .in_field    (field[f]),
      .hit         (hit[f]),
      .inside_ring (inside_ring[f]),
      .word        (word[f]),
      .address     (issue_address[f]),
      .slice_odd   (issue_slice_odd[f]),
      .angle_odd   (issue_angle_odd[f]),
      .s_frac_out  (issue_s_frac[f]),
      .a_frac_out  (issue_a_frac[f]),
      .r_frac_out  (issue_r_frac[f])
    );

    dsc_ring ring (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (volume_start),
      .depth         (depth[f]),
      .chunk         (chunk[f]),
      .words         (words[f]),
      .settle        (settle),
      .target        (word[f]),
      .busy          (ring_busy[f]),
      .floor         (floor[f]),
      .bound         (bound[f]),
      .bound_slot    (bound_slot[f]),
      .top           (top[f]),
      .oldest_floor  (oldest_floor[f]),
      .fetch_ready   (fetch_ready[f]),
      .fetch_lead    (fetch_lead[f]),
      .fetch_base    (fetch_base[f]),
      .fetch_beats   (fetch_beats[f]),
      .fetch_slot    (fetch_slot[f]),
      .fetch_taken   (fetch_taken[f]),
      .chunk_written (chunk_written[f])
    );
  end

  // hold
  logic       probe_waiting;
  logic       probe_started;
  logic       voxel_waiting;
  logic [1:0] miss;
  logic [1:0] outside;
  logic       zero;

  assign probe_waiting = slot_valid[1] & slot_probe[1];
  assign voxel_waiting = slot_valid[1] & !slot_probe[1];
  assign miss          = field & ~hit;
  assign outside       = field & ~inside_ring;
  assign zero          = failed | (|outside);
  assign settle        = probe_waiting & !failed & !probe_started;

  assign hold = (voxel_waiting & (no_credit | (!zero & (|miss))))
              | (probe_waiting & !failed & (!probe_started | (|ring_busy)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_started <= 1'b0;
    end else if (probe_waiting & !hold) begin
      probe_started <= 1'b0;
    end else if (settle) begin
      probe_started <= 1'b1;
    end
  end

  // issue
  assign issue       = voxel_waiting & !hold;
  assign issue_field = zero ? 2'b00 : field;
  assign issue_last  = slot_last[1];
  assign issue_user  = slot_user[1];

  // The oldest floor still in flight: the voxel in the bank address
  // registers, else the plane at the lookup.
  logic            issued_final;
  logic [1:0][9:0] issued_floor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued       <= 1'b0;
      issued_final <= 1'b0;
      issued_floor <= '0;
    end else begin
      issued       <= issue;
      issued_final <= issue & slot_final[1];
      if (issue) begin
        issued_floor <= floor;
      end
    end
  end

  assign oldest_floor[0] = issued ? issued_floor[0] : floor[0];
  assign oldest_floor[1] = issued ? issued_floor[1] : floor[1];

  // volume state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      scanning    <= 1'b0;
      failed      <= 1'b0;
      fabric_seen <= 1'b0;
    end else begin
      fabric_seen <= fabric_reset;
      if (volume_start) begin
        busy     <= 1'b1;
        scanning <= 1'b1;
        failed   <= volume_illegal;
      end else begin
        if (issued_final) begin
          busy <= 1'b0;
        end
        if (issue & slot_final[1]) begin
          scanning <= 1'b0;
        end
        if ((issue & (|outside)) | (fabric_reset & scanning)) begin
          failed <= 1'b1;
        end
      end
    end
  end

  assign overflow_error = issue & !failed & (|outside);
  assign fabric_error   = fabric_reset & !fabric_seen & scanning;

  // Quad line products for the burst addresses, one shift-add multiplier.
  // They are formed while the descriptor is checked, since the previous
  // volume has retired by then and makes no more requests.
  typedef enum logic [1:0] {
    SETUP_IDLE,
    SETUP_LOAD,
    SETUP_RUN
  } setup_state_t;

  setup_state_t     setup_state;
  logic [2:0]       setup_step;
  logic [3:0]       setup_count;
  logic             setup_done;
  logic             setup_family;
  logic [15:0]      multiplicand;
  logic [26:0]      product;
  logic [16:0]      product_sum;
  logic [26:0]      product_next;
  logic [1:0][25:0] first_line;
  logic [1:0][18:0] row_jump;

  // The product shifts right and the multiplier bits leave at the bottom,
  // so the adder is only as wide as the multiplicand.
  assign product_sum  = {1'b0, product[26:11]} + (product[0] ? {1'b0, multiplicand} : 17'd0);
  assign product_next = {product_sum, product[10:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_state  <= SETUP_IDLE;
      setup_step   <= '0;
      setup_family <= 1'b0;
      setup_count  <= '0;
      setup_done   <= 1'b0;
    end else if (descriptor_ready) begin
      setup_state  <= SETUP_LOAD;
      setup_step   <= '0;
      setup_family <= 1'b0;
      setup_done   <= 1'b0;
    end else begin
      case (setup_state)
        SETUP_LOAD: begin
          setup_count <= '0;
          setup_state <= SETUP_RUN;
        end
        SETUP_RUN: begin
          setup_count <= setup_count + 4'd1;
          if (setup_count == 4'd10) begin
            setup_step <= setup_step + 3'd1;
            if (setup_step == 3'd2) begin
              setup_family <= 1'b1;
            end
            if (setup_step == 3'd5) begin
              setup_state <= SETUP_IDLE;
              setup_done  <= 1'b1;
            end else begin
              setup_state <= SETUP_LOAD;
            end
          end
        end
        default: setup_state <= SETUP_IDLE;
      endcase
    end
  end

  // Steps per family: qs0 x NQA, then (that + qa0) x NR for the first quad
  // line, and (NQA - QA + 1) x NR to jump to the next footprint row.
  always_ff @(posedge clk) begin
    if (setup_state == SETUP_LOAD) begin
      case (setup_step)
        3'd0, 3'd3: begin
          multiplicand <= {8'd0, nqa[setup_family]};
          product      <= {19'd0, qs0[setup_family]};
        end
        3'd1, 3'd4: begin
          multiplicand <= product[15:0] + {8'd0, qa0[setup_family]};
          product      <= {16'd0, nr[setup_family]};
        end
        default: begin
          multiplicand <= {8'd0, nqa[setup_family] - {4'd0, qa_last[setup_family]}};
          product      <= {16'd0, nr[setup_family]};
        end
      endcase
    end else if (setup_state == SETUP_RUN) begin
      product <= product_next;
      if (setup_count == 4'd10) begin
        case (setup_step)
          3'd1, 3'd4: first_line[setup_family] <= product_next[25:0];
          3'd2, 3'd5: row_jump[setup_family] <= product_next[18:0];
          default: ;
        endcase
      end
    end
  end

  // Next chunk. The choice between the families is registered from the
  // registered fetch tests. It is dropped in the cycle of a start, because
  // the taken ring needs a cycle to show its following chunk.
  logic pick_ready;
  logic pick_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_ready <= 1'b0;
      pick_b     <= 1'b0;
    end else if (volume_start | chunk_start) begin
      pick_ready <= 1'b0;
    end else begin
      pick_ready <= |fetch_ready;
      pick_b     <= fetch_ready[1]
                  & (!fetch_ready[0] | ($signed(fetch_lead[1]) < $signed(fetch_lead[0])));
    end
  end

  // chunk requests
  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_ADDRESS,
    REQUEST_ISSUE
  } request_state_t;

  request_state_t request_state;
  logic           request_family;
  logic [4:0]     request_beats;
  logic [3:0]     quad_slice;
  logic [3:0]     quad_angle;
  logic           last_quad;
  logic           queue_full;
  logic           queue_empty;
  logic           push;

  // A chunk, once started, sends every burst unless the fabric is reset.
  assign chunk_start = request_state == REQUEST_IDLE & scanning & !failed & setup_done
                     & !fabric_reset & !queue_full & pick_ready;
  assign fetch_taken = chunk_start ? (pick_b ? 2'b10 : 2'b01) : 2'b00;
  assign last_quad   = quad_slice == qs_last[request_family]
                     & quad_angle == qa_last[request_family];
  assign req_valid   = request_state == REQUEST_ISSUE;
  assign push        = req_valid & req_ready;
  assign req_beats   = request_beats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_state  <= REQUEST_IDLE;
      request_family <= 1'b0;
      quad_slice     <= '0;
      quad_angle     <= '0;
    end else if (fabric_reset) begin
      request_state <= REQUEST_IDLE;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (chunk_start) begin
            request_family <= pick_b;
            quad_slice     <= '0;
            quad_angle     <= '0;
            request_state  <= REQUEST_ADDRESS;
          end
        end
        REQUEST_ADDRESS: begin
          request_state <= REQUEST_ISSUE;
        end
        REQUEST_ISSUE: begin
          if (push) begin
            if (last_quad) begin
              request_state <= REQUEST_IDLE;
            end else begin
              request_state <= REQUEST_ADDRESS;
              if (quad_angle == qa_last[request_family]) begin
                quad_angle <= '0;
                quad_slice <= quad_slice + 4'd1;
              end else begin
                quad_angle <= quad_angle + 4'd1;
              end
            end
          end
        end
        default: request_state <= REQUEST_IDLE;
      endcase
    end
  end

  // The burst address is kept in two halves, and the carry between them
  // waits for the address cycle of the burst. That keeps every add at 15 bits
  // or less. Each family has its next chunk's first address ready in
  // registers, FRAME_BASE plus the first quad line plus b_n.
  logic [1:0][16:0] origin_low;
  logic [1:0][13:0] origin_high;
  logic [14:0]      line_low;
  logic [13:0]      line_high;
  logic [1:0]       line_carry;
  logic [18:0]      line_step;
  logic [15:0]      step_low;

  assign step_low = {1'b0, line_low} + {1'b0, line_step[14:0]};

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      origin_low[f]  <= {2'd0, first_line[f][14:0]} + {2'd0, frame_base[f][14:0]}
                      + {7'd0, fetch_base[f]};
      origin_high[f] <= {3'd0, first_line[f][25:15]} + frame_base[f][28:15];
    end

    if (quad_angle == qa_last[request_family]) begin
      line_step <= row_jump[request_family];
    end else begin
      line_step <= {8'd0, nr[request_family]};
    end

    if (chunk_start) begin
      request_beats <= fetch_beats[pick_b];
      line_low      <= origin_low[pick_b][14:0];
      line_carry    <= origin_low[pick_b][16:15];
      line_high     <= origin_high[pick_b];
    end else if (request_state == REQUEST_ADDRESS) begin
      line_high  <= line_high + {12'd0, line_carry};
      line_carry <= '0;
      req_addr   <= {line_high + {12'd0, line_carry}, line_low, 3'b000};
    end else if (push) begin
      line_low   <= step_low[14:0];
      line_carry <= {1'b0, step_low[15]};
      line_high  <= line_high + {10'd0, line_step[18:15]};
    end
  end

  // chunk queue
  localparam int QUEUE_DEPTH = 4;

  logic [QUEUE_DEPTH-1:0][9:0] queue;
  logic [2:0]                  queue_write;
  logic [2:0]                  queue_read;

  assign queue_empty = queue_write == queue_read;
  assign queue_full  = queue_write == {!queue_read[2], queue_read[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else if (fabric_reset) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (chunk_start) begin
        queue_write <= queue_write + 3'd1;
      end
      if (chunk_done) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_start) begin
      queue[queue_write[1:0]] <= {pick_b, fetch_slot[pick_b], fetch_beats[pick_b]};
    end
  end

  assign chunk_valid = !queue_empty;
  assign {chunk_family, chunk_slot, chunk_beats} = queue[queue_read[1:0]];

  // next volume
  assign start_allowed = !busy & request_state == REQUEST_IDLE & queue_empty & fabric_idle
                       & !fabric_reset;

endmodule
