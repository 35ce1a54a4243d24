// Dublino-BMD decoder cluster: dispatcher, eight decoder lanes, row
// collector, APB registers, memory BIST, and the clock, reset and test control
module dbmd_cluster
  import dbmd_cluster_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [255:0] s_axis_doc_tdata,
  input  logic [31:0]  s_axis_doc_tkeep,
  input  logic         s_axis_doc_tlast,
  input  logic         s_axis_doc_tvalid,
  output logic         s_axis_doc_tready,

  output logic [255:0] m_axis_row_tdata,
  output logic         m_axis_row_tuser,
  output logic         m_axis_row_tlast,
  output logic         m_axis_row_tvalid,
  input  logic         m_axis_row_tready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // Relay stages per lane, set by the floorplan. The broadcast runs down a
  // trunk of three stages (the hub, the spine under lane 4 and the spine
  // under lane 6), and each lane takes it from one of them through a tail of
  // its own. Row ports are relayed by distance (for the spine lanes the last
  // stage is the landing of their merged transfers), and requests are padded
  // so that every lane has the same round trip.
  function automatic int trunk_stages(input int lane);
    case (lane)
      3, 5:    return 2;
      6, 7:    return 3;
      default: return 1;
    endcase
  endfunction

  function automatic int tail_stages(input int lane);
    case (lane)
      2, 7:    return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int row_stages(input int lane);
    case (lane)
      2, 3, 5: return 2;
      6, 7:    return 3;
      default: return 1;
    endcase
  endfunction

  // The collector spaces its requests by row length alone, which holds only
  // while the round trip is the same for every lane
  localparam int ROW_ROUND_TRIP = 6;

  function automatic int request_stages(input int lane);
    return ROW_ROUND_TRIP - row_stages(lane);
  endfunction

  // Reset and BIST reach every lane with the latency of the deepest broadcast,
  // through a trunk of the same shape and padded tails
  function automatic int deepest_broadcast();
    int deepest;
    deepest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (trunk_stages(lane) + tail_stages(lane) > deepest) begin
        deepest = trunk_stages(lane) + tail_stages(lane);
      end
    end
    return deepest;
  endfunction

  localparam int CONTROL_STAGES = deepest_broadcast();

  function automatic int control_tail_stages(input int lane);
    return CONTROL_STAGES - trunk_stages(lane);
  endfunction

  // Selects carried by a trunk stage: those of the lanes fed from it or from
  // a later stage, in lane order
  function automatic int trunk_lanes(input int stage);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (trunk_stages(lane) >= stage) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int trunk_slot(input int stage, input int lane);
    int slot;
    slot = 0;
    for (int other = 0; other < lane; other++) begin
      if (trunk_stages(other) >= stage) begin
        slot++;
      end
    end
    return slot;
  endfunction

  // Lanes reached through the spine. Their row transfers are merged in the
  // spine under lane 4 and climb to the hub as one bundle, in slots taken in
  // lane order.
  localparam int SPINE_COUNT = trunk_lanes(2);

  function automatic logic [LANES-1:0] spine_lanes();
    logic [LANES-1:0] lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = trunk_stages(lane) >= 2;
    end
    return lanes;
  endfunction

  localparam logic [LANES-1:0] SPINE_LANES = spine_lanes();

  function automatic int spine_slot(input int lane);
    return trunk_slot(2, lane);
  endfunction

  // The collector reserves buffer room for a whole row when it sends the
  // request, and the row's first beat leaves ROW_ROUND_TRIP + 6 + T cycles
  // later (T transfers a row). For 16-column rows (10 transfers, 5 beats) to
  // be requested back to back, the buffer and the output register must hold
  // the unsent beats of the rows requested in that time and one row more.
  function automatic int row_buffer_depth();
    int transfers;
    int beats;
    int first_out;
    int held;
    transfers = 10;
    beats = 5;
    first_out = ROW_ROUND_TRIP + 6 + transfers;
    held = beats;
    for (int ago = transfers; ago < first_out + beats; ago += transfers) begin
      if (ago <= first_out) begin
        held += beats;
      end else begin
        held += first_out + beats - ago;
      end
    end
    return held - 1;
  endfunction

  // The lane registers its reset once more at its port
  localparam int RESET_HOLD = CONTROL_STAGES + 1 + 8;

  // A BIST compare comes back CONTROL_STAGES + 3 + row_stages cycles after
  // the controller sends its operation (port register, macro read and the
  // sticky fail bit in the lane), inside the controller's 32-cycle drain
  localparam int BIST_DRAIN_CYCLES = 32;

  for (genvar l = 0; l < LANES; l++) begin : g_bist_check
    if (CONTROL_STAGES + 3 + row_stages(l) > BIST_DRAIN_CYCLES) begin : g_too_deep
      $error("BIST results of lane %0d return after the controller's drain", l);
    end
  end

  // Lane interfaces
  typedef struct packed {
    logic         valid;
    logic [255:0] data;
    logic         last;
    logic [5:0]   bytes;
    logic [1:0]   inject;
    logic         trie_we;
    logic [5:0]   trie_addr;
    logic [5:0]   ncols;
  } broadcast_t;

  typedef struct packed {
    logic       select;
    broadcast_t beat;
  } lane_broadcast_t;

  typedef struct packed {
    logic       rst_n;
    logic       bist_mode;
    logic       bist_valid;
    logic       bist_we;
    logic [7:0] bist_addr;
    logic       bist_data;
    logic       bist_clear;
  } lane_control_t;

  typedef struct packed {
    logic         valid;
    logic         last;
    logic [127:0] data;
  } row_transfer_t;

  typedef struct packed {
    logic       row_done;
    logic       credit;
    logic       idle;
    logic       ecc_corrected;
    logic       ecc_uncorrectable;
    logic       trie_error;
    logic [8:0] bist_fail;
  } lane_status_t;

  typedef struct packed {
    row_transfer_t row;
    lane_status_t  status;
  } lane_report_t;

  // Test control and group clock gates. The group gates take their enable
  // straight from a flop on the ungated clock and their test enable is tied
  // low, so no constant reaches a gate in any mode.
  logic       scan_enable;
  logic [3:0] gate_enable;
  logic [3:0] group_clk;
  logic       core_clk;
  logic       apb_clk;

  dbmd_test_control u_test_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_enable (scan_enable),
    .gate_enable (gate_enable)
  );

  dbmd_clock_gate u_clock_gate0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[0])
  );

  dbmd_clock_gate u_clock_gate1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[1])
  );

  dbmd_clock_gate u_clock_gate2 (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[2])
  );

  dbmd_clock_gate u_clock_gate3 (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[3])
  );

  assign core_clk = group_clk[0];

  // APB flops join group 0 in test mode
  dbmd_clock_mux u_apb_clock_mux (
    .clk_func    (pclk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (apb_clk)
  );

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  dbmd_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  dbmd_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // APB registers and the core side of the crossings
  logic           command_req;
  query_command_t command;
  logic           command_ack;
  logic           control_req;
  logic [1:0]     control;
  logic           control_ack;
  logic           inject_req;
  logic [1:0]     inject;
  logic           inject_ack;
  logic           status_req;
  core_status_t   status;
  logic           status_ack;

  dbmd_apb_registers #(
    .KEY_WIDTH (LANE_KEY_WIDTH)
  ) u_apb_registers (
    .clk         (apb_clk),
    .rst_n       (apb_rst_n),
    .test_mode   (test_mode),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .core_rst_n  (core_rst_n),
    .mbist_mode  (mbist_mode),
    .command_req (command_req),
    .command     (command),
    .command_ack (command_ack),
    .control_req (control_req),
    .control     (control),
    .control_ack (control_ack),
    .inject_req  (inject_req),
    .inject      (inject),
    .inject_ack  (inject_ack),
    .status_req  (status_req),
    .status      (status),
    .status_ack  (status_ack)
  );

  // Lane-side signals at the hub, after the relays
  logic [7:0]   lane_row_valid;
  logic [7:0]   lane_row_last;
  logic [127:0] lane_row_data [8];
  logic [7:0]   lane_row_done;
  logic [7:0]   lane_credit;
  logic [7:0]   lane_idle;
  logic [7:0]   lane_ecc_corrected;
  logic [7:0]   lane_ecc_uncorrectable;
  logic [7:0]   lane_trie_error;
  logic [71:0]  lane_bist_fail;
  logic [7:0]   row_req;

  row_transfer_t spine_landed;

  logic         stop;
  logic         trie_write;
  logic [255:0] trie_word;
  logic [5:0]   trie_address;
  logic [5:0]   ncols;
  logic [7:0]   epoch;
  logic [1:0]   inject_armed;
  logic         inject_taken;
  logic         dispatch_quiet;
  logic         in_document;
  logic         collector_empty;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic         bist_done_event;
  logic [71:0]  bist_results;

  logic [$clog2(ORDER_DEPTH):0] order_count;
  logic                         order_push;
  logic [2:0]                   order_lane;
  logic                         order_pop;
  logic                         order_head_valid;
  logic [2:0]                   order_head_lane;

  dbmd_core_control u_core_control (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .command_req            (command_req),
    .command                (command),
    .command_ack            (command_ack),
    .control_req            (control_req),
    .control                (control),
    .control_ack            (control_ack),
    .inject_req             (inject_req),
    .inject                 (inject),
    .inject_ack             (inject_ack),
    .status_req             (status_req),
    .status                 (status),
    .status_ack             (status_ack),
    .stop                   (stop),
    .trie_write             (trie_write),
    .trie_word              (trie_word),
    .trie_address           (trie_address),
    .ncols                  (ncols),
    .epoch                  (epoch),
    .inject_armed           (inject_armed),
    .inject_taken           (inject_taken),
    .dispatch_quiet         (dispatch_quiet),
    .in_document            (in_document),
    .order_empty            (order_count == '0),
    .collector_empty        (collector_empty),
    .lane_idle              (lane_idle),
    .lane_credit            (lane_credit),
    .lane_ecc_corrected     (lane_ecc_corrected),
    .lane_ecc_uncorrectable (lane_ecc_uncorrectable),
    .lane_trie_error        (lane_trie_error),
    .bist_start             (bist_start),
    .bist_busy              (bist_busy),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .bist_done_event        (bist_done_event),
    .bist_results           (bist_results)
  );

  // Dispatcher and broadcast register
  logic         doc_valid;
  logic [7:0]   doc_sel;
  logic [255:0] doc_data;
  logic         doc_last;
  logic [5:0]   doc_bytes;
  logic [1:0]   doc_inject;
  logic         cfg_trie_we;
  logic [5:0]   cfg_trie_addr;
  logic [5:0]   cfg_ncols;
  logic         bist_mode_level;

  dbmd_dispatcher #(
    .RESET_HOLD  (RESET_HOLD),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_dispatcher (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .s_axis_doc_tdata  (s_axis_doc_tdata),
    .s_axis_doc_tkeep  (s_axis_doc_tkeep),
    .s_axis_doc_tlast  (s_axis_doc_tlast),
    .s_axis_doc_tvalid (s_axis_doc_tvalid),
    .s_axis_doc_tready (s_axis_doc_tready),
    .mbist_mode        (mbist_mode),
    .bist_mode         (bist_mode_level),
    .stop              (stop),
    .credit_return     (lane_credit),
    .row_done          (lane_row_done),
    .order_count       (order_count),
    .order_push        (order_push),
    .order_lane        (order_lane),
    .inject_armed      (inject_armed),
    .inject_taken      (inject_taken),
    .trie_write        (trie_write),
    .trie_word         (trie_word),
    .trie_address      (trie_address),
    .ncols             (ncols),
    .in_document       (in_document),
    .quiet             (dispatch_quiet),
    .doc_valid         (doc_valid),
    .doc_sel           (doc_sel),
    .doc_data          (doc_data),
    .doc_last          (doc_last),
    .doc_bytes         (doc_bytes),
    .doc_inject        (doc_inject),
    .cfg_trie_we       (cfg_trie_we),
    .cfg_trie_addr     (cfg_trie_addr),
    .cfg_ncols         (cfg_ncols)
  );

  dbmd_order_fifo #(
    .DEPTH (ORDER_DEPTH)
  ) u_order_fifo (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .push       (order_push),
    .push_lane  (order_lane),
    .pop        (order_pop),
    .head_valid (order_head_valid),
    .head_lane  (order_head_lane),
    .count      (order_count)
  );

  dbmd_collector #(
    .BUFFER_DEPTH (row_buffer_depth()),
    .SPINE_LANES  (SPINE_LANES)
  ) u_collector (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .head_valid        (order_head_valid),
    .head_lane         (order_head_lane),
    .pop               (order_pop),
    .row_done          (lane_row_done),
    .row_req           (row_req),
    .row_valid         (lane_row_valid),
    .row_last          (lane_row_last),
    .row_data          (lane_row_data),
    .spine_valid       (spine_landed.valid),
    .spine_last        (spine_landed.last),
    .spine_data        (spine_landed.data),
    .ncols             (ncols),
    .epoch             (epoch),
    .empty             (collector_empty),
    .m_axis_row_tdata  (m_axis_row_tdata),
    .m_axis_row_tuser  (m_axis_row_tuser),
    .m_axis_row_tlast  (m_axis_row_tlast),
    .m_axis_row_tvalid (m_axis_row_tvalid),
    .m_axis_row_tready (m_axis_row_tready)
  );

  // Memory BIST
  logic       bist_mode_seen;
  logic       bist_valid;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_clear;

  dbmd_sync u_bist_mode_sync (
    .clk (core_clk),
    .d   (mbist_mode),
    .q   (bist_mode_seen)
  );

  dbmd_bist_controller #(
    .DRAIN_CYCLES (BIST_DRAIN_CYCLES)
  ) u_bist_controller (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .mode       (bist_mode_seen),
    .start      (bist_start),
    .fail_bits  (lane_bist_fail),
    .bist_mode  (bist_mode_level),
    .bist_valid (bist_valid),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .done_event (bist_done_event),
    .results    (bist_results)
  );

  assign mbist_done = bist_done;
  assign mbist_fail = bist_fail;

  // Relays to and from the lanes
  localparam int BROADCAST_BITS = $bits(broadcast_t);
  localparam int LANE_BROADCAST_BITS = $bits(lane_broadcast_t);
  localparam int CONTROL_BITS = $bits(lane_control_t);
  localparam int REPORT_BITS = $bits(lane_report_t);
  localparam int TRANSFER_BITS = $bits(row_transfer_t);
  localparam int STATUS_BITS = $bits(lane_status_t);

  broadcast_t                    broadcast;
  broadcast_t                    hub_beat;
  broadcast_t                    spine_beat;
  broadcast_t                    far_beat;
  logic [trunk_lanes(1)-1:0]     hub_select;
  logic [trunk_lanes(2)-1:0]     spine_select_in;
  logic [trunk_lanes(2)-1:0]     spine_select;
  logic [trunk_lanes(3)-1:0]     far_select_in;
  logic [trunk_lanes(3)-1:0]     far_select;
  lane_broadcast_t               tail_in [LANES];
  lane_broadcast_t               lane_doc [LANES];

  lane_control_t                 control_bus;
  lane_control_t                 control_hub;
  lane_control_t                 control_spine;
  lane_control_t                 control_far;
  lane_control_t                 control_tail_in [LANES];
  lane_control_t                 lane_control [LANES];

  lane_report_t                  lane_report [LANES];
  row_transfer_t                 hub_row [LANES];
  lane_status_t                  hub_status [LANES];
  row_transfer_t                 spine_row [SPINE_COUNT];
  row_transfer_t                 spine_merged;
  logic [7:0]                    lane_row_req;

  assign broadcast = '{valid: doc_valid, data: doc_data, last: doc_last, bytes: doc_bytes, inject: doc_inject,
                       trie_we: cfg_trie_we, trie_addr: cfg_trie_addr, ncols: cfg_ncols};

  assign control_bus = '{rst_n: core_rst_n, bist_mode: bist_mode_level, bist_valid: bist_valid, bist_we: bist_we,
                         bist_addr: bist_addr, bist_data: bist_data, bist_clear: bist_clear};

  // Broadcast trunk
  dbmd_relay #(
    .WIDTH  (trunk_lanes(1) + BROADCAST_BITS),
    .STAGES (1)
  ) u_relay_doc_hub (
    .clk (core_clk),
    .d   ({doc_sel, broadcast}),
    .q   ({hub_select, hub_beat})
  );

  dbmd_relay #(
    .WIDTH  (trunk_lanes(2) + BROADCAST_BITS),
    .STAGES (1)
  ) u_relay_doc_spine (
    .clk (core_clk),
    .d   ({spine_select_in, hub_beat}),
    .q   ({spine_select, spine_beat})
  );

  dbmd_relay #(
    .WIDTH  (trunk_lanes(3) + BROADCAST_BITS),
    .STAGES (1)
  ) u_relay_doc_far (
    .clk (core_clk),
    .d   ({far_select_in, spine_beat}),
    .q   ({far_select, far_beat})
  );

  // Control trunk
  dbmd_relay #(
    .WIDTH  (CONTROL_BITS),
    .STAGES (1)
  ) u_relay_control_hub (
    .clk (core_clk),
    .d   (control_bus),
    .q   (control_hub)
  );

  dbmd_relay #(
    .WIDTH  (CONTROL_BITS),
    .STAGES (1)
  ) u_relay_control_spine (
    .clk (core_clk),
    .d   (control_hub),
    .q   (control_spine)
  );

  dbmd_relay #(
    .WIDTH  (CONTROL_BITS),
    .STAGES (1)
  ) u_relay_control_far (
    .clk (core_clk),
    .d   (control_spine),
    .q   (control_far)
  );

  // Each lane's place on the trunks
  for (genvar l = 0; l < LANES; l++) begin : g_tap
    if (trunk_stages(l) == 1) begin : g_hub
      assign tail_in[l] = '{select: hub_select[l], beat: hub_beat};
      assign control_tail_in[l] = control_hub;
    end else if (trunk_stages(l) == 2) begin : g_spine
      assign tail_in[l] = '{select: spine_select[trunk_slot(2, l)], beat: spine_beat};
      assign control_tail_in[l] = control_spine;
    end else begin : g_far
      assign tail_in[l] = '{select: far_select[trunk_slot(3, l)], beat: far_beat};
      assign control_tail_in[l] = control_far;
    end

    if (trunk_stages(l) >= 2) begin : g_past_hub
      assign spine_select_in[trunk_slot(2, l)] = hub_select[l];
    end

    if (trunk_stages(l) >= 3) begin : g_past_spine
      assign far_select_in[trunk_slot(3, l)] = spine_select[trunk_slot(2, l)];
    end
  end

  // Lane 0
  dbmd_relay #(
    .WIDTH  (LANE_BROADCAST_BITS),
    .STAGES (tail_stages(0))
  ) u_relay_lane0_doc (
    .clk (core_clk),
    .d   (tail_in[0]),
    .q   (lane_doc[0])
  );

  dbmd_relay #(
    .WIDTH  (CONTROL_BITS),
    .STAGES (control_tail_stages(0))
  ) u_relay_lane0_control (
    .clk (core_clk),
    .d   (control_tail_in[0]),
    .q   (lane_control[0])
  );

  dbmd_relay #(
    .WIDTH  (REPORT_BITS),
    .STAGES (row_stages(0))
  ) u_relay_lane0_row (
    .clk (core_clk),
    .d   (lane_report[0]),
    .q   ({hub_row[0], hub_status[0]})
  );

  dbmd_relay #(
    .WIDTH  (1),
    .STAGES (request_stages(0))
  ) u_relay_lane0_request (
    .clk (core_clk),
    .d   (row_req[0]),
    .q   (lane_row_req[0])
  );

  // Lane 1
  dbmd_relay #(
    .WIDTH  (LANE_BROADCAST_BITS),
    .STAGES (tail_stages(1))
  ) u_relay_lane1_doc (
    .clk (core_clk),
    .d   (tail_in[1]),
    .q   (lane_doc[1])
  );

  dbmd_relay #(
    .WIDTH  (CONTROL_BITS),
    .STAGES (control_tail_stages(1))
  ) u_relay_lane1_control (
    .clk (core_clk),
    .d   (control_tail_in[1]),
    .q   (lane_control[1])
  );

  dbmd_relay #(
    .WIDTH  (REPORT_BITS),
    .STAGES (row_stages(1))
  ) u_relay_lane1_row (
    .clk (core_clk),
    .d   (lane_report[1]),
    .q   ({hub_row[1], hub_status[1]})
  );

  dbmd_relay #(
    .WIDTH  (1),
    .STAGES (request_stages(1))
  ) u_relay_lane1_request (
    .clk (core_clk),
    .d   (row_req[1]),
    .q   (lane_row_req[1])
  );

  // Lane 2
  dbmd_relay #(
    .WIDTH  (LANE_BROADCAST_BITS),
    .STAGES (tail_stages(2))
  ) u_relay_lane2_doc (
    .clk (core_clk),
    .d   (tail_in[2]),
    .q   (lane_doc[2])
  );

  dbmd_relay #(
    .WIDTH  (CONTROL_BITS),
    .STAGES (control_tail_stages(2))
  ) u_relay_lane2_control (
    .clk (core_clk),
    .d   (control_tail_in[2]),
    .q   (lane_control[2])
  );

  dbmd_relay #(
    .WIDTH  (REPORT_BITS),
    .STAGES (row_stages(2))
  ) u_relay_lane2_row (
    .clk (core_clk),
    .d   (lane_report[2]),
    .q   ({hub_row[2], hub_status[2]})
  );

  dbmd_relay #(
    .WIDTH  (1),
    .STAGES (request_stages(2))
  ) u_relay_lane2_request (
    .clk (core_clk),
    .d   (row_req[2]),
    .q   (lane_row_req[2])
  );

  // Lane 3
  dbmd_relay #(
    .WIDTH  (LANE_BROADCAST_BITS),
    .STAGES (tail_stages(3))
  ) u_relay_lane3_doc (
    .clk (core_clk),
    .d   (tail_in[3]),
    .q   (lane_doc[3])
  );

  dbmd_relay #(
    .WIDTH  (CONTROL_BITS),
    .STAGES (control_tail_stages(3))
  ) u_relay_lane3_control (
    .clk (core_clk),
    .d   (control_tail_in[3]),
    .q   (lane_control[3])
  );

  dbmd_relay #(
    .WIDTH  (TRANSFER_BITS),
    .STAGES (row_stages(3) - 1)
  ) u_relay_lane3_row (
    .clk (core_clk),
    .d   (lane_report[3].row),
    .q   (spine_row[spine_slot(3)])
  );

  dbmd_relay #(
    .WIDTH  (STATUS_BITS),
    .STAGES (row_stages(3))
  ) u_relay_lane3_status (
    .clk (core_clk),
    .d   (lane_report[3].status),
    .q   (hub_status[3])
  );

  dbmd_relay #(
    .WIDTH  (1),
    .STAGES (request_stages(3))
  ) u_relay_lane3_request (
    .clk (core_clk),
    .d   (row_req[3]),
    .q   (lane_row_req[3])
  );

  // Lane 4
  dbmd_relay #(
    .WIDTH  (LANE_BROADCAST_BITS),
    .STAGES (tail_stages(4))
  ) u_relay_lane4_doc (
    .clk (core_clk),
    .d   (tail_in[4]),
    .q   (lane_doc[4])
  );

  dbmd_relay #(
    .WIDTH  (CONTROL_BITS),
    .STAGES (control_tail_stages(4))
  ) u_relay_lane4_control (
    .clk (core_clk),
    .d   (control_tail_in[4]),
    .q   (lane_control[4])
  );

  dbmd_relay #(
    .WIDTH  (REPORT_BITS),
    .STAGES (row_stages(4))
  ) u_relay_lane4_row (
    .clk (core_clk),
    .d   (lane_report[4]),
    .q   ({hub_row[4], hub_status[4]})
  );

  dbmd_relay #(
    .WIDTH  (1),
    .STAGES (request_stages(4))
  ) u_relay_lane4_request (
    .clk (core_clk),
    .d   (row_req[4]),
    .q   (lane_row_req[4])
  );

  // Lane 5
  dbmd_relay #(
    .WIDTH  (LANE_BROADCAST_BITS),
    .STAGES (tail_stages(5))
  ) u_relay_lane5_doc (
    .clk (core_clk),
    .d   (tail_in[5]),
    .q   (lane_doc[5])
  );

  dbmd_relay #(
    .WIDTH  (CONTROL_BITS),
    .STAGES (control_tail_stages(5))
  ) u_relay_lane5_control (
    .clk (core_clk),
    .d   (control_tail_in[5]),
    .q   (lane_control[5])
  );

  dbmd_relay #(
    .WIDTH  (TRANSFER_BITS),
    .STAGES (row_stages(5) - 1)
  ) u_relay_lane5_row (
    .clk (core_clk),
    .d   (lane_report[5].row),
    .q   (spine_row[spine_slot(5)])
  );

  dbmd_relay #(
    .WIDTH  (STATUS_BITS),
    .STAGES (row_stages(5))
  ) u_relay_lane5_status (
    .clk (core_clk),
    .d   (lane_report[5].status),
    .q   (hub_status[5])
  );

  dbmd_relay #(
    .WIDTH  (1),
    .STAGES (request_stages(5))
  ) u_relay_lane5_request (
    .clk (core_clk),
    .d   (row_req[5]),
    .q   (lane_row_req[5])
  );

  // Lane 6
  dbmd_relay #(
    .WIDTH  (LANE_BROADCAST_BITS),
    .STAGES (tail_stages(6))
  ) u_relay_lane6_doc (
    .clk (core_clk),
    .d   (tail_in[6]),
    .q   (lane_doc[6])
  );

  dbmd_relay #(
    .WIDTH  (CONTROL_BITS),
    .STAGES (control_tail_stages(6))
  ) u_relay_lane6_control (
    .clk (core_clk),
    .d   (control_tail_in[6]),
    .q   (lane_control[6])
  );

  dbmd_relay #(
    .WIDTH  (TRANSFER_BITS),
    .STAGES (row_stages(6) - 1)
  ) u_relay_lane6_row (
    .clk (core_clk),
    .d   (lane_report[6].row),
    .q   (spine_row[spine_slot(6)])
  );

  dbmd_relay #(
    .WIDTH  (STATUS_BITS),
    .STAGES (row_stages(6))
  ) u_relay_lane6_status (
    .clk (core_clk),
    .d   (lane_report[6].status),
    .q   (hub_status[6])
  );

  dbmd_relay #(
    .WIDTH  (1),
    .STAGES (request_stages(6))
  ) u_relay_lane6_request (
    .clk (core_clk),
    .d   (row_req[6]),
    .q   (lane_row_req[6])
  );

  // Lane 7
  dbmd_relay #(
    .WIDTH  (LANE_BROADCAST_BITS),
    .STAGES (tail_stages(7))
  ) u_relay_lane7_doc (
    .clk (core_clk),
    .d   (tail_in[7]),
    .q   (lane_doc[7])
  );

  dbmd_relay #(
    .WIDTH  (CONTROL_BITS),
    .STAGES (control_tail_stages(7))
  ) u_relay_lane7_control (
    .clk (core_clk),
    .d   (control_tail_in[7]),
    .q   (lane_control[7])
  );

  dbmd_relay #(
    .WIDTH  (TRANSFER_BITS),
    .STAGES (row_stages(7) - 1)
  ) u_relay_lane7_row (
    .clk (core_clk),
    .d   (lane_report[7].row),
    .q   (spine_row[spine_slot(7)])
  );

  dbmd_relay #(
    .WIDTH  (STATUS_BITS),
    .STAGES (row_stages(7))
  ) u_relay_lane7_status (
    .clk (core_clk),
    .d   (lane_report[7].status),
    .q   (hub_status[7])
  );

  dbmd_relay #(
    .WIDTH  (1),
    .STAGES (request_stages(7))
  ) u_relay_lane7_request (
    .clk (core_clk),
    .d   (row_req[7]),
    .q   (lane_row_req[7])
  );

  // Spine row merge under lane 4. The collector asks one lane at a time,
  // spaced by the row length, and every lane has the same round trip, so at
  // most one spine lane sends in a cycle and the transfers can be ORed.
  logic [SPINE_COUNT-1:0] spine_sending;

  always_comb begin
    spine_merged = '0;
    for (int s = 0; s < SPINE_COUNT; s++) begin
      spine_sending[s] = spine_row[s].valid;
      spine_merged.valid = spine_merged.valid | spine_row[s].valid;
      spine_merged.last = spine_merged.last | (spine_row[s].last & spine_row[s].valid);
      spine_merged.data = spine_merged.data | (spine_row[s].data & {128{spine_row[s].valid}});
    end
  end

  // At most one spine lane sending, in the functional modes. The check also
  // waits for the reset port, since at power-up the synchronized reset and the
  // relays hold random values until the first clock edge with the reset port
  // low. In test modes the lanes' row registers hold scan data.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && rst_n && !test_mode) begin
      assert ((spine_sending & (spine_sending - 1'b1)) == '0);
    end
  end

  dbmd_relay #(
    .WIDTH  (TRANSFER_BITS),
    .STAGES (1)
  ) u_relay_spine_row (
    .clk (core_clk),
    .d   (spine_merged),
    .q   (spine_landed)
  );

  // Lane reports at the hub. Rows of the spine lanes reach the collector on
  // its shared port.
  for (genvar l = 0; l < LANES; l++) begin : g_report
    if (SPINE_LANES[l]) begin : g_spine
      assign hub_row[l] = '0;
    end

    assign lane_row_valid[l] = hub_row[l].valid;
    assign lane_row_last[l] = hub_row[l].last;
    assign lane_row_data[l] = hub_row[l].data;
    assign lane_row_done[l] = hub_status[l].row_done;
    assign lane_credit[l] = hub_status[l].credit;
    assign lane_idle[l] = hub_status[l].idle;
    assign lane_ecc_corrected[l] = hub_status[l].ecc_corrected;
    assign lane_ecc_uncorrectable[l] = hub_status[l].ecc_uncorrectable;
    assign lane_trie_error[l] = hub_status[l].trie_error;
    assign lane_bist_fail[9*l +: 9] = hub_status[l].bist_fail;
  end

  // Lanes. Chain k of group g runs from scan_in[8g+k] through lane 2g and
  // then lane 2g+1 to scan_out[8g+k].
  logic [7:0] lane_scan_out [8];

  dbmd_lane u_lane0 (
    .clk             (group_clk[0]),
    .rst_n           (lane_control[0].rst_n),
    .doc_valid       (lane_doc[0].beat.valid),
    .doc_sel         (lane_doc[0].select),
    .doc_data        (lane_doc[0].beat.data),
    .doc_last        (lane_doc[0].beat.last),
    .doc_bytes       (lane_doc[0].beat.bytes),
    .doc_inject      (lane_doc[0].beat.inject),
    .doc_credit      (lane_report[0].status.credit),
    .cfg_trie_we     (lane_doc[0].beat.trie_we),
    .cfg_trie_addr   (lane_doc[0].beat.trie_addr),
    .cfg_ncols       (lane_doc[0].beat.ncols),
    .row_done        (lane_report[0].status.row_done),
    .row_req         (lane_row_req[0]),
    .row_valid       (lane_report[0].row.valid),
    .row_data        (lane_report[0].row.data),
    .row_last        (lane_report[0].row.last),
    .stat_idle       (lane_report[0].status.idle),
    .stat_ecc_corr   (lane_report[0].status.ecc_corrected),
    .stat_ecc_uncorr (lane_report[0].status.ecc_uncorrectable),
    .stat_trie_err   (lane_report[0].status.trie_error),
    .bist_mode       (lane_control[0].bist_mode),
    .bist_valid      (lane_control[0].bist_valid),
    .bist_we         (lane_control[0].bist_we),
    .bist_addr       (lane_control[0].bist_addr),
    .bist_data       (lane_control[0].bist_data),
    .bist_clear      (lane_control[0].bist_clear),
    .bist_fail       (lane_report[0].status.bist_fail),
    .test_mode       (test_mode),
    .scan_en         (scan_enable),
    .scan_in         (scan_in[7:0]),
    .scan_out        (lane_scan_out[0])
  );

  dbmd_lane u_lane1 (
    .clk             (group_clk[0]),
    .rst_n           (lane_control[1].rst_n),
    .doc_valid       (lane_doc[1].beat.valid),
    .doc_sel         (lane_doc[1].select),
    .doc_data        (lane_doc[1].beat.data),
    .doc_last        (lane_doc[1].beat.last),
    .doc_bytes       (lane_doc[1].beat.bytes),
    .doc_inject      (lane_doc[1].beat.inject),
    .doc_credit      (lane_report[1].status.credit),
    .cfg_trie_we     (lane_doc[1].beat.trie_we),
    .cfg_trie_addr   (lane_doc[1].beat.trie_addr),
    .cfg_ncols       (lane_doc[1].beat.ncols),
    .row_done        (lane_report[1].status.row_done),
    .row_req         (lane_row_req[1]),
    .row_valid       (lane_report[1].row.valid),
    .row_data        (lane_report[1].row.data),
    .row_last        (lane_report[1].row.last),
    .stat_idle       (lane_report[1].status.idle),
    .stat_ecc_corr   (lane_report[1].status.ecc_corrected),
    .stat_ecc_uncorr (lane_report[1].status.ecc_uncorrectable),
    .stat_trie_err   (lane_report[1].status.trie_error),
    .bist_mode       (lane_control[1].bist_mode),
    .bist_valid      (lane_control[1].bist_valid),
    .bist_we         (lane_control[1].bist_we),
    .bist_addr       (lane_control[1].bist_addr),
    .bist_data       (lane_control[1].bist_data),
    .bist_clear      (lane_control[1].bist_clear),
    .bist_fail       (lane_report[1].status.bist_fail),
    .test_mode       (test_mode),
    .scan_en         (scan_enable),
    .scan_in         (lane_scan_out[0]),
    .scan_out        (lane_scan_out[1])
  );

  dbmd_lane u_lane2 (
    .clk             (group_clk[1]),
    .rst_n           (lane_control[2].rst_n),
    .doc_valid       (lane_doc[2].beat.valid),
    .doc_sel         (lane_doc[2].select),
    .doc_data        (lane_doc[2].beat.data),
    .doc_last        (lane_doc[2].beat.last),
    .doc_bytes       (lane_doc[2].beat.bytes),
    .doc_inject      (lane_doc[2].beat.inject),
    .doc_credit      (lane_report[2].status.credit),
    .cfg_trie_we     (lane_doc[2].beat.trie_we),
    .cfg_trie_addr   (lane_doc[2].beat.trie_addr),
    .cfg_ncols       (lane_doc[2].beat.ncols),
    .row_done        (lane_report[2].status.row_done),
    .row_req         (lane_row_req[2]),
    .row_valid       (lane_report[2].row.valid),
    .row_data        (lane_report[2].row.data),
    .row_last        (lane_report[2].row.last),
    .stat_idle       (lane_report[2].status.idle),
    .stat_ecc_corr   (lane_report[2].status.ecc_corrected),
    .stat_ecc_uncorr (lane_report[2].status.ecc_uncorrectable),
    .stat_trie_err   (lane_report[2].status.trie_error),
    .bist_mode       (lane_control[2].bist_mode),
    .bist_valid      (lane_control[2].bist_valid),
    .bist_we         (lane_control[2].bist_we),
    .bist_addr       (lane_control[2].bist_addr),
    .bist_data       (lane_control[2].bist_data),
    .bist_clear      (lane_control[2].bist_clear),
    .bist_fail       (lane_report[2].status.bist_fail),
    .test_mode       (test_mode),
    .scan_en         (scan_enable),
    .scan_in         (scan_in[15:8]),
    .scan_out        (lane_scan_out[2])
  );

  dbmd_lane u_lane3 (
    .clk             (group_clk[1]),
    .rst_n           (lane_control[3].rst_n),
    .doc_valid       (lane_doc[3].beat.valid),
    .doc_sel         (lane_doc[3].select),
    .doc_data        (lane_doc[3].beat.data),
    .doc_last        (lane_doc[3].beat.last),
    .doc_bytes       (lane_doc[3].beat.bytes),
    .doc_inject      (lane_doc[3].beat.inject),
    .doc_credit      (lane_report[3].status.credit),
    .cfg_trie_we     (lane_doc[3].beat.trie_we),
    .cfg_trie_addr   (lane_doc[3].beat.trie_addr),
    .cfg_ncols       (lane_doc[3].beat.ncols),
    .row_done        (lane_report[3].status.row_done),
    .row_req         (lane_row_req[3]),
    .row_valid       (lane_report[3].row.valid),
    .row_data        (lane_report[3].row.data),
    .row_last        (lane_report[3].row.last),
    .stat_idle       (lane_report[3].status.idle),
    .stat_ecc_corr   (lane_report[3].status.ecc_corrected),
    .stat_ecc_uncorr (lane_report[3].status.ecc_uncorrectable),
    .stat_trie_err   (lane_report[3].status.trie_error),
    .bist_mode       (lane_control[3].bist_mode),
    .bist_valid      (lane_control[3].bist_valid),
    .bist_we         (lane_control[3].bist_we),
    .bist_addr       (lane_control[3].bist_addr),
    .bist_data       (lane_control[3].bist_data),
    .bist_clear      (lane_control[3].bist_clear),
    .bist_fail       (lane_report[3].status.bist_fail),
    .test_mode       (test_mode),
    .scan_en         (scan_enable),
    .scan_in         (lane_scan_out[2]),
    .scan_out        (lane_scan_out[3])
  );

  dbmd_lane u_lane4 (
    .clk             (group_clk[2]),
    .rst_n           (lane_control[4].rst_n),
    .doc_valid       (lane_doc[4].beat.valid),
    .doc_sel         (lane_doc[4].select),
    .doc_data        (lane_doc[4].beat.data),
    .doc_last        (lane_doc[4].beat.last),
    .doc_bytes       (lane_doc[4].beat.bytes),
    .doc_inject      (lane_doc[4].beat.inject),
    .doc_credit      (lane_report[4].status.credit),
    .cfg_trie_we     (lane_doc[4].beat.trie_we),
    .cfg_trie_addr   (lane_doc[4].beat.trie_addr),
    .cfg_ncols       (lane_doc[4].beat.ncols),
    .row_done        (lane_report[4].status.row_done),
    .row_req         (lane_row_req[4]),
    .row_valid       (lane_report[4].row.valid),
    .row_data        (lane_report[4].row.data),
    .row_last        (lane_report[4].row.last),
    .stat_idle       (lane_report[4].status.idle),
    .stat_ecc_corr   (lane_report[4].status.ecc_corrected),
    .stat_ecc_uncorr (lane_report[4].status.ecc_uncorrectable),
    .stat_trie_err   (lane_report[4].status.trie_error),
    .bist_mode       (lane_control[4].bist_mode),
    .bist_valid      (lane_control[4].bist_valid),
    .bist_we         (lane_control[4].bist_we),
    .bist_addr       (lane_control[4].bist_addr),
    .bist_data       (lane_control[4].bist_data),
    .bist_clear      (lane_control[4].bist_clear),
    .bist_fail       (lane_report[4].status.bist_fail),
    .test_mode       (test_mode),
    .scan_en         (scan_enable),
    .scan_in         (scan_in[23:16]),
    .scan_out        (lane_scan_out[4])
  );

  dbmd_lane u_lane5 (
    .clk             (group_clk[2]),
    .rst_n           (lane_control[5].rst_n),
    .doc_valid       (lane_doc[5].beat.valid),
    .doc_sel         (lane_doc[5].select),
    .doc_data        (lane_doc[5].beat.data),
    .doc_last        (lane_doc[5].beat.last),
    .doc_bytes       (lane_doc[5].beat.bytes),
    .doc_inject      (lane_doc[5].beat.inject),
    .doc_credit      (lane_report[5].status.credit),
    .cfg_trie_we     (lane_doc[5].beat.trie_we),
    .cfg_trie_addr   (lane_doc[5].beat.trie_addr),
    .cfg_ncols       (lane_doc[5].beat.ncols),
    .row_done        (lane_report[5].status.row_done),
    .row_req         (lane_row_req[5]),
    .row_valid       (lane_report[5].row.valid),
    .row_data        (lane_report[5].row.data),
    .row_last        (lane_report[5].row.last),
    .stat_idle       (lane_report[5].status.idle),
    .stat_ecc_corr   (lane_report[5].status.ecc_corrected),
    .stat_ecc_uncorr (lane_report[5].status.ecc_uncorrectable),
    .stat_trie_err   (lane_report[5].status.trie_error),
    .bist_mode       (lane_control[5].bist_mode),
    .bist_valid      (lane_control[5].bist_valid),
    .bist_we         (lane_control[5].bist_we),
    .bist_addr       (lane_control[5].bist_addr),
    .bist_data       (lane_control[5].bist_data),
    .bist_clear      (lane_control[5].bist_clear),
    .bist_fail       (lane_report[5].status.bist_fail),
    .test_mode       (test_mode),
    .scan_en         (scan_enable),
    .scan_in         (lane_scan_out[4]),
    .scan_out        (lane_scan_out[5])
  );

  dbmd_lane u_lane6 (
    .clk             (group_clk[3]),
    .rst_n           (lane_control[6].rst_n),
    .doc_valid       (lane_doc[6].beat.valid),
    .doc_sel         (lane_doc[6].select),
    .doc_data        (lane_doc[6].beat.data),
    .doc_last        (lane_doc[6].beat.last),
    .doc_bytes       (lane_doc[6].beat.bytes),
    .doc_inject      (lane_doc[6].beat.inject),
    .doc_credit      (lane_report[6].status.credit),
    .cfg_trie_we     (lane_doc[6].beat.trie_we),
    .cfg_trie_addr   (lane_doc[6].beat.trie_addr),
    .cfg_ncols       (lane_doc[6].beat.ncols),
    .row_done        (lane_report[6].status.row_done),
    .row_req         (lane_row_req[6]),
    .row_valid       (lane_report[6].row.valid),
    .row_data        (lane_report[6].row.data),
    .row_last        (lane_report[6].row.last),
    .stat_idle       (lane_report[6].status.idle),
    .stat_ecc_corr   (lane_report[6].status.ecc_corrected),
    .stat_ecc_uncorr (lane_report[6].status.ecc_uncorrectable),
    .stat_trie_err   (lane_report[6].status.trie_error),
    .bist_mode       (lane_control[6].bist_mode),
    .bist_valid      (lane_control[6].bist_valid),
    .bist_we         (lane_control[6].bist_we),
    .bist_addr       (lane_control[6].bist_addr),
    .bist_data       (lane_control[6].bist_data),
    .bist_clear      (lane_control[6].bist_clear),
    .bist_fail       (lane_report[6].status.bist_fail),
    .test_mode       (test_mode),
    .scan_en         (scan_enable),
    .scan_in         (scan_in[31:24]),
    .scan_out        (lane_scan_out[6])
  );

  dbmd_lane u_lane7 (
    .clk             (group_clk[3]),
    .rst_n           (lane_control[7].rst_n),
    .doc_valid       (lane_doc[7].beat.valid),
    .doc_sel         (lane_doc[7].select),
    .doc_data        (lane_doc[7].beat.data),
    .doc_last        (lane_doc[7].beat.last),
    .doc_bytes       (lane_doc[7].beat.bytes),
    .doc_inject      (lane_doc[7].beat.inject),
    .doc_credit      (lane_report[7].status.credit),
    .cfg_trie_we     (lane_doc[7].beat.trie_we),
    .cfg_trie_addr   (lane_doc[7].beat.trie_addr),
    .cfg_ncols       (lane_doc[7].beat.ncols),
    .row_done        (lane_report[7].status.row_done),
    .row_req         (lane_row_req[7]),
    .row_valid       (lane_report[7].row.valid),
    .row_data        (lane_report[7].row.data),
    .row_last        (lane_report[7].row.last),
    .stat_idle       (lane_report[7].status.idle),
    .stat_ecc_corr   (lane_report[7].status.ecc_corrected),
    .stat_ecc_uncorr (lane_report[7].status.ecc_uncorrectable),
    .stat_trie_err   (lane_report[7].status.trie_error),
    .bist_mode       (lane_control[7].bist_mode),
    .bist_valid      (lane_control[7].bist_valid),
    .bist_we         (lane_control[7].bist_we),
    .bist_addr       (lane_control[7].bist_addr),
    .bist_data       (lane_control[7].bist_data),
    .bist_clear      (lane_control[7].bist_clear),
    .bist_fail       (lane_report[7].status.bist_fail),
    .test_mode       (test_mode),
    .scan_en         (scan_enable),
    .scan_in         (lane_scan_out[6]),
    .scan_out        (lane_scan_out[7])
  );

  logic [35:0] chain_end;

  for (genvar g = 0; g < 4; g++) begin : g_scan_out
    assign chain_end[8*g +: 8] = lane_scan_out[2*g+1];
  end

  // Chains 32 to 35 hold the top's own flops once stitched
  for (genvar j = 0; j < 4; j++) begin : g_top_chain
    dbmd_lockup u_lockup (
      .clk (core_clk),
      .d   (scan_in[32+j]),
      .q   (chain_end[32+j])
    );
  end

  // The chain ends carry unreset flop data through their lockup latches, so
  // the outputs are held low outside test mode
  for (genvar c = 0; c < 36; c++) begin : g_scan_gate
    dbmd_scan_gate u_scan_gate (
      .test_mode (test_mode),
      .d         (chain_end[c]),
      .q         (scan_out[c])
    );
  end

endmodule
