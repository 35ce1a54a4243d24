// Lockup latch at a scan chain end, open while clk is low
module dbmd_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  DLLx1_ASAP7_75t_R u_latch (
    .D   (d),
    .CLK (clk),
    .Q   (q)
  );

endmodule
