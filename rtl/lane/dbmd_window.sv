// Document window: document rows base and base+1, with row base+2 read ahead.
// A row lands in the slot given by its distance from the base, so a read issued
// before a short move still lands. The walker hands over each move as a step
// worked out a cycle early (one or two rows on, or elsewhere), which keeps the
// slot muxes clear of a subtraction. Rows past the document's end are never read.
module dbmd_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [8:0]   start_row,
  input  logic [13:0]  start_bytes,
  input  logic         enable,
  input  logic         move,
  input  logic [8:0]   move_base,
  input  logic [8:0]   move_ring_row,
  input  logic [1:0]   move_step,
  // bank read port
  output logic         rd_valid,
  output logic         rd_bank,
  output logic [7:0]   rd_row,
  output logic [1:0]   rd_word_live,
  input  logic [1:0]   bank_writing,
  input  logic         rd_data_valid,
  input  logic [255:0] rd_data,
  input  logic         rd_corrected,
  input  logic         rd_uncorrectable,
  // window
  output logic [511:0] window,
  output logic [8:0]   base,
  output logic         low_valid,
  output logic         high_valid,
  output logic         pending,
  output logic         corrected,
  output logic         uncorrectable
);

  localparam logic [1:0] STEP_SAME  = 2'd0;
  localparam logic [1:0] STEP_ONE   = 2'd1;
  localparam logic [1:0] STEP_TWO   = 2'd2;
  localparam logic [1:0] STEP_OTHER = 2'd3;

  logic [255:0] slot [3];
  logic [2:0]   slot_valid;
  logic [2:0]   past_end;
  logic [8:0]   base_q;
  logic [8:0]   ring_base_q;
  logic [8:0]   rows_q;
  logic [8:0]   high_rows_q;

  logic         stage1_valid;
  logic [8:0]   stage1_row;
  logic         stage2_valid;
  logic [8:0]   stage2_row;
  logic         landing;
  logic [8:0]   land_distance;

  // Slots past the document's end
  for (genvar k = 0; k < 3; k++) begin : g_past_end
    assign past_end[k] = base_q + 9'(k) >= rows_q;
  end

  // Read issue, nearest missing row first. Whether a row's high word holds
  // document bytes is known for each candidate before the choice, which keeps
  // the bank address and word enables a few gates from the registers. A bank
  // being written in this cycle is passed over, since its one port goes to the
  // write, and that row is read again later.
  logic [2:0] missing;
  logic [2:0] issue;
  logic [2:0] high_live;
  logic [8:0] ring_row [3];
  logic [8:0] issue_row;
  logic [8:0] issue_ring_row;
  logic       issue_high;

  for (genvar k = 0; k < 3; k++) begin : g_missing
    logic [8:0] row;
    assign row = base_q + 9'(k);
    assign ring_row[k] = ring_base_q + 9'(k);
    assign missing[k] = !slot_valid[k] && !past_end[k]
                        && !(stage1_valid && stage1_row == row)
                        && !(stage2_valid && stage2_row == row);
    assign issue[k] = missing[k] && !bank_writing[ring_base_q[0] ^ 1'(k % 2)];
    assign high_live[k] = row < high_rows_q;
  end

  always_comb begin
    if (issue[0]) begin
      issue_row      = base_q;
      issue_ring_row = ring_row[0];
      issue_high     = high_live[0];
    end else if (issue[1]) begin
      issue_row      = base_q + 9'd1;
      issue_ring_row = ring_row[1];
      issue_high     = high_live[1];
    end else begin
      issue_row      = base_q + 9'd2;
      issue_ring_row = ring_row[2];
      issue_high     = high_live[2];
    end
  end

  // A start reads row 0 of the new document at once, unless its bank is
  // being written
  logic [8:0] read_row;
  logic [8:0] read_ring_row;

  assign read_row        = start ? 9'd0 : issue_row;
  assign read_ring_row   = start ? start_row : issue_ring_row;
  assign rd_valid        = start ? (start_bytes != 14'd0 && !bank_writing[start_row[0]]) : (enable && (|issue));
  assign rd_bank         = read_ring_row[0];
  assign rd_row          = read_ring_row[8:1];
  assign rd_word_live[0] = 1'b1;
  assign rd_word_live[1] = start ? (start_bytes > 14'd16) : issue_high;

  // Slot update. A landing row keeps its place across a step of one or two
  // rows, and is dropped on any other move, to be read again.
  logic [1:0]   step;
  logic [2:0]   land_here;
  logic [2:0]   shifted;
  logic [2:0]   source_valid;
  logic [255:0] slot_source [3];

  assign step          = move ? move_step : STEP_SAME;
  assign landing       = stage2_valid && rd_data_valid;
  assign land_distance = stage2_row - base_q;

  always_comb begin
    shifted        = 3'b000;
    slot_source[0] = slot[1];
    slot_source[1] = slot[2];
    slot_source[2] = slot[2];
    source_valid   = slot_valid;
    for (int k = 0; k < 3; k++) begin
      land_here[k] = landing && (land_distance == 9'(k));
    end
    unique case (step)
      STEP_ONE: begin
        shifted      = 3'b011;
        source_valid = {1'b0, slot_valid[2:1]};
        land_here    = landing ? {1'b0, (land_distance == 9'd2), (land_distance == 9'd1)} : 3'b000;
      end
      STEP_TWO: begin
        shifted        = 3'b001;
        slot_source[0] = slot[2];
        source_valid   = {2'b00, slot_valid[2]};
        land_here      = {2'b00, landing && (land_distance == 9'd2)};
      end
      STEP_OTHER: begin
        source_valid = 3'b000;
        land_here    = 3'b000;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q       <= 9'd0;
      rows_q       <= 9'd0;
      high_rows_q  <= 9'd0;
      slot_valid   <= 3'b000;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= rd_valid;
      stage2_valid <= stage1_valid && !start;
      if (start) begin
        base_q      <= 9'd0;
        rows_q      <= 9'((15'(start_bytes) + 15'd31) >> 5);
        high_rows_q <= 9'((15'(start_bytes) + 15'd15) >> 5);
        slot_valid  <= 3'b000;
      end else begin
        if (move) begin
          base_q <= move_base;
        end
        slot_valid <= source_valid | land_here;
      end
    end
  end

  // The base's row in the store is kept in its own register, so that no
  // adder sits between the base and the bank address
  always_ff @(posedge clk) begin
    if (start) begin
      ring_base_q <= start_row;
    end else if (move) begin
      ring_base_q <= move_ring_row;
    end
    stage1_row <= read_row;
    stage2_row <= stage1_row;
    for (int k = 0; k < 3; k++) begin
      if (land_here[k]) begin
        slot[k] <= rd_data;
      end else if (shifted[k]) begin
        slot[k] <= slot_source[k];
      end
    end
  end

  assign window        = {slot[1], slot[0]};
  assign base          = base_q;
  assign low_valid     = slot_valid[0] || past_end[0];
  assign high_valid    = slot_valid[1] || past_end[1];
  assign pending       = stage1_valid || stage2_valid;
  assign corrected     = landing && rd_corrected;
  assign uncorrectable = landing && rd_uncorrectable;

endmodule
