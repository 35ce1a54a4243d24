// Shared constants and the SEC-DED parity-check matrix
package dbmd_pkg;

  localparam int SECDED_MAX_DATA = 247;

  // Key compare width, set from the first synthesis of the lane (runs record)
  localparam int LANE_KEY_WIDTH = 8;

  function automatic int popcount9(input logic [8:0] value);
    int count;
    count = 0;
    for (int b = 0; b < 9; b++) begin
      if (value[b]) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // Data bit j takes the j-th 9-bit value of odd weight 3 or more, ordered by
  // weight and then by value. Check bit i has the column 1 << i.
  function automatic logic [8:0] secded_column(input int j);
    logic [8:0] column;
    int index;
    column = '0;
    index = 0;
    for (int weight = 3; weight <= 9; weight = weight + 2) begin
      for (int value = 0; value < 512; value = value + 1) begin
        if (popcount9(9'(value)) == weight) begin
          if (index == j) begin
            column = 9'(value);
          end
          index = index + 1;
        end
      end
    end
    return column;
  endfunction

  // Row i of the matrix: the data bits that check bit i covers
  function automatic logic [SECDED_MAX_DATA-1:0] secded_row_mask(input int i);
    logic [SECDED_MAX_DATA-1:0] mask;
    int index;
    mask = '0;
    index = 0;
    for (int weight = 3; weight <= 9; weight = weight + 2) begin
      for (int value = 0; value < 512; value = value + 1) begin
        if (popcount9(9'(value)) == weight) begin
          mask[index] = 1'((value >> i) & 1);
          index = index + 1;
        end
      end
    end
    return mask;
  endfunction

endpackage
