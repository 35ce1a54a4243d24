// Bank loading and bank state.
// Each document for this lane is written into the next bank in turn, bank 0
// first after reset, one 256-bit beat per bank row with its check bits. The
// bank is then full and handed to the decoder until it releases it, which
// frees the bank and returns a credit to the dispatcher. Beats past row 255
// are dropped and the document is reported as oversized.
module dbmd_bank_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic [5:0]   beat_bytes,
  input  logic [1:0]   beat_inject,
  input  logic         release_bank,
  input  logic         release_id,
  output logic [1:0]   write,
  output logic [7:0]   write_row,
  output logic [255:0] write_data,
  output logic [17:0]  write_check,
  output logic [1:0]   bank_full,
  output logic [13:0]  bank0_bytes,
  output logic [13:0]  bank1_bytes,
  output logic [1:0]   bank_oversize,
  output logic         banks_free,
  output logic         credit
);

  logic        load_bank;
  logic        loading;
  logic [8:0]  next_row;
  logic        oversize_seen;
  logic [8:0]  row;
  logic        in_range;
  logic        oversize_beat;
  logic        oversize;
  logic [13:0] length;
  logic [8:0]  check_low;
  logic [8:0]  check_high;
  logic [1:0]  flip;

  // Row of this beat
  assign row = loading ? next_row : 9'd0;
  assign in_range = !row[8];

  // A last beat carrying no bytes at row 256 still ends an 8192-byte document
  assign oversize_beat = row[8] && (!beat_last || beat_bytes != 6'd0);
  assign oversize = (loading && oversize_seen) || oversize_beat;
  assign length = oversize ? 14'd8192 : {row, 5'd0} + 14'(beat_bytes);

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

  assign write[0] = beat && in_range && !load_bank;
  assign write[1] = beat && in_range && load_bank;
  assign write_row = row[7:0];
  assign write_data = {beat_data[255:2], beat_data[1:0] ^ flip};
  assign write_check = {check_high, check_low};

  // Load progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_bank <= 1'b0;
      loading <= 1'b0;
      next_row <= 9'd0;
      oversize_seen <= 1'b0;
    end else if (beat) begin
      if (beat_last) begin
        load_bank <= !load_bank;
        loading <= 1'b0;
      end else begin
        loading <= 1'b1;
        next_row <= in_range ? row + 9'd1 : row;
        oversize_seen <= oversize;
      end
    end
  end

  // Bank state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= 2'b00;
      bank_oversize <= 2'b00;
      credit <= 1'b0;
    end else begin
      credit <= release_bank;
      if (release_bank) begin
        bank_full[release_id] <= 1'b0;
      end
      if (beat && beat_last) begin
        bank_full[load_bank] <= 1'b1;
        bank_oversize[load_bank] <= oversize;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank0_bytes <= 14'd0;
      bank1_bytes <= 14'd0;
    end else if (beat && beat_last) begin
      if (load_bank) begin
        bank1_bytes <= length;
      end else begin
        bank0_bytes <= length;
      end
    end
  end

  assign banks_free = bank_full == 2'b00 && !loading;

endmodule
