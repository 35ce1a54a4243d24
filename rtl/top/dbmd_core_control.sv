// Core side of the APB crossings: query load sequence, error injection,
// ECC counters and the status copy. A begin stops dispatch and waits until
// the cluster is drained before it reports loading; a node write sends the
// encoded node to every trie; a commit takes the column count, raises the
// epoch and restarts dispatch. Command data is read from the APB block's
// held registers, which stay stable until the acknowledge has dropped.
module dbmd_core_control
  import dbmd_cluster_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           command_req,
  input  query_command_t command,
  output logic           command_ack,
  input  logic           control_req,
  input  logic [1:0]     control,
  output logic           control_ack,
  input  logic           inject_req,
  input  logic [1:0]     inject,
  output logic           inject_ack,
  output logic           status_req,
  output core_status_t   status,
  input  logic           status_ack,

  output logic           stop,
  output logic           trie_write,
  output logic [255:0]   trie_word,
  output logic [5:0]     trie_address,
  output logic [5:0]     ncols,
  output logic [7:0]     epoch,
  output logic [1:0]     inject_armed,
  input  logic           inject_taken,
  input  logic           dispatch_quiet,
  input  logic           in_document,
  input  logic           order_empty,
  input  logic           collector_empty,

  input  logic [7:0]     lane_idle,
  input  logic [7:0]     lane_credit,
  input  logic [7:0]     lane_ecc_corrected,
  input  logic [7:0]     lane_ecc_uncorrectable,
  input  logic [7:0]     lane_trie_error,

  output logic           bist_start,
  input  logic           bist_busy,
  input  logic           bist_done,
  input  logic           bist_fail,
  input  logic           bist_done_event,
  input  logic [71:0]    bist_results
);

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    LOADING
  } load_state_t;

  load_state_t load_state;
  logic        command_take;
  logic        command_active;
  logic        drained;
  logic        idle;

  // Query commands
  dbmd_handshake_receive u_command_receive (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (command_req),
    .finish (command_active && load_state != DRAIN),
    .take   (command_take),
    .active (command_active),
    .ack    (command_ack)
  );

  // A lane reports idle while its backlog of row credits still drains, one
  // credit a cycle without a gap, so the drain also waits for a cycle with no
  // credit. Idle and the credit share the lane's row relay, so a lane seen
  // idle without a credit has none left in the lane or in the relay.
  assign idle = !in_document && order_empty && collector_empty && (&(lane_idle & ~lane_credit));
  assign drained = dispatch_quiet && idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= RUN;
      stop <= 1'b0;
      ncols <= 6'd0;
      epoch <= 8'd0;
    end else begin
      case (load_state)
        RUN: begin
          if (command_take && command.begin_load) begin
            load_state <= DRAIN;
            stop <= 1'b1;
          end
        end
        DRAIN: begin
          if (drained) begin
            load_state <= LOADING;
          end
        end
        default: begin
          if (command_take && command.commit) begin
            load_state <= RUN;
            stop <= 1'b0;
            ncols <= (command.ncols > 6'(MAX_COLUMNS)) ? 6'(MAX_COLUMNS) : command.ncols;
            epoch <= epoch + 8'd1;
          end
        end
      endcase
    end
  end

  // Node write: encode, then flip data bit 0 or bits 0 and 1 when armed
  logic [246:0] node_data;
  logic [8:0]   node_check;

  assign node_data = {23'd0, command.node};

  dbmd_secded_encode #(
    .DATA_BITS (247)
  ) u_node_encode (
    .data  (node_data),
    .check (node_check)
  );

  // The encoded node is registered here before the broadcast, so that the
  // APB block can sit by its pins instead of beside the dispatcher.
  logic node_take;

  assign node_take = command_take && command.write && load_state == LOADING;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trie_write <= 1'b0;
    end else begin
      trie_write <= node_take;
    end
  end

  always_ff @(posedge clk) begin
    if (node_take) begin
      trie_word <= {node_check, node_data[246:2],
                    node_data[1] ^ command.trie_inject[1],
                    node_data[0] ^ (command.trie_inject[0] | command.trie_inject[1])};
      trie_address <= command.address;
    end
  end

  // Bank injection, armed until the next document starts
  logic inject_take;
  logic inject_active;

  dbmd_handshake_receive u_inject_receive (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (inject_req),
    .finish (inject_active && inject_armed == 2'd0),
    .take   (inject_take),
    .active (inject_active),
    .ack    (inject_ack)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 2'd0;
    end else if (inject_take) begin
      inject_armed <= inject;
    end else if (inject_taken) begin
      inject_armed <= 2'd0;
    end
  end

  // ECC clear and BIST start
  logic control_take;
  logic control_active;
  logic ecc_clear;

  dbmd_handshake_receive u_control_receive (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (control_req),
    .finish (control_active),
    .take   (control_take),
    .active (control_active),
    .ack    (control_ack)
  );

  assign ecc_clear = control_take && control[0];
  assign bist_start = control_take && control[1];

  // ECC counters. A clear also drops the events in the count stage, so the
  // clear wins over an error reported in the same cycle.
  logic [3:0]  corrected_events;
  logic [3:0]  uncorrectable_events;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;

  function automatic logic [3:0] count_ones(input logic [7:0] value);
    logic [3:0] total;
    total = 4'd0;
    for (int b = 0; b < 8; b++) begin
      total = total + 4'(value[b]);
    end
    return total;
  endfunction

  assign corrected_sum = 17'(corrected_count) + 17'(corrected_events);
  assign uncorrectable_sum = 17'(uncorrectable_count) + 17'(uncorrectable_events);

  always_ff @(posedge clk) begin
    if (!rst_n || ecc_clear) begin
      corrected_events <= 4'd0;
      uncorrectable_events <= 4'd0;
      corrected_count <= 16'd0;
      uncorrectable_count <= 16'd0;
    end else begin
      corrected_events <= count_ones(lane_ecc_corrected);
      uncorrectable_events <= count_ones(lane_ecc_uncorrectable);
      corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      uncorrectable_count <= uncorrectable_sum[16] ? 16'hFFFF : uncorrectable_sum[15:0];
    end
  end

  // Status copy, taken whenever the previous copy has been acknowledged.
  // Events stay pending until a copy carries them.
  logic status_busy;
  logic status_done_unused;
  logic uncorrectable_pending;
  logic bist_done_pending;
  logic new_uncorrectable;

  assign new_uncorrectable = uncorrectable_events != 4'd0 && !ecc_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncorrectable_pending <= 1'b0;
      bist_done_pending <= 1'b0;
    end else begin
      uncorrectable_pending <= new_uncorrectable || (uncorrectable_pending && status_busy);
      bist_done_pending <= bist_done_event || (bist_done_pending && status_busy);
    end
  end

  core_status_t snapshot;

  always_comb begin
    snapshot.bist_done_event = bist_done_pending;
    snapshot.uncorrectable_event = uncorrectable_pending;
    snapshot.bist_fail_bits = bist_results;
    snapshot.bist_fail = bist_fail;
    snapshot.bist_done = bist_done;
    snapshot.bist_busy = bist_busy;
    snapshot.ecc_uncorrectable = uncorrectable_count;
    snapshot.ecc_corrected = corrected_count;
    snapshot.ncols = ncols;
    snapshot.epoch = epoch;
    snapshot.trie_error = |lane_trie_error;
    snapshot.loading = load_state == LOADING;
    snapshot.idle = idle;
  end

  dbmd_handshake_send #(
    .WIDTH ($bits(core_status_t))
  ) u_status_send (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (1'b1),
    .data      (snapshot),
    .abandon   (1'b0),
    .busy      (status_busy),
    .done      (status_done_unused),
    .req       (status_req),
    .data_held (status),
    .ack       (status_ack)
  );

endmodule
