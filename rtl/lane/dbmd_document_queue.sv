// Documents written and not yet started, oldest first.
// An entry keeps the length and two flags, from which the rows written follow.
// The oldest document is kept in a head register, which a push into an empty
// queue loads at once, so the walker sees a document in the cycle after its
// last beat. A pop reloads the head from the entry behind it.
module dbmd_document_queue #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [13:0] push_bytes,
  input  logic        push_oversize,
  input  logic        push_blank_row,
  input  logic        pop,
  output logic        head_valid,
  output logic [8:0]  head_rows,
  output logic [13:0] head_bytes,
  output logic        head_oversize
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [13:0] bytes;
    logic        oversize;
    logic        blank_row;
  } entry_t;

  entry_t                  entry [DEPTH];
  entry_t                  incoming;
  entry_t                  refill;
  entry_t                  next_head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    head_from_push;

  assign incoming = '{bytes: push_bytes, oversize: push_oversize, blank_row: push_blank_row};
  assign refill = entry[read_pointer + 1'b1];

  // The head takes the pushed entry when the queue is empty, or holds one
  // document that is being popped
  assign head_from_push = push && (count == '0 || (count == (POINTER_BITS+1)'(1) && pop));
  assign next_head = head_from_push ? incoming : refill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
      head_valid <= push || count > (POINTER_BITS+1)'(1) || (count == (POINTER_BITS+1)'(1) && !pop);
    end
  end

  // Rows written: every row that holds a byte, and a row for a last beat
  // without bytes. An oversized document reads 8192 bytes, which is 256 rows.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= incoming;
    end
    if (head_from_push || pop) begin
      head_rows <= next_head.bytes[13:5] + 9'(next_head.bytes[4:0] != 5'd0 || next_head.blank_row);
      head_bytes <= next_head.bytes;
      head_oversize <= next_head.oversize;
    end
  end

endmodule
