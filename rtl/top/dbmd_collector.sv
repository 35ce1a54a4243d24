// Row collector: sends the rows in document order on the output stream.
// It takes the lane of the oldest document from the order FIFO, waits for a
// finished row in that lane and requests it. The lane answers with a fixed
// latency, two 128-bit transfers to a beat, and the sequence and epoch are
// stamped into the header. A row is requested only when the beat buffer can
// take it whole, and it leaves only once it is complete, so tvalid never
// drops within a row and back-pressure never loses a beat. The lanes reached
// through the spine share one row port, and we tell their rows apart by the
// order in which they were requested.
module dbmd_collector #(
  parameter int         BUFFER_DEPTH = 9,
  parameter logic [7:0] SPINE_LANES = 8'b1110_1000
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_enable,

  input  logic         head_valid,
  input  logic [2:0]   head_lane,
  output logic         pop,

  input  logic [7:0]   row_done,
  output logic [7:0]   row_req,
  input  logic [7:0]   row_valid,
  input  logic [7:0]   row_last,
  input  logic [127:0] row_data [8],
  input  logic         spine_valid,
  input  logic         spine_last,
  input  logic [127:0] spine_data,

  input  logic [5:0]   ncols,
  input  logic [7:0]   epoch,
  output logic         empty,

  output logic [255:0] m_axis_row_tdata,
  output logic         m_axis_row_tuser,
  output logic         m_axis_row_tlast,
  output logic         m_axis_row_tvalid,
  input  logic         m_axis_row_tready
);

  // The output register counts as one more place in the buffer
  localparam int CAPACITY = BUFFER_DEPTH + 1;
  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);
  localparam int FILL_BITS = $clog2(CAPACITY + 1);

  logic [4:0]           finished [8];
  logic [7:0]           in_flight;
  logic [4:0]           gap;
  logic [FILL_BITS-1:0] committed;
  logic [3:0]           column_beats;
  logic [3:0]           row_beats;
  logic [4:0]           row_transfers;
  logic                 request;

  // Row size under the committed column count
  assign column_beats = 4'((7'(ncols) + 7'd3) >> 2);
  assign row_beats = column_beats + 4'd1;
  assign row_transfers = {column_beats, 1'b0} + 5'd2;

  // Request the head row. Requests are at least one row length apart, and
  // every lane has the same round trip, so transfers of two rows never meet.
  // A lane is asked again only after its previous row has arrived.
  assign request = head_valid && finished[head_lane] != 5'd0 && !in_flight[head_lane] &&
                   gap == 5'd0 && committed <= FILL_BITS'(CAPACITY) - FILL_BITS'(row_beats);
  assign pop = request;

  // Spine rows arrive in the order of their requests. A lane has at most one
  // row in flight, so the queue needs no more entries than there are spine
  // lanes.
  function automatic int spine_count();
    int count;
    count = 0;
    for (int l = 0; l < 8; l++) begin
      count += int'(SPINE_LANES[l]);
    end
    return count;
  endfunction

  localparam int SPINE_DEPTH = spine_count();
  localparam int SPINE_POINTER_BITS = $clog2(SPINE_DEPTH);

  logic [2:0]                    spine_order [SPINE_DEPTH];
  logic [SPINE_POINTER_BITS-1:0] spine_write;
  logic [SPINE_POINTER_BITS-1:0] spine_read;
  logic                          spine_end;
  logic [7:0]                    row_end;

  function automatic logic [SPINE_POINTER_BITS-1:0] spine_advance(input logic [SPINE_POINTER_BITS-1:0] pointer);
    return (pointer == SPINE_POINTER_BITS'(SPINE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign spine_end = spine_valid && spine_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_write <= '0;
      spine_read <= '0;
    end else begin
      if (request && SPINE_LANES[head_lane]) begin
        spine_write <= spine_advance(spine_write);
      end
      if (spine_end) begin
        spine_read <= spine_advance(spine_read);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request && SPINE_LANES[head_lane]) begin
      spine_order[spine_write] <= head_lane;
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      if (SPINE_LANES[l]) begin
        row_end[l] = spine_end && spine_order[spine_read] == 3'(l);
      end else begin
        row_end[l] = row_valid[l] && row_last[l];
      end
    end
  end

  logic beat_out;
  logic row_valid_out;
  assign beat_out = row_valid_out && m_axis_row_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 8; l++) begin
        finished[l] <= 5'd0;
      end
      in_flight <= 8'd0;
      gap <= 5'd0;
      committed <= '0;
      row_req <= 8'd0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        finished[l] <= finished[l] + 5'(row_done[l]) - 5'(request && 3'(l) == head_lane);
        if (request && 3'(l) == head_lane) begin
          in_flight[l] <= 1'b1;
        end else if (row_end[l]) begin
          in_flight[l] <= 1'b0;
        end
      end
      if (request) begin
        gap <= row_transfers - 5'd1;
      end else if (gap != 5'd0) begin
        gap <= gap - 5'd1;
      end
      committed <= committed + (request ? FILL_BITS'(row_beats) : '0) - FILL_BITS'(beat_out);
      row_req <= request ? 8'(1) << head_lane : 8'd0;
    end
  end

  // Merge of the row ports; only the requested lane sends. The spine port
  // was gated by its valid where it was merged.
  logic         merged_valid;
  logic         merged_last;
  logic [127:0] merged_data;

  always_comb begin
    merged_valid = spine_valid;
    merged_last = spine_last;
    merged_data = spine_data;
    for (int l = 0; l < 8; l++) begin
      if (!SPINE_LANES[l]) begin
        merged_valid = merged_valid | row_valid[l];
        merged_last = merged_last | (row_valid[l] & row_last[l]);
        merged_data = merged_data | (row_data[l] & {128{row_valid[l]}});
      end
    end
  end

  // Pack two transfers into a beat and stamp the header
  logic [127:0] low_half;
  logic         high_next;
  logic         header_next;
  logic [31:0]  sequence_number;
  logic [127:0] high_half;
  logic         write;

  always_comb begin
    high_half = merged_data;
    if (header_next) begin
      high_half[103:64] = {epoch, sequence_number};
    end
  end

  assign write = merged_valid && high_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_next <= 1'b0;
      header_next <= 1'b1;
      sequence_number <= 32'd0;
    end else if (merged_valid) begin
      high_next <= !high_next;
      if (high_next) begin
        header_next <= merged_last;
        if (header_next) begin
          sequence_number <= sequence_number + 32'd1;
        end
      end
    end
  end

  logic low_clk;

  dbmd_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (merged_valid && !high_next),
    .test_enable (scan_enable),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= merged_data;
  end

  // Beat buffer
  logic [257:0]            buffer [BUFFER_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0]    buffered;
  logic [FILL_BITS-1:0]    rows_ready;
  logic [257:0]            head_beat;
  logic                    load;
  logic                    load_header;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(BUFFER_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign head_beat = buffer[read_pointer];
  assign load = buffered != '0 && (!row_valid_out || m_axis_row_tready) &&
                (!head_beat[257] || rows_ready != '0);
  assign load_header = load && head_beat[257];

  // Each entry and the output register is clocked only when it loads,
  // because enable muxes on 2,600 flops would cost more than the flops
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
    logic entry_clk;

    dbmd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_BITS'(e)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    logic [257:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {header_next, merged_last, high_half, low_half};
    end

    assign buffer[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffered <= '0;
      rows_ready <= '0;
      row_valid_out <= 1'b0;
      m_axis_row_tuser <= 1'b0;
      m_axis_row_tlast <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= advance(write_pointer);
      end
      if (load) begin
        read_pointer <= advance(read_pointer);
      end
      buffered <= buffered + FILL_BITS'(write) - FILL_BITS'(load);
      rows_ready <= rows_ready + FILL_BITS'(write && merged_last) - FILL_BITS'(load_header);
      if (load) begin
        row_valid_out <= 1'b1;
        m_axis_row_tuser <= head_beat[257];
        m_axis_row_tlast <= head_beat[256];
      end else if (m_axis_row_tready) begin
        row_valid_out <= 1'b0;
      end
    end
  end

  // Output register. tvalid also drops at once on a reset, except in test
  // mode, where the tester drives the reset straight through and no path may
  // run from the reset port to tvalid.
  assign m_axis_row_tvalid = row_valid_out && (rst_n || test_mode);

  logic output_clk;

  dbmd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_row_tdata <= head_beat[255:0];
  end

  assign empty = committed == '0;

endmodule
