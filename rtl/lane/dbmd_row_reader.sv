// Row reader: sends the oldest finished row when the hub asks for it.
// A row goes out as 2 + 2 x ceil(N/4) transfers on consecutive cycles, header
// halves first, then columns two at a time. The header is fetched into a
// register before the request arrives, and column pairs are read a step ahead
// because the register files answer a cycle late. Missing and null columns, and
// every column of a row with an error flag, are sent as zero.
module dbmd_row_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   ncols,
  input  logic         row_req,
  input  logic         wide,
  input  logic         row_ready,
  output logic         head_upper,
  input  logic [15:0]  head_null,
  input  logic [79:0]  head_code,
  input  logic [7:0]   head_flags,
  input  logic [13:0]  head_bytes,
  output logic         read,
  output logic [3:0]   read_pair,
  input  logic [127:0] read_data,
  output logic         free_row,
  output logic         sending,
  output logic         row_valid,
  output logic [127:0] row_data,
  output logic         row_last
);

  logic         loaded;
  logic         fetch_lower;
  logic [31:0]  row_null;
  logic [159:0] row_code;
  logic [7:0]   row_flags;
  logic [13:0]  row_bytes;
  logic [4:0]   requests;
  logic [3:0]   column_beats;
  logic [4:0]   step;
  logic [4:0]   last_step;
  logic         start;
  logic         final_step;
  logic [3:0]   pair;
  logic [9:0]   pair_code;
  logic [1:0]   keep;
  logic [1:0]   keep_next;
  logic         row_error;
  logic [255:0] header;
  logic [127:0] pair_data;
  logic [127:0] transfer;

  // Transfers of a row: two header halves, then two per beat of four columns
  assign column_beats = 4'((7'(ncols) + 7'd3) >> 2);
  assign last_step = {column_beats, 1'b1};

  // Header fetch, upper columns first
  assign head_upper = row_ready && !loaded && !fetch_lower && !sending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      fetch_lower <= 1'b0;
    end else begin
      fetch_lower <= head_upper;
      if (fetch_lower) begin
        loaded <= 1'b1;
      end else if (final_step) begin
        loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_upper) begin
      row_null[31:16] <= wide ? head_null : 16'd0;
      row_code[159:80] <= wide ? head_code : 80'd0;
    end
    if (fetch_lower) begin
      row_null[15:0] <= head_null;
      row_code[79:0] <= head_code;
      row_flags <= head_flags;
      row_bytes <= head_bytes;
    end
  end

  // Transfer sequence
  assign start = !sending && requests != 5'd0 && loaded;
  assign final_step = sending && step == last_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests <= 5'd0;
      sending <= 1'b0;
      step <= 5'd0;
    end else begin
      requests <= requests + 5'(row_req) - 5'(start);
      if (start) begin
        sending <= 1'b1;
        step <= 5'd0;
      end else if (final_step) begin
        sending <= 1'b0;
      end else if (sending) begin
        step <= step + 5'd1;
      end
    end
  end

  assign free_row = final_step;

  // Column pair reads, one step ahead of the transfer
  assign pair = 4'(step - 5'd1);
  assign read = sending && step != 5'd0 && step != last_step;
  assign read_pair = pair;

  assign row_error = |row_flags[5:0];
  assign pair_code = row_code[10*pair +: 10];
  assign keep_next[0] = !row_error && pair_code[4:0] > 5'd1;
  assign keep_next[1] = !row_error && pair_code[9:5] > 5'd1;

  always_ff @(posedge clk) begin
    keep <= keep_next;
  end

  // Sequence and epoch are left zero for the collector to fill
  assign header = {2'd0, row_bytes, row_flags, 8'd0, 32'd0, row_code, row_null};

  assign pair_data = {read_data[127:64] & {64{keep[1]}}, read_data[63:0] & {64{keep[0]}}};
  assign transfer = !sending ? 128'd0
                  : step == 5'd0 ? header[127:0]
                  : step == 5'd1 ? header[255:128]
                  : pair_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_last <= 1'b0;
    end else begin
      row_valid <= sending;
      row_last <= final_step;
    end
    row_data <= transfer;
  end

endmodule
