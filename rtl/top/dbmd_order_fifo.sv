// Order FIFO: lane number of every dispatched document, in arrival order.
// The oldest entry is kept in a head register, so the collector's request
// logic starts from a flop rather than from the 128-way read mux.
module dbmd_order_fifo #(
  parameter int DEPTH = 128
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [2:0]             push_lane,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [2:0]             head_lane,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [2:0]              entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic                    refill;

  assign refill = stored != '0 && (!head_valid || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= read_pointer + 1'b1;
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      stored <= stored + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(refill);
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_lane;
    end
    if (refill) begin
      head_lane <= entry[read_pointer];
    end
  end

endmodule
