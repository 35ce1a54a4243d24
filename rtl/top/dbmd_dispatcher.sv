// Dispatcher: takes documents from the input stream and broadcasts each beat
// to all lanes with a one-hot select. Each document goes to the lane with the
// fewest queued rows among those with 256 free rows, fewer than 32 documents
// and room in the order FIFO, ties going to the first lane in rotation after
// the one used last. The choice is made two cycles ahead from registered
// counters, so tready is a register output and no bubble falls between
// documents. Trie node writes use the same broadcast register while dispatch
// is stopped.
module dbmd_dispatcher #(
  parameter int RESET_HOLD = 11,
  parameter int ORDER_DEPTH = 128
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic [255:0]                 s_axis_doc_tdata,
  input  logic [31:0]                  s_axis_doc_tkeep,
  input  logic                         s_axis_doc_tlast,
  input  logic                         s_axis_doc_tvalid,
  output logic                         s_axis_doc_tready,

  input  logic                         mbist_mode,
  input  logic                         bist_mode,
  input  logic                         stop,
  input  logic [7:0]                   credit_return,
  input  logic [7:0]                   row_done,
  input  logic [$clog2(ORDER_DEPTH):0] order_count,
  output logic                         order_push,
  output logic [2:0]                   order_lane,

  input  logic [1:0]                   inject_armed,
  output logic                         inject_taken,
  input  logic                         trie_write,
  input  logic [255:0]                 trie_word,
  input  logic [5:0]                   trie_address,
  input  logic [5:0]                   ncols,

  output logic                         in_document,
  output logic                         quiet,

  output logic                         doc_valid,
  output logic [7:0]                   doc_sel,
  output logic [255:0]                 doc_data,
  output logic                         doc_last,
  output logic [5:0]                   doc_bytes,
  output logic [1:0]                   doc_inject,
  output logic                         cfg_trie_we,
  output logic [5:0]                   cfg_trie_addr,
  output logic [5:0]                   cfg_ncols
);

  // Lane with the most free rows among the candidates, ties going to the first
  // in rotation after base. more_free[i][j] says that lane i has more free rows
  // than lane j, and the result is a valid bit and the lane.
  function automatic logic [3:0] choose_lane(input logic [2:0] base, input logic [7:0] candidate,
                                             input logic [7:0][7:0] more_free);
    logic [7:0] wins;
    logic [3:0] result;
    logic       earlier;
    for (int i = 0; i < 8; i++) begin
      wins[i] = candidate[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          earlier = 3'(3'(i) - base - 3'd1) < 3'(3'(j) - base - 3'd1);
          wins[i] = wins[i] && (!candidate[j] || more_free[i][j] || (!more_free[j][i] && earlier));
        end
      end
    end
    result = {|wins, 3'd0};
    for (int i = 0; i < 8; i++) begin
      if (wins[i]) begin
        result[2:0] = result[2:0] | 3'(i);
      end
    end
    return result;
  endfunction

  logic [9:0]      free_rows [8];
  logic [5:0]      documents_held [8];
  logic [7:0]      eligible;
  logic [7:0][7:0] more_free;
  logic [2:0]      last_lane;
  logic [2:0]      next_lane;
  logic [7:0]      reserve_left;
  logic [7:0]      reserve_next;
  logic            refund_valid;
  logic [7:0]      refund_rows;
  logic [$clog2(RESET_HOLD+1)-1:0] hold_count;

  logic       accept;
  logic       start;
  logic       in_document_next;
  logic [7:0] recent;
  logic [7:0] candidate_idle;
  logic [7:0] candidate_start;
  logic [3:0] search_idle;
  logic [3:0] search_start;
  logic [3:0] search_next;
  logic       order_room;
  logic       ready_next;
  logic       ready;
  logic [2:0] beat_lane;
  logic [5:0] last_bytes;
  logic       push_pending;
  logic [1:0] inject_next;

  // Input handshake. The reset also clears tready straight away, so no beat
  // is taken in the cycle in which the reset arrives. In test mode the tester
  // drives the reset straight through, and tready follows its register alone,
  // so that no path runs from the reset port to tready. The BIST mode pin
  // closes tready itself, so no beat is taken once it is high, while its
  // synchronized level reaches the register three cycles later.
  assign s_axis_doc_tready = ready && (rst_n || test_mode) && !mbist_mode;
  assign accept = s_axis_doc_tvalid && s_axis_doc_tready;
  assign start = accept && !in_document;
  assign in_document_next = in_document ? !(accept && s_axis_doc_tlast) : (accept && !s_axis_doc_tlast);

  // Row reservation. A start takes 256 rows of its lane at once, and the
  // cycle after the last beat gives back the rows that the document did not
  // use, so free_rows never counts a row that a beat still to come may take.
  // Beats past the 256th are dropped by the lane and take nothing.
  assign reserve_next = start ? 8'd255 : reserve_left - 8'(reserve_left != 8'd0);

  // Free rows and documents held per lane. Only the start lowers a count,
  // and it only picks between two sums made from registers.
  for (genvar l = 0; l < 8; l++) begin : g_lane_count
    logic       refund_here;
    logic       start_here;
    logic [9:0] sum;
    logic [5:0] held;

    assign refund_here = refund_valid && last_lane == 3'(l);
    assign start_here = start && next_lane == 3'(l);
    assign sum = free_rows[l] + 10'(credit_return[l]) + (refund_here ? 10'(refund_rows) : 10'd0);
    assign held = documents_held[l] - 6'(row_done[l]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_rows[l] <= 10'd512;
        documents_held[l] <= 6'd0;
      end else begin
        free_rows[l] <= start_here ? {sum[9:8] - 2'd1, sum[7:0]} : sum;
        documents_held[l] <= start_here ? held + 6'd1 : held;
      end
    end
  end

  // Lane choice, first stage: eligibility and pairwise order of the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= 8'd0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        eligible[l] <= free_rows[l][9:8] != 2'd0 && !documents_held[l][5];
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        more_free[i][j] <= free_rows[i] > free_rows[j];
      end
    end
  end

  // Second stage. The counters were compared a cycle ago, so a lane started in
  // the previous cycle or in this one has lost 256 rows since, and it sits
  // this choice out.
  assign recent = push_pending ? 8'(1) << last_lane : 8'd0;
  assign candidate_idle = eligible & ~recent;
  assign candidate_start = eligible & ~recent & ~(8'(1) << next_lane);

  assign search_idle = choose_lane(last_lane, candidate_idle, more_free);
  assign search_start = choose_lane(next_lane, candidate_start, more_free);
  assign search_next = start ? search_start : search_idle;

  // The start in flight counts as stored. The collector's pop is left out,
  // which only delays a start by a cycle when the order FIFO is exactly full.
  assign order_room = start ? (32'(order_count) + 32'(push_pending) < ORDER_DEPTH - 1)
                            : (32'(order_count) + 32'(push_pending) < ORDER_DEPTH);

  assign ready_next = hold_count == '0 && !bist_mode &&
                      (in_document_next || (!stop && search_next[3] && order_room));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 3'd7;
      next_lane <= 3'd0;
      in_document <= 1'b0;
      ready <= 1'b0;
      push_pending <= 1'b0;
      refund_valid <= 1'b0;
      hold_count <= ($clog2(RESET_HOLD+1))'(RESET_HOLD);
    end else begin
      if (start) begin
        last_lane <= next_lane;
      end
      next_lane <= search_next[2:0];
      push_pending <= start;
      in_document <= in_document_next;
      ready <= ready_next;
      refund_valid <= accept && s_axis_doc_tlast;
      if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      reserve_left <= reserve_next;
    end
    refund_rows <= reserve_next;
  end

  // Push of the document started in the previous cycle, from registers, so
  // that the input stream's valid does not reach the order FIFO. Its lane is
  // held in last_lane until the next start, and so is the refund's.
  assign order_push = push_pending;
  assign order_lane = last_lane;

  // The injection taken by the previous start clears its arming now, so the
  // arming seen in this cycle is stale and a start now gets none
  assign inject_taken = doc_inject != 2'd0;
  assign inject_next = (start && !inject_taken) ? inject_armed : 2'd0;

  // Byte count of the last beat from the highest set keep bit
  always_comb begin
    last_bytes = 6'd0;
    for (int b = 0; b < 32; b++) begin
      if (s_axis_doc_tkeep[b]) begin
        last_bytes = 6'(b + 1);
      end
    end
  end

  assign beat_lane = start ? next_lane : last_lane;

  // Broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doc_valid <= 1'b0;
      doc_sel <= 8'd0;
      cfg_trie_we <= 1'b0;
      cfg_ncols <= 6'd0;
      doc_inject <= 2'd0;
    end else begin
      doc_valid <= accept;
      doc_sel <= accept ? 8'(1) << beat_lane : 8'd0;
      cfg_trie_we <= trie_write;
      cfg_ncols <= ncols;
      doc_inject <= inject_next;
    end
    doc_data <= trie_write ? trie_word : s_axis_doc_tdata;
    doc_last <= s_axis_doc_tlast;
    doc_bytes <= s_axis_doc_tlast ? last_bytes : 6'd32;
    if (trie_write) begin
      cfg_trie_addr <= trie_address;
    end
  end

  // Stopped at a boundary, with no start possible in the next cycle
  assign quiet = stop && !in_document && !ready && !push_pending;

endmodule
