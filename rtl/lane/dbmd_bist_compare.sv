// Sticky BIST fail bit of one macro
module dbmd_bist_compare #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read,
  input  logic             expected,
  input  logic [WIDTH-1:0] read_data,
  input  logic             clear,
  output logic             fail
);

  logic check_pending;
  logic check_value;
  logic mismatch;

  // Expected value is captured with the read, as the macro answers a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
    end else begin
      check_pending <= read;
    end
    check_value <= expected;
  end

  // Every bit holds the background, so an AND and an OR tree replace the XORs
  assign mismatch = check_value ? !(&read_data) : |read_data;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fail <= 1'b0;
    end else if (check_pending && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
