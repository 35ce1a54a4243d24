// SEC-DED check bits of one word
module dbmd_secded_encode #(
  parameter int DATA_BITS = 128
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [8:0]           check
);

  for (genvar i = 0; i < 9; i++) begin : g_check
    localparam logic [dbmd_pkg::SECDED_MAX_DATA-1:0] MASK = dbmd_pkg::secded_row_mask(i);
    assign check[i] = ^(data & MASK[DATA_BITS-1:0]);
  end

endmodule
