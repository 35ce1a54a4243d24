// Wrapper of fakeram7_256x34 with the BIST mux and the shift inhibit
module dbmd_mem_check (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           shift,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [33:0]    write_data,
  output logic [33:0]    read_data,
  input  logic           bist_mode,
  input  logic           bist_valid,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic           bist_data,
  input  logic           bist_clear,
  output logic           bist_fail
);

  logic           bist_access;
  logic           macro_ce;
  logic           macro_we;
  logic [7:0]     macro_addr;
  logic [33:0]    macro_data;

  // BIST mux
  assign bist_access = bist_valid;
  assign macro_ce = !shift && (bist_mode ? bist_access : ce);
  assign macro_we = !shift && (bist_mode ? bist_we : we);
  assign macro_addr = bist_mode ? bist_addr[7:0] : addr;
  assign macro_data = bist_mode ? {34{bist_data}} : write_data;

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

  dbmd_bist_compare #(
    .WIDTH (34)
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
