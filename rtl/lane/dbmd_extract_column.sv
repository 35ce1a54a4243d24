// Column encoding of matched values, and the null map and codes of the row
module dbmd_extract_column (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_clear,
  input  logic [5:0]   ncols,
  input  logic         row_mask,
  input  logic         fire,
  input  logic [4:0]   fire_column,
  input  logic [3:0]   fire_type,
  input  logic [13:0]  fire_length,
  input  logic [13:0]  fire_offset,
  input  logic [63:0]  fire_value,
  output logic         col_we,
  output logic [4:0]   col_index,
  output logic [63:0]  col_data,
  output logic [31:0]  row_null,
  output logic [159:0] row_code,
  output logic         busy
);

  localparam logic [3:0] TYPE_DOUBLE = 4'd1;
  localparam logic [3:0] TYPE_STRING = 4'd2;
  localparam logic [3:0] TYPE_MAP    = 4'd3;
  localparam logic [3:0] TYPE_ARRAY  = 4'd4;
  localparam logic [3:0] TYPE_BINARY = 4'd5;
  localparam logic [3:0] TYPE_BOOL   = 4'd6;
  localparam logic [3:0] TYPE_NULL   = 4'd7;
  localparam logic [3:0] TYPE_INT32  = 4'd8;
  localparam logic [3:0] TYPE_INT64  = 4'd9;

  // Matched value, one cycle after the walker saw it
  logic        held;
  logic [4:0]  column;
  logic [3:0]  value_type;
  logic [13:0] length;
  logic [13:0] offset;
  logic [63:0] value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      column     <= fire_column;
      value_type <= fire_type;
      length     <= fire_length;
      offset     <= fire_offset;
      value      <= fire_value;
    end
  end

  // Code and data
  logic [4:0]  code;
  logic [63:0] data;
  logic [63:0] reference;
  logic [63:0] inline_mask;
  logic        short_value;

  assign reference   = {18'd0, length, 18'd0, offset};
  assign short_value = length <= 14'd8;

  always_comb begin
    inline_mask = '0;
    for (int b = 0; b < 8; b++) begin
      if (14'(b) < length) begin
        inline_mask[8*b +: 8] = 8'hff;
      end
    end
  end

  always_comb begin
    code = 5'd0;
    data = '0;
    unique case (value_type)
      TYPE_DOUBLE: begin
        code = 5'd5;
        data = value;
      end
      TYPE_STRING: begin
        if (short_value) begin
          code = 5'd23 + 5'(length);
          data = value & inline_mask;
        end else begin
          code = 5'd8;
          data = reference;
        end
      end
      TYPE_MAP: begin
        code = 5'd6;
        data = reference;
      end
      TYPE_ARRAY: begin
        code = 5'd7;
        data = reference;
      end
      TYPE_BINARY: begin
        if (short_value) begin
          code = 5'd10 + 5'(length);
          data = value & inline_mask;
        end else begin
          code = 5'd9;
          data = reference;
        end
      end
      TYPE_BOOL: begin
        code = 5'd2;
        data = {56'd0, value[7:0]};
      end
      TYPE_NULL: begin
        code = 5'd1;
      end
      TYPE_INT32: begin
        code = 5'd3;
        data = {32'd0, value[31:0]};
      end
      TYPE_INT64: begin
        code = 5'd4;
        data = value;
      end
      default: begin
        code = 5'd0;
      end
    endcase
  end

  // Column write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_we <= 1'b0;
    end else begin
      col_we <= held;
    end
  end

  always_ff @(posedge clk) begin
    if (held) begin
      col_index <= column;
      col_data  <= data;
    end
  end

  // Null map and codes, every requested column missing until matched
  logic [31:0] requested;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      requested[c] = 6'(c) < ncols;
    end
  end

  always_ff @(posedge clk) begin
    if (row_clear || row_mask) begin
      row_null <= requested;
      row_code <= '0;
    end else if (held) begin
      row_null[column] <= code <= 5'd1;
      // Constant part-selects, because Yosys's reader got the variable
      // index 5*column wrong and lost the codes of most columns
      for (int c = 0; c < 32; c++) begin
        if (column == 5'(c)) begin
          row_code[5*c +: 5] <= code;
        end
      end
    end
  end

  assign busy = held;

endmodule
