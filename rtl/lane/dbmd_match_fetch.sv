// Trie read-ahead for the sibling list being merged. The nodes of a list sit
// at consecutive addresses, so we keep reading the next one while fewer than
// four are held or in flight, and each lands in the entry named by its low
// address bits. A chunk read fetches one continuation node of a long key and
// passes it straight to the compare as it lands.
module dbmd_match_fetch #(
  parameter int KEY_WIDTH = dbmd_pkg::LANE_KEY_WIDTH
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic                   restart,
  input  logic [5:0]             restart_address,
  input  logic                   chunk_read,
  input  logic [5:0]             chunk_address,
  input  logic                   pop,
  // trie read port
  output logic                   tr_valid,
  output logic [5:0]             tr_addr,
  input  logic                   tr_data_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [246:0]           tr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   tr_uncorrectable,
  // head of the list
  output logic                   head_valid,
  output logic [5:0]             head_address,
  output logic [8*KEY_WIDTH-1:0] head_chunk,
  output logic [7:0]             head_key_length,
  output logic [5:0]             head_child,
  output logic [5:0]             head_cont,
  output logic                   head_last,
  output logic                   head_leaf,
  output logic                   head_kids,
  output logic [4:0]             head_column,
  output logic                   head_uncorrectable,
  // continuation node
  output logic                   chunk_valid,
  output logic [8*KEY_WIDTH-1:0] chunk_bytes,
  output logic [5:0]             chunk_cont,
  output logic                   chunk_uncorrectable
);

  typedef struct packed {
    logic [8*KEY_WIDTH-1:0] chunk;
    logic [7:0]             key_length;
    logic [5:0]             child;
    logic [5:0]             cont;
    logic                   last;
    logic                   leaf;
    logic                   kids;
    logic [4:0]             column;
    logic                   uncorrectable;
  } node_t;

  node_t      entry [4];
  logic [3:0] entry_valid;
  logic [5:0] head_q;
  logic [5:0] next_q;
  node_t      arriving;
  node_t      head_node;
  logic       read_ahead;
  logic [5:0] held;

  // In-flight reads, stage 1 issued last cycle, stage 2 landing now
  logic       stage1_valid;
  logic       stage1_chunk;
  logic [1:0] stage1_entry;
  logic       stage2_valid;
  logic       stage2_chunk;
  logic [1:0] stage2_entry;
  logic       stage2_drop;
  logic       land_list;
  logic       land_chunk;

  // Node word fields
  assign arriving.chunk         = tr_data[8*KEY_WIDTH-1:0];
  assign arriving.key_length    = tr_data[199:192];
  assign arriving.child         = tr_data[205:200];
  assign arriving.cont          = tr_data[211:206];
  assign arriving.last          = tr_data[212];
  assign arriving.leaf          = tr_data[213];
  assign arriving.kids          = tr_data[214];
  assign arriving.column        = tr_data[219:215];
  assign arriving.uncorrectable = tr_uncorrectable;

  // Read issue
  assign held       = next_q - head_q;
  assign read_ahead = enable && (held < 6'd4);
  assign tr_valid   = restart || chunk_read || read_ahead;

  always_comb begin
    if (restart) begin
      tr_addr = restart_address;
    end else if (chunk_read) begin
      tr_addr = chunk_address;
    end else begin
      tr_addr = next_q;
    end
  end

  // Landing
  assign land_list  = stage2_valid && tr_data_valid && !stage2_chunk;
  assign land_chunk = stage2_valid && tr_data_valid && stage2_chunk && !stage2_drop;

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
    stage1_chunk   <= chunk_read && !restart;
    stage1_entry   <= tr_addr[1:0];
    stage2_chunk   <= stage1_chunk;
    stage2_drop    <= stage1_chunk && chunk_read;
    stage2_entry   <= stage1_entry;
  end

  // List state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'b0000;
      head_q      <= 6'd0;
      next_q      <= 6'd0;
    end else if (restart) begin
      entry_valid <= 4'b0000;
      head_q      <= restart_address;
      next_q      <= restart_address + 6'd1;
    end else begin
      if (read_ahead && !chunk_read) begin
        next_q <= next_q + 6'd1;
      end
      if (pop) begin
        head_q <= head_q + 6'd1;
      end
      for (int i = 0; i < 4; i++) begin
        if (land_list && stage2_entry == 2'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && head_q[1:0] == 2'(i)) begin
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

  // Continuation node
  logic                   chunk_held;
  logic [8*KEY_WIDTH-1:0] chunk_node_bytes;
  logic [5:0]             chunk_node_cont;
  logic                   chunk_node_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_held <= 1'b0;
    end else if (chunk_read) begin
      chunk_held <= 1'b0;
    end else if (land_chunk) begin
      chunk_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (land_chunk) begin
      chunk_node_bytes         <= arriving.chunk;
      chunk_node_cont          <= arriving.cont;
      chunk_node_uncorrectable <= arriving.uncorrectable;
    end
  end

  // Outputs
  assign head_node          = entry[head_q[1:0]];
  assign head_valid         = entry_valid[head_q[1:0]];
  assign head_address       = head_q;
  assign head_chunk         = head_node.chunk;
  assign head_key_length    = head_node.key_length;
  assign head_child         = head_node.child;
  assign head_cont          = head_node.cont;
  assign head_last          = head_node.last;
  assign head_leaf          = head_node.leaf;
  assign head_kids          = head_node.kids;
  assign head_column        = head_node.column;
  assign head_uncorrectable = head_node.uncorrectable;

  assign chunk_valid         = chunk_held || land_chunk;
  assign chunk_bytes         = land_chunk ? arriving.chunk : chunk_node_bytes;
  assign chunk_cont          = land_chunk ? arriving.cont : chunk_node_cont;
  assign chunk_uncorrectable = land_chunk ? arriving.uncorrectable : chunk_node_uncorrectable;

endmodule
