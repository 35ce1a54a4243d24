// Bank read: shared SEC-DED correction of the addressed bank row.
// The decoder's address goes straight to the macros, the selected
// bank's row is corrected word by word, and the result is registered, so the
// corrected row arrives two cycles after the request. A word that the
// decoder marks as past the document's length is forced to zero and its
// syndrome is ignored, since it holds an older document or power-up contents.
module dbmd_bank_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read,
  input  logic         read_bank,
  input  logic [1:0]   read_live,
  input  logic [255:0] bank0_data,
  input  logic [17:0]  bank0_check,
  input  logic [255:0] bank1_data,
  input  logic [17:0]  bank1_check,
  output logic         data_valid,
  output logic [255:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  logic         pending;
  logic         pending_bank;
  logic [1:0]   pending_live;
  logic [255:0] raw_data;
  logic [17:0]  raw_check;
  logic [255:0] fixed_data;
  logic [1:0]   single_error;
  logic [1:0]   double_error;

  // Macro access cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= read;
    end
    pending_bank <= read_bank;
    pending_live <= read_live;
  end

  // Correction
  assign raw_data = pending_bank ? bank1_data : bank0_data;
  assign raw_check = pending_bank ? bank1_check : bank0_check;

  for (genvar w = 0; w < 2; w++) begin : g_word
    dbmd_secded_decode #(
      .DATA_BITS (128)
    ) u_decode (
      .data         (raw_data[128*w +: 128]),
      .check        (raw_check[9*w +: 9]),
      .corrected    (fixed_data[128*w +: 128]),
      .single_error (single_error[w]),
      .double_error (double_error[w])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      data_valid <= pending;
      corrected <= pending && |(single_error & pending_live);
      uncorrectable <= pending && |(double_error & pending_live);
    end
    data[127:0] <= pending_live[0] ? fixed_data[127:0] : 128'd0;
    data[255:128] <= pending_live[1] ? fixed_data[255:128] : 128'd0;
  end

endmodule
