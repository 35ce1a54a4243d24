// Trie read-ahead for the sibling list being merged and for the chunk nodes of
// long keys. The nodes of a list sit at consecutive addresses, so we keep reading
// the next one while fewer than four are held or in flight, and each lands in the
// entry named by its low address bits. The first chunk node of a long key is read
// as soon as its node is the head or the one after it, and lands in one of two
// slots picked by the node's address parity. The later chunk nodes follow it at
// consecutive addresses and are read while a key is matched, two compares ahead.
module dbmd_match_fetch #(
  parameter int KEY_WIDTH = dbmd_pkg::LANE_KEY_WIDTH
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic                   restart,
  input  logic [5:0]             restart_address,
  input  logic                   pop,
  input  logic                   pop_resolved,
  input  logic                   head_used,
  input  logic                   chunk_used,
  input  logic                   chunk_walk,
  // trie read port
  output logic                   tr_valid,
  output logic [5:0]             tr_addr,
  input  logic                   tr_data_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [246:0]           tr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   tr_corrected,
  input  logic                   tr_uncorrectable,
  // head of the list
  output logic                   head_valid,
  output logic [5:0]             head_address,
  output logic [8*KEY_WIDTH-1:0] head_chunk,
  output logic [7:0]             head_key_length,
  output logic [5:0]             head_child,
  output logic                   head_last,
  output logic                   head_leaf,
  output logic                   head_kids,
  output logic [4:0]             head_column,
  output logic                   head_corrected,
  output logic                   head_uncorrectable,
  // chunk node being compared
  output logic                   chunk_valid,
  output logic [8*KEY_WIDTH-1:0] chunk_bytes,
  output logic                   chunk_corrected,
  output logic                   chunk_uncorrectable
);

  localparam logic [1:0] READ_LIST  = 2'd0;
  localparam logic [1:0] READ_FIRST = 2'd1;
  localparam logic [1:0] READ_LATER = 2'd2;

  typedef struct packed {
    logic [8*KEY_WIDTH-1:0] chunk;
    logic [7:0]             key_length;
    logic                   long_key;
    logic [5:0]             child;
    logic [5:0]             cont;
    logic                   last;
    logic                   leaf;
    logic                   kids;
    logic [4:0]             column;
    logic                   uncorrectable;
  } node_t;

  typedef struct packed {
    logic [8*KEY_WIDTH-1:0] chunk;
    logic                   uncorrectable;
  } chunk_t;

  node_t      entry [4];
  logic [3:0] entry_valid;
  logic [3:0] entry_corrected;
  logic [5:0] head_q;
  logic [5:0] head_next_q;
  logic [5:0] head_after_q;
  logic [5:0] head;
  logic [5:0] head_next;
  logic [5:0] next_q;
  node_t      arriving;
  chunk_t     arriving_chunk;
  node_t      head_node;
  logic [1:0] after_entry;
  logic       after_long;
  logic [5:0] after_cont;
  logic [5:0] held;

  // Node word fields
  assign arriving.chunk         = tr_data[8*KEY_WIDTH-1:0];
  assign arriving.key_length    = tr_data[199:192];
  assign arriving.long_key      = tr_data[199:192] > 8'(KEY_WIDTH);
  assign arriving.child         = tr_data[205:200];
  assign arriving.cont          = tr_data[211:206];
  assign arriving.last          = tr_data[212];
  assign arriving.leaf          = tr_data[213];
  assign arriving.kids          = tr_data[214];
  assign arriving.column        = tr_data[219:215];
  assign arriving.uncorrectable = tr_uncorrectable;

  assign arriving_chunk.chunk         = tr_data[8*KEY_WIDTH-1:0];
  assign arriving_chunk.uncorrectable = tr_uncorrectable;

  assign head_node   = entry[head[1:0]];
  assign after_entry = head_next[1:0];
  assign after_long  = entry[after_entry].long_key;
  assign after_cont  = entry[after_entry].cont;

  // First chunk nodes, one slot for each address parity
  chunk_t     first [2];
  logic [1:0] first_valid;
  logic [1:0] first_pending;
  logic [1:0] first_corrected;
  logic       head_parity;
  logic       want_head_first;
  logic       want_after_first;

  assign head_parity      = head[0];
  assign want_head_first  = entry_valid[head[1:0]] && head_node.long_key
                            && !first_valid[head_parity] && !first_pending[head_parity];
  assign want_after_first = entry_valid[after_entry] && after_long
                            && !first_valid[!head_parity] && !first_pending[!head_parity];

  // Later chunk nodes of the key being matched, in three slots by chunk index
  // modulo 3. Node k is read once node k-2 is in use, so it is there for its
  // own compare and never lands on a slot still in use. Every read choice
  // below comes from registers, and only a restart overrides it.
  chunk_t     later [3];
  logic [2:0] later_valid;
  logic [2:0] later_corrected;
  logic [7:0] chunk_index;
  logic [1:0] chunk_slot;
  logic [5:0] later_k;
  logic [1:0] later_slot;
  logic [9:0] later_limit;
  logic       later_read;
  logic       chunk_walking;
  logic       later_reset;
  logic       walk_end;
  logic       walk_ended;
  logic       popped;
  logic       stepped;

  assign later_read  = enable && head_valid && {2'b00, head_node.key_length} > later_limit
                       && {2'b00, later_k} <= chunk_index + 8'd2;
  assign walk_end    = chunk_walking && !chunk_walk && chunk_index != 8'd0;
  assign later_reset = restart || pop_resolved || stepped || walk_ended;

  // Read issue: restart, later chunk, first chunk, then the list
  logic       first_read;
  logic       first_parity;
  logic       list_read;
  logic [1:0] read_kind;
  logic [1:0] read_slot;

  assign held         = next_q - head;
  assign first_read   = enable && !later_read && (want_head_first || want_after_first);
  assign first_parity = want_head_first ? head_parity : !head_parity;
  assign list_read    = enable && !later_read && !first_read && (held < 6'd4);
  assign tr_valid     = restart || later_read || first_read || list_read;

  always_comb begin
    read_kind = READ_LIST;
    read_slot = 2'd0;
    if (later_read) begin
      tr_addr   = head_node.cont + later_k;
      read_kind = READ_LATER;
      read_slot = later_slot;
    end else if (first_read) begin
      tr_addr   = want_head_first ? head_node.cont : after_cont;
      read_kind = READ_FIRST;
      read_slot = {1'b0, first_parity};
    end else begin
      tr_addr = next_q;
    end
    if (restart) begin
      tr_addr   = restart_address;
      read_kind = READ_LIST;
    end
  end

  // In-flight reads, stage 1 issued last cycle, stage 2 landing now. A chunk
  // read is dropped when its node leaves the head, or its key match ends. The
  // drop decided in the landing cycle itself only clears the slot afterwards,
  // since the compare that decides it reads the landing node.
  logic       stage1_valid;
  logic [1:0] stage1_kind;
  logic [1:0] stage1_slot;
  logic [1:0] stage1_entry;
  logic       stage1_drop;
  logic       stage2_valid;
  logic [1:0] stage2_kind;
  logic [1:0] stage2_slot;
  logic [1:0] stage2_entry;
  logic       stage2_drop;
  logic       issue_drop;
  logic       stage1_drop_now;
  logic       land_list;
  logic       land_first;
  logic       land_later;

  function automatic logic chunk_drop(input logic [1:0] kind, input logic parity, input logic pop_now,
                                      input logic head_now, input logic reset_now);
    return (kind == READ_FIRST && pop_now && parity != head_now)
           || (kind == READ_LATER && reset_now);
  endfunction

  assign issue_drop      = chunk_drop(read_kind, read_slot[0], popped, head_parity, later_reset);
  assign stage1_drop_now = stage1_drop || chunk_drop(stage1_kind, stage1_slot[0], popped, head_parity, later_reset);

  assign land_list  = stage2_valid && tr_data_valid && stage2_kind == READ_LIST;
  assign land_first = stage2_valid && tr_data_valid && stage2_kind == READ_FIRST && !stage2_drop;
  assign land_later = stage2_valid && tr_data_valid && stage2_kind == READ_LATER && !stage2_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= tr_valid;
      stage2_valid <= stage1_valid && !restart;
    end
  end

  always_ff @(posedge clk) begin
    stage1_kind  <= read_kind;
    stage1_slot  <= read_slot;
    stage1_entry <= tr_addr[1:0];
    stage1_drop  <= issue_drop;
    stage2_kind  <= stage1_kind;
    stage2_slot  <= stage1_slot;
    stage2_entry <= stage1_entry;
    stage2_drop  <= stage1_drop_now;
  end

  // List state
  // A pop comes late from the key compare, so it only sets the popped flag
  // and the head registers catch up a cycle later. Until then the head is
  // head_next_q, picked by the flag, so the list still moves one node a
  // cycle. Everything else that a pop clears is cleared from the flag too,
  // which is early enough because the old head's entry and chunk slot are
  // not used again before they are refilled, and the old head's entry is
  // the one head_q still names. A pop that RESOLVE decides from registers
  // restarts the later chunk stream at once, to save a cycle on long keys.
  assign head      = popped ? head_next_q : head_q;
  assign head_next = popped ? head_after_q : head_next_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped     <= 1'b0;
      stepped    <= 1'b0;
      walk_ended <= 1'b0;
    end else begin
      popped     <= pop && !restart;
      stepped    <= pop && !pop_resolved && !restart;
      walk_ended <= walk_end && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= 4'b0000;
      head_q       <= 6'd0;
      head_next_q  <= 6'd1;
      head_after_q <= 6'd2;
      next_q       <= 6'd0;
    end else if (restart) begin
      entry_valid  <= 4'b0000;
      head_q       <= restart_address;
      head_next_q  <= restart_address + 6'd1;
      head_after_q <= restart_address + 6'd2;
      next_q       <= restart_address + 6'd1;
    end else begin
      if (list_read) begin
        next_q <= next_q + 6'd1;
      end
      head_q       <= head;
      head_next_q  <= head_next;
      head_after_q <= head_next + 6'd1;
      for (int i = 0; i < 4; i++) begin
        if (land_list && stage2_entry == 2'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (popped && head_q[1:0] == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land_list) begin
      entry[stage2_entry] <= arriving;
    end
  end

  // A corrected error is reported once for each read of a node, the first
  // time the merge uses it, so the flag clears on that use. Nodes read ahead
  // past the list's end never reach the merge and are never reported.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (land_list && stage2_entry == 2'(i)) begin
        entry_corrected[i] <= tr_corrected;
      end else if (head_used && head[1:0] == 2'(i)) begin
        entry_corrected[i] <= 1'b0;
      end
    end
  end

  // First chunk slots. A pop frees the old head's slot for the node that is
  // now two ahead, which has the same parity, so it is the slot whose parity
  // differs from the new head.
  logic first_used;

  assign first_used = chunk_used && chunk_index == 8'd0;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n || restart) begin
        first_valid[p]   <= 1'b0;
        first_pending[p] <= 1'b0;
      end else if (popped && head_parity != 1'(p)) begin
        first_valid[p]   <= 1'b0;
        first_pending[p] <= 1'b0;
      end else if (land_first && stage2_slot[0] == 1'(p)) begin
        first_valid[p]   <= 1'b1;
        first_pending[p] <= 1'b0;
      end else if (first_read && first_parity == 1'(p)) begin
        first_pending[p] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (land_first && stage2_slot[0] == 1'(p)) begin
        first[p]           <= arriving_chunk;
        first_corrected[p] <= tr_corrected && !(first_used && head_parity == 1'(p));
      end else if (first_used && head_parity == 1'(p)) begin
        first_corrected[p] <= 1'b0;
      end
    end
  end

  // Later chunk slots and the chunk position
  always_ff @(posedge clk) begin
    if (!rst_n || later_reset) begin
      later_valid <= 3'b000;
    end else begin
      for (int q = 0; q < 3; q++) begin
        if (land_later && stage2_slot == 2'(q)) begin
          later_valid[q] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      if (land_later && stage2_slot == 2'(q)) begin
        later[q]           <= arriving_chunk;
        later_corrected[q] <= tr_corrected;
      end
    end
  end

  // The chunk position is cleared in the cycle after a match of chunks ends,
  // from registers, since the end itself is decided by the key compare
  logic chunk_walked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_walking <= 1'b0;
      chunk_walked  <= 1'b0;
    end else begin
      chunk_walking <= chunk_walk;
      chunk_walked  <= chunk_walking;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || later_reset || (chunk_walked && !chunk_walking)) begin
      chunk_index <= 8'd0;
      chunk_slot  <= 2'd0;
    end else if (chunk_used) begin
      chunk_index <= chunk_index + 8'd1;
      chunk_slot  <= (chunk_slot == 2'd2) ? 2'd0 : chunk_slot + 2'd1;
    end
  end

  // The later stream restarts from chunk node 1 of whatever node heads the
  // list next, so the head's key length is checked at every read. Node k
  // exists when the key is longer than (k + 1) chunks.
  always_ff @(posedge clk) begin
    if (!rst_n || later_reset) begin
      later_k     <= 6'd1;
      later_slot  <= 2'd1;
      later_limit <= 10'(2 * KEY_WIDTH);
    end else if (later_read) begin
      later_k     <= later_k + 6'd1;
      later_slot  <= (later_slot == 2'd2) ? 2'd0 : later_slot + 2'd1;
      later_limit <= later_limit + 10'(KEY_WIDTH);
    end
  end

  // Outputs
  assign head_valid         = entry_valid[head[1:0]];
  assign head_address       = head;
  assign head_chunk         = head_node.chunk;
  assign head_key_length    = head_node.key_length;
  assign head_child         = head_node.child;
  assign head_last          = head_node.last;
  assign head_leaf          = head_node.leaf;
  assign head_kids          = head_node.kids;
  assign head_column        = head_node.column;
  assign head_corrected     = entry_corrected[head[1:0]];
  assign head_uncorrectable = head_node.uncorrectable;

  // The node for this compare may be landing now, so it bypasses its slot
  logic   chunk_first_now;
  logic   chunk_later_now;
  logic   chunk_from_first;
  logic   chunk_landing;
  chunk_t chunk_node;
  logic   chunk_node_corrected;

  assign chunk_from_first = chunk_index == 8'd0;
  assign chunk_first_now  = land_first && stage2_slot[0] == head_parity;
  assign chunk_later_now  = land_later && stage2_slot == chunk_slot;
  assign chunk_landing    = chunk_from_first ? chunk_first_now : chunk_later_now;

  always_comb begin
    if (chunk_landing) begin
      chunk_node           = arriving_chunk;
      chunk_node_corrected = tr_corrected;
    end else if (chunk_from_first) begin
      chunk_node           = first[head_parity];
      chunk_node_corrected = first_corrected[head_parity];
    end else begin
      chunk_node           = later[chunk_slot];
      chunk_node_corrected = later_corrected[chunk_slot];
    end
  end

  assign chunk_valid         = chunk_landing
                               || (chunk_from_first ? first_valid[head_parity] : later_valid[chunk_slot]);
  assign chunk_bytes         = chunk_node.chunk;
  assign chunk_corrected     = chunk_node_corrected;
  assign chunk_uncorrectable = chunk_node.uncorrectable;

endmodule
