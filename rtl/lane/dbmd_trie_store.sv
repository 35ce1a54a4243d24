// Query trie: node writes from the broadcast and corrected node reads
module dbmd_trie_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         shift,
  input  logic         write,
  input  logic [5:0]   write_addr,
  input  logic [255:0] write_word,
  input  logic         read,
  input  logic [5:0]   read_addr,
  output logic         data_valid,
  output logic [246:0] data,
  output logic         corrected,
  output logic         uncorrectable,
  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         pending;
  logic [255:0] raw_word;
  logic [246:0] fixed_data;
  logic         single_error;
  logic         double_error;

  // Node writes only happen while the cluster is drained, so they take the port
  dbmd_mem_trie u_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .shift      (shift),
    .ce         (write || read),
    .we         (write),
    .addr       (write ? write_addr : read_addr),
    .write_data (write_word),
    .read_data  (raw_word),
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= read;
    end
  end

  // Correction
  dbmd_secded_decode #(
    .DATA_BITS (247)
  ) u_decode (
    .data         (raw_word[246:0]),
    .check        (raw_word[255:247]),
    .corrected    (fixed_data),
    .single_error (single_error),
    .double_error (double_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      data_valid <= pending;
      corrected <= pending && single_error;
      uncorrectable <= pending && double_error;
    end
    data <= fixed_data;
  end

endmodule
