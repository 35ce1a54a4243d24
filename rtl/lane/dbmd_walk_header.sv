// Element header decode: type check, header length and value size
module dbmd_walk_header (
  input  logic [47:0] header,
  output logic [3:0]  type_code,
  output logic        type_good,
  output logic        long_header,
  output logic [7:0]  key_length,
  output logic [13:0] value_length,
  output logic [13:0] value_size,
  output logic        value_huge
);

  logic [7:0]  type_byte;
  logic [31:0] length_field;

  assign type_byte    = header[7:0];
  assign key_length   = header[15:8];
  assign length_field = header[47:16];
  assign value_length = length_field[13:0];

  assign type_good   = (type_byte != 8'd0) && (type_byte <= 8'd9);
  assign type_code   = type_byte[3:0];
  assign long_header = (type_byte >= 8'd2) && (type_byte <= 8'd5);

  // Fixed sizes by type code, the length field for the others
  always_comb begin
    value_huge = 1'b0;
    unique case (type_byte)
      8'd1, 8'd9: value_size = 14'd8;
      8'd6:       value_size = 14'd1;
      8'd8:       value_size = 14'd4;
      8'd2, 8'd3, 8'd4, 8'd5: begin
        value_size = length_field[13:0];
        value_huge = |length_field[31:14];
      end
      default:    value_size = 14'd0;
    endcase
  end

endmodule
