// Key chunk compare: unsigned bytes in order, a proper prefix ordered first
module dbmd_match_compare #(
  parameter int KEY_WIDTH = dbmd_pkg::LANE_KEY_WIDTH
) (
  input  logic [8*KEY_WIDTH-1:0] key_bytes,
  input  logic [8:0]             key_remaining,
  input  logic [8*KEY_WIDTH-1:0] node_bytes,
  input  logic [8:0]             node_remaining,
  output logic                   less,
  output logic                   greater,
  output logic                   equal,
  output logic                   more
);

  localparam int LEVELS = $clog2(KEY_WIDTH);
  localparam int SPAN   = 2 ** LEVELS;

  // Byte compares on the raw key bytes. The key length only picks between
  // a byte's compare and a zero test on the node byte, so it can arrive as
  // late as the bytes. A key byte past the key's end counts as zero, and the
  // node already holds zeros there.
  logic [KEY_WIDTH-1:0] key_live;
  logic [SPAN-1:0]      byte_same;
  logic [SPAN-1:0]      byte_below;

  for (genvar j = 0; j < SPAN; j++) begin : g_byte
    if (j < KEY_WIDTH) begin : g_real
      logic [7:0] key_byte;
      logic [7:0] node_byte;
      logic       node_zero;

      assign key_byte    = key_bytes[8*j +: 8];
      assign node_byte   = node_bytes[8*j +: 8];
      assign node_zero   = node_byte == 8'h00;
      assign key_live[j] = 9'(j) < key_remaining;
      assign byte_same[j]  = key_live[j] ? (key_byte == node_byte) : node_zero;
      assign byte_below[j] = key_live[j] ? (key_byte < node_byte) : !node_zero;
    end else begin : g_pad
      assign byte_same[j]  = 1'b1;
      assign byte_below[j] = 1'b0;
    end
  end

  // Ordering tree, byte 0 most significant
  logic [SPAN-1:0] tree_same  [LEVELS+1];
  logic [SPAN-1:0] tree_below [LEVELS+1];

  assign tree_same[0]  = byte_same;
  assign tree_below[0] = byte_below;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar n = 0; n < SPAN / (2 ** (level + 1)); n++) begin : g_node
      assign tree_same[level+1][n]  = tree_same[level][2*n] && tree_same[level][2*n+1];
      assign tree_below[level+1][n] = tree_below[level][2*n]
                                      || (tree_same[level][2*n] && tree_below[level][2*n+1]);
    end
    for (genvar n = SPAN / (2 ** (level + 1)); n < SPAN; n++) begin : g_unused
      assign tree_same[level+1][n]  = 1'b0;
      assign tree_below[level+1][n] = 1'b0;
    end
  end

  logic bytes_less;
  logic bytes_same;
  logic final_chunk;
  logic length_less;
  logic length_greater;

  assign bytes_less     = tree_below[LEVELS][0];
  assign bytes_same     = tree_same[LEVELS][0];
  assign final_chunk    = (key_remaining <= 9'(KEY_WIDTH)) || (node_remaining <= 9'(KEY_WIDTH));
  assign length_less    = key_remaining < node_remaining;
  assign length_greater = key_remaining > node_remaining;

  // On equal bytes in the last chunk of either key the lengths decide
  assign less    = bytes_less || (bytes_same && final_chunk && length_less);
  assign greater = !bytes_less && (!bytes_same || (final_chunk && length_greater));
  assign equal   = bytes_same && final_chunk && !length_less && !length_greater;
  assign more    = bytes_same && !final_chunk;

endmodule
