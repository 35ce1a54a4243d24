// Nesting stack of the walker: the parent levels of the current map
module dbmd_walk_stack (
  input  logic        clk,
  input  logic        push,
  input  logic [2:0]  push_index,
  input  logic [13:0] push_end,
  input  logic [5:0]  push_position,
  input  logic        push_exhausted,
  input  logic [2:0]  top_index,
  output logic [13:0] top_end,
  output logic [5:0]  top_position,
  output logic        top_exhausted
);

  // Seven entries, since the walker holds the current level itself
  logic [13:0] level_end       [7];
  logic [5:0]  level_position  [7];
  logic        level_exhausted [7];

  always_ff @(posedge clk) begin
    if (push) begin
      level_end[push_index]       <= push_end;
      level_position[push_index]  <= push_position;
      level_exhausted[push_index] <= push_exhausted;
    end
  end

  assign top_end       = level_end[top_index];
  assign top_position  = level_position[top_index];
  assign top_exhausted = level_exhausted[top_index];

endmodule
