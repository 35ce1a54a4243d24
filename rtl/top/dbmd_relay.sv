// Pipeline registers on a long hub-to-lane path
module dbmd_relay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  // A lane fed straight from a trunk stage has a relay of no stages
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset: every source of a relay is held idle by the core reset for
  // far longer than the relay is deep, which flushes it
  if (STAGES == 0) begin : g_wire
    assign q = d;
  end else begin : g_stages
    logic [STAGES-1:0][WIDTH-1:0] stage;

    always_ff @(posedge clk) begin
      stage[0] <= d;
      for (int s = 1; s < STAGES; s++) begin
        stage[s] <= stage[s-1];
      end
    end

    assign q = stage[STAGES-1];
  end

endmodule
