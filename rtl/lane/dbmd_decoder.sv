// Lane decoder: walks the oldest document in the store and builds its row.
// The cursor loop takes two cycles an element. ELEMENT selects the header and
// first key chunk at the cursor, decodes the size and compares the key with the
// head of the trie list, then RESOLVE checks the bounds and skips, matches or
// descends. A key greater than the node only steps the list, in one cycle. A
// key that needs a further chunk goes through CHUNK, one cycle a chunk, and a
// value beyond the window through VALUE.
module dbmd_decoder #(
  parameter int KEY_WIDTH = dbmd_pkg::LANE_KEY_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   cfg_ncols,
  // documents written
  input  logic         queued_valid,
  input  logic [8:0]   queued_rows,
  input  logic [13:0]  queued_bytes,
  input  logic         queued_oversize,
  output logic         queued_pop,
  output logic [8:0]   document_rows,
  output logic [8:0]   cursor_row,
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
  // trie read port
  output logic         tr_valid,
  output logic [5:0]   tr_addr,
  input  logic         tr_data_valid,
  input  logic [246:0] tr_data,
  input  logic         tr_corrected,
  input  logic         tr_uncorrectable,
  input  logic         trie_stopped,
  output logic         trie_error,
  output logic         trie_corrected,
  // row building
  input  logic         slot_available,
  output logic         row_start,
  output logic         col_we,
  output logic [4:0]   col_index,
  output logic [63:0]  col_data,
  output logic         row_finish,
  output logic [31:0]  row_null,
  output logic [159:0] row_code,
  output logic [7:0]   row_flags,
  output logic [13:0]  row_bytes,
  output logic         busy
);

  localparam int KEY_WINDOW_BYTES = KEY_WIDTH + 4;

  localparam logic [3:0] TYPE_DOUBLE = 4'd1;
  localparam logic [3:0] TYPE_STRING = 4'd2;
  localparam logic [3:0] TYPE_MAP    = 4'd3;
  localparam logic [3:0] TYPE_BINARY = 4'd5;
  localparam logic [3:0] TYPE_BOOL   = 4'd6;
  localparam logic [3:0] TYPE_INT32  = 4'd8;
  localparam logic [3:0] TYPE_INT64  = 4'd9;

  localparam logic [1:0] STEP_SAME  = 2'd0;
  localparam logic [1:0] STEP_ONE   = 2'd1;
  localparam logic [1:0] STEP_TWO   = 2'd2;
  localparam logic [1:0] STEP_OTHER = 2'd3;

  localparam logic [1:0] COMPARE_LESS    = 2'd0;
  localparam logic [1:0] COMPARE_EQUAL   = 2'd1;
  localparam logic [1:0] COMPARE_GREATER = 2'd2;
  localparam logic [1:0] COMPARE_MORE    = 2'd3;

  // Window move to a row, by equality with the base and the two rows after
  // it, which come from registers, so no subtraction precedes the slot muxes
  function automatic logic [1:0] row_step(input logic [8:0] row, input logic [8:0] base,
                                          input logic [8:0] base_one, input logic [8:0] base_two);
    if (row == base) begin
      return STEP_SAME;
    end else if (row == base_one) begin
      return STEP_ONE;
    end else if (row == base_two) begin
      return STEP_TWO;
    end
    return STEP_OTHER;
  endfunction

  // Window move for a distance in rows
  function automatic logic [1:0] window_step(input logic [8:0] distance);
    if (distance == 9'd0) begin
      return STEP_SAME;
    end else if (distance == 9'd1) begin
      return STEP_ONE;
    end else if (distance == 9'd2) begin
      return STEP_TWO;
    end
    return STEP_OTHER;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    ELEMENT,
    RESOLVE,
    CHUNK,
    VALUE,
    FINISH
  } state_t;

  state_t state;
  state_t state_early;
  state_t state_next;
  logic   walking;

  // Document
  logic [8:0]  next_start_row;
  logic [13:0] doc_bytes;
  logic        flag_bad_type;
  logic        flag_bad_length;
  logic        flag_bad_depth;
  logic        flag_oversize;
  logic        flag_bank_uncorrectable;
  logic        flag_trie_error;
  logic        flag_corrected;
  logic        start;
  logic        prime;
  logic        prime_allowed;
  logic        primed;
  logic        early_corrected;
  logic        early_uncorrectable;
  logic        window_start;
  logic        stop_walk;
  logic        finish;
  logic        set_bad_type;
  logic        set_bad_length;
  logic        set_bad_depth;
  logic        set_trie_error;

  // Cursor and current level
  logic [13:0] cursor;
  logic [13:0] cursor_next;
  logic [2:0]  depth;
  logic [2:0]  depth_next;
  logic [13:0] level_end;
  logic [13:0] level_end_next;
  logic        level_exhausted;
  logic        level_exhausted_next;
  logic        at_end;

  // Element held between ELEMENT and RESOLVE
  logic        capture;
  logic [1:0]  held_compare;
  logic [3:0]  held_type;
  logic        held_type_good;
  logic        held_header_fits;
  logic        held_pair_fits;
  logic [14:0] held_value_start;
  logic [14:0] held_element_end;
  logic        held_value_huge;
  logic [13:0] held_value_length;
  logic [8:0]  held_value_offset;
  logic        held_node_uncorrectable;
  logic        held_key_fits;
  logic        held_column_wanted;
  logic        held_descend;
  logic        held_head_last;
  logic [5:0]  held_head_child;
  logic [4:0]  held_head_column;
  logic        held_value_done;
  logic [1:0]  held_end_step;
  logic [1:0]  held_value_step;
  logic        value_done_set;

  // Long key chunk
  logic [14:0] chunk_select_next;
  logic [5:0]  chunk_offset_next;
  logic        chunk_mode_next;
  logic [13:0] cursor_load;
  logic        window_parity_next;
  logic        chunk_capture;
  logic        chunk_advance;
  logic [14:0] chunk_select;
  logic        chunk_mode;
  logic [8:0]  chunk_key_remaining;
  logic [8:0]  chunk_node_remaining;

  // Window
  logic         window_move;
  logic [8:0]   window_move_base;
  logic [8:0]   window_move_ring;
  logic [1:0]   window_move_step;
  logic [511:0] window;
  logic [8:0]   window_base;
  logic         window_low_valid;
  logic         window_high_valid;
  logic         window_pending;
  logic         window_corrected;
  logic         window_uncorrectable;

  dbmd_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (window_start),
    .start_row        (next_start_row),
    .start_bytes      (queued_bytes),
    .enable           (walking || primed),
    .move             (window_move),
    .move_base        (window_move_base),
    .move_ring_row    (window_move_ring),
    .move_step        (window_move_step),
    .rd_valid         (rd_valid),
    .rd_bank          (rd_bank),
    .rd_row           (rd_row),
    .rd_word_live     (rd_word_live),
    .bank_writing     (bank_writing),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .rd_corrected     (rd_corrected),
    .rd_uncorrectable (rd_uncorrectable),
    .window           (window),
    .base             (window_base),
    .low_valid        (window_low_valid),
    .high_valid       (window_high_valid),
    .pending          (window_pending),
    .corrected        (window_corrected),
    .uncorrectable    (window_uncorrectable)
  );

  // The two rows after the window base, kept beside the window's own base
  logic [9:0] window_next_row;
  logic [8:0] window_after_row;

  always_ff @(posedge clk) begin
    if (!rst_n || window_start) begin
      window_next_row  <= 10'd1;
      window_after_row <= 9'd2;
    end else if (window_move) begin
      window_next_row  <= {1'b0, window_move_base} + 10'd1;
      window_after_row <= window_move_base + 9'd2;
    end
  end

  // Store rows of the window's move targets, each added from registers, so
  // that a move picks its store row as late as its document row
  logic [8:0] document_start_row;
  logic [8:0] ring_cursor_row;
  logic [8:0] ring_element_end_row;
  logic [8:0] ring_value_row;
  logic [8:0] ring_chunk_row;

  assign ring_cursor_row      = document_start_row + cursor[13:5];
  assign ring_element_end_row = document_start_row + held_element_end[13:5];
  assign ring_value_row       = document_start_row + held_value_start[13:5];
  assign ring_chunk_row       = document_start_row + chunk_select[13:5];

  // Trie read-ahead
  logic                   fetch_restart;
  logic [5:0]             fetch_restart_address;
  logic                   fetch_pop;
  logic                   pop_early;
  logic                   head_used;
  logic                   head_valid;
  logic [5:0]             head_address;
  logic [8*KEY_WIDTH-1:0] head_chunk;
  logic [7:0]             head_key_length;
  logic [5:0]             head_child;
  logic                   head_last;
  logic                   head_leaf;
  logic                   head_kids;
  logic [4:0]             head_column;
  logic                   head_corrected;
  logic                   head_uncorrectable;
  logic                   chunk_valid;
  logic [8*KEY_WIDTH-1:0] chunk_bytes;
  logic                   chunk_corrected;
  logic                   chunk_uncorrectable;

  dbmd_match_fetch #(
    .KEY_WIDTH (KEY_WIDTH)
  ) u_fetch (
    .clk                 (clk),
    .rst_n               (rst_n),
    .enable              (walking),
    .restart             (fetch_restart),
    .restart_address     (fetch_restart_address),
    .pop                 (fetch_pop),
    .pop_resolved        (fetch_pop && state == RESOLVE),
    .head_used           (head_used),
    .chunk_used          (chunk_capture),
    .chunk_walk          (chunk_mode_next),
    .tr_valid            (tr_valid),
    .tr_addr             (tr_addr),
    .tr_data_valid       (tr_data_valid),
    .tr_data             (tr_data),
    .tr_corrected        (tr_corrected),
    .tr_uncorrectable    (tr_uncorrectable),
    .head_valid          (head_valid),
    .head_address        (head_address),
    .head_chunk          (head_chunk),
    .head_key_length     (head_key_length),
    .head_child          (head_child),
    .head_last           (head_last),
    .head_leaf           (head_leaf),
    .head_kids           (head_kids),
    .head_column         (head_column),
    .head_corrected      (head_corrected),
    .head_uncorrectable  (head_uncorrectable),
    .chunk_valid         (chunk_valid),
    .chunk_bytes         (chunk_bytes),
    .chunk_corrected     (chunk_corrected),
    .chunk_uncorrectable (chunk_uncorrectable)
  );

  // Nesting stack
  logic        stack_push;
  logic [13:0] stack_top_end;
  logic [5:0]  stack_top_position;
  logic        stack_top_exhausted;

  dbmd_walk_stack u_stack (
    .clk            (clk),
    .push           (stack_push),
    .push_index     (depth),
    .push_end       (level_end),
    .push_position  (head_address + 6'd1),
    .push_exhausted (head_last),
    .top_index      (depth - 3'd1),
    .top_end        (stack_top_end),
    .top_position   (stack_top_position),
    .top_exhausted  (stack_top_exhausted)
  );

  // Header at the cursor
  logic [4:0]  cursor_offset;
  logic [47:0] header;
  logic [3:0]  header_type;
  logic        header_type_good;
  logic        header_long;
  logic [7:0]  header_key_length;
  logic [13:0] header_value_length;
  logic [13:0] header_value_size;
  logic        header_value_huge;

  assign cursor_offset = cursor[4:0];

  dbmd_window_select #(
    .IN_BYTES     (37),
    .OUT_BYTES    (6),
    .OFFSET_WIDTH (5)
  ) u_header_select (
    .window (window[8*37-1:0]),
    .offset (cursor_offset),
    .bytes  (header)
  );

  dbmd_walk_header u_header (
    .header       (header),
    .type_code    (header_type),
    .type_good    (header_type_good),
    .long_header  (header_long),
    .key_length   (header_key_length),
    .value_length (header_value_length),
    .value_size   (header_value_size),
    .value_huge   (header_value_huge)
  );

  // Size decode and bounds
  logic [2:0]  header_length;
  logic [14:0] key_start;
  logic [14:0] value_start;
  logic [14:0] element_end;
  logic        header_fits;
  logic        pair_fits;
  logic        key_fits;
  logic [8:0]  value_offset;
  logic [8:0]  end_rows;
  logic        need_high_row;
  logic        element_ready;

  assign header_length = header_long ? 3'd6 : 3'd2;
  assign key_start     = {1'b0, cursor} + 15'(header_length);
  assign value_start   = key_start + 15'(header_key_length);
  assign element_end   = value_start + 15'(header_value_size);

  // Bounds are checked against the room left in the level, which comes
  // from registers for both header lengths, so the header only selects
  logic [14:0] level_room;
  logic [14:0] room_short;
  logic [14:0] room_long;
  logic        key_fits_short;
  logic        key_fits_long;

  assign level_room     = {1'b0, level_end} - {1'b0, cursor};
  assign room_short     = level_room - 15'd2;
  assign room_long      = level_room - 15'd6;
  assign key_fits_short = !room_short[14] && ((|room_short[13:8]) || room_short[7:0] >= header_key_length);
  assign key_fits_long  = !room_long[14] && ((|room_long[13:8]) || room_long[7:0] >= header_key_length);
  assign header_fits    = header_long ? !room_long[14] : !room_short[14];
  assign pair_fits      = !room_short[14];
  assign key_fits       = header_long ? key_fits_long : key_fits_short;
  assign value_offset  = 9'(cursor_offset) + 9'(header_length) + 9'(header_key_length);
  assign end_rows      = 9'((14'(value_offset) + header_value_size) >> 5);
  assign need_high_row = 7'(cursor_offset) + 7'(6 + KEY_WIDTH) > 7'd32;
  assign element_ready = (window_base == cursor[13:5]) && window_low_valid
                         && (window_high_valid || !need_high_row);

  // Long key chunks are selected two bytes early, so that a chunk appears
  // where the key of a short header would and the compare needs no extra mux
  logic        chunk_at_base;
  logic        chunk_at_next;
  logic        chunk_in_window;
  logic        chunk_covered;

  assign chunk_at_base   = chunk_select[14:5] == {1'b0, window_base};
  assign chunk_at_next   = chunk_select[14:5] == window_next_row;
  assign chunk_in_window = (chunk_at_base && int'(chunk_select[4:0]) <= 62 - KEY_WIDTH)
                           || (chunk_at_next && int'(chunk_select[4:0]) <= 30 - KEY_WIDTH);
  assign chunk_covered   = chunk_in_window && window_low_valid
                           && (window_high_valid || (chunk_at_base && int'(chunk_select[4:0]) <= 30 - KEY_WIDTH));

  // Key chunk select and compare
  logic [5:0]                  key_offset;
  logic [8*KEY_WINDOW_BYTES-1:0] key_window;
  logic [8:0]                  key_remaining;
  logic [8*KEY_WIDTH-1:0]      node_bytes;
  logic [8:0]                  node_remaining;
  logic                        compare_less;
  logic                        compare_greater;
  logic                        compare_equal;
  logic                        compare_more;
  logic [1:0]                  compare_code;
  logic                        in_chunk;

  assign in_chunk = chunk_mode;

  dbmd_window_select #(
    .IN_BYTES     (64),
    .OUT_BYTES    (KEY_WINDOW_BYTES),
    .OFFSET_WIDTH (6)
  ) u_key_select (
    .window ({16'd0, window[511:16]}),
    .offset (key_offset),
    .bytes  (key_window)
  );

  // Both header lengths are compared at once, so that the type decode only
  // picks a result and never steers the key bytes
  logic [8*KEY_WIDTH-1:0] key_bytes_short;
  logic [8*KEY_WIDTH-1:0] key_bytes_long;
  logic [3:0]             result_short;
  logic [3:0]             result_long;
  logic                   use_long;

  assign key_bytes_short = key_window[8*KEY_WIDTH-1:0];
  assign key_bytes_long  = key_window[32 +: 8*KEY_WIDTH];
  assign key_remaining   = in_chunk ? chunk_key_remaining : {1'b0, header_key_length};
  assign node_bytes      = in_chunk ? chunk_bytes : head_chunk;
  assign node_remaining  = in_chunk ? chunk_node_remaining : {1'b0, head_key_length};

  dbmd_match_compare #(
    .KEY_WIDTH (KEY_WIDTH)
  ) u_compare_short (
    .key_bytes      (key_bytes_short),
    .key_remaining  (key_remaining),
    .node_bytes     (node_bytes),
    .node_remaining (node_remaining),
    .less           (result_short[0]),
    .greater        (result_short[1]),
    .equal          (result_short[2]),
    .more           (result_short[3])
  );

  dbmd_match_compare #(
    .KEY_WIDTH (KEY_WIDTH)
  ) u_compare_long (
    .key_bytes      (key_bytes_long),
    .key_remaining  (key_remaining),
    .node_bytes     (node_bytes),
    .node_remaining (node_remaining),
    .less           (result_long[0]),
    .greater        (result_long[1]),
    .equal          (result_long[2]),
    .more           (result_long[3])
  );

  assign use_long = header_long && !in_chunk;
  assign {compare_more, compare_equal, compare_greater, compare_less} = use_long ? result_long : result_short;

  always_comb begin
    if (compare_more) begin
      compare_code = COMPARE_MORE;
    end else if (compare_less) begin
      compare_code = COMPARE_LESS;
    end else if (compare_equal) begin
      compare_code = COMPARE_EQUAL;
    end else begin
      compare_code = COMPARE_GREATER;
    end
  end

  // One-cycle trie step: the element stays, the list moves on. Only taken for
  // a checked key, because bytes past the parent's end may be stale. A key
  // goes on to its further chunks only when it lies within its parent, for
  // the same reason, so a chunk compare never reads stale bytes. In CHUNK the
  // checks made in ELEMENT stand.
  logic element_decide;
  logic element_checked;
  logic greater_ok;
  logic more_ok;
  logic to_element;
  logic to_chunk;

  assign element_checked = element_decide && header_type_good && key_fits
                           && !head_uncorrectable && !level_exhausted;
  assign greater_ok      = !head_last && (element_checked || (chunk_capture && held_key_fits && !chunk_uncorrectable));
  assign more_ok         = element_checked || (chunk_capture && !chunk_uncorrectable);

  // Value position in the window
  logic        value_at_base;
  logic        value_at_next;
  logic        value_in_window;
  logic        value_covered;
  logic        value_fast;
  logic        value_inline;
  logic [5:0]  value_select_offset;
  logic [63:0] value_bytes;

  assign value_at_base   = held_value_start[14:5] == {1'b0, window_base};
  assign value_at_next   = held_value_start[14:5] == window_next_row;
  assign value_in_window = value_at_base || (value_at_next && held_value_start[4:0] <= 5'd24);
  assign value_covered   = value_in_window && window_low_valid
                           && (window_high_valid || (value_at_base && held_value_start[4:0] <= 5'd24));
  assign value_fast      = (window_base == cursor[13:5]) && (held_value_offset <= 9'd56)
                           && window_low_valid && (window_high_valid || held_value_offset <= 9'd24);

  always_comb begin
    unique case (held_type)
      TYPE_DOUBLE, TYPE_BOOL, TYPE_INT32, TYPE_INT64: value_inline = 1'b1;
      TYPE_STRING, TYPE_BINARY: value_inline = held_value_length <= 14'd8;
      default: value_inline = 1'b0;
    endcase
  end

  assign value_select_offset = (state == VALUE) ? {held_value_start[5] ^ window_base[0], held_value_start[4:0]}
                                                : held_value_offset[5:0];

  dbmd_window_select #(
    .IN_BYTES     (64),
    .OUT_BYTES    (8),
    .OFFSET_WIDTH (6)
  ) u_value_select (
    .window (window),
    .offset (value_select_offset),
    .bytes  (value_bytes)
  );

  // Window steps of RESOLVE, worked out in ELEMENT. After a long key or a far
  // value the window may sit elsewhere, and the step is then counted here.
  logic       window_at_cursor;
  logic [1:0] resolve_end_step;
  logic [1:0] resolve_value_step;

  assign window_at_cursor   = window_base == cursor[13:5];
  assign resolve_end_step   = window_at_cursor ? held_end_step
                                                : row_step(held_element_end[13:5], window_base, window_next_row[8:0], window_after_row);
  assign resolve_value_step = window_at_cursor ? held_value_step
                                                : row_step(held_value_start[13:5], window_base, window_next_row[8:0], window_after_row);

  // Decisions of RESOLVE
  logic bad_length;
  logic column_wanted;
  logic descend;
  logic document_end;

  assign bad_length    = !held_header_fits || held_value_huge || (held_element_end > {1'b0, level_end});
  assign column_wanted = held_column_wanted;
  assign descend       = held_descend;
  assign document_end  = (depth == 3'd0) && (held_element_end[13:0] == level_end);

  // Extractor
  logic extract_fire;
  logic extract_busy;
  logic row_mask;

  dbmd_extract_column u_extract (
    .clk         (clk),
    .rst_n       (rst_n),
    .row_clear   (start),
    .ncols       (cfg_ncols),
    .row_mask    (row_mask),
    .fire        (extract_fire),
    .fire_column (held_head_column),
    .fire_type   (held_type),
    .fire_length (held_value_length),
    .fire_offset (held_value_start[13:0]),
    .fire_value  (value_bytes),
    .col_we      (col_we),
    .col_index   (col_index),
    .col_data    (col_data),
    .row_null    (row_null),
    .row_code    (row_code),
    .busy        (extract_busy)
  );

  // The element registers load in every ELEMENT cycle, so that their enable
  // does not wait for the compare. The last load before RESOLVE is the one used,
  // and the head fields taken with it stay right, since the head only moves
  // on the way back to ELEMENT.
  assign capture = state == ELEMENT;

  // Walk control
  assign walking   = (state == ELEMENT) || (state == RESOLVE) || (state == CHUNK) || (state == VALUE);
  assign stop_walk = flag_bank_uncorrectable || window_uncorrectable;

  // The next document's first rows and trie nodes are read while the row
  // before it is finished, unless it is not going to be walked. The oldest
  // queued document is that one, since the one being walked left the queue at
  // its start.
  assign prime_allowed = queued_valid && !queued_oversize && !trie_stopped && !flag_trie_error;
  assign prime         = finish && prime_allowed;
  assign window_start  = prime || (start && !primed && !queued_oversize && !trie_stopped);
  assign at_end  = cursor == level_end;

  // The head node is used when ELEMENT compares it, whether the trie then
  // steps or RESOLVE acts on the result. A compare in the cycle that a bank
  // error ends the walk is dropped, so it reports nothing.
  assign head_used = (state == ELEMENT) && !at_end && (window_base == cursor[13:5])
                     && element_ready && head_valid && !level_exhausted;

  always_comb begin
    state_early           = state;
    cursor_next           = cursor;
    depth_next            = depth;
    level_end_next        = level_end;
    level_exhausted_next  = level_exhausted;
    window_move           = 1'b0;
    window_move_base      = window_base;
    window_move_ring      = ring_cursor_row;
    window_move_step      = STEP_SAME;
    fetch_restart         = 1'b0;
    fetch_restart_address = 6'd0;
    pop_early             = 1'b0;
    element_decide        = 1'b0;
    stack_push            = 1'b0;
    extract_fire          = 1'b0;
    chunk_capture         = 1'b0;
    value_done_set        = 1'b0;
    start                 = 1'b0;
    finish                = 1'b0;
    set_bad_type          = 1'b0;
    set_bad_length        = 1'b0;
    set_bad_depth         = 1'b0;
    set_trie_error        = 1'b0;

    unique case (state)
      IDLE: begin
        if (queued_valid && slot_available) begin
          start = 1'b1;
          if (queued_oversize || trie_stopped) begin
            state_early = FINISH;
          end else begin
            fetch_restart = !primed;
            state_early   = ELEMENT;
          end
        end
      end

      // With the list exhausted we still visit every element up to the map's
      // end rather than jump there, since a malformed one must flag the row
      ELEMENT: begin
        if (at_end) begin
          if (depth == 3'd0) begin
            state_early = FINISH;
          end else begin
            depth_next            = depth - 3'd1;
            level_end_next        = stack_top_end;
            level_exhausted_next  = stack_top_exhausted;
            fetch_restart         = 1'b1;
            fetch_restart_address = stack_top_position;
          end
        end else if (window_base != cursor[13:5]) begin
          window_move      = 1'b1;
          window_move_base = cursor[13:5];
          window_move_ring = ring_cursor_row;
          window_move_step = row_step(cursor[13:5], window_base, window_next_row[8:0], window_after_row);
        end else if (element_ready && (head_valid || level_exhausted)) begin
          element_decide = 1'b1;
          state_early    = RESOLVE;
        end
      end

      // The actions do not wait for the checks. A failed check ends the walk
      // and masks the row, so whatever else was done here is never seen.
      RESOLVE: begin
        state_early = ELEMENT;
        unique case (held_compare)
          COMPARE_LESS: begin
            cursor_next      = held_element_end[13:0];
            window_move      = resolve_end_step != STEP_SAME;
            window_move_base = held_element_end[13:5];
            window_move_ring = ring_element_end_row;
            window_move_step = resolve_end_step;
            if (document_end) begin
              state_early = FINISH;
            end
          end
          COMPARE_GREATER: begin
            pop_early = 1'b1;
            if (held_head_last) begin
              level_exhausted_next = 1'b1;
              cursor_next          = held_element_end[13:0];
              window_move          = resolve_end_step != STEP_SAME;
              window_move_base     = held_element_end[13:5];
              window_move_ring     = ring_element_end_row;
              window_move_step     = resolve_end_step;
              if (document_end) begin
                state_early = FINISH;
              end
            end
          end
          // A map value is never inline, so a descent never waits in VALUE and
          // the trie restart below depends on registers alone
          default: begin
            if (descend) begin
              extract_fire          = column_wanted;
              pop_early             = 1'b1;
              stack_push            = 1'b1;
              depth_next            = depth + 3'd1;
              level_end_next        = held_element_end[13:0];
              level_exhausted_next  = 1'b0;
              cursor_next           = held_value_start[13:0];
              fetch_restart         = 1'b1;
              fetch_restart_address = held_head_child;
              window_move           = resolve_value_step != STEP_SAME;
              window_move_base      = held_value_start[13:5];
              window_move_ring      = ring_value_row;
              window_move_step      = resolve_value_step;
            end else if (column_wanted && value_inline && !held_value_done && !value_fast) begin
              state_early = VALUE;
            end else begin
              extract_fire         = column_wanted && !held_value_done;
              pop_early            = 1'b1;
              level_exhausted_next = held_head_last;
              cursor_next          = held_element_end[13:0];
              window_move          = resolve_end_step != STEP_SAME;
              window_move_base     = held_element_end[13:5];
              window_move_ring     = ring_element_end_row;
              window_move_step     = resolve_end_step;
              if (document_end) begin
                state_early = FINISH;
              end
            end
          end
        endcase

        // Checks in order. A last byte too short for any header is a length
        // error, whatever its type code.
        if (!held_pair_fits) begin
          set_bad_length = 1'b1;
        end else if (!held_type_good) begin
          set_bad_type = 1'b1;
        end else if (bad_length) begin
          set_bad_length = 1'b1;
        end else if (held_node_uncorrectable) begin
          set_trie_error = 1'b1;
        end else if (held_compare == COMPARE_EQUAL && descend && depth == 3'd7) begin
          set_bad_depth = 1'b1;
        end
        if (set_bad_length || set_bad_type || set_trie_error || set_bad_depth) begin
          state_early = FINISH;
        end
      end

      // Equal chunks go on to the next one. A greater key steps the list at
      // once, as in ELEMENT, and any other result is acted on by RESOLVE.
      CHUNK: begin
        if (chunk_covered && chunk_valid) begin
          chunk_capture = 1'b1;
          state_early   = RESOLVE;
        end else if (!chunk_in_window) begin
          window_move      = 1'b1;
          window_move_base = chunk_select[13:5];
          window_move_ring = ring_chunk_row;
          window_move_step = row_step(chunk_select[13:5], window_base, window_next_row[8:0], window_after_row);
        end
      end

      VALUE: begin
        if (value_covered) begin
          extract_fire   = 1'b1;
          value_done_set = 1'b1;
          state_early    = RESOLVE;
        end else if (!value_in_window) begin
          window_move      = 1'b1;
          window_move_base = held_value_start[13:5];
          window_move_ring = ring_value_row;
          window_move_step = row_step(held_value_start[13:5], window_base, window_next_row[8:0], window_after_row);
        end
      end

      FINISH: begin
        if (!window_pending && !extract_busy) begin
          finish        = 1'b1;
          fetch_restart = prime_allowed;
          state_early   = IDLE;
        end
      end

      default: begin
        state_early = IDLE;
      end
    endcase
  end

  // Compare outcomes, applied after the case above so that the compare only
  // picks between values worked out from the rest. An uncorrectable bank word
  // ends the walk wherever it is.
  logic stopping;

  assign stopping      = walking && stop_walk;
  assign to_element    = compare_greater && greater_ok;
  assign to_chunk      = compare_more && more_ok;
  assign fetch_pop     = pop_early || to_element;
  assign chunk_advance = to_chunk && chunk_capture;

  always_comb begin
    if (stopping) begin
      state_next = FINISH;
    end else if (to_element) begin
      state_next = ELEMENT;
    end else if (to_chunk) begin
      state_next = CHUNK;
    end else begin
      state_next = state_early;
    end
  end

  assign row_mask = finish && (flag_bad_type || flag_bad_length || flag_bad_depth || flag_oversize
                               || flag_bank_uncorrectable || flag_trie_error);

  // State, and the ring row at which the next document starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      next_start_row <= 9'd0;
    end else begin
      state <= state_next;
      if (start) begin
        next_start_row <= next_start_row + queued_rows;
      end
    end
  end

  always_ff @(posedge clk) begin
    cursor <= cursor_load;
    if (start) begin
      doc_bytes          <= queued_oversize ? 14'd8192 : queued_bytes;
      document_rows      <= queued_rows;
      document_start_row <= next_start_row;
      depth              <= 3'd0;
      level_end          <= queued_bytes;
      level_exhausted    <= cfg_ncols == 6'd0;
    end else begin
      depth              <= depth_next;
      level_end          <= level_end_next;
      level_exhausted    <= level_exhausted_next;
    end
  end

  // Row flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_bad_type           <= 1'b0;
      flag_bad_length         <= 1'b0;
      flag_bad_depth          <= 1'b0;
      flag_oversize           <= 1'b0;
      flag_bank_uncorrectable <= 1'b0;
      flag_trie_error         <= 1'b0;
      flag_corrected          <= 1'b0;
    end else if (start) begin
      flag_bad_type           <= 1'b0;
      flag_bad_length         <= 1'b0;
      flag_bad_depth          <= 1'b0;
      flag_oversize           <= queued_oversize;
      flag_bank_uncorrectable <= primed && (early_uncorrectable || window_uncorrectable);
      flag_trie_error         <= trie_stopped;
      flag_corrected          <= primed && (early_corrected || window_corrected);
    end else if (state != IDLE) begin
      flag_bad_type           <= flag_bad_type || set_bad_type;
      flag_bad_length         <= flag_bad_length || set_bad_length;
      flag_bad_depth          <= flag_bad_depth || set_bad_depth;
      flag_bank_uncorrectable <= flag_bank_uncorrectable || window_uncorrectable;
      flag_trie_error         <= flag_trie_error || set_trie_error;
      flag_corrected          <= flag_corrected || window_corrected;
    end
  end

  // Reads of the next document before its row starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed              <= 1'b0;
      early_corrected     <= 1'b0;
      early_uncorrectable <= 1'b0;
    end else if (prime) begin
      primed              <= 1'b1;
      early_corrected     <= 1'b0;
      early_uncorrectable <= 1'b0;
    end else if (start) begin
      primed <= 1'b0;
    end else begin
      early_corrected     <= early_corrected || window_corrected;
      early_uncorrectable <= early_uncorrectable || window_uncorrectable;
    end
  end

  // Element fields for RESOLVE
  always_ff @(posedge clk) begin
    if (capture) begin
      held_compare            <= level_exhausted ? COMPARE_LESS : compare_code;
      held_type               <= header_type;
      held_type_good          <= header_type_good;
      held_header_fits        <= header_fits;
      held_pair_fits          <= pair_fits;
      held_value_start        <= value_start;
      held_element_end        <= element_end;
      held_value_huge         <= header_value_huge;
      held_value_length       <= header_value_length;
      held_value_offset       <= value_offset;
      held_end_step           <= window_step(end_rows);
      held_value_step         <= window_step({5'd0, value_offset[8:5]});
      held_node_uncorrectable <= head_uncorrectable && !level_exhausted;
      held_key_fits           <= header_type_good && key_fits;
      held_column_wanted      <= head_leaf && ({1'b0, head_column} < cfg_ncols);
      held_descend            <= head_kids && (header_type == TYPE_MAP);
      held_head_last          <= head_last;
      held_head_child         <= head_child;
      held_head_column        <= head_column;
      held_value_done         <= 1'b0;
    end else if (chunk_capture) begin
      held_compare            <= compare_code;
      held_node_uncorrectable <= chunk_uncorrectable;
    end else if (value_done_set) begin
      held_value_done <= 1'b1;
    end
  end

  // Chunk position and remaining lengths, loaded in every ELEMENT cycle
  // like the element registers
  logic [14:0] chunk_first_short;
  logic [14:0] chunk_first_long;

  assign chunk_first_short = {1'b0, cursor} + 15'(KEY_WIDTH);
  assign chunk_first_long  = {1'b0, cursor} + 15'(KEY_WIDTH + 4);

  always_comb begin
    if (capture) begin
      chunk_select_next = header_long ? chunk_first_long : chunk_first_short;
    end else if (chunk_advance) begin
      chunk_select_next = chunk_select + 15'(KEY_WIDTH);
    end else begin
      chunk_select_next = chunk_select;
    end
  end

  always_ff @(posedge clk) begin
    chunk_select <= chunk_select_next;
    if (capture) begin
      chunk_key_remaining  <= 9'(header_key_length) - 9'(KEY_WIDTH);
      chunk_node_remaining <= 9'(head_key_length) - 9'(KEY_WIDTH);
    end else if (chunk_advance) begin
      chunk_key_remaining  <= chunk_key_remaining - 9'(KEY_WIDTH);
      chunk_node_remaining <= chunk_node_remaining - 9'(KEY_WIDTH);
    end
  end

  // Offset of the key select, in its own register so that the select starts
  // straight from a flop and the cursor's fanout stays off the compare path.
  // In CHUNK it holds the chunk position, of which only the low six bits of
  // the distance from the window base are needed. For a base counted in rows
  // they are a bit flip away from the position.
  assign window_parity_next = !window_start && (window_move ? window_move_base[0] : window_base[0]);
  assign chunk_offset_next  = {chunk_select_next[5] ^ window_parity_next, chunk_select_next[4:0]};
  assign chunk_mode_next    = rst_n && (state_next == CHUNK);
  assign cursor_load        = start ? 14'd0 : cursor_next;

  always_ff @(posedge clk) begin
    chunk_mode <= chunk_mode_next;
    key_offset <= chunk_mode_next ? chunk_offset_next : {1'b0, cursor_load[4:0]};
  end

  // Pulses and row fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_start      <= 1'b0;
      row_finish     <= 1'b0;
      trie_error     <= 1'b0;
      trie_corrected <= 1'b0;
    end else begin
      row_start      <= start;
      row_finish     <= finish;
      trie_error     <= set_trie_error;
      trie_corrected <= ((head_used && head_corrected) || (chunk_capture && chunk_corrected)) && !stop_walk;
    end
  end

  assign row_flags = {1'b0, flag_corrected, flag_trie_error, flag_bank_uncorrectable,
                      flag_oversize, flag_bad_depth, flag_bad_length, flag_bad_type};
  assign row_bytes  = doc_bytes;
  assign busy       = state != IDLE;
  assign queued_pop = start;
  assign cursor_row = cursor[13:5];

endmodule
