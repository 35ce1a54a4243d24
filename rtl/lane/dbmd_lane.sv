// Lane partition: document store, query trie, decoder and row buffers.
// Every input is registered at the port and every output leaves from a
// register, so relay stages between the hub and the lane change only latency.
// The decoder walks the documents of the store in arrival order and fills rows
// in the column buffers, from where the row reader sends them on request.
module dbmd_lane #(
  parameter int KEY_WIDTH = dbmd_pkg::LANE_KEY_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         doc_valid,
  input  logic         doc_sel,
  input  logic [255:0] doc_data,
  input  logic         doc_last,
  input  logic [5:0]   doc_bytes,
  input  logic [1:0]   doc_inject,
  output logic         doc_credit,

  input  logic         cfg_trie_we,
  input  logic [5:0]   cfg_trie_addr,
  input  logic [5:0]   cfg_ncols,

  output logic         row_done,
  input  logic         row_req,
  output logic         row_valid,
  output logic [127:0] row_data,
  output logic         row_last,

  output logic         stat_idle,
  output logic         stat_ecc_corr,
  output logic         stat_ecc_uncorr,
  output logic         stat_trie_err,

  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [8:0]   bist_fail,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Port registers
  logic         reset_n;
  logic         doc_valid_q;
  logic         doc_sel_q;
  logic [255:0] doc_data_q;
  logic         doc_last_q;
  logic [5:0]   doc_bytes_q;
  logic [1:0]   doc_inject_q;
  logic         cfg_trie_we_q;
  logic [5:0]   cfg_trie_addr_q;
  logic [5:0]   cfg_ncols_q;
  logic         row_req_q;
  logic         bist_mode_q;
  logic         bist_valid_q;
  logic         bist_we_q;
  logic [7:0]   bist_addr_q;
  logic         bist_data_q;
  logic         bist_clear_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      doc_valid_q <= 1'b0;
      cfg_trie_we_q <= 1'b0;
      row_req_q <= 1'b0;
      bist_mode_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      doc_valid_q <= doc_valid;
      cfg_trie_we_q <= cfg_trie_we;
      row_req_q <= row_req;
      bist_mode_q <= bist_mode;
      bist_valid_q <= bist_valid;
      bist_clear_q <= bist_clear;
    end
    doc_sel_q <= doc_sel;
    doc_data_q <= doc_data;
    doc_last_q <= doc_last;
    doc_bytes_q <= doc_bytes;
    doc_inject_q <= doc_inject;
    cfg_trie_addr_q <= cfg_trie_addr;
    cfg_ncols_q <= cfg_ncols;
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // Flops hold shift data in scan shift, so the macro enables are blocked
  // straight from the test ports rather than from any register.
  logic shift;
  assign shift = test_mode && scan_en;

  // Decoder interface
  logic         queued_valid;
  logic [8:0]   queued_rows;
  logic [13:0]  queued_bytes;
  logic         queued_oversize;
  logic         queued_pop;
  logic [8:0]   document_rows;
  logic [8:0]   cursor_row;
  logic         rd_valid;
  logic         rd_bank;
  logic [7:0]   rd_row;
  logic [1:0]   rd_word_live;
  logic         rd_data_valid;
  logic [255:0] rd_data;
  logic         rd_corrected;
  logic         rd_uncorrectable;
  logic         tr_valid;
  logic [5:0]   tr_addr;
  logic         tr_data_valid;
  logic [246:0] tr_data;
  logic         tr_corrected;
  logic         tr_uncorrectable;
  logic         trie_stopped;
  logic         trie_error;
  logic         trie_corrected;
  logic         slot_available;
  logic         row_start;
  logic         col_we;
  logic [4:0]   col_index;
  logic [63:0]  col_data;
  logic         row_finish;
  logic [31:0]  row_null;
  logic [159:0] row_code;
  logic [7:0]   row_flags;
  logic [13:0]  row_bytes;
  logic         busy;

  // Store loading
  logic [1:0]   bank_write;
  logic [7:0]   bank_write_row;
  logic [255:0] bank_write_data;
  logic [17:0]  bank_write_check;
  logic         loading;
  logic         document_end;
  logic [13:0]  document_end_bytes;
  logic         document_end_oversize;
  logic         document_end_blank;

  dbmd_bank_write u_bank_write (
    .clk                (clk),
    .rst_n              (reset_n),
    .beat               (doc_valid_q && doc_sel_q),
    .beat_data          (doc_data_q),
    .beat_last          (doc_last_q),
    .beat_bytes         (doc_bytes_q),
    .beat_inject        (doc_inject_q),
    .write              (bank_write),
    .write_row          (bank_write_row),
    .write_data         (bank_write_data),
    .write_check        (bank_write_check),
    .loading            (loading),
    .document_end       (document_end),
    .document_bytes     (document_end_bytes),
    .document_oversize  (document_end_oversize),
    .document_blank_row (document_end_blank)
  );

  // Documents written and not yet started
  dbmd_document_queue u_documents (
    .clk            (clk),
    .rst_n          (reset_n),
    .push           (document_end),
    .push_bytes     (document_end_bytes),
    .push_oversize  (document_end_oversize),
    .push_blank_row (document_end_blank),
    .pop            (queued_pop),
    .head_valid     (queued_valid),
    .head_rows      (queued_rows),
    .head_bytes     (queued_bytes),
    .head_oversize  (queued_oversize)
  );

  // Document store, even ring rows in bank 0 and odd rows in bank 1
  logic [255:0] bank_data  [2];
  logic [17:0]  bank_check [2];
  logic [2:0]   bank_fail  [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    dbmd_bank_store u_store (
      .clk         (clk),
      .rst_n       (reset_n),
      .shift       (shift),
      .write       (bank_write[b]),
      .write_row   (bank_write_row),
      .write_data  (bank_write_data),
      .write_check (bank_write_check),
      .read        (rd_valid && rd_bank == 1'(b)),
      .read_row    (rd_row),
      .read_data   (bank_data[b]),
      .read_check  (bank_check[b]),
      .bist_mode   (bist_mode_q),
      .bist_valid  (bist_valid_q),
      .bist_we     (bist_we_q),
      .bist_addr   (bist_addr_q),
      .bist_data   (bist_data_q),
      .bist_clear  (bist_clear_q),
      .bist_fail   (bank_fail[b])
    );
  end

  dbmd_bank_read u_bank_read (
    .clk           (clk),
    .rst_n         (reset_n),
    .read          (rd_valid),
    .read_bank     (rd_bank),
    .read_live     (rd_word_live),
    .bank0_data    (bank_data[0]),
    .bank0_check   (bank_check[0]),
    .bank1_data    (bank_data[1]),
    .bank1_check   (bank_check[1]),
    .data_valid    (rd_data_valid),
    .data          (rd_data),
    .corrected     (rd_corrected),
    .uncorrectable (rd_uncorrectable)
  );

  // Query trie
  logic trie_fail;

  dbmd_trie_store u_trie (
    .clk           (clk),
    .rst_n         (reset_n),
    .shift         (shift),
    .write         (cfg_trie_we_q),
    .write_addr    (cfg_trie_addr_q),
    .write_word    (doc_data_q),
    .read          (tr_valid),
    .read_addr     (tr_addr),
    .data_valid    (tr_data_valid),
    .data          (tr_data),
    .corrected     (tr_corrected),
    .uncorrectable (tr_uncorrectable),
    .bist_mode     (bist_mode_q),
    .bist_valid    (bist_valid_q),
    .bist_we       (bist_we_q),
    .bist_addr     (bist_addr_q),
    .bist_data     (bist_data_q),
    .bist_clear    (bist_clear_q),
    .bist_fail     (trie_fail)
  );

  // A node write clears the stop, as the query is being reloaded
  always_ff @(posedge clk) begin
    if (!reset_n || cfg_trie_we_q) begin
      trie_stopped <= 1'b0;
    end else if (trie_error) begin
      trie_stopped <= 1'b1;
    end
  end

  // Decoder
  dbmd_decoder #(
    .KEY_WIDTH (KEY_WIDTH)
  ) u_decoder (
    .clk              (clk),
    .rst_n            (reset_n),
    .cfg_ncols        (cfg_ncols_q),
    .queued_valid     (queued_valid),
    .queued_rows      (queued_rows),
    .queued_bytes     (queued_bytes),
    .queued_oversize  (queued_oversize),
    .queued_pop       (queued_pop),
    .document_rows    (document_rows),
    .cursor_row       (cursor_row),
    .rd_valid         (rd_valid),
    .rd_bank          (rd_bank),
    .rd_row           (rd_row),
    .rd_word_live     (rd_word_live),
    .bank_writing     (bank_write),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .rd_corrected     (rd_corrected),
    .rd_uncorrectable (rd_uncorrectable),
    .tr_valid         (tr_valid),
    .tr_addr          (tr_addr),
    .tr_data_valid    (tr_data_valid),
    .tr_data          (tr_data),
    .tr_corrected     (tr_corrected),
    .tr_uncorrectable (tr_uncorrectable),
    .trie_stopped     (trie_stopped),
    .trie_error       (trie_error),
    .trie_corrected   (trie_corrected),
    .slot_available   (slot_available),
    .row_start        (row_start),
    .col_we           (col_we),
    .col_index        (col_index),
    .col_data         (col_data),
    .row_finish       (row_finish),
    .row_null         (row_null),
    .row_code         (row_code),
    .row_flags        (row_flags),
    .row_bytes        (row_bytes),
    .busy             (busy)
  );

  // Row credits
  dbmd_row_credit u_row_credit (
    .clk            (clk),
    .rst_n          (reset_n),
    .document_start (row_start),
    .document_end   (row_finish),
    .document_rows  (document_rows),
    .cursor_row     (cursor_row),
    .credit         (doc_credit)
  );

  // Column buffers
  logic         row_ready;
  logic         head_upper;
  logic [15:0]  head_null;
  logic [79:0]  head_code;
  logic [7:0]   head_flags;
  logic [13:0]  head_bytes;
  logic         column_read;
  logic [3:0]   column_pair;
  logic [127:0] column_data;
  logic         free_row;
  logic         buffer_empty;
  logic [1:0]   column_fail;
  logic         wide;

  assign wide = cfg_ncols_q > 6'd16;

  dbmd_column_buffer u_columns (
    .clk            (clk),
    .rst_n          (reset_n),
    .shift          (shift),
    .wide           (wide),
    .slot_available (slot_available),
    .row_start      (row_start),
    .col_we         (col_we),
    .col_index      (col_index),
    .col_data       (col_data),
    .row_finish     (row_finish),
    .row_null       (row_null),
    .row_code       (row_code),
    .row_flags      (row_flags),
    .row_bytes      (row_bytes),
    .row_ready      (row_ready),
    .head_upper     (head_upper),
    .head_null      (head_null),
    .head_code      (head_code),
    .head_flags     (head_flags),
    .head_bytes     (head_bytes),
    .read           (column_read),
    .read_pair      (column_pair),
    .read_data      (column_data),
    .free_row       (free_row),
    .empty          (buffer_empty),
    .bist_mode      (bist_mode_q),
    .bist_valid     (bist_valid_q),
    .bist_we        (bist_we_q),
    .bist_addr      (bist_addr_q),
    .bist_data      (bist_data_q),
    .bist_clear     (bist_clear_q),
    .bist_fail      (column_fail)
  );

  // Row port
  logic sending;

  dbmd_row_reader u_row_reader (
    .clk        (clk),
    .rst_n      (reset_n),
    .ncols      (cfg_ncols_q),
    .row_req    (row_req_q),
    .wide       (wide),
    .row_ready  (row_ready),
    .head_upper (head_upper),
    .head_null  (head_null),
    .head_code  (head_code),
    .head_flags (head_flags),
    .head_bytes (head_bytes),
    .read       (column_read),
    .read_pair  (column_pair),
    .read_data  (column_data),
    .free_row   (free_row),
    .sending    (sending),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .row_last   (row_last)
  );

  // ECC events
  // A bank read and a trie event can land in one cycle, so each kind keeps a
  // small backlog and sends one pulse a cycle until it is empty. Trie errors
  // come from the decoder, which reports only the nodes that the merge uses.
  logic [2:0] corr_backlog;
  logic [2:0] uncorr_backlog;
  logic [3:0] corr_total;
  logic [3:0] uncorr_total;

  assign corr_total = 4'(corr_backlog) + 4'(rd_corrected) + 4'(trie_corrected);
  assign uncorr_total = 4'(uncorr_backlog) + 4'(rd_uncorrectable) + 4'(trie_error);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corr_backlog <= 3'd0;
      uncorr_backlog <= 3'd0;
      stat_ecc_corr <= 1'b0;
      stat_ecc_uncorr <= 1'b0;
    end else begin
      stat_ecc_corr <= corr_total != 4'd0;
      stat_ecc_uncorr <= uncorr_total != 4'd0;
      corr_backlog <= corr_total > 4'd7 ? 3'd7 : 3'(corr_total - 4'(corr_total != 4'd0));
      uncorr_backlog <= uncorr_total > 4'd7 ? 3'd7 : 3'(uncorr_total - 4'(uncorr_total != 4'd0));
    end
  end

  // Status and events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_done <= 1'b0;
      stat_idle <= 1'b0;
    end else begin
      row_done <= row_finish;
      stat_idle <= !queued_valid && !loading && !(doc_valid_q && doc_sel_q) && buffer_empty && !sending && !busy;
    end
  end

  assign stat_trie_err = trie_stopped;

  // BIST fail bits in the order of the BIST_FAIL registers
  assign bist_fail = {column_fail, trie_fail, bank_fail[1][2], bank_fail[0][2], bank_fail[1][1:0], bank_fail[0][1:0]};

  // Scan chain ends
  for (genvar k = 0; k < 8; k++) begin : g_scan
    dbmd_lockup u_lockup (
      .clk (clk),
      .d   (scan_in[k]),
      .q   (scan_out[k])
    );
  end

endmodule
