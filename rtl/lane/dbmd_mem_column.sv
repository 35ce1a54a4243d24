// Wrapper of fakeregfile_128x64 with the BIST mux and the shift inhibit
module dbmd_mem_column (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_access;
  logic        macro_write;
  logic        macro_read;
  logic [6:0]  macro_write_addr;
  logic [6:0]  macro_read_addr;
  logic [63:0] macro_data;

  // BIST mux, both ports on the BIST address
  assign bist_access = bist_valid && !bist_addr[7];
  assign macro_write = !shift && (bist_mode ? bist_access && bist_we : write);
  assign macro_read = !shift && (bist_mode ? bist_access && !bist_we : read);
  assign macro_write_addr = bist_mode ? bist_addr[6:0] : write_addr;
  assign macro_read_addr = bist_mode ? bist_addr[6:0] : read_addr;
  assign macro_data = bist_mode ? {64{bist_data}} : write_data;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_write),
    .ren_in    (macro_read),
    .waddr_in  (macro_write_addr),
    .raddr_in  (macro_read_addr),
    .wdata_in  (macro_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

  dbmd_bist_compare #(
    .WIDTH (64)
  ) u_compare (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (bist_mode && bist_access && !bist_we),
    .expected  (bist_data),
    .read_data (read_data),
    .clear     (bist_clear),
    .fail      (bist_fail)
  );

endmodule
