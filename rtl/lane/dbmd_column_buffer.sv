// Column buffers and row headers for the rows a lane holds.
// The even and odd columns sit in two register files of 16 half slots, 8
// entries each, and a row of up to 16 columns takes one half slot, a wider row
// two. Slots are handed out as a ring in document order and freed in the same
// order once the row is sent. Header fields are kept in flops per half slot,
// with the null bits and codes of 16 columns in each and the flags and length
// in the row's first.
module dbmd_column_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         shift,
  input  logic         wide,
  output logic         slot_available,
  input  logic         row_start,
  input  logic         col_we,
  input  logic [4:0]   col_index,
  input  logic [63:0]  col_data,
  input  logic         row_finish,
  input  logic [31:0]  row_null,
  input  logic [159:0] row_code,
  input  logic [7:0]   row_flags,
  input  logic [13:0]  row_bytes,
  output logic         row_ready,
  input  logic         head_upper,
  output logic [15:0]  head_null,
  output logic [79:0]  head_code,
  output logic [7:0]   head_flags,
  output logic [13:0]  head_bytes,
  input  logic         read,
  input  logic [3:0]   read_pair,
  output logic [127:0] read_data,
  input  logic         free_row,
  output logic         empty,
  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  logic [3:0]   alloc_slot;
  logic [3:0]   build_slot;
  logic [3:0]   oldest_slot;
  logic [4:0]   used_slots;
  logic [4:0]   finished_rows;
  logic [4:0]   row_size;
  logic [3:0]   start_slot;
  logic [3:0]   finish_slot;
  logic [3:0]   finish_upper;
  logic [3:0]   head_slot;

  logic         col_write;
  logic [4:0]   col_write_index;
  logic [63:0]  col_write_data;
  logic [3:0]   col_write_slot;
  logic [6:0]   write_addr;
  logic [6:0]   read_addr;

  logic [15:0]  null_store  [16];
  logic [79:0]  code_store  [16];
  logic [7:0]   flags_store [16];
  logic [13:0]  bytes_store [16];

  // Slot ring
  assign row_size = wide ? 5'd2 : 5'd1;
  assign slot_available = used_slots <= 5'd16 - row_size;
  assign start_slot = alloc_slot;
  assign finish_slot = row_start ? alloc_slot : build_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot <= 4'd0;
      build_slot <= 4'd0;
      oldest_slot <= 4'd0;
      used_slots <= 5'd0;
      finished_rows <= 5'd0;
    end else begin
      if (row_start) begin
        alloc_slot <= alloc_slot + row_size[3:0];
        build_slot <= start_slot;
      end
      if (free_row) begin
        oldest_slot <= oldest_slot + row_size[3:0];
      end
      used_slots <= used_slots + (row_start ? row_size : 5'd0) - (free_row ? row_size : 5'd0);
      finished_rows <= finished_rows + 5'(row_finish) - 5'(free_row);
    end
  end

  assign row_ready = finished_rows != 5'd0;
  assign empty = used_slots == 5'd0;

  // Row headers, columns 16 to 31 of a wide row in its second half slot
  assign finish_upper = finish_slot + 4'd1;

  always_ff @(posedge clk) begin
    if (row_finish) begin
      null_store[finish_slot] <= row_null[15:0];
      code_store[finish_slot] <= row_code[79:0];
      flags_store[finish_slot] <= row_flags;
      bytes_store[finish_slot] <= row_bytes;
    end
    if (row_finish && wide) begin
      null_store[finish_upper] <= row_null[31:16];
      code_store[finish_upper] <= row_code[159:80];
    end
  end

  assign head_slot = head_upper ? oldest_slot + 4'd1 : oldest_slot;
  assign head_null = null_store[head_slot];
  assign head_code = code_store[head_slot];
  assign head_flags = flags_store[head_slot];
  assign head_bytes = bytes_store[head_slot];

  // Column write stage, next to the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_write <= 1'b0;
    end else begin
      col_write <= col_we;
    end
    col_write_index <= col_index;
    col_write_data <= col_data;
    col_write_slot <= row_start ? start_slot : build_slot;
  end

  // A wide row runs on into the next half slot, and the 7-bit sum wraps the ring
  assign write_addr = {col_write_slot, 3'd0} + {3'd0, col_write_index[4:1]};
  assign read_addr = {oldest_slot, 3'd0} + {3'd0, read_pair};

  dbmd_mem_column u_even (
    .clk        (clk),
    .rst_n      (rst_n),
    .shift      (shift),
    .write      (col_write && !col_write_index[0]),
    .write_addr (write_addr),
    .write_data (col_write_data),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (read_data[63:0]),
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  dbmd_mem_column u_odd (
    .clk        (clk),
    .rst_n      (rst_n),
    .shift      (shift),
    .write      (col_write && col_write_index[0]),
    .write_addr (write_addr),
    .write_data (col_write_data),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (read_data[127:64]),
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

endmodule
