// One bank of the document store: low and high data words and their check bits
module dbmd_bank_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         shift,
  input  logic         write,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,
  input  logic [17:0]  write_check,
  input  logic         read,
  input  logic [7:0]   read_row,
  output logic [255:0] read_data,
  output logic [17:0]  read_check,
  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [2:0]   bist_fail
);

  logic        ce;
  logic [7:0]  row;

  // Bits 33:18 of the check macro are written zero and only BIST reads them
  // verilator lint_off UNUSEDSIGNAL
  logic [33:0] check_word;
  // verilator lint_on UNUSEDSIGNAL

  // One port: a write wins over a read of the same cycle. The window never
  // issues a read to a bank that is being written, so no read is lost here.
  assign ce = write || read;
  assign row = write ? write_row : read_row;

  dbmd_mem_data u_low (
    .clk        (clk),
    .rst_n      (rst_n),
    .shift      (shift),
    .ce         (ce),
    .we         (write),
    .addr       (row),
    .write_data (write_data[127:0]),
    .read_data  (read_data[127:0]),
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  dbmd_mem_data u_high (
    .clk        (clk),
    .rst_n      (rst_n),
    .shift      (shift),
    .ce         (ce),
    .we         (write),
    .addr       (row),
    .write_data (write_data[255:128]),
    .read_data  (read_data[255:128]),
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  dbmd_mem_check u_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .shift      (shift),
    .ce         (ce),
    .we         (write),
    .addr       (row),
    .write_data ({16'd0, write_check}),
    .read_data  (check_word),
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2])
  );

  assign read_check = check_word[17:0];

endmodule
