// Row credits to the dispatcher.
// A document's rows are freed as the walker's cursor leaves them, and the rest
// when the document's row is finished. We follow the cursor rather than the
// window base, because the window goes back to the cursor's row after a key
// chunk in a later row. Freed rows wait in a backlog that sends one credit a
// cycle, so every written row is credited exactly once.
module dbmd_row_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       document_start,
  input  logic       document_end,
  input  logic [8:0] document_rows,
  input  logic [8:0] cursor_row,
  output logic       credit
);

  logic       active;
  logic [8:0] mark;
  logic [8:0] target;
  logic [8:0] released;
  logic [8:0] step;
  logic [9:0] backlog;

  // Rows of the document now free. The cursor of a malformed document can
  // run past its rows or wrap, so the count stops at the rows written and
  // never goes back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      target <= 9'd0;
    end else if (document_start) begin
      active <= 1'b1;
      target <= 9'd0;
    end else if (document_end) begin
      active <= 1'b0;
      target <= document_rows;
    end else if (active) begin
      target <= (mark < document_rows) ? mark : document_rows;
    end
    mark <= cursor_row;
  end

  // Newly freed rows. A start comes at least a cycle after the end, whose
  // last step still leaves here as the count restarts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 9'd0;
      step <= 9'd0;
    end else begin
      step <= (target > released) ? target - released : 9'd0;
      if (document_start) begin
        released <= 9'd0;
      end else if (target > released) begin
        released <= target;
      end
    end
  end

  // Backlog, one credit a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= 10'd0;
      credit <= 1'b0;
    end else begin
      backlog <= backlog + 10'(step) - 10'(backlog != 10'd0);
      credit <= backlog != 10'd0;
    end
  end

endmodule
