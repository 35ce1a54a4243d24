// APB3 register block on pclk. Read data and the error response are decoded
// a cycle ahead, in the setup cycle (or a waited access cycle), and held in
// registers, and writes take effect at the end of the access cycle, so every
// transfer completes in its second cycle. Commands go to the core through request and
// acknowledge crossings with held data, and a copy of the core state comes
// back the same way. A query command stays busy until a status copy taken
// after its completion has arrived, so STATUS is current whenever busy is low.
// Node writes and commits are also checked against the nodes written since the
// begin, so that every trie link points forward and inside the loaded nodes.
// The status copy and that record mirror the core, so the APB reset leaves
// them and a core reset clears them, and the core counts as in reset until
// the first copy taken after it has arrived.
module dbmd_apb_registers
  import dbmd_cluster_pkg::*;
#(
  parameter int KEY_WIDTH = LANE_KEY_WIDTH
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,

  input  logic [11:0]    apb_paddr,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,
  output logic           apb_irq,

  input  logic           core_rst_n,
  input  logic           mbist_mode,

  output logic           command_req,
  output query_command_t command,
  input  logic           command_ack,
  output logic           control_req,
  output logic [1:0]     control,
  input  logic           control_ack,
  output logic           inject_req,
  output logic [1:0]     inject,
  input  logic           inject_ack,
  input  logic           status_req,
  input  core_status_t   status,
  output logic           status_ack
);

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_HWCFG       = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_QUERY_CFG   = 12'h00C;
  localparam logic [11:0] ADDR_NODE_ADDR   = 12'h010;
  localparam logic [11:0] ADDR_QUERY_CMD   = 12'h040;
  localparam logic [11:0] ADDR_ECC_CORR    = 12'h044;
  localparam logic [11:0] ADDR_ECC_UNCORR  = 12'h048;
  localparam logic [11:0] ADDR_ECC_CLEAR   = 12'h04C;
  localparam logic [11:0] ADDR_INJECT      = 12'h050;
  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h060;
  localparam logic [11:0] ADDR_BIST_FAIL0  = 12'h064;
  localparam logic [11:0] ADDR_BIST_FAIL1  = 12'h068;
  localparam logic [11:0] ADDR_BIST_FAIL2  = 12'h06C;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h070;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h074;

  localparam logic [31:0] ID_VALUE = 32'hDB3D0001;
  localparam logic [31:0] HWCFG_VALUE = {6'd0, 6'(MAX_COLUMNS), 8'(TRIE_NODES), 4'(LANES), 8'(KEY_WIDTH)};

  // Core reset and BIST mode as seen from this domain
  logic core_reset_seen;
  logic core_in_reset;
  logic bist_mode_seen;

  dbmd_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_reset_seen)
  );

  assign core_in_reset = !core_reset_seen;

  dbmd_sync u_bist_mode_sync (
    .clk (clk),
    .d   (mbist_mode),
    .q   (bist_mode_seen)
  );

  // Status copy from the core
  core_status_t core_status;
  logic         status_take;
  logic         status_active;
  logic         status_ack_last;
  logic         status_round_end;
  logic         status_valid;
  logic         core_seen_in_reset;

  dbmd_handshake_receive u_status_receive (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (status_req),
    .finish (status_active),
    .take   (status_take),
    .active (status_active),
    .ack    (status_ack)
  );

  logic status_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ack_last <= 1'b0;
      status_fresh <= 1'b0;
    end else begin
      status_ack_last <= status_ack;
      status_fresh <= status_take;
    end
  end

  // The copy follows the core: cleared while the core is seen in reset and
  // valid again only with a copy taken after that, and kept across the APB
  // reset, which leaves the core running
  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      core_status <= '0;
      status_valid <= 1'b0;
    end else if (status_take) begin
      core_status <= status;
      status_valid <= 1'b1;
    end
  end

  assign core_seen_in_reset = core_in_reset || !status_valid;
  assign status_round_end = status_ack_last && !status_ack;

  // Software registers
  logic [5:0]   query_ncols;
  logic [5:0]   node_address;
  logic [31:0]  node_word [8];
  logic [3:0]   inject_bits;
  logic [2:0]   irq_status;
  logic [2:0]   irq_enable;
  logic         cmd_error;

  // APB phases
  logic access;
  logic write_access;
  logic ready;
  logic read_error;
  logic write_error;
  logic [31:0] read_value;
  logic [2:0]  command_bits;
  logic        command_single;
  logic        command_refused;
  logic        bist_refused;

  logic        decode;
  logic [31:0] read_held;
  logic        error_held;

  assign access = apb_psel && apb_penable;
  assign decode = apb_psel && (!apb_penable || !ready);
  assign write_access = access && apb_pwrite && ready && !error_held;

  // Query command state: send, then wait for a fresh status copy
  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_SEND,
    COMMAND_ROUND,
    COMMAND_COPY
  } command_state_t;

  command_state_t command_state;
  logic           command_held;
  logic           command_busy;
  logic           command_start;
  logic           command_done;
  logic           command_abandon;
  logic           command_finished;
  query_command_t command_next;
  logic           command_send_unused;

  // Trie links of the staged node
  localparam int KLEN_LSB = 192;
  localparam int CHILD_LSB = 200;
  localparam int CONT_LSB = 206;
  localparam int LAST_BIT = 212;
  localparam int KIDS_BIT = 214;

  logic [223:0] staged_node;
  logic [7:0]   node_klen;
  logic [5:0]   node_child;
  logic [5:0]   node_cont;
  logic         node_last;
  logic         node_kids;
  logic         node_chained;
  logic [6:0]   chain_end;
  logic         node_refused;
  logic [6:0]   node_link_top;

  assign staged_node = {node_word[6], node_word[5], node_word[4], node_word[3],
                        node_word[2], node_word[1], node_word[0]};
  assign node_klen = staged_node[KLEN_LSB +: 8];
  assign node_child = staged_node[CHILD_LSB +: 6];
  assign node_cont = staged_node[CONT_LSB +: 6];
  assign node_last = staged_node[LAST_BIT];
  assign node_kids = staged_node[KIDS_BIT];

  // A key over KEY_WIDTH bytes goes on at cont and over the nodes after it,
  // so its last chunk node is cont + ceil(klen / KEY_WIDTH) - 2
  assign node_chained = 32'(node_klen) > KEY_WIDTH;
  assign chain_end = 7'(node_cont) + 7'((32'(node_klen) + KEY_WIDTH - 1) / KEY_WIDTH) - 7'd2;

  assign node_refused = (node_kids && node_child <= node_address) ||
                        (node_chained && (node_cont <= node_address || chain_end > 7'd63)) ||
                        (!node_last && node_address == 6'd63);

  // Highest link of the staged node plus one, or zero for none
  always_comb begin
    node_link_top = 7'd0;
    if (node_kids) begin
      node_link_top = 7'(node_child) + 7'd1;
    end
    if (node_chained && chain_end + 7'd1 > node_link_top) begin
      node_link_top = chain_end + 7'd1;
    end
    if (!node_last && 7'(node_address) + 7'd2 > node_link_top) begin
      node_link_top = 7'(node_address) + 7'd2;
    end
  end

  // Since the begin: the nodes written, the highest of them plus one (N) and
  // the highest link plus one
  logic [63:0] written;
  logic [6:0]  written_top;
  logic [6:0]  link_top;
  logic        commit_refused;
  logic [6:0]  command_link_top;

  // The nodes written are exactly 0 to N-1 when written + 1 is a power of two
  assign commit_refused = written != 64'd0 &&
                          ((written & (written + 64'd1)) != 64'd0 || link_top > written_top);

  assign command_busy = command_state != COMMAND_IDLE;
  assign command_bits = apb_pwdata[2:0];
  assign command_single = command_bits == 3'b001 || command_bits == 3'b010 || command_bits == 3'b100;
  assign command_refused = command_busy || core_seen_in_reset ||
                           (command_bits != 3'd0 && !command_single) ||
                           (command_bits[0] && core_status.loading) ||
                           ((command_bits[1] || command_bits[2]) && !core_status.loading) ||
                           (command_bits[1] && node_refused) ||
                           (command_bits[2] && commit_refused);
  assign bist_refused = apb_pwdata[0] && (!bist_mode_seen || core_seen_in_reset);

  assign command_start = write_access && apb_paddr == ADDR_QUERY_CMD && command_single;
  assign command_abandon = core_in_reset && command_state == COMMAND_SEND;

  always_comb begin
    command_next.commit = command_bits[2];
    command_next.write = command_bits[1];
    command_next.begin_load = command_bits[0];
    command_next.node = staged_node;
    command_next.address = node_address;
    command_next.trie_inject = command_bits[1] ? inject_bits[3:2] : 2'd0;
    command_next.ncols = query_ncols;
  end

  dbmd_handshake_send #(
    .WIDTH ($bits(query_command_t))
  ) u_command_send (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (command_start),
    .data      (command_next),
    .abandon   (command_abandon),
    .busy      (command_send_unused),
    .done      (command_done),
    .req       (command_req),
    .data_held (command),
    .ack       (command_ack)
  );

  // A command in flight when the APB reset comes may still complete in the
  // core, so busy stays high after the release until a copy taken after a
  // whole status round has arrived, and that end raises no interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (command_busy && !core_in_reset) begin
        command_state <= COMMAND_ROUND;
        command_held <= 1'b1;
      end else begin
        command_state <= COMMAND_IDLE;
        command_held <= 1'b0;
      end
      cmd_error <= 1'b0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          command_held <= 1'b0;
          if (command_start) begin
            command_state <= COMMAND_SEND;
            cmd_error <= 1'b0;
          end
        end
        COMMAND_SEND: begin
          if (command_abandon) begin
            command_state <= COMMAND_IDLE;
            cmd_error <= 1'b1;
          end else if (command_done) begin
            command_state <= COMMAND_ROUND;
          end
        end
        COMMAND_ROUND: begin
          if (core_in_reset) begin
            command_state <= COMMAND_IDLE;
          end else if (status_round_end) begin
            command_state <= COMMAND_COPY;
          end
        end
        default: begin
          if (core_in_reset || status_take) begin
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  // Highest link plus one of the node write being sent, held beside the
  // sender's copy of the command as the sender holds its data
  always_ff @(posedge clk) begin
    if (command_start) begin
      command_link_top <= node_link_top;
    end
  end

  // Record of the loaded nodes, cleared by an accepted begin and by a core
  // reset. The APB reset leaves it, as it leaves the nodes in the core. A node
  // write counts only once the core has acknowledged it, since the APB reset
  // can lose a command before it reaches the core; a write that reached the
  // core in a transfer that the APB reset cut short counts as not written.
  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      written <= 64'd0;
      written_top <= 7'd0;
      link_top <= 7'd0;
    end else if (command_start && command_bits[0]) begin
      written <= 64'd0;
      written_top <= 7'd0;
      link_top <= 7'd0;
    end else if (command_done && command.write) begin
      written[command.address] <= 1'b1;
      if (7'(command.address) + 7'd1 > written_top) begin
        written_top <= 7'(command.address) + 7'd1;
      end
      if (command_link_top > link_top) begin
        link_top <= command_link_top;
      end
    end
  end

  assign command_finished = command_busy && (command_abandon ||
                            (command_state == COMMAND_ROUND && core_in_reset) ||
                            (command_state == COMMAND_COPY && (core_in_reset || status_take)));

  // ECC clear and BIST start, merged while a transfer is under way
  logic [1:0] control_pending;
  logic       control_busy;
  logic       control_launch;
  logic [1:0] control_write;
  logic       control_done_unused;

  assign control_write[0] = write_access && apb_paddr == ADDR_ECC_CLEAR && apb_pwdata[0];
  assign control_write[1] = write_access && apb_paddr == ADDR_BIST_CTRL && apb_pwdata[0];
  assign control_launch = !control_busy && control_pending != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_pending <= 2'd0;
    end else begin
      control_pending <= (control_launch ? 2'd0 : control_pending) | control_write;
    end
  end

  dbmd_handshake_send #(
    .WIDTH (2)
  ) u_control_send (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (control_launch),
    .data      (control_pending),
    .abandon   (core_in_reset),
    .busy      (control_busy),
    .done      (control_done_unused),
    .req       (control_req),
    .data_held (control),
    .ack       (control_ack)
  );

  // Bank injection stays set until the core has applied it. A core reset
  // abandons the transfer and it is sent again afterwards.
  logic inject_busy;
  logic inject_done;
  logic inject_launch;
  logic inject_write;

  assign inject_write = write_access && apb_paddr == ADDR_INJECT;
  assign inject_launch = !inject_busy && !core_in_reset && inject_bits[1:0] != 2'd0;

  dbmd_handshake_send #(
    .WIDTH (2)
  ) u_inject_send (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (inject_launch),
    .data      (inject_bits[1:0]),
    .abandon   (core_in_reset),
    .busy      (inject_busy),
    .done      (inject_done),
    .req       (inject_req),
    .data_held (inject),
    .ack       (inject_ack)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_bits <= 4'd0;
    end else if (inject_write) begin
      inject_bits <= apb_pwdata[3:0];
    end else begin
      if (inject_done) begin
        inject_bits[1:0] <= inject_bits[1:0] & ~inject;
      end
      if (command_start && command_bits[1]) begin
        inject_bits[3:2] <= 2'd0;
      end
    end
  end

  // Writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_ncols <= 6'd0;
      node_address <= 6'd0;
      for (int w = 0; w < 8; w++) begin
        node_word[w] <= 32'd0;
      end
      irq_enable <= 3'd0;
    end else if (write_access) begin
      if (apb_paddr == ADDR_QUERY_CFG) begin
        query_ncols <= apb_pwdata[5:0];
      end
      if (apb_paddr == ADDR_NODE_ADDR) begin
        node_address <= apb_pwdata[5:0];
      end
      for (int w = 0; w < 8; w++) begin
        if (apb_paddr == 12'h020 + 12'(4 * w)) begin
          node_word[w] <= apb_pwdata;
        end
      end
      if (apb_paddr == ADDR_IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[2:0];
      end
    end
  end

  // Interrupts: a new event wins over a clear in the same cycle
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  assign irq_set[0] = status_fresh && core_status.uncorrectable_event;
  assign irq_set[1] = status_fresh && core_status.bist_done_event;
  assign irq_set[2] = command_finished && !command_held;
  assign irq_clear = (write_access && apb_paddr == ADDR_IRQ_STATUS) ? apb_pwdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
      apb_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      apb_irq <= |(irq_status & irq_enable);
    end
  end

  // Read data and error
  logic [31:0] status_word;

  assign status_word = {2'd0, core_status.ncols, core_status.epoch, 7'd0,
                        core_status.trie_error, core_status.bist_fail,
                        core_status.bist_done, core_status.bist_busy,
                        core_seen_in_reset, cmd_error, command_busy,
                        core_status.loading, core_status.idle};

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    write_error = 1'b0;
    case (apb_paddr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_HWCFG:      read_value = HWCFG_VALUE;
      ADDR_STATUS:     read_value = status_word;
      ADDR_QUERY_CFG:  read_value = {26'd0, query_ncols};
      ADDR_NODE_ADDR:  read_value = {26'd0, node_address};
      12'h020:         read_value = node_word[0];
      12'h024:         read_value = node_word[1];
      12'h028:         read_value = node_word[2];
      12'h02C:         read_value = node_word[3];
      12'h030:         read_value = node_word[4];
      12'h034:         read_value = node_word[5];
      12'h038:         read_value = node_word[6];
      12'h03C:         read_value = node_word[7];
      ADDR_QUERY_CMD:  write_error = command_refused;
      ADDR_ECC_CORR:   read_value = {16'd0, core_status.ecc_corrected};
      ADDR_ECC_UNCORR: read_value = {16'd0, core_status.ecc_uncorrectable};
      ADDR_ECC_CLEAR:  read_value = 32'd0;
      ADDR_INJECT:     read_value = {28'd0, inject_bits};
      ADDR_BIST_CTRL:  write_error = bist_refused;
      ADDR_BIST_FAIL0: read_value = core_status.bist_fail_bits[31:0];
      ADDR_BIST_FAIL1: read_value = core_status.bist_fail_bits[63:32];
      ADDR_BIST_FAIL2: read_value = {24'd0, core_status.bist_fail_bits[71:64]};
      ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      default: begin
        read_error = 1'b1;
        write_error = 1'b1;
      end
    endcase
  end

  // A transfer that starts while the reset synchronizer is still releasing
  // waits for this register, so no write lands in a block still in reset.
  // The reset also closes PREADY straight away, so no transfer is answered
  // while presetn is low. In test mode the tester drives the reset straight
  // through, and PREADY follows the register alone, so that no path runs
  // from presetn to the APB outputs.
  always_ff @(posedge clk) begin
    ready <= rst_n;
  end

  // Read data and the error come from registers loaded a cycle ahead, so
  // that no path runs from an APB input to an APB output. A refused write is
  // decided there too, and write_access follows that decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held <= 32'd0;
      error_held <= 1'b0;
    end else if (decode) begin
      read_held <= apb_pwrite ? 32'd0 : read_value;
      error_held <= apb_pwrite ? write_error : read_error;
    end else begin
      read_held <= 32'd0;
      error_held <= 1'b0;
    end
  end

  assign apb_prdata = read_held;
  assign apb_pready = ready && (rst_n || test_mode);
  assign apb_pslverr = error_held && apb_pready;

endmodule
