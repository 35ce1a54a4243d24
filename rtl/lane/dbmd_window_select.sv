// Byte selector on the document window, a logarithmic shifter
module dbmd_window_select #(
  parameter int IN_BYTES     = 64,
  parameter int OUT_BYTES    = 8,
  parameter int OFFSET_WIDTH = 6
) (
  input  logic [8*IN_BYTES-1:0]   window,
  input  logic [OFFSET_WIDTH-1:0] offset,
  output logic [8*OUT_BYTES-1:0]  bytes
);

  // Most significant offset bit first, so that each stage only has to carry
  // the bytes that can still reach the output. Synthesis drops the rest.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8*IN_BYTES-1:0] stage [OFFSET_WIDTH+1];
  /* verilator lint_on UNUSEDSIGNAL */

  assign stage[OFFSET_WIDTH] = window;

  for (genvar k = OFFSET_WIDTH - 1; k >= 0; k--) begin : g_stage
    assign stage[k] = offset[k] ? (stage[k+1] >> (8 * (2 ** k))) : stage[k+1];
  end

  assign bytes = stage[0][8*OUT_BYTES-1:0];

endmodule
