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

  logic [8*KEY_WIDTH-1:0] key_order;
  logic [8*KEY_WIDTH-1:0] node_order;
  logic                   bytes_less;
  logic                   bytes_greater;
  logic                   final_chunk;

  // Byte 0 becomes the most significant. Key bytes past the key's end are
  // cleared, the node already holds zeros there.
  for (genvar j = 0; j < KEY_WIDTH; j++) begin : g_byte
    assign key_order[8*(KEY_WIDTH-1-j) +: 8]  = (9'(j) < key_remaining) ? key_bytes[8*j +: 8] : 8'h00;
    assign node_order[8*(KEY_WIDTH-1-j) +: 8] = node_bytes[8*j +: 8];
  end

  assign bytes_less    = key_order < node_order;
  assign bytes_greater = !bytes_less && (key_order != node_order);
  assign final_chunk   = (key_remaining <= 9'(KEY_WIDTH)) || (node_remaining <= 9'(KEY_WIDTH));

  // On equal bytes in the last chunk of either key the lengths decide
  always_comb begin
    less    = 1'b0;
    greater = 1'b0;
    equal   = 1'b0;
    more    = 1'b0;
    if (bytes_less) begin
      less = 1'b1;
    end else if (bytes_greater) begin
      greater = 1'b1;
    end else if (!final_chunk) begin
      more = 1'b1;
    end else if (key_remaining < node_remaining) begin
      less = 1'b1;
    end else if (key_remaining > node_remaining) begin
      greater = 1'b1;
    end else begin
      equal = 1'b1;
    end
  end

endmodule
