// SEC-DED syndrome, correction and error classes of one word
module dbmd_secded_decode #(
  parameter int DATA_BITS = 128
) (
  input  logic [DATA_BITS-1:0] data,
  input  logic [8:0]           check,
  output logic [DATA_BITS-1:0] corrected,
  output logic                 single_error,
  output logic                 double_error
);

  logic [8:0]           syndrome;
  logic [DATA_BITS-1:0] flip;
  logic [8:0]           check_flip;

  for (genvar i = 0; i < 9; i++) begin : g_syndrome
    localparam logic [dbmd_pkg::SECDED_MAX_DATA-1:0] MASK = dbmd_pkg::secded_row_mask(i);
    assign syndrome[i] = check[i] ^ (^(data & MASK[DATA_BITS-1:0]));
  end

  for (genvar j = 0; j < DATA_BITS; j++) begin : g_flip
    localparam logic [8:0] COLUMN = dbmd_pkg::secded_column(j);
    assign flip[j] = syndrome == COLUMN;
  end

  assign corrected = data ^ flip;

  for (genvar i = 0; i < 9; i++) begin : g_check_flip
    assign check_flip[i] = syndrome == 9'(1 << i);
  end

  // Error classes
  assign single_error = (|check_flip) || (|flip);
  assign double_error = (|syndrome) && !single_error;

endmodule
