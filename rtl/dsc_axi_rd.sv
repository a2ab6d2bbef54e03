// AXI read master of the frame-buffer port.
// Requests are taken from the request crossing and issued as INCR bursts, two
// of them when a request crosses a 4 KB boundary, with at most eight bursts
// counted from address valid to RLAST. While the crossing is blocked every
// counted burst is marked for discard, so after a core reset the beats of old
// bursts are accepted and dropped until their RLAST.
module dsc_axi_rd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block,
  output logic        idle,

  input  logic        req_empty,
  input  logic [33:0] req_entry,
  output logic        req_pop,

  input  logic        beat_full,
  output logic        beat_push,
  output logic [64:0] beat_entry,

  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready
);

  logic        running;
  logic [3:0]  outstanding;
  logic [3:0]  outstanding_next;
  logic [3:0]  discard;

  logic [28:0] ar_word;
  logic [4:0]  ar_len;
  logic        tail_valid;
  logic [3:0]  tail_len;

  logic [28:0] req_word;
  logic [4:0]  req_beats;
  logic [9:0]  page_end;
  logic        split;

  logic        can_issue;
  logic        issue_tail;
  logic        issue;
  logic        dropping;
  logic        beat_taken;
  logic        burst_done;
  logic        beat_error;

  // Request decode
  assign req_word  = req_entry[33:5];
  assign req_beats = req_entry[4:0];
  assign page_end  = {1'b0, req_word[8:0]} + 10'(req_beats);
  assign split     = page_end[9] && page_end[8:0] != 9'd0;

  // Address issue
  assign can_issue  = running && !block && (!m_axi_arvalid || m_axi_arready) && !outstanding[3];
  assign issue_tail = can_issue && tail_valid;
  assign req_pop    = can_issue && !tail_valid && !req_empty;
  assign issue      = issue_tail || req_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      m_axi_arvalid <= 1'b0;
      tail_valid    <= 1'b0;
    end else begin
      running <= 1'b1;
      if (issue) begin
        m_axi_arvalid <= 1'b1;
      end else if (m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
      if (block || issue_tail) begin
        tail_valid <= 1'b0;
      end else if (req_pop) begin
        tail_valid <= split;
      end
    end
  end

  // A tail issues straight after its head, while ar_word still holds the
  // head's address. Stepping the page there keeps the increment off the path
  // from the request crossing.
  always_ff @(posedge clk) begin
    if (issue_tail) begin
      ar_word <= {ar_word[28:9] + 20'd1, 9'd0};
      ar_len  <= {1'b0, tail_len};
    end else if (req_pop) begin
      ar_word <= req_word;
      ar_len  <= split ? {1'b0, ~req_word[3:0]} : req_beats - 5'd1;
    end
    if (req_pop) begin
      tail_len <= page_end[3:0] - 4'd1;
    end
  end

  assign m_axi_araddr = {ar_word, 3'b000};
  assign m_axi_arlen  = {3'b000, ar_len};

  // Read data
  assign dropping     = discard != 4'd0;
  assign m_axi_rready = dropping || (running && !block && !beat_full);
  assign beat_taken   = m_axi_rvalid && m_axi_rready;
  assign burst_done   = beat_taken && m_axi_rlast;
  assign beat_push    = beat_taken && !dropping;
  assign beat_error   = m_axi_rresp != 2'b00;
  assign beat_entry   = {beat_error, beat_error ? 64'd0 : m_axi_rdata};

  // Burst accounting
  // Nothing is issued while blocked, so there discard simply follows the count.
  assign outstanding_next = outstanding + 4'(issue) - 4'(burst_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
      discard     <= 4'd0;
      idle        <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      if (block) begin
        discard <= outstanding_next;
      end else if (burst_done && dropping) begin
        discard <= discard - 4'd1;
      end
      idle <= running && !block && outstanding == 4'd0;
    end
  end

endmodule
