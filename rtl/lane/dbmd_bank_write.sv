// Document store loading.
// Every beat for this lane goes into the next row of the 512-row ring, and
// ring row r sits in bank r[0] at macro row r[8:1], so a document written one
// beat a cycle uses each bank every other cycle. Beats past row 255 of a
// document are dropped and the document is reported as oversized. The last
// beat hands the document's length and flags to the document queue.
module dbmd_bank_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic [5:0]   beat_bytes,
  input  logic [1:0]   beat_inject,
  output logic [1:0]   write,
  output logic [7:0]   write_row,
  output logic [255:0] write_data,
  output logic [17:0]  write_check,
  output logic         loading,
  output logic         document_end,
  output logic [13:0]  document_bytes,
  output logic         document_oversize,
  output logic         document_blank_row
);

  logic [8:0]  ring_row;
  logic [8:0]  next_row;
  logic        oversize_seen;
  logic [8:0]  row;
  logic        in_range;
  logic        oversize_beat;
  logic [8:0]  check_low;
  logic [8:0]  check_high;
  logic [1:0]  flip;

  // Row of this beat within its document
  assign row = loading ? next_row : 9'd0;
  assign in_range = !row[8];

  // A last beat carrying no bytes at row 256 still ends an 8192-byte document
  assign oversize_beat = row[8] && (!beat_last || beat_bytes != 6'd0);

  assign document_end      = beat && beat_last;
  assign document_oversize = (loading && oversize_seen) || oversize_beat;
  assign document_bytes    = document_oversize ? 14'd8192 : {row, 5'd0} + 14'(beat_bytes);

  // A last beat with no bytes still takes a row, which the length leaves out
  assign document_blank_row = in_range && beat_bytes == 6'd0;

  // Encode, then inject on the first beat
  dbmd_secded_encode #(
    .DATA_BITS (128)
  ) u_encode_low (
    .data  (beat_data[127:0]),
    .check (check_low)
  );

  dbmd_secded_encode #(
    .DATA_BITS (128)
  ) u_encode_high (
    .data  (beat_data[255:128]),
    .check (check_high)
  );

  assign flip[0] = !loading && (beat_inject[0] || beat_inject[1]);
  assign flip[1] = !loading && beat_inject[1];

  assign write[0] = beat && in_range && !ring_row[0];
  assign write[1] = beat && in_range && ring_row[0];
  assign write_row = ring_row[8:1];
  assign write_data = {beat_data[255:2], beat_data[1:0] ^ flip};
  assign write_check = {check_high, check_low};

  // Ring position and load progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_row <= 9'd0;
      loading <= 1'b0;
      next_row <= 9'd0;
      oversize_seen <= 1'b0;
    end else if (beat) begin
      if (in_range) begin
        ring_row <= ring_row + 9'd1;
      end
      if (beat_last) begin
        loading <= 1'b0;
      end else begin
        loading <= 1'b1;
        next_row <= in_range ? row + 9'd1 : row;
        oversize_seen <= document_oversize;
      end
    end
  end

endmodule
