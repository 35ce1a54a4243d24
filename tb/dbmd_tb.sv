// Self-checking top-level testbench of dbmd_cluster
`timescale 1ns/1ps

module dbmd_tb;
  import dbmd_model_pkg::*;
  import dbmd_stim_pkg::*;

  // Register map
  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_HWCFG = 12'h004;
  localparam bit [11:0] A_STATUS = 12'h008;
  localparam bit [11:0] A_QUERY_CFG = 12'h00C;
  localparam bit [11:0] A_NODE_ADDR = 12'h010;
  localparam bit [11:0] A_NODE_DATA = 12'h020;
  localparam bit [11:0] A_QUERY_CMD = 12'h040;
  localparam bit [11:0] A_ECC_CORR = 12'h044;
  localparam bit [11:0] A_ECC_UNCORR = 12'h048;
  localparam bit [11:0] A_ECC_CLEAR = 12'h04C;
  localparam bit [11:0] A_INJECT = 12'h050;
  localparam bit [11:0] A_BIST_CTRL = 12'h060;
  localparam bit [11:0] A_BIST_FAIL0 = 12'h064;
  localparam bit [11:0] A_BIST_FAIL1 = 12'h068;
  localparam bit [11:0] A_BIST_FAIL2 = 12'h06C;
  localparam bit [11:0] A_IRQ_STATUS = 12'h070;
  localparam bit [11:0] A_IRQ_ENABLE = 12'h074;

  localparam int S_IDLE = 0;
  localparam int S_LOADING = 1;
  localparam int S_BUSY = 2;
  localparam int S_CMD_ERROR = 3;
  localparam int S_CORE_RESET = 4;
  localparam int S_BIST_BUSY = 5;
  localparam int S_BIST_DONE = 6;
  localparam int S_BIST_FAIL = 7;
  localparam int S_TRIE_ERROR = 8;

  localparam int CMD_BEGIN = 0;
  localparam int CMD_WRITE = 1;
  localparam int CMD_COMMIT = 2;

  localparam bit [31:0] CHIP_ID = 32'hDB3D0001;
  localparam int NARROW_COLUMNS[2] = '{8, 16};
  localparam int OVERSIZE_BYTES[8] = '{10016, 10100, 8224, 11000, 10500, 12000, 10048, 10241};
  localparam bit [7:0] NEAR_TYPES[12] = '{8'h22, 8'h23, 8'h24, 8'h25, 8'h42, 8'h83, 8'h0A, 8'h12, 8'h21, 8'h28, 8'h29, 8'hA5};
  localparam real PCLK_NS = 10.0;
  localparam real EDGE_MARGIN_NS = 0.1;

  // Ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [255:0] s_axis_doc_tdata;
  logic [31:0] s_axis_doc_tkeep;
  logic s_axis_doc_tlast;
  logic s_axis_doc_tvalid;
  logic s_axis_doc_tready;
  logic [255:0] m_axis_row_tdata;
  logic m_axis_row_tuser;
  logic m_axis_row_tlast;
  logic m_axis_row_tvalid;
  logic m_axis_row_tready;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic mbist_mode;
  logic mbist_done;
  logic mbist_fail;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // The DUT inputs that test sequences set are copied over by a module process: the
  // simulator does not wake logic that reads a module variable written by a class method.
  logic pin_rst_n;
  logic pin_presetn;
  logic [11:0] pin_apb_paddr;
  logic pin_apb_psel;
  logic pin_apb_penable;
  logic pin_apb_pwrite;
  logic [31:0] pin_apb_pwdata;
  logic pin_mbist_mode;
  logic pin_test_mode;
  logic pin_scan_en;
  logic [35:0] pin_scan_in;
  event pins_changed;

  always @(pins_changed) begin
    pin_rst_n = rst_n;
    pin_presetn = presetn;
    pin_apb_paddr = apb_paddr;
    pin_apb_psel = apb_psel;
    pin_apb_penable = apb_penable;
    pin_apb_pwrite = apb_pwrite;
    pin_apb_pwdata = apb_pwdata;
    pin_mbist_mode = mbist_mode;
    pin_test_mode = test_mode;
    pin_scan_en = scan_en;
    pin_scan_in = scan_in;
  end

  dbmd_cluster dut (
    .clk(clk),
    .rst_n(pin_rst_n),
    .pclk(pclk),
    .presetn(pin_presetn),
    .s_axis_doc_tdata(s_axis_doc_tdata),
    .s_axis_doc_tkeep(s_axis_doc_tkeep),
    .s_axis_doc_tlast(s_axis_doc_tlast),
    .s_axis_doc_tvalid(s_axis_doc_tvalid),
    .s_axis_doc_tready(s_axis_doc_tready),
    .m_axis_row_tdata(m_axis_row_tdata),
    .m_axis_row_tuser(m_axis_row_tuser),
    .m_axis_row_tlast(m_axis_row_tlast),
    .m_axis_row_tvalid(m_axis_row_tvalid),
    .m_axis_row_tready(m_axis_row_tready),
    .apb_paddr(pin_apb_paddr),
    .apb_psel(pin_apb_psel),
    .apb_penable(pin_apb_penable),
    .apb_pwrite(pin_apb_pwrite),
    .apb_pwdata(pin_apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .mbist_mode(pin_mbist_mode),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .test_mode(pin_test_mode),
    .scan_en(pin_scan_en),
    .scan_in(pin_scan_in),
    .scan_out(scan_out)
  );

  // Failures

  int errors = 0;
  int error_limit = 30;
  string first_error = "";

  function automatic void fail(string msg);
    if (errors == 0) first_error = msg;
    errors++;
    if (errors <= error_limit) $display("[%0.3f ns] BENCH ERROR: %s", $realtime, msg);
  endfunction

  // Clocks. Outputs are sampled just before each rising edge and inputs are
  // driven just after it, so the bench never races the design.

  // The sample and drive points are counters, not named events. Verilator keeps a named
  // event triggered for a waiter in class code when it fired while that waiter was not
  // yet waiting, so a later @ on it returned at once, at the wrong point of the cycle.
  real period_ns = 1.176;
  int core_sample = 0;
  int core_drive = 0;
  int apb_sample = 0;
  int apb_drive = 0;
  longint cycle = 0;
  longint pcycle = 0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      #(period_ns / 2.0 - EDGE_MARGIN_NS);
      core_sample++;
      #(EDGE_MARGIN_NS);
      clk = 1'b1;
      cycle++;
      #(EDGE_MARGIN_NS);
      core_drive++;
      #(period_ns / 2.0 - EDGE_MARGIN_NS);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      #(PCLK_NS / 2.0 - EDGE_MARGIN_NS);
      apb_sample++;
      #(EDGE_MARGIN_NS);
      pclk = 1'b1;
      pcycle++;
      #(EDGE_MARGIN_NS);
      apb_drive++;
      #(PCLK_NS / 2.0 - EDGE_MARGIN_NS);
      pclk = 1'b0;
    end
  end

  // Bench state

  string test_name = "workload";
  bit checks_on = 0;
  bit bist_run = 0;
  int core_reset_cycles = 0;
  int core_release_age = 1000;
  int apb_release_age = 1000;

  dbmd_query cur_query;
  dbmd_query unloaded_query;
  dbmd_load load_record;
  int cur_epoch = 0;
  node_t dut_trie[MAX_NODES];
  bit [31:0] staged[8];
  bit [5:0] staged_addr;
  bit [2:0] irq_enable;

  // Source

  class packet;
    bytes_t doc;
    int bytes;
    beat_t data[$];
    bit [31:0] keep_last;
    int gap_pct;
    bit [7:0] extra;
    string label;
  endclass

  packet src_q[$];
  packet src_cur;
  int src_beat;
  int src_seq;
  int src_epoch;
  dbmd_query src_query;
  bit src_fire;
  bit no_dispatch = 0;
  string no_dispatch_why = "";
  int seq_next = 0;
  longint beats_accepted = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  int docs_accepted = 0;
  int stall_cycles = 0;

  // Expected rows

  class expected;
    beat_t beats[$];
    beat_t care;
    string label;
    int seq;
  endclass

  expected exp_q[$];
  int row_beat = 0;
  bit row_stalled = 0;
  beat_t row_prev_data;
  bit row_prev_user;
  bit row_prev_last;
  int rows_received = 0;
  longint header_cycle[int];
  int row_ready_mode = 0;
  int row_ready_pct = 100;
  bit [31:0] codes_seen = 0;
  bit [7:0] flags_seen = 0;

  function automatic void finish_doc(packet p, int seq, int epoch, dbmd_query q);
    dbmd_row r;
    visit_t v[$];
    expected e;
    r = decode(p.doc, p.bytes, q, v);
    r.sequence_number = seq;
    r.epoch = 8'(epoch);
    apply_hardware_flags(r, p.extra | q.forced_flags);
    e = new();
    for (int b = 0; b < r.beat_count(); b++) e.beats.push_back(r.beat(b));
    e.care = '1;
    if (q.unloaded) begin
      e.care[232 + F_TRIE_ERROR] = 1'b0;
      e.care[232 + F_CORRECTED] = 1'b0;
    end
    e.label = p.label;
    e.seq = seq;
    exp_q.push_back(e);
    if (seq == show_seq) show_document(p, q, r);
    flags_seen |= r.flags;
    if ((r.flags & FLAGS_KILL) == 0)
      for (int c = 0; c < r.ncols; c++) codes_seen[r.code[c]] = 1'b1;
  endfunction

  int show_seq = -1;

  // Debug print of one document, its query and its expected row (+show_seq=N)
  function automatic void show_document(packet p, dbmd_query q, dbmd_row r);
    string line;
    $display("document %s, %0d bytes, N = %0d", p.label, p.bytes, q.ncols);
    for (int i = 0; i < p.doc.size(); i += 32) begin
      line = $sformatf("  %04h:", i);
      for (int j = i; j < i + 32 && j < p.doc.size(); j++) line = {line, $sformatf(" %02h", p.doc[j])};
      $display("%s", line);
    end
    for (int n = 0; n < q.node_count; n++)
      $display("  node %2d: key %s last %0d leaf %0d kids %0d col %0d child %0d cont %0d", n, show_key(q.node_key(n)),
               q.node[n][N_LAST], q.node[n][N_LEAF], q.node[n][N_KIDS], q.node[n][N_COL +: 5], q.node[n][N_CHILD +: 6],
               q.node[n][N_CONT +: 6]);
    for (int c = 0; c < q.ncols; c++) $display("  column %2d: code %2d data %016h", c, r.code[c], r.data[c]);
  endfunction

  function automatic string beat_difference(expected e, int b);
    beat_t want;
    string s;
    want = e.beats[b];
    if (b == 0) begin
      s = $sformatf("header of %s (seq %0d): expected %s, got %s", e.label, e.seq, show_header(want),
                    show_header(m_axis_row_tdata));
      for (int c = 0; c < MAX_COLUMNS; c++)
        if (want[32 + 5 * c +: 5] != m_axis_row_tdata[32 + 5 * c +: 5]) begin
          s = {s, $sformatf(", code of column %0d expected %0d got %0d", c, want[32 + 5 * c +: 5],
                            m_axis_row_tdata[32 + 5 * c +: 5])};
          break;
        end
    end else begin
      s = $sformatf("beat %0d of %s (seq %0d)", b, e.label, e.seq);
      for (int i = 0; i < 4; i++)
        if (want[64 * i +: 64] != m_axis_row_tdata[64 * i +: 64])
          s = {s, $sformatf(", column %0d expected %016h got %016h", 4 * (b - 1) + i, want[64 * i +: 64],
                            m_axis_row_tdata[64 * i +: 64])};
    end
    return s;
  endfunction

  // Core-side sampling and checks
  always @(core_sample) begin
    expected e;
    beat_t mask;
    src_fire = s_axis_doc_tvalid && s_axis_doc_tready;

    if (!rst_n) core_reset_cycles++;
    else core_reset_cycles = 0;
    if (!rst_n) core_release_age = 0;
    else if (core_release_age < 1000) core_release_age++;

    if (checks_on) begin
      if (core_reset_cycles >= 4 && s_axis_doc_tready) fail("s_axis_doc_tready high while rst_n is low");
      if (core_reset_cycles >= 4 && m_axis_row_tvalid) fail("m_axis_row_tvalid high while rst_n is low");
      if (rst_n && core_release_age <= 10 && s_axis_doc_tready)
        fail($sformatf("s_axis_doc_tready high %0d cycles after rst_n release", core_release_age));
      if (mbist_mode && s_axis_doc_tready) fail("s_axis_doc_tready high in bist mode");
      if (!bist_run && (mbist_done || mbist_fail)) fail("mbist_done or mbist_fail high outside a BIST run");
      if (bist_run && mbist_fail) fail("mbist_fail high");
      if (src_fire && no_dispatch) fail($sformatf("document beat accepted %s", no_dispatch_why));
      if (s_axis_doc_tvalid && !s_axis_doc_tready) stall_cycles++;
      else stall_cycles = 0;

      // Row stream
      if (rst_n) begin
        if (m_axis_row_tvalid) begin
          if (row_stalled && (m_axis_row_tdata != row_prev_data || m_axis_row_tuser != row_prev_user ||
                              m_axis_row_tlast != row_prev_last))
            fail("row beat changed while m_axis_row_tready was low");
          if (exp_q.size() == 0) begin
            if (!row_stalled) fail($sformatf("row beat with no document pending (%s)", show_header(m_axis_row_tdata)));
          end else if (m_axis_row_tready) begin
            e = exp_q[0];
            if (row_beat < e.beats.size()) begin
              if (row_beat == 0) header_cycle[e.seq] = cycle;
              mask = (row_beat == 0) ? e.care : '1;
              if (((m_axis_row_tdata ^ e.beats[row_beat]) & mask) != 0) begin
                fail(beat_difference(e, row_beat));
              end
              if (m_axis_row_tuser != (row_beat == 0))
                fail($sformatf("tuser %0d on beat %0d of %s", m_axis_row_tuser, row_beat, e.label));
              if (m_axis_row_tlast != (row_beat == e.beats.size() - 1))
                fail($sformatf("tlast %0d on beat %0d of %0d of %s", m_axis_row_tlast, row_beat, e.beats.size(), e.label));
            end
            row_beat++;
            if (m_axis_row_tlast || row_beat > e.beats.size() + 8) begin
              void'(exp_q.pop_front());
              row_beat = 0;
              rows_received++;
            end
          end
          row_stalled = !m_axis_row_tready;
          row_prev_data = m_axis_row_tdata;
          row_prev_user = m_axis_row_tuser;
          row_prev_last = m_axis_row_tlast;
        end else begin
          if (row_stalled) fail("m_axis_row_tvalid dropped before the beat was taken");
          if (row_beat != 0) fail("m_axis_row_tvalid dropped within a row");
          row_stalled = 0;
        end
      end
    end
  end

  // Core-side drivers
  bit src_presented = 0;

  always @(core_drive) begin
    bit taken;
    taken = src_fire && src_cur != null && src_presented;
    if (taken) begin
      if (src_beat == 0) begin
        src_seq = seq_next;
        seq_next++;
        src_epoch = cur_epoch;
        src_query = cur_query;
      end
      beats_accepted++;
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      if (src_beat == src_cur.data.size() - 1) begin
        finish_doc(src_cur, src_seq, src_epoch, src_query);
        docs_accepted++;
        src_cur = null;
      end else begin
        src_beat++;
      end
    end
    src_fire = 0;
    if (taken) src_presented = 0;

    if (src_cur == null && src_q.size() > 0) begin
      src_cur = src_q.pop_front();
      src_beat = 0;
      src_presented = 0;
    end

    // a presented beat stays until taken, and gaps fall only between beats
    if (src_cur == null) begin
      s_axis_doc_tvalid = 1'b0;
      s_axis_doc_tlast = 1'b0;
    end else if (!src_presented) begin
      if (chance(src_cur.gap_pct)) begin
        s_axis_doc_tvalid = 1'b0;
      end else begin
        s_axis_doc_tvalid = 1'b1;
        s_axis_doc_tdata = src_cur.data[src_beat];
        s_axis_doc_tlast = (src_beat == src_cur.data.size() - 1);
        s_axis_doc_tkeep = (src_beat == src_cur.data.size() - 1) ? src_cur.keep_last : 32'(rand32());
        src_presented = 1;
      end
    end

    case (row_ready_mode)
      0: m_axis_row_tready = 1'b1;
      1: m_axis_row_tready = chance(row_ready_pct);
      default: m_axis_row_tready = 1'b0;
    endcase
  end

  // APB sampling

  real apb_end_time = -1.0;
  bit [2:0] irq_enable_seen = 0;
  int irq_enable_age = 0;
  bit apb_trace = 0;

  always @(apb_sample) begin
    if (apb_trace && (apb_psel || apb_prdata != 0 || apb_pslverr))
      $display("[%0.3f ns] APB port psel %0d penable %0d pwrite %0d paddr %03h pready %0d prdata %08h pslverr %0d",
               $realtime, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pready, apb_prdata, apb_pslverr);
    if (!presetn) apb_release_age = 0;
    else if (apb_release_age < 1000) apb_release_age++;
    // apb_irq may come from a register, so it is judged two cycles after an enable change
    if (irq_enable != irq_enable_seen) irq_enable_age = 0;
    else if (irq_enable_age < 1000) irq_enable_age++;
    irq_enable_seen = irq_enable;
    if (checks_on && presetn && apb_release_age > 4 && irq_enable_age >= 2 && irq_enable == 0 && apb_irq)
      fail("apb_irq high with IRQ_ENABLE zero");
  end

  // Scan shift records, one bit a group and cycle
  bit [3:0] pulses[$];
  bit [3:0] pulses_seen[$];
  bit [3:0] pulses_judged[$];
  int shift_count[4] = '{0, 0, 0, 0};

  // Scan chains as seen from the ports. A length of -1 is not yet measured. The ring
  // holds the last chain_length bits shifted in, from chain_head at the output end.
  // These are fixed arrays, since Verilator 5.046 dropped elements of bit queues
  // held in arrays here.
  localparam int CHAINS = 36;
  localparam int MATCH_WINDOWS = 48;
  localparam int MAX_WINDOWS = 4400;
  localparam int RING = 4096;
  localparam int MAX_CANDIDATES = 64;
  int chain_length[CHAINS];
  bit chain_invert[CHAINS];
  bit chain_ring[CHAINS][RING];
  int chain_head[CHAINS];
  bit window_bits[CHAINS][MAX_WINDOWS + 8];
  int window_count[CHAINS];
  int window_seen[CHAINS];
  int candidate_length[CHAINS][MAX_CANDIDATES];
  bit candidate_invert[CHAINS][MAX_CANDIDATES];
  int candidate_hits[CHAINS][MAX_CANDIDATES];
  int candidates[CHAINS];
  bit measured_now[CHAINS];
  bit [3:0] group_tracked = '0;
  int group_windows[4];
  bit window_shifting = 0;
  bit [35:0] chain_drive;
  bit [35:0] last_low;
  bit last_low_valid = 0;
  bit sampled_scan_en = 0;
  longint shift_tick = 0;
  bit [3:0] group_measured = '0;
  bit visible_reported = 0;
  int alternate_windows[4];

  // Power window of the IR workloads, the whole run unless a run narrows it
  real power_start_ns = 0.0;
  real power_end_ns = -1.0;

  // Groups whose chains all hold flops cannot show their clock at the ports while
  // their contents are unknown. Such a group follows the controller's schedule
  // instead (predicted), and the data it unloads afterwards proves that schedule.
  // unknown_bits counts the bits at the output end that a capture replaced.
  bit [3:0] group_predicted = '0;
  bit free_capture = 0;
  longint shift_from = 0;
  longint closed_from = 0;
  bit shifting_before = 0;
  int unknown_bits[CHAINS];
  bit [3:0] has_snapshot = '0;
  bit snapshot[CHAINS][RING];
  bit captured[CHAINS][RING];
  int replaced_checks = 0;

  // Watchdog
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) limit_ns = 400000.0;
    #(limit_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
    $display("BENCH FAIL: %s", first_error);
    $error("bench failed");
    $finish;
  end

  // Test sequences run as class methods, which the simulator compiles once each
  // instead of copying them into every caller.
  class dbmd_bench;

    task automatic core_cycles(int n);
      repeat (n) @(core_drive);
    endtask

    task automatic apb_cycles(int n);
      repeat (n) @(apb_drive);
    endtask

    function automatic packet make_packet(bytes_t d, string label, int gap_pct = 0, bit odd_keep = 1, int length = -1);
      packet p;
      int beats;
      int last_count;
      beat_t w;
      p = new();
      p.bytes = (length >= 0) ? length : d.size();
      p.doc = d;
      p.gap_pct = gap_pct;
      p.label = label;
      p.extra = 0;
      beats = (p.bytes + 31) / 32;
      if (beats == 0) beats = 1;
      // a whole last beat may also be sent as a further beat with tkeep zero
      if (odd_keep && p.bytes > 0 && p.bytes % 32 == 0 && chance(10)) beats++;
      for (int b = 0; b < beats; b++) begin
        for (int i = 0; i < 8; i++) w[32 * i +: 32] = rand32();
        for (int i = 0; i < 32; i++) if (32 * b + i < p.bytes && 32 * b + i < d.size()) w[8 * i +: 8] = d[32 * b + i];
        p.data.push_back(w);
      end
      last_count = p.bytes - 32 * (beats - 1);
      if (last_count <= 0) p.keep_last = 0;
      else begin
        p.keep_last = 32'h1 << (last_count - 1);
        if (odd_keep) p.keep_last |= rand32() & ((32'h1 << (last_count - 1)) - 1);
        else p.keep_last |= (32'h1 << (last_count - 1)) - 1;
      end
      return p;
    endfunction

    function automatic void send(packet p);
      src_q.push_back(p);
    endfunction

    task automatic wait_rows(int max_cycles, string what);
      int waited;
      waited = 0;
      while ((src_q.size() > 0 || src_cur != null || exp_q.size() > 0) && waited < max_cycles) begin
        @(core_drive);
        waited++;
      end
      if (waited >= max_cycles)
        fail($sformatf("%s: %0d documents unsent, %0d rows missing after %0d cycles", what, src_q.size(),
                       exp_q.size(), max_cycles));
    endtask

    // APB master

    task automatic apb_transfer(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit err,
                                input bit now = 0);
      int waits;
      int age;
      if (!now && $realtime != apb_end_time) @(apb_drive);
      apb_paddr = addr;
      apb_pwrite = write;
      apb_pwdata = wdata;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      ->pins_changed;
      @(apb_drive);
      apb_penable = 1'b1;
      ->pins_changed;
      age = apb_release_age;
      waits = 0;
      forever begin
        @(apb_sample);
        if (apb_pready) break;
        waits++;
        if (waits > 8) break;
      end
      if (waits > 8) fail($sformatf("APB transfer to %03h not answered", addr));
      else if (waits > 0 && age > 4) fail($sformatf("PREADY low for %0d cycles on %03h", waits, addr));
      rdata = apb_prdata;
      if (apb_trace)
        $display("[%0.3f ns] APB %s %03h wdata %08h rdata %08h pslverr %0d waits %0d", $realtime, write ? "write" : "read",
                 addr, wdata, apb_prdata, apb_pslverr, waits);
      err = apb_pslverr;
      @(apb_drive);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      ->pins_changed;
      apb_end_time = $realtime;
    endtask

    function automatic bit listed(bit [11:0] a);
      if (a <= 12'h010 && a[1:0] == 0) return 1;
      if (a >= 12'h020 && a <= 12'h050 && a[1:0] == 0) return 1;
      if (a >= 12'h060 && a <= 12'h074 && a[1:0] == 0 && a != 12'h05C) return 1;
      return 0;
    endfunction

    function automatic bit [31:0] read_mask(bit [11:0] a);
      case (a)
        A_HWCFG: return 32'h03FF_FFFF;
        A_STATUS: return 32'h3FFF_01FF;
        A_QUERY_CFG, A_NODE_ADDR: return 32'h3F;
        A_QUERY_CMD, A_ECC_CLEAR, A_BIST_CTRL: return 32'h0;
        A_ECC_CORR, A_ECC_UNCORR: return 32'hFFFF;
        A_INJECT: return 32'hF;
        A_BIST_FAIL2: return 32'hFF;
        A_IRQ_STATUS, A_IRQ_ENABLE: return 32'h7;
        default: return 32'hFFFF_FFFF;
      endcase
    endfunction

    task automatic apb_read(bit [11:0] addr, output bit [31:0] data, input bit now = 0);
      bit err;
      apb_transfer(0, addr, 0, data, err, now);
      if (err != !listed(addr)) fail($sformatf("read of %03h gives PSLVERR %0d", addr, err));
      if ((data & ~read_mask(addr)) != 0) fail($sformatf("read of %03h sets unused bits: %08h", addr, data));
    endtask

    task automatic apb_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 0, input bit now = 0);
      bit [31:0] unused;
      bit err;
      apb_transfer(1, addr, data, unused, err, now);
      if (err != expect_error) fail($sformatf("write of %08h to %03h gives PSLVERR %0d, expected %0d", data, addr, err, expect_error));
      if (!err) begin
        if (addr >= A_NODE_DATA && addr < A_NODE_DATA + 32) staged[(addr - A_NODE_DATA) / 4] = data;
        if (addr == A_NODE_ADDR) staged_addr = data[5:0];
        if (addr == A_IRQ_ENABLE) irq_enable = data[2:0];
      end
    endtask

    task automatic expect_reg(bit [11:0] addr, bit [31:0] want, bit [31:0] mask, string what);
      bit [31:0] got;
      apb_read(addr, got);
      if ((got & mask) != (want & mask)) fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, addr, got, want, mask));
    endtask

    task automatic read_status(output bit [31:0] s);
      apb_read(A_STATUS, s);
    endtask

    // Polls STATUS until (status & mask) == want.
    task automatic wait_status(bit [31:0] mask, bit [31:0] want, int max_reads, string what, output bit [31:0] s);
      int reads;
      reads = 0;
      forever begin
        read_status(s);
        reads++;
        if ((s & mask) == want) break;
        if (reads >= max_reads) begin
          fail($sformatf("%s: STATUS %08h after %0d reads, waiting for %08h under %08h", what, s, reads, want, mask));
          break;
        end
      end
    endtask

    task automatic command(int which, bit expect_refused = 0, bit now = 0);
      apb_write(A_QUERY_CMD, 32'h1 << which, expect_refused, now);
      if (which == CMD_BEGIN && !expect_refused) load_record.restart();
    endtask

    // The record of written nodes follows the core, so presetn leaves it
    task automatic reset_apb_shadow();
      foreach (staged[i]) staged[i] = 0;
      staged_addr = 0;
      irq_enable = 0;
    endtask

    // Query load

    task automatic stage_node(node_t n, int addr);
      bit [31:0] word;
      for (int w = 0; w < 8; w++) begin
        word = (w < 7) ? n[32 * w +: 32] : 32'(n[246:224]);
        if (word != staged[w]) apb_write(A_NODE_DATA + 12'(4 * w), word);
      end
      if (staged_addr != 6'(addr)) apb_write(A_NODE_ADDR, 32'(addr));
    endtask

    function automatic node_t staged_node();
      node_t n;
      n = 0;
      for (int w = 0; w < 7; w++) n[32 * w +: 32] = staged[w];
      return n;
    endfunction

    // The model decides whether the write is refused, and a refused write changes nothing.
    task automatic write_node(node_t n, int addr, output string refusal);
      bit [31:0] s;
      stage_node(n, addr);
      wait_status(32'h1 << S_BUSY, 0, 40, "node write", s);
      refusal = node_refusal(staged_node(), addr, key_width);
      command(CMD_WRITE, refusal != "");
      if (refusal == "") begin
        dut_trie[addr] = staged_node();
        load_record.record(staged_node(), addr, key_width);
      end
    endtask

    task automatic write_good_node(node_t n, int addr);
      string refusal;
      write_node(n, addr, refusal);
      if (refusal != "") fail($sformatf("node %0d of a built query is refused by the model: %s", addr, refusal));
    endtask

    task automatic begin_load(int max_reads = 2000);
      bit [31:0] s;
      command(CMD_BEGIN);
      wait_status((32'h1 << S_LOADING) | (32'h1 << S_BUSY), 32'h1 << S_LOADING, max_reads, "begin", s);
      no_dispatch = 1;
      no_dispatch_why = "while loading";
    endtask

    // A commit that the model refuses leaves the cluster loading at the same epoch.
    task automatic try_commit(int ncols, output string refusal);
      bit [31:0] s;
      wait_status(32'h1 << S_BUSY, 0, 40, "commit", s);
      apb_write(A_QUERY_CFG, 32'(ncols));
      refusal = load_record.commit_refusal();
      command(CMD_COMMIT, refusal != "");
      if (refusal != "") begin
        apb_cycles(30);
        expect_reg(A_STATUS, {8'h0, 8'(cur_epoch), 16'h1 << S_LOADING}, (32'h1 << S_BUSY) | (32'h1 << S_LOADING) | 32'h00FF_0000,
                   $sformatf("STATUS after a commit refused (%s)", refusal));
      end
    endtask

    task automatic commit_load(dbmd_query q, int ncols);
      string refusal;
      try_commit(ncols, refusal);
      if (refusal != "") begin
        fail($sformatf("commit of a built query is refused by the model: %s", refusal));
        return;
      end
      take_commit(q, ncols);
    endtask

    // Model side of an accepted commit
    task automatic take_commit(dbmd_query q, int ncols);
      bit [31:0] s;
      dbmd_query live;
      live = new();
      live.width = q.width;
      live.ncols = ncols;
      live.node_count = q.node_count;
      live.forced_flags = q.forced_flags;
      foreach (dut_trie[i]) live.node[i] = dut_trie[i];
      cur_query = live;
      cur_epoch = (cur_epoch + 1) % 256;
      no_dispatch = 0;
      wait_status((32'h1 << S_BUSY) | (32'h1 << S_LOADING) | 32'h3FFF_0000, {2'b0, 6'(ncols), 8'(cur_epoch), 16'h0}, 40,
                  "commit result", s);
    endtask

    task automatic load_query(dbmd_query q, int max_reads = 2000);
      if (q.refusal != "") fail($sformatf("query refused by the builder: %s", q.refusal));
      begin_load(max_reads);
      for (int n = 0; n < q.node_count; n++) write_good_node(q.node[n], n);
      commit_load(q, q.ncols);
    endtask

    // Resets and start-up

    task automatic core_reset_begin();
      rst_n = 1'b0;
      ->pins_changed;
      exp_q.delete();
      src_cur = null;
      src_fire = 0;
      src_presented = 0;
      row_beat = 0;
      row_stalled = 0;
      seq_next = 0;
      cur_epoch = 0;
      cur_query = unloaded_query;
      no_dispatch = 0;
      load_record.restart();
    endtask

    task automatic core_reset_end();
      rst_n = 1'b1;
      ->pins_changed;
    endtask

    task automatic apb_reset_begin(bit hold_transfer = 0);
      presetn = 1'b0;
      if (!hold_transfer) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      ->pins_changed;
      reset_apb_shadow();
    endtask

    task automatic power_up();
      bit [31:0] d;
      rst_n = 1'b0;
      presetn = 1'b0;
      ->pins_changed;
      s_axis_doc_tvalid = 1'b0;
      s_axis_doc_tdata = '0;
      s_axis_doc_tkeep = '0;
      s_axis_doc_tlast = 1'b0;
      m_axis_row_tready = 1'b1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = '0;
      apb_pwdata = '0;
      mbist_mode = 1'b0;
      test_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      ->pins_changed;
      reset_apb_shadow();
      load_record.restart();
      core_cycles(20);
      checks_on = 1;
      core_cycles(60);
      @(apb_drive);
      presetn = 1'b1;
      ->pins_changed;
      @(core_drive);
      core_reset_end();
      apb_cycles(30);
      expect_reg(A_ID, CHIP_ID, '1, "ID");
      apb_read(A_HWCFG, d);
      if (d[11:8] != 8 || d[19:12] != 64 || d[25:20] != 32 || d[7:0] < 8 || d[7:0] > 24)
        fail($sformatf("HWCFG reads %08h", d));
      key_width = (d[7:0] >= 8 && d[7:0] <= 24) ? d[7:0] : 16;
      $display("HWCFG %08h: KEY_WIDTH %0d", d, key_width);
      expect_reg(A_STATUS, 32'h1, 32'h3FFF_01FF, "STATUS after reset");
    endtask

    // Beat figures

    task automatic start_figure();
      beats_accepted = 0;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
    endtask

    // 512-byte documents of 10-byte elements under 16 columns must go in at one beat a cycle
    function automatic void check_every_cycle(string what);
      if (first_beat_cycle < 0 || beats_accepted != last_beat_cycle - first_beat_cycle + 1)
        fail($sformatf("%s: %0d beats accepted in %0d cycles, expected one every cycle", what, beats_accepted,
                       last_beat_cycle - first_beat_cycle + 1));
    endfunction

    function automatic real beat_pct();
      if (first_beat_cycle < 0) return 0.0;
      return 100.0 * real'(beats_accepted) / real'(last_beat_cycle - first_beat_cycle + 1);
    endfunction

    // Documents

    function automatic bytes_t random_flat_doc(int max_elements);
      bytes_t d;
      int count;
      count = range(0, max_elements);
      for (int i = 0; i < count; i++) begin
        case (range(0, 3))
          0: put_element(d, T_INT32, number_key(2 * i), random_bytes(4));
          1: put_element(d, T_STRING, number_key(2 * i), random_bytes(range(0, 20)));
          2: put_element(d, T_BOOL, number_key(2 * i), random_bytes(1));
          default: put_element(d, T_INT64, number_key(2 * i), random_bytes(8));
        endcase
      end
      return d;
    endfunction

    function automatic dbmd_query flat_query(int keys, int ncols);
      dbmd_key root;
      root = new(text(""));
      for (int i = 0; i < keys; i++) void'(root.add_path($sformatf("k%03d", 2 * range(3 * i, 3 * i + 2)), i % 32));
      return build_query(root, ncols, key_width);
    endfunction

    task automatic send_flat(int count, int max_elements, int gap_pct, string label);
      for (int i = 0; i < count; i++) send(make_packet(random_flat_doc(max_elements), $sformatf("%s %0d", label, i), gap_pct));
    endtask

    // One element of each column code, the codes rotated over the columns. Code 0 is
    // a requested key left out, and an unrequested key may follow any element.
    function automatic bytes_t code_doc(int rotation);
      int codes[$];
      bytes_t d;
      bytes_t key;
      bytes_t none;
      int code;
      for (int c = 0; c < 32; c++) if (c < 19 || c > 22) codes.push_back(c);
      for (int column = 0; column < codes.size(); column++) begin
        code = codes[(column + rotation) % codes.size()];
        key = number_key(column);
        case (code)
          0: ;
          1: put_element(d, T_NULL, key, none);
          2: put_element(d, T_BOOL, key, random_bytes(1));
          3: put_element(d, T_INT32, key, random_bytes(4));
          4: put_element(d, T_INT64, key, random_bytes(8));
          5: put_element(d, T_DOUBLE, key, random_bytes(8));
          6: put_element(d, T_MAP, key, random_bytes(range(0, 30)));
          7: put_element(d, T_ARRAY, key, random_bytes(range(0, 40)));
          8: put_element(d, T_STRING, key, random_bytes(range(9, 40)));
          9: put_element(d, T_BINARY, key, random_bytes(range(9, 40)));
          default:
            if (code >= 23) put_element(d, T_STRING, key, random_bytes(code - 23));
            else put_element(d, T_BINARY, key, random_bytes(code - 10));
        endcase
        if (chance(30)) begin
          key.push_back(8'h7A);
          put_element(d, T_INT32, key, random_bytes(4));
        end
      end
      return d;
    endfunction

    function automatic dbmd_query code_query();
      dbmd_key root;
      root = new(text(""));
      for (int column = 0; column < 28; column++) void'(root.add_path($sformatf("k%03d", column), column));
      return build_query(root, 28, key_width);
    endfunction

    // An 8192-byte document whose map m ends with the document. When nested is set, m
    // holds a map n, which ends there too unless tail puts z after it. With overrun, m's
    // length is one byte too long.
    function automatic bytes_t full_nested_doc(bit nested, bit overrun, bit tail = 0);
      bytes_t d;
      bytes_t inner;
      bytes_t content;
      int fill;
      fill = MAX_DOC_BYTES - 21 - (nested ? 14 : 0) - ((tail || !nested) ? 7 : 0);
      put_element(content, T_BINARY, text("b"), random_bytes(fill));
      if (nested) begin
        put_element(inner, T_INT32, text("y"), le_bytes(64'h1234, 4));
        put_element(content, T_MAP, text("n"), inner);
      end
      if (tail || !nested) put_element(content, T_INT32, text("z"), le_bytes(64'h5A5A, 4));
      put_element(d, T_INT32, text("a"), le_bytes(64'hA, 4));
      d.push_back(8'(T_MAP));
      d.push_back(8'd1);
      put_le32(d, content.size() + overrun);
      d.push_back(8'h6D);
      append(d, content);
      return d;
    endfunction

    // An 8192-byte document: a, a filler f, the map m holding b and c, then z and zz
    function automatic bytes_t middle_map_doc(int filler);
      bytes_t d;
      bytes_t content;
      put_element(d, T_INT32, text("a"), random_bytes(4));
      put_element(d, T_BINARY, text("f"), random_bytes(filler));
      put_element(content, T_INT32, text("b"), random_bytes(4));
      put_element(content, T_STRING, text("c"), random_bytes(12));
      put_element(d, T_MAP, text("m"), content);
      put_element(d, T_BINARY, text("z"), random_bytes(MAX_DOC_BYTES - d.size() - 7 - 8));
      put_element(d, T_INT32, text("zz"), random_bytes(4));
      return d;
    endfunction

    // Element a ends two rows on, where b starts with its inline value past byte 24,
    // so the value waits for the row after b's, which the two-row step left unread
    function automatic bytes_t late_row_doc(int start);
      bytes_t d;
      put_element(d, T_STRING, text("a"), random_bytes(57 + start));
      put_element(d, chance(50) ? T_STRING : T_BINARY, filled(8'h62, key_width), random_bytes(range(1, 8)));
      put_element(d, T_BINARY, text("c"), random_bytes(range(32, 64)));
      return d;
    endfunction

    function automatic bytes_t example_doc(int user_len);
      bytes_t d;
      bytes_t content;
      put_element(d, T_INT32, text("id"), le_bytes(42, 4));
      put_element(content, T_STRING, text("nm"), text("Bob"));
      if (user_len > 11) content.push_back(8'h00);
      put_element(d, T_MAP, text("user"), content);
      return d;
    endfunction

    // Throughput runs

    task automatic run_workload();
      dbmd_query q;
      q = workload_query(key_width);
      load_query(q);
      for (int i = 0; i < 1250; i++) send(make_packet(flat_doc(50), $sformatf("workload document %0d", i), 0, 0));
      start_figure();
      wait_rows(60000, "workload");
      $display("FIGURE input_beat_pct %0.2f", beat_pct());
      check_every_cycle("workload");
      $display("workload: %0d beats, %0d rows, cycles %0d to %0d", beats_accepted, rows_received, first_beat_cycle, last_beat_cycle);
    endtask

    task automatic run_mixed();
      dbmd_query q;
      int small_count;
      q = workload_query(key_width);
      load_query(q);
      small_count = 0;
      // 8 KB documents followed by more short ones than the other lanes and the order
      // FIFO can hold while they are walked: twice one long document, then eight in a row
      for (int group = 0; group < 3; group++) begin
        for (int big = 0; big < ((group == 2) ? 8 : 1); big++)
          send(make_packet(flat_doc(818), $sformatf("8 KB document %0d.%0d", group, big), 0, 0));
        for (int i = 0; i < 150; i++) begin
          send(make_packet(flat_doc(50), $sformatf("512-byte document %0d", small_count), 0, 0));
          small_count++;
        end
      end
      start_figure();
      wait_rows(40000, "mixed");
      $display("FIGURE mixed_beat_pct %0.2f", beat_pct());
      $display("mixed: %0d beats, %0d rows", beats_accepted, rows_received);
      if (beat_pct() < 99.0) fail($sformatf("mixed: %0.2f%% of input beats accepted, expected 99%% or more", beat_pct()));
    endtask

    task automatic run_absent();
      dbmd_query q;
      q = absent_query(key_width);
      load_query(q);
      for (int i = 0; i < 300; i++) send(make_packet(flat_doc(50), $sformatf("absent-key document %0d", i), 0, 0));
      start_figure();
      wait_rows(30000, "absent");
      $display("FIGURE absent_beat_pct %0.2f", beat_pct());
      check_every_cycle("absent");
      $display("absent: %0d beats, %0d rows", beats_accepted, rows_received);

      // row latency on an idle cluster, under this query first
      for (int shape = 3; shape >= 0; shape--) check_idle_latency(shape);
    endtask

    // Row latency on an idle cluster

    // Shape 0 has 4-byte keys. Shapes 1 and 2 have keys of two and three chunks
    // that share all but their last byte with query keys, so every compare reaches
    // the last chunk. Shape 3 is the absent-key document, where the list steps over
    // 15 short query keys that the document lacks.
    function automatic bytes_t latency_doc(int shape, output int walk_cycles);
      bytes_t d;
      bytes_t key;
      bytes_t none;
      if (shape == 3) begin
        walk_cycles = 2 * 51 + 15;
        return flat_doc(50);
      end
      walk_cycles = 0;
      for (int i = 0; i < 48; i++) begin
        if (shape == 0) key = number_key(i);
        else key = joined(filled(8'h70, shape * key_width), le_bytes(8'h20 + i, 1));
        if (shape == 2) put_element(d, T_NULL, key, none);
        else put_element(d, T_BOOL, key, random_bytes(1));
        walk_cycles += 2 + ((key.size() > key_width) ? (key.size() - 1) / key_width : 0);
      end
      return d;
    endfunction

    function automatic dbmd_query latency_query(int shape);
      dbmd_key root;
      dbmd_key n;
      if (shape == 0) return workload_query(key_width);
      root = new(text(""));
      for (int i = 0; i < 16; i++) begin
        n = root.child(joined(filled(8'h70, shape * key_width), le_bytes(8'h20 + 3 * i, 1)));
        n.leaf = 1;
        n.col = i;
      end
      return build_query(root, 16, key_width);
    endfunction

    // One document at a time, so that rotation gives each lane one
    task automatic check_idle_latency(int shape);
      bytes_t d;
      string label;
      int walk_cycles;
      int seq;
      longint limit;
      longint latency;
      longint shortest;
      longint longest;
      if (shape != 3) load_query(latency_query(shape));
      shortest = 1 << 30;
      longest = 0;
      for (int i = 0; i < 8; i++) begin
        d = latency_doc(shape, walk_cycles);
        limit = 40 + walk_cycles + (d.size() + 31) / 32;
        label = $sformatf("idle latency shape %0d, document %0d", shape, i);
        seq = seq_next;
        send(make_packet(d, label, 0, 0));
        wait_rows(5000, label);
        latency = header_cycle[seq] - last_beat_cycle;
        if (latency > limit) fail($sformatf("%s: header beat %0d cycles after the last beat, limit %0d", label, latency, limit));
        if (latency < shortest) shortest = latency;
        if (latency > longest) longest = latency;
        if (i == 7)
          $display("absent: idle latency of shape %0d, %0d bytes: %0d to %0d cycles, limit %0d", shape, d.size(), shortest,
                   longest, limit);
        core_cycles(40);
      end
    endtask

    // Random documents

    task automatic send_random_docs(dbmd_query q, dbmd_key tree, int count, int damaged_pct, int gap_pct, string label);
      dbmd_elem root[$];
      bytes_t stray;
      bytes_t d;
      string kind;
      for (int i = 0; i < count; i++) begin
        root.delete();
        stray.delete();
        dbmd_gen::random_map(tree, key_width, root, 1);
        kind = "";
        if (chance(damaged_pct)) kind = damage(root, stray, q);
        // keys out of order are outside the format, but the merge still fixes the row
        if (kind == "" && root.size() >= 2 && chance(10)) begin
          dbmd_elem swapped;
          int j;
          j = range(0, root.size() - 2);
          swapped = root[j];
          root[j] = root[j + 1];
          root[j + 1] = swapped;
          kind = "keys out of order";
        end
        d = encode_doc(root, stray);
        if (d.size() > MAX_DOC_BYTES) begin
          i--;
          continue;
        end
        if (chance(4)) begin
          d.delete();
          kind = "empty";
        end
        send(make_packet(d, $sformatf("%s %0d%s", label, i, (kind == "") ? "" : {" (", kind, ")"}), gap_pct));
      end
    endtask

    task automatic run_random();
      dbmd_query q;
      dbmd_key tree;
      dbmd_key root;
      dbmd_key wanted;
      bytes_t d;
      bytes_t content;
      int seed;
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      seed_rng(longint'(seed));
      row_ready_mode = 1;
      row_ready_pct = 70;

      // the 30-byte example document, with and without its stray byte
      root = new(text(""));
      void'(root.add_path("id", 0));
      load_query(build_query(root, 1, key_width));
      send(make_packet(example_doc(12), "example document under id", 20));
      send(make_packet(example_doc(11), "example document, L = 11, under id", 20));
      root = new(text(""));
      void'(root.add_path("user.nm", 0));
      load_query(build_query(root, 1, key_width));
      send(make_packet(example_doc(12), "example document under user.nm", 20));
      send(make_packet(example_doc(11), "example document, L = 11, under user.nm", 20));
      wait_rows(5000, "example documents");

      // random queries and documents
      for (int round = 0; round < 4; round++) begin
        q = random_query(key_width, tree);
        $display("random query %0d: %0d nodes, %0d columns", round, q.node_count, q.ncols);
        load_query(q);
        send_random_docs(q, tree, 45, 20, 20, $sformatf("random document %0d.", round));
        if (round == 1) begin
          d = random_bytes(8193 + range(0, 200));
          send(make_packet(d, "oversized packet", 10));
          d = random_bytes(MAX_DOC_BYTES);
          d[0] = T_BINARY;
          d[1] = 1;
          d[2] = 8'((MAX_DOC_BYTES - 7) & 255);
          d[3] = 8'((MAX_DOC_BYTES - 7) >> 8);
          d[4] = 0;
          d[5] = 0;
          send(make_packet(d, "8192-byte document", 10));
        end
        wait_rows(60000, $sformatf("random round %0d", round));
      end

      // every column code, whatever the seed
      load_query(code_query());
      for (int i = 0; i < 8; i++) send(make_packet(code_doc(range(0, 27)), $sformatf("code sweep document %0d", i), 20));
      wait_rows(20000, "code sweep");

      // type codes one bit away from the variable-length types, with a huge length field
      root = new(text(""));
      void'(root.add_path("a", 0));
      void'(root.add_path("t", 1));
      load_query(build_query(root, 2, key_width));
      foreach (NEAR_TYPES[i]) begin
        d.delete();
        put_element(d, T_INT32, text("a"), le_bytes(i, 4));
        d.push_back(NEAR_TYPES[i]);
        d.push_back(8'd1);
        put_le32(d, 64'hFFFF_FFF0 + i);
        d.push_back(8'h74);
        append(d, random_bytes(range(0, 12)));
        send(make_packet(d, $sformatf("type code %02h with a huge length", NEAR_TYPES[i]), 20));
      end
      wait_rows(5000, "near type codes");

      // variable-length values whose length field is over 8192 only in its high
      // bits, with the type changed every eight documents so that every lane gets each
      for (int i = 0; i < 40; i++) begin
        int bit_index;
        int value_type;
        bit_index = 13 + i % 19;
        value_type = T_STRING + (i / 8) % 4;
        d.delete();
        put_element(d, T_INT32, text("a"), le_bytes(bit_index, 4));
        d.push_back(8'(value_type));
        d.push_back(8'd1);
        put_le32(d, (64'h1 << bit_index) + 2);
        d.push_back(8'h74);
        append(d, random_bytes(2 + range(0, 6)));
        send(make_packet(d, $sformatf("type %0d with value length 2^%0d + 2", value_type, bit_index), 20));
      end
      wait_rows(8000, "huge value lengths");

      // maps that end exactly at the 8192nd byte, at one and two levels
      root = new(text(""));
      void'(root.add_path("a", 0));
      void'(root.add_path("m.b", 1));
      void'(root.add_path("m.n.y", 2));
      void'(root.add_path("m.z", 3));
      load_query(build_query(root, 4, key_width));
      for (int shape = 0; shape < 6; shape++) begin
        d = full_nested_doc(shape >= 2, shape % 2, shape >= 4);
        send(make_packet(d, $sformatf("8192-byte document, map to the end, shape %0d", shape), 10));
      end
      wait_rows(10000, "maps to the document end");

      // 8192-byte documents with a map in the middle, so the root's end comes back
      // from the stack, one a lane
      root = new(text(""));
      void'(root.add_path("a", 0));
      void'(root.add_path("m.b", 1));
      void'(root.add_path("m.c", 2));
      void'(root.add_path("z", 3));
      void'(root.add_path("zz", 4));
      load_query(build_query(root, 5, key_width));
      for (int i = 0; i < 8; i++)
        send(make_packet(middle_map_doc(range(0, 100)), $sformatf("8192-byte document, map in the middle %0d", i), 10));
      wait_rows(20000, "maps in the middle of 8192 bytes");

      // long keys, each pattern in eight documents in a row so that every lane gets it
      load_query(long_key_query(key_width));
      for (int i = 0; i < 40; i++) begin
        int pattern;
        pattern = (i / 8) % 5;
        send(make_packet(long_key_doc(pattern, key_width), $sformatf("long-key document %0d, pattern %0d", i, pattern), 20));
      end
      wait_rows(20000, "long keys");

      // a key after the list is exhausted, out of order: the merge skips it
      root = new(text(""));
      void'(root.add_path("a", 0));
      void'(root.add_path("m", 1));
      load_query(build_query(root, 2, key_width));
      for (int i = 0; i < 8; i++) begin
        d.delete();
        put_element(d, T_INT32, text("a"), random_bytes(4));
        put_element(d, T_INT32, text("mz"), random_bytes(4));
        put_element(d, T_INT32, text("m"), random_bytes(4));
        send(make_packet(d, $sformatf("key m after mz %0d", i), 10));
      end
      wait_rows(5000, "keys after an exhausted list");

      // a wanted value in a row that is still being read, one document a lane
      root = new(text(""));
      wanted = root.child(filled(8'h62, key_width));
      wanted.leaf = 1;
      void'(root.add_path("c", 1));
      load_query(build_query(root, 2, key_width));
      for (int i = 0; i < 8; i++)
        send(make_packet(late_row_doc(26 - key_width - range(0, 2)), $sformatf("value in a late row %0d", i), 10));
      wait_rows(10000, "values in late rows");

      // wide rows: more than 16 columns, so a lane holds eight rows in split slots
      q = flat_query(30, 30);
      load_query(q);
      row_ready_pct = 50;
      send_flat(80, 90, 20, "wide-row document");
      wait_rows(40000, "wide rows");
      row_ready_pct = 70;

      // no columns
      q = random_query(key_width, tree);
      q.ncols = 0;
      load_query(q);
      send_random_docs(q, tree, 12, 0, 20, "document under N = 0");
      wait_rows(20000, "N = 0");

      // a nine-level trie, which only a bad query has
      root = new(text(""));
      void'(root.add_path("a.b.c.d.e.f.g.h.i", 0));
      void'(root.add_path("a.b.c.d.e.f.g.h.j", 1));
      q = build_query(root, 2, key_width, 1);
      load_query(q);
      content.delete();
      put_element(content, T_INT32, text("i"), le_bytes(7, 4));
      for (int level = 0; level < 8; level++) begin
        d = content;
        content.delete();
        put_element(content, T_MAP, text($sformatf("%c", 8'h68 - 8'(level))), d);
      end
      send(make_packet(content, "nine-level document", 0));
      d = content;
      d[0] = T_STRING;
      send(make_packet(d, "nine-level query, string at the root", 0));
      wait_rows(5000, "nine levels");

      $display("random: %0d rows, flags seen %08b, codes seen %08h", rows_received, flags_seen, codes_seen);
      if (codes_seen != 32'hFF87_FFFF) fail($sformatf("random run left column codes unseen: %08h", ~codes_seen & 32'hFF87_FFFF));
      if (flags_seen[3:0] != 4'hF) fail($sformatf("random run left malformed flags unseen: %04b", flags_seen[3:0]));
    endtask

    // Stale bank rows

    // Ten-byte elements k000, k001, ... and a binary z that makes up the length
    function automatic bytes_t sized_doc(int bytes);
      bytes_t d;
      int count;
      count = 0;
      while (d.size() + 17 <= bytes) begin
        put_element(d, T_INT32, number_key(count), random_bytes(4));
        count++;
      end
      put_element(d, T_BINARY, text("z"), random_bytes(bytes - d.size() - 7));
      return d;
    endfunction

    // Eight documents of the given row count after a drain. Every lane is idle with all
    // rows free, so the lane choice falls to rotation and each lane takes one of them.
    // No packet gets a further empty beat, which would take a row of its own.
    task automatic send_burst(int rows, string label, bit [7:0] first_extra = 0);
      packet p;
      int bytes;
      wait_rows(20000, {label, " drain"});
      core_cycles(300);
      for (int i = 0; i < 8; i++) begin
        bytes = 32 * rows - range(0, (rows == 1) ? 20 : 31);
        p = make_packet(sized_doc(bytes), $sformatf("%s %0d, %0d rows", label, i, rows), 0, 0);
        if (i == 0) p.extra = first_extra;
        send(p);
      end
    endtask

    task automatic run_stale();
      dbmd_query q;
      q = workload_query(key_width);
      load_query(q);

      // Fixed row counts place every lane's documents at the same ring rows whatever
      // lane each one takes. The first document after reset carries a double-bit error
      // in its first row, ring row 0 of its lane. Seven documents of 73 rows then end
      // at row 511, so a window that reads on past the end meets that stale row, which
      // must raise nothing. Later documents take rows 0-199, a few rows after that,
      // 8 KB, then 100 rows across the end of the store, and last a short one in rows
      // that the 200-row document freed.
      apb_write(A_INJECT, 32'h2);
      apb_cycles(10);
      send_burst(1, "one-row document", 8'h1 << F_BANK_UNCORR);
      for (int round = 0; round < 7; round++) send_burst(73, $sformatf("document %0d of 73 rows", round));
      send_burst(200, "long document");
      send_burst(range(1, 4), "short document after a long one");
      send_burst(256, "8 KB document");
      send_burst(100, "document across the end of the store");
      send_burst(range(1, 3), "short document in freed rows");
      wait_rows(20000, "stale bursts");
      expect_reg(A_INJECT, 0, 32'hF, "bank double applied to the first document");
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 16; i++) send(make_packet(flat_doc(range(150, 205)), $sformatf("long document %0d.%0d", round, i), 0));
        for (int i = 0; i < 20; i++) begin
          send(make_packet(flat_doc(range(0, 7)), $sformatf("short document %0d.%0d", round, i), 10));
        end
      end
      wait_rows(40000, "stale");
      $display("stale: %0d rows", rows_received);
    endtask

    // Error injection

    task automatic inject_bank(bit [3:0] bits, bit [7:0] flag, string label);
      packet p;
      wait_rows(20000, {label, " drain"});
      apb_write(A_INJECT, 32'(bits));
      expect_reg(A_INJECT, 32'(bits), 32'hF, {label, " armed"});
      apb_cycles(10);
      p = make_packet(flat_doc(20), label, 0);
      p.extra = flag;
      send(p);
      wait_rows(5000, label);
      expect_reg(A_INJECT, 0, 32'hF, {label, " applied"});
      send_flat(3, 6, 0, {label, ", then clean"});
      wait_rows(5000, label);
    endtask

    task automatic check_counter(bit [11:0] addr, int at_least, int at_most, string what);
      bit [31:0] d;
      apb_cycles(25);
      apb_read(addr, d);
      if (d < at_least || d > at_most) fail($sformatf("%s reads %0d, expected %0d to %0d", what, d, at_least, at_most));
      else $display("%s reads %0d", what, d);
    endtask

    task automatic check_irq(bit [2:0] want, string what, bit [2:0] mask = 3'b111);
      bit [31:0] d;
      apb_read(A_IRQ_STATUS, d);
      if ((d[2:0] & mask) != want) fail($sformatf("%s: IRQ_STATUS %0h, expected %0h", what, d[2:0], want));
      if (apb_irq != |(d[2:0] & irq_enable)) fail($sformatf("%s: apb_irq %0d with IRQ_STATUS %0h and IRQ_ENABLE %0h", what, apb_irq, d[2:0], irq_enable));
    endtask

    // A commit needs every node below the highest one written, so a node is injected by
    // writing the whole query again with that node last.
    task automatic reload_injected(dbmd_query q, int target, bit [3:0] inject);
      begin_load();
      for (int n = 0; n < q.node_count; n++) if (n != target) write_good_node(q.node[n], n);
      apb_write(A_INJECT, 32'(inject));
      apb_cycles(10);
      write_good_node(q.node[target], target);
    endtask

    task automatic run_ecc();
      dbmd_query q;
      q = workload_query(key_width);
      load_query(q);
      apb_write(A_IRQ_STATUS, 32'h7);
      apb_write(A_IRQ_ENABLE, 32'h1);
      apb_write(A_ECC_CLEAR, 32'h1);
      send_flat(4, 6, 0, "document before injection");
      check_counter(A_ECC_CORR, 0, 0, "ECC_CORR before injection");
      check_counter(A_ECC_UNCORR, 0, 0, "ECC_UNCORR before injection");

      inject_bank(4'b0001, 8'h1 << F_CORRECTED, "bank single-bit injection");
      check_counter(A_ECC_CORR, 1, 65535, "ECC_CORR after bank single");
      check_counter(A_ECC_UNCORR, 0, 0, "ECC_UNCORR after bank single");
      check_irq(3'b000, "bank single", 3'b011);

      inject_bank(4'b0010, 8'h1 << F_BANK_UNCORR, "bank double-bit injection");
      check_counter(A_ECC_UNCORR, 1, 65535, "ECC_UNCORR after bank double");
      check_irq(3'b001, "bank double", 3'b011);
      apb_write(A_IRQ_STATUS, 32'h1);
      apb_cycles(3);
      check_irq(3'b000, "uncorrectable cleared", 3'b011);
      apb_write(A_ECC_CLEAR, 32'h1);
      check_counter(A_ECC_CORR, 0, 0, "ECC_CORR after clear");
      check_counter(A_ECC_UNCORR, 0, 0, "ECC_UNCORR after clear");

      // trie single: node 0 is used by every document. A query of four keys keeps the
      // reloads short. Bank and trie bits armed together each apply at their own next event.
      q = flat_query(4, 4);
      load_query(q);
      reload_injected(q, 0, 4'h5);
      apb_cycles(10);
      expect_reg(A_INJECT, 32'h1, 32'hF, "trie single applied at the node write, bank single still armed");
      commit_load(q, q.ncols);
      begin
        packet p;
        p = make_packet(flat_doc(12), "document after bank and trie single", 0);
        p.extra = 8'h1 << F_CORRECTED;
        send(p);
        wait_rows(5000, "bank single after the load");
      end
      expect_reg(A_INJECT, 0, 32'hF, "bank single applied");
      // clear the bank single's count, so the trie single is counted alone
      apb_write(A_ECC_CLEAR, 32'h1);
      check_counter(A_ECC_CORR, 0, 0, "ECC_CORR cleared before the trie single documents");
      send_flat(6, 6, 0, "document after trie single");
      wait_rows(5000, "trie single");
      check_counter(A_ECC_CORR, 1, 65535, "ECC_CORR after trie single");
      check_counter(A_ECC_UNCORR, 0, 0, "ECC_UNCORR after trie single");
      expect_reg(A_STATUS, 0, 32'h1 << S_TRIE_ERROR, "STATUS.trie_error after trie single");

      // trie double on node 0 stops every lane until the next node write
      reload_injected(q, 0, 4'h8);
      q.forced_flags = 8'h1 << F_TRIE_ERROR;
      commit_load(q, q.ncols);
      expect_reg(A_INJECT, 0, 32'hF, "trie double applied");
      for (int i = 0; i < 24; i++) send(make_packet(flat_doc(range(1, 50)), $sformatf("document after trie double %0d", i), 10));
      wait_rows(20000, "trie double");
      check_counter(A_ECC_UNCORR, 1, 65535, "ECC_UNCORR after trie double");
      expect_reg(A_STATUS, 32'h1 << S_TRIE_ERROR, 32'h1 << S_TRIE_ERROR, "STATUS.trie_error after trie double");
      check_irq(3'b001, "trie double", 3'b011);
      apb_write(A_IRQ_STATUS, 32'h1);

      begin_load();
      for (int n = 0; n < q.node_count; n++) write_good_node(q.node[n], n);
      q.forced_flags = 0;
      commit_load(q, q.ncols);
      expect_reg(A_STATUS, 0, 32'h1 << S_TRIE_ERROR, "STATUS.trie_error after the node is rewritten");
      for (int i = 0; i < 16; i++) send(make_packet(flat_doc(range(1, 50)), $sformatf("document after rewrite %0d", i), 10));
      wait_rows(20000, "trie rewritten");
      apb_cycles(5);
      check_irq(3'b000, "after rewrite", 3'b011);

      // errors in a node that the merge never reaches raise nothing: the documents hold
      // only k000, so k002 after it in the root list is at most read ahead
      begin
        dbmd_key root;
        bytes_t d;
        root = new(text(""));
        void'(root.add_path("k000", 0));
        void'(root.add_path("k002", 1));
        q = build_query(root, 2, key_width);
        load_query(q);
        for (int kind = 0; kind < 2; kind++) begin
          reload_injected(q, 1, 4'h4 << kind);
          commit_load(q, q.ncols);
          expect_reg(A_INJECT, 0, 32'hF, "trie injection on the unused node applied");
          apb_write(A_ECC_CLEAR, 32'h1);
          for (int i = 0; i < 12; i++) begin
            d.delete();
            put_element(d, T_INT32, number_key(0), random_bytes(4));
            send(make_packet(d, $sformatf("document past an unused %s node %0d", kind ? "double" : "single", i), 10));
          end
          wait_rows(10000, "unused node");
          check_counter(A_ECC_CORR, 0, 0, "ECC_CORR with an error in an unused node");
          check_counter(A_ECC_UNCORR, 0, 0, "ECC_UNCORR with an error in an unused node");
          expect_reg(A_STATUS, 0, 32'h1 << S_TRIE_ERROR, "STATUS.trie_error with an error in an unused node");
        end
      end
    endtask

    // Row back-pressure

    task automatic wait_sent(int max_cycles, string what);
      int waited;
      waited = 0;
      while ((src_q.size() > 0 || src_cur != null) && waited < max_cycles) begin
        @(core_drive);
        waited++;
      end
      if (waited >= max_cycles) fail($sformatf("%s: %0d documents unsent after %0d cycles", what, src_q.size(), max_cycles));
    endtask

    task automatic hold_until_stall(int quiet, int max_cycles, string what, output int accepted);
      int waited;
      waited = 0;
      while (stall_cycles < quiet && waited < max_cycles) begin
        @(core_drive);
        waited++;
      end
      accepted = docs_accepted;
      if (waited >= max_cycles) fail($sformatf("%s: s_axis_doc_tready never stayed low", what));
    endtask

    task automatic run_backpressure();
      dbmd_query q;
      int accepted;
      int base;

      // 8 columns, then exactly 16, the most that still gives 16 row slots a lane
      foreach (NARROW_COLUMNS[n]) begin
        q = flat_query(NARROW_COLUMNS[n], NARROW_COLUMNS[n]);
        load_query(q);
        row_ready_mode = 2;
        base = docs_accepted;
        for (int i = 0; i < 170; i++)
          send(make_packet(random_flat_doc(3), $sformatf("held document with %0d columns %0d", NARROW_COLUMNS[n], i), 0));
        hold_until_stall(400, 20000, "up to 16 columns", accepted);
        accepted -= base;
        $display("backpressure: %0d documents held with %0d columns", accepted, NARROW_COLUMNS[n]);
        if (accepted < 128)
          fail($sformatf("%0d documents held with %0d columns, expected at least the order FIFO's 128", accepted, NARROW_COLUMNS[n]));
        expect_reg(A_STATUS, 0, 32'h1 << S_IDLE, "STATUS.idle while rows are held");
        if (rows_received != base) fail("rows left while m_axis_row_tready was low");
        row_ready_mode = 0;
        wait_rows(40000, $sformatf("release after %0d columns", NARROW_COLUMNS[n]));
      end

      q = flat_query(20, 20);
      load_query(q);
      row_ready_mode = 2;
      base = docs_accepted;
      for (int i = 0; i < 170; i++) send(make_packet(random_flat_doc(3), $sformatf("held document with 20 columns %0d", i), 0));
      hold_until_stall(400, 20000, "20 columns", accepted);
      accepted -= base;
      $display("backpressure: %0d documents held with 20 columns", accepted);
      if (accepted < 128) fail($sformatf("%0d documents held with 20 columns, expected at least the order FIFO's 128", accepted));
      row_ready_mode = 1;
      row_ready_pct = 30;
      wait_rows(40000, "release after 20 columns");
      apb_cycles(5);
      expect_reg(A_STATUS, 32'h1 << S_IDLE, 32'h1 << S_IDLE, "STATUS.idle after the rows left");

      // Packets over 8 KB behind queued documents. The eight row slots of every lane
      // are filled first, so the walker stops before the 200-row document that comes
      // next, and the oversize packet after it takes 256 of the 312 rows left. From
      // beat 313 on, a beat that the dispatcher failed to drop would land on the queued
      // document. The one-row documents go eight at a time once every credit is back,
      // so that rotation gives each lane one of each eight. The collector may already
      // hold the first rows, which frees a slot in the first lanes in order.
      q = workload_query(key_width);
      q.ncols = 20;
      load_query(q);
      core_cycles(300);
      row_ready_mode = 2;
      base = docs_accepted;
      for (int round = 0; round < 8; round++) begin
        for (int i = 0; i < 8; i++)
          send(make_packet(flat_doc(1), $sformatf("one-row document %0d.%0d before the oversize packets", round, i), 0));
        wait_sent(5000, "one-row documents under held rows");
        core_cycles(200);
      end
      for (int i = 0; i < 8; i++) send(make_packet(sized_doc(32 * 200 - i), $sformatf("queued 200-row document %0d", i), 0, 0));
      for (int i = 0; i < 8; i++)
        send(make_packet(random_bytes(OVERSIZE_BYTES[i]), $sformatf("oversize packet of %0d bytes", OVERSIZE_BYTES[i]), 0));
      wait_sent(8000, "oversize packets behind queued documents");

      // With the stores full, further documents must wait for rows to be freed. One
      // sent to a lane without 256 free rows would overwrite a queued document.
      for (int i = 0; i < 8; i++) send(make_packet(sized_doc(32 * 150 - i), $sformatf("document waiting for room %0d", i), 0, 0));
      core_cycles(1500);
      if (rows_received != base) fail("rows left while m_axis_row_tready was low");
      row_ready_mode = 1;
      row_ready_pct = 50;
      wait_rows(40000, "release after the oversize packets");

      run_spine_order();
    endtask

    // Spine rows requested back to back

    // Null elements under two-byte keys, four bytes each, then the four columns.
    // The walker takes an element every two cycles, so the document is walked 16
    // times slower than it arrives.
    function automatic bytes_t slow_doc(int bytes);
      bytes_t d;
      bytes_t key;
      bytes_t none;
      int count;
      count = 0;
      while (d.size() + 44 <= bytes) begin
        key = '{8'h21 + 8'(count / 64), 8'h30 + 8'(count % 64)};
        put_element(d, T_NULL, key, none);
        count++;
      end
      for (int c = 0; c < 4; c++) put_element(d, T_INT32, number_key(c), random_bytes(4));
      return d;
    endfunction

    // A round leaves ten finished rows in the lanes behind a full beat buffer and then
    // releases the output, so that the collector asks for them back to back. With the
    // output held, sixteen one-row documents go two to a lane and fill the buffer, and
    // seven slow documents take seven lanes in rotation. The eighth lane has no queued
    // row, so it takes the next two documents (the second after a gap, or the lane
    // would sit out the choice), and the document behind them goes to the first slow
    // lane. The eighth lane therefore moves on by one lane each round. A collector
    // that asked the eighth lane again before its first row had arrived would get the
    // second row late, on top of the row behind it.
    task automatic spine_round(int ncols, int round);
      int base;
      int transfers;
      int rows_before;
      longint span;
      string label;

      wait_rows(20000, "spine order drain");
      core_cycles(300);
      label = $sformatf("spine order, %0d columns, round %0d", ncols, round);
      base = seq_next;
      rows_before = rows_received;
      row_ready_mode = 2;

      // Beat buffer
      for (int batch = 0; batch < 2; batch++) begin
        for (int i = 0; i < 8; i++) send(make_packet(flat_doc(3), $sformatf("%s, buffer filler %0d", label, 8 * batch + i), 0));
        wait_sent(2000, label);
        core_cycles(100);
      end

      // Slow lanes
      for (int i = 0; i < 7; i++) send(make_packet(slow_doc(1024), $sformatf("%s, slow document %0d", label, i), 0, 0));
      send(make_packet(flat_doc(4), $sformatf("%s, first of two in the eighth lane", label), 0));
      wait_sent(2000, label);
      core_cycles(4);
      send(make_packet(flat_doc(range(0, 4)), $sformatf("%s, second of two in the eighth lane", label), 0));
      send(make_packet(flat_doc(range(1, 3)), $sformatf("%s, behind the eighth lane", label), 0));
      wait_sent(2000, label);

      // A slow document of 250 elements takes about 500 cycles to walk
      core_cycles(1500);
      if (rows_received != rows_before) fail($sformatf("%s: rows left while m_axis_row_tready was low", label));
      row_ready_mode = 0;
      wait_rows(5000, label);

      // A lane answers a request no sooner than six relay stages and the row's own
      // transfers later. Eight rows of eight lanes that leave closer together than
      // that must have been asked for while others were still on their way.
      transfers = 2 + 2 * ((ncols + 3) / 4);
      if (header_cycle.exists(base + 16) && header_cycle.exists(base + 23)) begin
        span = header_cycle[base + 23] - header_cycle[base + 16];
        if (span >= 7 * (6 + transfers))
          fail($sformatf("%s: eight rows of eight lanes took %0d cycles, as if requested one at a time (%0d or more)", label,
                         span, 7 * (6 + transfers)));
        $display("%s: eight rows of eight lanes in %0d cycles", label, span);
      end
    endtask

    task automatic run_spine_order();
      dbmd_key root;
      dbmd_query q;
      root = new(text(""));
      for (int c = 0; c < 4; c++) void'(root.add_path($sformatf("k%03d", c), c));
      q = build_query(root, 4, key_width);
      load_query(q);
      for (int round = 0; round < 8; round++) spine_round(4, round);

      // Rows of no columns are two transfers, so twice as many requests are on their way
      q.ncols = 0;
      load_query(q);
      for (int round = 0; round < 8; round++) spine_round(0, round);
    endtask

    // Query reload

    task automatic run_reload();
      bit [11:0] unlisted[6] = '{12'h014, 12'h018, 12'h054, 12'h05C, 12'h078, 12'hFFC};
      bit [31:0] d;
      dbmd_query q;
      dbmd_query next;
      dbmd_key tree;
      dbmd_key next_tree;
      bit [31:0] s;
      row_ready_mode = 1;
      row_ready_pct = 80;
      q = random_query(key_width, tree);
      load_query(q);

      // address map: unlisted addresses, write-only registers, NODE_DATA7
      foreach (unlisted[i]) begin
        apb_read(unlisted[i], d);
        if (d != 0) fail($sformatf("unlisted address %03h reads %08h", unlisted[i], d));
        apb_write(unlisted[i], rand32(), 1);
      end
      expect_reg(A_QUERY_CMD, 0, '1, "QUERY_CMD read");
      expect_reg(A_ECC_CLEAR, 0, '1, "ECC_CLEAR read");
      expect_reg(A_BIST_CTRL, 0, '1, "BIST_CTRL read");
      d = rand32();
      apb_write(A_NODE_DATA + 12'h1C, d);
      expect_reg(A_NODE_DATA + 12'h1C, d, '1, "NODE_DATA7 read-back");
      apb_write(A_NODE_ADDR, 32'h2A);
      expect_reg(A_NODE_ADDR, 32'h2A, '1, "NODE_ADDR read-back");
      apb_write(A_IRQ_ENABLE, 32'h5);
      expect_reg(A_IRQ_ENABLE, 32'h5, '1, "IRQ_ENABLE read-back");
      apb_write(A_IRQ_ENABLE, 32'h0);

      // a column count over 32 is committed with no document in flight, then replaced
      begin_load();
      d = 32'(range(33, 63));
      apb_write(A_QUERY_CFG, d);
      expect_reg(A_QUERY_CFG, d, '1, "QUERY_CFG read-back over 32");
      command(CMD_COMMIT);
      cur_epoch = (cur_epoch + 1) % 256;
      no_dispatch = 0;
      wait_status(32'h1 << S_BUSY, 0, 40, "commit over 32 columns", s);
      begin_load();
      commit_load(q, q.ncols);

      // refused outside loading
      command(CMD_WRITE, 1);
      command(CMD_COMMIT, 1);
      expect_reg(A_STATUS, {2'b0, 6'(q.ncols), 8'(cur_epoch), 16'h0}, (32'h1 << S_LOADING) | 32'h3FFF_0000, "STATUS after refused commands");
      apb_write(A_IRQ_ENABLE, 32'h4);
      apb_write(A_IRQ_STATUS, 32'h7);

      for (int round = 0; round < 3; round++) begin
        send_random_docs(q, tree, 60, 0, 10, $sformatf("document before reload %0d", round));
        core_cycles(100 + 100 * round);
        next = random_query(key_width, next_tree);
        // only the value at commit counts
        apb_write(A_QUERY_CFG, 32'(range(0, 32)));
        command(CMD_BEGIN);
        command(CMD_BEGIN, 1);
        wait_status((32'h1 << S_LOADING) | (32'h1 << S_BUSY), 32'h1 << S_LOADING, 3000, "begin", s);
        no_dispatch = 1;
        no_dispatch_why = "while loading";
        command(CMD_BEGIN, 1);
        for (int n = 0; n < next.node_count; n++) begin
          write_good_node(next.node[n], n);
          if (n == 0) begin
            // the command in progress keeps the data staged when it was issued
            command(CMD_COMMIT, 1);
            apb_write(A_NODE_DATA, ~staged[0]);
          end
        end
        apb_write(A_QUERY_CFG, 32'(range(0, 32)));
        if (src_q.size() == 0) fail("reload: the source ran dry during the load");
        commit_load(next, next.ncols);
        check_irq(3'b100, "command done");
        apb_write(A_IRQ_STATUS, 32'h4);
        send_random_docs(next, next_tree, 20, 0, 10, $sformatf("document after reload %0d", round));
        q = next;
        tree = next_tree;
      end
      wait_rows(60000, "reload");
      $display("reload: %0d rows, epoch %0d", rows_received, cur_epoch);
      run_trie_checks();
    endtask

    // Refused node writes and commits

    // Keys a, l (a chain of three chunks) and m, with m.x and m.y (a chain of two)
    function automatic dbmd_query chain_query();
      dbmd_key root;
      dbmd_key n;
      root = new(text(""));
      void'(root.add_path("a", 0));
      n = root.child(filled(8'h6C, 2 * key_width + 4));
      n.leaf = 1;
      n.col = 1;
      void'(root.add_path("m.x", 2));
      n = root.child(text("m")).child(filled(8'h79, key_width + 2));
      n.leaf = 1;
      n.col = 3;
      return build_query(root, 4, key_width);
    endfunction

    // Pattern 0 holds only z, the document of the looping sibling step
    function automatic bytes_t chain_doc(int pattern);
      dbmd_elem root[$];
      dbmd_elem e;
      bytes_t none;
      bytes_t k;
      if (pattern != 0) begin
        if (chance(70)) root.push_back(random_leaf_value(text("a"), key_width));
        if (chance(40)) root.push_back(random_leaf_value(text("b"), key_width));
        k = filled(8'h6C, 2 * key_width + 4);
        if (chance(70)) root.push_back(random_leaf_value(k, key_width));
        k[k.size() - 1] = 8'h6D;
        if (chance(40)) root.push_back(random_leaf_value(k, key_width));
        if (chance(80)) begin
          // see long_key_doc for why the key goes through a variable
          k = text("m");
          e = new(T_MAP, k);
          if (chance(70)) e.kids.push_back(random_leaf_value(text("x"), key_width));
          if (chance(70)) e.kids.push_back(random_leaf_value(filled(8'h79, key_width + 2), key_width));
          if (chance(30)) e.kids.push_back(random_leaf_value(text("xa"), key_width));
          sort_elems(e.kids);
          root.push_back(e);
        end
      end
      if (pattern == 0 || chance(30)) root.push_back(random_leaf_value(text("z"), key_width));
      sort_elems(root);
      return encode_doc(root, none);
    endfunction

    // A write or commit that the case expects the model to refuse
    task automatic refused_write(node_t n, int addr, string what);
      string refusal;
      write_node(n, addr, refusal);
      if (refusal == "") fail($sformatf("trie check %s: the model accepts the write", what));
      else $display("trie check %s: write refused (%s)", what, refusal);
    endtask

    task automatic refused_commit(int ncols, string what);
      string refusal;
      try_commit(ncols, refusal);
      if (refusal == "") fail($sformatf("trie check %s: the model accepts the commit", what));
      else $display("trie check %s: commit refused (%s)", what, refusal);
    endtask

    task automatic write_range(dbmd_query q, int first, int last);
      for (int n = first; n <= last && n < q.node_count; n++) write_good_node(q.node[n], n);
    endtask

    // Each case starts a load with eight documents waiting at the input, makes the
    // write or commit that must be refused, then commits a good query, which the
    // documents must decode by.
    task automatic run_trie_checks();
      dbmd_query good;
      dbmd_query pair;
      dbmd_key root;
      node_t bad;
      int map_node;
      int long_node;
      int inner_node;
      good = chain_query();
      map_node = -1;
      long_node = -1;
      inner_node = -1;
      for (int n = 0; n < good.node_count; n++) begin
        if (good.node[n][N_KIDS]) map_node = n;
        if (good.node[n][N_KLEN +: 8] > key_width) begin
          if (map_node < 0) long_node = n;
          else inner_node = n;
        end
      end
      root = new(text(""));
      void'(root.add_path("a", 0));
      void'(root.add_path("b", 1));
      pair = build_query(root, 2, key_width);
      row_ready_mode = 0;

      for (int c = 0; c < 8; c++) begin
        begin_load();
        for (int i = 0; i < 8; i++) send(make_packet(chain_doc((c == 7) ? i % 2 : 1), $sformatf("document after trie check %0d, %0d", c, i), 10));
        case (c)
          0: begin
            write_range(good, 0, good.node_count - 1);
            bad = good.node[map_node];
            bad[N_CHILD +: 6] = 6'(map_node);
            refused_write(bad, map_node, "child to itself");
            bad[N_CHILD +: 6] = 6'(map_node - 1);
            refused_write(bad, map_node, "backward child");
          end
          1: begin
            write_range(good, 0, good.node_count - 1);
            bad = good.node[inner_node];
            bad[N_CONT +: 6] = 6'(inner_node);
            refused_write(bad, inner_node, "cont to itself");
            bad[N_CONT +: 6] = 6'(inner_node - 1);
            refused_write(bad, inner_node, "backward cont");
          end
          2: begin
            write_range(good, 0, good.node_count - 1);
            bad = good.node[long_node];
            bad[N_CONT +: 6] = 6'd63;
            refused_write(bad, long_node, "key chain past node 63");
          end
          3: begin
            write_range(good, 0, good.node_count - 1);
            bad = good.node[0];
            refused_write(bad, 63, "node 63 without the end of its list");
          end
          4: begin
            write_range(good, 0, good.node[long_node][N_CONT +: 6]);
            write_range(good, good.node[long_node][N_CONT +: 6] + 2, good.node_count - 1);
            refused_commit(good.ncols, "hole at a later chunk node");
            write_range(good, good.node[long_node][N_CONT +: 6] + 1, good.node[long_node][N_CONT +: 6] + 1);
          end
          5: begin
            write_range(good, 0, good.node[map_node][N_CHILD +: 6] - 1);
            refused_commit(good.ncols, "child past the last node");
            write_range(good, good.node[map_node][N_CHILD +: 6], good.node_count - 1);
          end
          6: begin
            write_range(good, 0, inner_node);
            refused_commit(good.ncols, "key chain past the last node");
            write_range(good, inner_node + 1, good.node_count - 1);
          end
          default: begin
            // the last node leaves its list open, so its next sibling would be a
            // stale node of the query before
            write_range(pair, 0, 0);
            bad = pair.node[1];
            bad[N_LAST] = 1'b0;
            write_good_node(bad, 1);
            refused_commit(pair.ncols, "sibling step past the last node");
            write_good_node(pair.node[1], 1);
            bad = 0;
            bad[N_LAST] = 1'b1;
            write_good_node(bad, 2);
          end
        endcase
        if (c == 7) commit_load(pair, pair.ncols);
        else commit_load(good, good.ncols);
        wait_rows(10000, $sformatf("documents after trie check %0d", c));
      end
      $display("trie checks: 8 cases, %0d rows, epoch %0d", rows_received, cur_epoch);
    endtask

    // Each reset alone

    task automatic run_resets();
      dbmd_query q;
      bit [31:0] s;
      bit [31:0] d;
      bit refused;
      q = flat_query(10, 10);
      load_query(q);

      // PREADY across presetn, with a read, a write and no transfer under way
      transfer_across_presetn(0, A_ID, 0, 1, "read of ID");
      transfer_across_presetn(1, A_QUERY_CFG, 32'h5, 1, "write of QUERY_CFG");
      expect_reg(A_QUERY_CFG, 32'h5, '1, "QUERY_CFG written across presetn");
      transfer_across_presetn(0, A_ID, 0, 0, "no transfer");
      row_ready_mode = 1;
      row_ready_pct = 80;

      // core reset alone in mid-traffic
      send_flat(200, 12, 10, "document around rst_n");
      core_cycles(400);
      @(core_drive);
      core_reset_begin();
      wait_status(32'h1 << S_CORE_RESET, 32'h1 << S_CORE_RESET, 6, "STATUS.core_reset", s);
      command(CMD_BEGIN, 1);
      expect_reg(A_STATUS, 0, (32'h1 << S_BUSY) | (32'h1 << S_LOADING), "STATUS during core reset");
      @(apb_drive);
      core_reset_end();
      apb_transfer(1, A_QUERY_CMD, 32'h1 << CMD_BEGIN, d, refused, 1);
      $display("resets: begin in the first cycle after rst_n %s", refused ? "refused" : "accepted");
      if (!refused) load_record.restart();
      if (refused) begin
        wait_status(32'h1 << S_CORE_RESET, 0, 20, "core out of reset", s);
        begin_load();
      end else begin
        wait_status((32'h1 << S_LOADING) | (32'h1 << S_BUSY), 32'h1 << S_LOADING, 2000, "begin after rst_n", s);
        no_dispatch = 1;
        no_dispatch_why = "while loading";
      end
      for (int n = 0; n < q.node_count; n++) write_good_node(q.node[n], n);
      commit_load(q, q.ncols);
      core_cycles(300);
      wait_rows(40000, "after rst_n");

      // core reset during a command: held rows keep the begin in progress
      row_ready_mode = 2;
      send_flat(12, 12, 0, "document held at rst_n");
      core_cycles(200);
      command(CMD_BEGIN);
      apb_cycles(20);
      expect_reg(A_STATUS, 32'h1 << S_BUSY, 32'h1 << S_BUSY, "begin held by rows");
      @(core_drive);
      core_reset_begin();
      row_ready_mode = 0;
      core_cycles(90);
      core_reset_end();
      apb_cycles(30);
      expect_reg(A_STATUS, 32'h1 << S_CMD_ERROR, 32'h3FFF_001E, "STATUS after rst_n abandoned a command");
      begin_load();
      expect_reg(A_STATUS, 0, 32'h1 << S_CMD_ERROR, "cmd_error after the next command");
      for (int n = 0; n < q.node_count; n++) write_good_node(q.node[n], n);
      commit_load(q, q.ncols);

      // APB reset alone in mid-traffic: the core decodes on
      apb_write(A_IRQ_ENABLE, 32'h7);
      apb_write(A_QUERY_CFG, 32'h5);
      apb_write(A_NODE_ADDR, 32'h9);
      apb_write(A_NODE_DATA + 12'h1C, 32'h1234_5678);
      apb_write(A_IRQ_ENABLE, 32'h0);
      send_flat(150, 12, 10, "document around presetn");
      core_cycles(300);
      @(apb_drive);
      apb_reset_begin();
      apb_cycles(6);
      presetn = 1'b1;
      ->pins_changed;
      apb_write(A_IRQ_ENABLE, 32'h2, 0, 1);
      expect_reg(A_IRQ_ENABLE, 32'h2, '1, "IRQ_ENABLE written in the first cycle after presetn");
      expect_reg(A_ID, CHIP_ID, '1, "ID after presetn");
      expect_reg(A_QUERY_CFG, 0, '1, "QUERY_CFG after presetn");
      expect_reg(A_NODE_ADDR, 0, '1, "NODE_ADDR after presetn");
      expect_reg(A_NODE_DATA + 12'h1C, 0, '1, "NODE_DATA7 after presetn");
      expect_reg(A_INJECT, 0, '1, "INJECT after presetn");
      expect_reg(A_IRQ_STATUS, 0, '1, "IRQ_STATUS after presetn");
      apb_write(A_IRQ_ENABLE, 32'h0);
      apb_cycles(25);
      expect_reg(A_STATUS, {2'b0, 6'(q.ncols), 8'(cur_epoch), 16'h0}, 32'h3FFF_001E, "STATUS after presetn");
      wait_rows(40000, "after presetn");

      // APB reset after the core took a command: the command completes
      row_ready_mode = 2;
      send_flat(12, 12, 0, "document held at presetn");
      core_cycles(200);
      command(CMD_BEGIN);
      apb_cycles(20);
      @(apb_drive);
      apb_reset_begin();
      apb_cycles(6);
      presetn = 1'b1;
      ->pins_changed;
      // A second begin while the core still drains for the first. STATUS.busy is
      // held for a status round after the release, and the copy then shows no
      // load yet, so whether it is refused depends on when that round ends.
      // Either way the cluster ends up loading.
      apb_cycles(5);
      apb_transfer(1, A_QUERY_CMD, 32'h1 << CMD_BEGIN, d, refused);
      $display("resets: begin right after presetn %s", refused ? "refused" : "accepted");
      if (!refused) load_record.restart();
      apb_cycles(40);
      row_ready_mode = 0;
      wait_status((32'h1 << S_LOADING) | (32'h1 << S_BUSY), 32'h1 << S_LOADING, 400, "begin completed across presetn", s);
      no_dispatch = 1;
      no_dispatch_why = "while loading after presetn";
      q = flat_query(6, 7);
      for (int n = 0; n < q.node_count; n++) write_good_node(q.node[n], n);
      commit_load(q, q.ncols);
      send_flat(40, 12, 10, "document after the load across presetn");
      wait_rows(40000, "after the load across presetn");

      commands_after_core_reset(q);
      commands_after_apb_reset(q);
      commit_across_presetn();
      node_write_across_presetn();
    endtask

    // Drops presetn in the middle of the access cycle of a transfer and holds it low
    // for six pclk cycles with PSEL and PENABLE kept high. PREADY must be low from
    // the fall, and the transfer is answered only after the release.
    task automatic transfer_across_presetn(bit write, bit [11:0] addr, bit [31:0] wdata, bit transfer, string what);
      string high_at;
      int waits;
      if ($realtime != apb_end_time) @(apb_drive);
      if (transfer) begin
        apb_paddr = addr;
        apb_pwrite = write;
        apb_pwdata = wdata;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        ->pins_changed;
      end
      @(apb_drive);
      if (transfer) begin
        apb_penable = 1'b1;
        ->pins_changed;
      end
      #(PCLK_NS / 2.0);
      apb_reset_begin(transfer);

      // PREADY as presetn falls, at the edge that ends the cycle, then through the reset
      high_at = "";
      #(EDGE_MARGIN_NS);
      if (apb_pready) high_at = "as presetn fell";
      for (int i = 0; i < 6; i++) begin
        @(apb_sample);
        if (apb_pready && high_at == "")
          high_at = (i == 0) ? "at the edge that ends the cycle" : $sformatf("%0d edges into the reset", i + 1);
      end
      if (high_at != "") fail($sformatf("%s across presetn: PREADY high %s", what, high_at));
      @(apb_drive);
      #(PCLK_NS / 2.0);
      presetn = 1'b1;
      ->pins_changed;

      if (transfer) begin
        waits = 0;
        forever begin
          @(apb_sample);
          if (apb_pready || waits >= 8) break;
          waits++;
        end
        if (!apb_pready) fail($sformatf("%s across presetn: not answered within %0d cycles of the release", what, waits));
        else if (apb_pslverr) fail($sformatf("%s across presetn: answered with PSLVERR", what));
        else if (!write && apb_prdata != CHIP_ID)
          fail($sformatf("%s across presetn: reads %08h after the release, expected %08h", what, apb_prdata, CHIP_ID));
        @(apb_drive);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        ->pins_changed;
        apb_end_time = $realtime;
      end
    endtask

    // QUERY_CMD.write, then a commit, 0 to 5 pclk cycles after a core reset of
    // minimum length in a load. The reset ended the load, so both must be refused.
    // The release is moved over nine phases of pclk, so that some setup cycle falls
    // in the first cycle in which the APB block sees the core out of reset.
    task automatic commands_after_core_reset(dbmd_query q);
      bit [31:0] s;
      bit [31:0] d;
      bit refused;
      for (int phase = 0; phase < 9; phase++) begin
        for (int offset = 0; offset < 6; offset++) begin
          wait_status((32'h1 << S_BUSY) | (32'h1 << S_CORE_RESET), 0, 40, "before a core reset in a load", s);
          begin_load(40);
          stage_node(q.node[0], 0);
          @(apb_drive);
          core_cycles(phase + 1);
          core_reset_begin();
          core_cycles(43);
          core_reset_end();
          apb_cycles(offset + 1);
          apb_transfer(1, A_QUERY_CMD, 32'h1 << CMD_WRITE, d, refused, 1);
          if (!refused)
            fail($sformatf("QUERY_CMD.write %0d pclk cycles after rst_n (phase %0d) accepted, expected refused", offset, phase));
          apb_transfer(1, A_QUERY_CMD, 32'h1 << CMD_COMMIT, d, refused);
          if (!refused)
            fail($sformatf("QUERY_CMD.commit after rst_n (phase %0d, write at %0d) accepted, expected refused", phase, offset));
        end
      end
      $display("resets: a write and a commit after rst_n in a load, 54 tries");
      wait_status((32'h1 << S_BUSY) | (32'h1 << S_CORE_RESET) | (32'h1 << S_LOADING) | (32'h1 << S_CMD_ERROR), 0, 40,
                  "after the core resets in a load", s);
    endtask

    // The first transfer 0 to 5 pclk cycles after presetn in a load is a write of the
    // staged node, which presetn cleared to node 0 of all zeros, or a begin. The
    // status copy is kept, so the write is accepted and the begin refused.
    task automatic commands_after_apb_reset(dbmd_query q);
      bit [31:0] s;
      bit [31:0] d;
      bit refused;
      string refusal;
      begin_load(40);
      for (int offset = 0; offset < 6; offset++) begin
        for (int which = CMD_BEGIN; which <= CMD_WRITE; which++) begin
          wait_status(32'h1 << S_BUSY, 0, 40, "before presetn in a load", s);
          @(apb_drive);
          apb_reset_begin();
          apb_cycles(5);
          presetn = 1'b1;
          ->pins_changed;
          apb_cycles(offset);
          apb_transfer(1, A_QUERY_CMD, 32'h1 << which, d, refused, 1);
          if (which == CMD_BEGIN) begin
            if (!refused) begin
              fail($sformatf("QUERY_CMD.begin %0d pclk cycles after presetn in a load accepted, expected refused", offset));
              load_record.restart();
            end
          end else begin
            refusal = node_refusal(staged_node(), staged_addr, key_width);
            if (refusal != "") fail($sformatf("the model refuses the zero node at node 0: %s", refusal));
            if (refused) begin
              fail($sformatf("QUERY_CMD.write %0d pclk cycles after presetn in a load refused, expected accepted", offset));
            end else begin
              dut_trie[staged_addr] = staged_node();
              load_record.record(staged_node(), staged_addr, key_width);
            end
          end
        end
      end
      for (int n = 0; n < q.node_count; n++) write_good_node(q.node[n], n);
      commit_load(q, q.ncols);
      send_flat(16, 12, 10, "document after commands across presetn");
      wait_rows(20000, "after commands across presetn");
    endtask

    // Ten root keys of one letter, a00 to a09 or b00 to b09
    function automatic dbmd_query letter_query(string letter);
      dbmd_key root;
      root = new(text(""));
      for (int i = 0; i < 10; i++) void'(root.add_path($sformatf("%s%02d", letter, i), i));
      return build_query(root, 10, key_width);
    endfunction

    function automatic bytes_t letter_doc();
      bytes_t d;
      for (int letter = 0; letter < 2; letter++)
        for (int i = 0; i < 10; i++)
          if (chance(60)) put_element(d, T_INT32, text($sformatf("%c%02d", 8'h61 + letter, i)), random_bytes(4));
      return d;
    endfunction

    // presetn after six nodes of a new query, the last of them with its list open.
    // The record of written nodes survives presetn, so a commit without further
    // writes must be refused, and the old query's nodes 6 to 9 never go live.
    task automatic commit_across_presetn();
      dbmd_query first;
      dbmd_query second;
      bit [31:0] s;
      bit [31:0] d;
      bit refused;
      string refusal;
      first = letter_query("a");
      second = letter_query("b");
      load_query(first);
      begin_load();
      write_range(second, 0, 5);
      @(apb_drive);
      apb_reset_begin();
      apb_cycles(5);
      presetn = 1'b1;
      ->pins_changed;
      wait_status((32'h1 << S_LOADING) | (32'h1 << S_BUSY), 32'h1 << S_LOADING, 10, "loading after presetn", s);
      command(CMD_BEGIN, 1);

      refusal = load_record.commit_refusal();
      if (refusal == "") fail("presetn in a load: the model accepts a commit of nodes 0 to 5");
      apb_write(A_QUERY_CFG, 32'd10);
      apb_transfer(1, A_QUERY_CMD, 32'h1 << CMD_COMMIT, d, refused);
      if (!refused) fail($sformatf("presetn in a load: commit of nodes 0 to 5 accepted, expected refused (%s)", refusal));
      apb_cycles(30);
      expect_reg(A_STATUS, {8'h0, 8'(cur_epoch), 16'h1 << S_LOADING}, (32'h1 << S_BUSY) | (32'h1 << S_LOADING) | 32'h00FF_0000,
                 "STATUS after a commit refused across presetn");

      write_range(second, 0, second.node_count - 1);
      commit_load(second, second.ncols);
      for (int i = 0; i < 16; i++) send(make_packet(letter_doc(), $sformatf("document of keys a and b %0d", i), 10));
      wait_rows(20000, "documents after the load across presetn");
    endtask

    // presetn after QUERY_CMD.write of the last node of a load has been answered
    // without PSLVERR. The write counts only once the core acknowledges it, and the
    // acknowledge cannot be back in the cycle after the access cycle (n + 2), so a
    // commit after a fall there must be refused. From n + 3 on it may be back, and an
    // accepted commit must then load the new query whole. Each position starts from
    // keys a00 to a09, so a lost node 9 shows as a null column for b09. A position is
    // the pclk cycle counted from the setup cycle n and the time after its opening edge.
    task automatic node_write_across_presetn();
      int fall_cycle[14] = '{2, 2, 2, 3, 3, 4, 5, 6, 7, 7, 7, 8, 8, 12};
      real fall_ns[14] = '{0.1, 5.0, 9.8, 0.1, 5.0, 5.0, 5.0, 5.0, 0.1, 5.0, 9.8, 0.1, 5.0, 5.0};
      dbmd_query first;
      dbmd_query second;
      bytes_t doc;
      bit [31:0] s;
      bit [31:0] d;
      bit refused;
      string position;
      string refusal;
      string refused_at;
      string accepted_at;
      first = letter_query("a");
      second = letter_query("b");
      put_element(doc, T_INT32, text("b09"), le_bytes(32'h99, 4));
      refused_at = "";
      accepted_at = "";

      foreach (fall_cycle[p]) begin
        position = $sformatf("n+%0d at %0.1f ns", fall_cycle[p], fall_ns[p]);
        load_query(first);
        begin_load();
        write_range(second, 0, 8);

        // last node and presetn
        stage_node(second.node[9], 9);
        wait_status(32'h1 << S_BUSY, 0, 40, "before the last node write", s);
        apb_transfer(1, A_QUERY_CMD, 32'h1 << CMD_WRITE, d, refused);
        if (refused) fail($sformatf("node write before presetn in %s: refused, expected accepted", position));
        #(real'(fall_cycle[p] - 2) * PCLK_NS + fall_ns[p] - EDGE_MARGIN_NS);
        apb_reset_begin();
        #(5.0 * PCLK_NS);
        presetn = 1'b1;
        ->pins_changed;

        // commit straight after the release
        wait_status((32'h1 << S_LOADING) | (32'h1 << S_BUSY), 32'h1 << S_LOADING, 40,
                    $sformatf("loading after presetn in %s", position), s);
        apb_write(A_QUERY_CFG, 32'd10);
        apb_transfer(1, A_QUERY_CMD, 32'h1 << CMD_COMMIT, d, refused);
        if (refused) begin
          refused_at = {refused_at, (refused_at == "") ? "" : ", ", position};
          refusal = load_record.commit_refusal();
          if (refusal == "") fail($sformatf("presetn in %s: the model accepts a commit without node 9", position));
          apb_cycles(30);
          expect_reg(A_STATUS, {8'h0, 8'(cur_epoch), 16'h1 << S_LOADING},
                     (32'h1 << S_BUSY) | (32'h1 << S_LOADING) | 32'h00FF_0000,
                     $sformatf("STATUS after a commit refused across presetn in %s", position));
          write_good_node(second.node[9], 9);
          commit_load(second, second.ncols);
        end else begin
          accepted_at = {accepted_at, (accepted_at == "") ? "" : ", ", position};
          if (fall_cycle[p] == 2)
            fail($sformatf("node write lost to presetn in cycle n+2 (%0.1f ns in): commit accepted, expected refused",
                           fall_ns[p]));

          // An accepted commit counts the write as acknowledged, so every row must come from b00 to b09
          dut_trie[9] = second.node[9];
          load_record.record(second.node[9], 9, key_width);
          refusal = load_record.commit_refusal();
          if (refusal != "")
            fail($sformatf("presetn in %s: the model refuses the whole of keys b00 to b09: %s", position, refusal));
          take_commit(second, second.ncols);
        end

        send(make_packet(doc, $sformatf("document of b09 after presetn in %s", position)));
        wait_rows(20000, $sformatf("document of b09 after presetn in %s", position));
      end
      $display("resets: node write across presetn, commit refused for %s and accepted for %s",
               (refused_at == "") ? "none" : refused_at, (accepted_at == "") ? "none" : accepted_at);
    endtask

    // Pulses rst_n, presetn or both at the minimum length from the current time.
    task automatic pulse_resets(bit core, bit apb);
      fork
        if (core) begin
          core_reset_begin();
          #(43.0 * period_ns);
          core_reset_end();
        end
        if (apb) begin
          apb_reset_begin();
          #(50.0);
          presetn = 1'b1;
          ->pins_changed;
        end
      join
    endtask

    // Brings the cluster back after a reset of either domain and decodes a few documents.
    task automatic recover(string what, int docs);
      bit [31:0] s;
      dbmd_query q;
      apb_cycles(30);
      wait_status((32'h1 << S_BUSY) | (32'h1 << S_CORE_RESET), 0, 40, {what, ": recovery"}, s);
      if (!s[S_LOADING]) begin
        command(CMD_BEGIN);
        wait_status((32'h1 << S_LOADING) | (32'h1 << S_BUSY), 32'h1 << S_LOADING, 3000, {what, ": begin"}, s);
      end
      no_dispatch = 1;
      no_dispatch_why = {"while loading after ", what};
      q = flat_query(2, range(1, 3));
      for (int n = 0; n < q.node_count; n++) write_good_node(q.node[n], n);
      commit_load(q, q.ncols);
      send_flat(docs, 8, 0, {"document after ", what});
      wait_rows(20000, what);
    endtask

    task automatic random_apb_activity(int count);
      bit [31:0] d;
      bit [11:0] a;
      for (int i = 0; i < count; i++) begin
        case (range(0, 5))
          0: apb_write(A_NODE_DATA + 12'(4 * range(0, 7)), rand32());
          1: apb_write(A_QUERY_CFG, 32'(range(0, 32)));
          2: apb_write(A_NODE_ADDR, 32'(range(0, 63)));
          3: apb_write(A_IRQ_STATUS, 32'h7);
          4: begin
            a = 12'(4 * range(0, 29));
            if (a != A_QUERY_CMD && a != A_ECC_CLEAR && a != A_BIST_CTRL && a != A_INJECT) apb_read(a, d);
          end
          default: apb_read(A_STATUS, d);
        endcase
      end
    endtask

    task automatic run_reset_min();
      dbmd_query q;
      int step;
      int offsets;
      bit [31:0] d;
      bit err;
      string kinds[3];
      kinds[0] = "rst_n";
      kinds[1] = "presetn";
      kinds[2] = "both resets";
      if (!$value$plusargs("offsets=%d", offsets)) offsets = 64;
      if (!$value$plusargs("step=%d", step)) step = 1;
      q = flat_query(4, 4);
      load_query(q);

      // from a random state: traffic and APB activity, then a reset at a random moment
      for (int round = 0; round < 6; round++) begin
        row_ready_mode = 1;
        row_ready_pct = range(20, 100);
        send_flat(range(20, 60), 10, range(0, 40), $sformatf("random traffic %0d", round));
        random_apb_activity(range(3, 12));
        core_cycles(range(0, 300));
        pulse_resets(round % 3 != 1, round % 3 != 0);
        if (round % 3 == 1) wait_rows(20000, "traffic across presetn");
        else src_q.delete();
        row_ready_mode = 0;
        recover($sformatf("%s at minimum length, round %0d", kinds[round % 3], round), 3);
      end

      // each core cycle of a begin's handshake; the cluster is idle, so only the crossing counts
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < offsets; offset += step) begin
          wait_rows(20000, "before a command reset");
          @(apb_drive);
          apb_transfer(1, A_QUERY_CMD, 32'h1 << CMD_BEGIN, d, err);
          if (err) fail("begin refused before a command reset");
          load_record.restart();
          core_cycles(offset);
          pulse_resets(kind != 1, kind != 0);
          recover($sformatf("%s %0d core cycles into a begin", kinds[kind], offset), 1);
        end
      end
    endtask

    // Memory BIST

    task automatic wait_bist_done(int max_cycles, string what, output int took);
      took = 0;
      while (!mbist_done && took < max_cycles) begin
        @(core_drive);
        took++;
      end
      if (!mbist_done) fail($sformatf("%s: mbist_done not high after %0d cycles", what, max_cycles));
    endtask

    task automatic run_bist();
      dbmd_query q;
      bit [31:0] s;
      int took;
      int rerun;
      int first_run;
      longint start_cycle;
      q = flat_query(6, 6);
      load_query(q);
      send_flat(20, 8, 0, "document before BIST");
      wait_rows(20000, "before BIST");
      apb_write(A_BIST_CTRL, 32'h1, 1);
      apb_write(A_IRQ_ENABLE, 32'h2);
      apb_cycles(5);

      bist_run = 1;
      @(core_drive);
      mbist_mode = 1'b1;
      ->pins_changed;
      start_cycle = cycle;
      // mbist_mode is static, so documents are offered only once it has settled
      core_cycles(10);
      send_flat(4, 8, 0, "document offered in bist mode");
      core_cycles(30);
      wait_status((32'h1 << S_BIST_BUSY) | (32'h1 << S_BIST_DONE), 32'h1 << S_BIST_BUSY, 12, "STATUS during BIST", s);
      wait_bist_done(20000, "BIST", took);
      first_run = int'(cycle - start_cycle);
      $display("bist: first run done after %0d cycles", first_run);
      wait_status((32'h1 << S_BIST_BUSY) | (32'h1 << S_BIST_DONE) | (32'h1 << S_BIST_FAIL), 32'h1 << S_BIST_DONE, 12,
                  "STATUS after BIST", s);
      expect_reg(A_BIST_FAIL0, 0, '1, "BIST_FAIL0");
      expect_reg(A_BIST_FAIL1, 0, '1, "BIST_FAIL1");
      expect_reg(A_BIST_FAIL2, 0, '1, "BIST_FAIL2");
      check_irq(3'b010, "BIST done", 3'b011);
      apb_write(A_IRQ_STATUS, 32'h2);

      apb_write(A_BIST_CTRL, 32'h1);
      rerun = 0;
      while (mbist_done && rerun < 200) begin
        @(core_drive);
        rerun++;
      end
      if (mbist_done) fail("mbist_done stays high after BIST_CTRL.start");
      start_cycle = cycle - rerun;
      core_cycles(1000);
      apb_write(A_BIST_CTRL, 32'h1);
      wait_bist_done(20000, "BIST rerun", took);
      rerun = int'(cycle - start_cycle);
      $display("bist: rerun done %0d cycles after it started", rerun);
      if (rerun > first_run + 300) fail($sformatf("BIST_CTRL.start during a run restarted it (%0d cycles against %0d)", rerun, first_run));
      wait_status((32'h1 << S_BIST_BUSY) | (32'h1 << S_BIST_DONE) | (32'h1 << S_BIST_FAIL), 32'h1 << S_BIST_DONE, 12,
                  "STATUS after the rerun", s);
      check_irq(3'b010, "BIST rerun done", 3'b011);
      apb_write(A_IRQ_STATUS, 32'h2);
      if (docs_accepted != 20) fail("documents accepted in bist mode");

      // withdraw the offered documents before the mode changes
      @(core_drive);
      src_q.delete();
      src_cur = null;
      src_presented = 0;
      core_cycles(3);
      mbist_mode = 1'b0;
      ->pins_changed;
      core_cycles(20);
      foreach (dut_trie[i]) dut_trie[i] = 0;
      bist_left_mid_run(first_run);
      load_query(q);
      send_flat(20, 8, 10, "document after BIST");
      wait_rows(20000, "after BIST");
      $display("bist: %0d rows", rows_received);

      document_at_bist_entry();
    endtask

    // BIST left part-way through up (w0) has zeroed the trie below the address that
    // it reached and kept the loaded nodes from there on. A commit with no node
    // written keeps that trie, so the keys of nodes 32 to 35 and 60 to 63 show
    // whether BIST wrote the upper half of the trie.
    task automatic bist_left_mid_run(int run_cycles);
      dbmd_query full;
      bytes_t key;
      bytes_t d;
      bit [31:0] s;
      longint rise;
      int step;
      int start;
      int drop;
      int lowest;
      int highest;

      // one root list of 64 leaves
      full = new();
      full.ncols = 32;
      full.node_count = MAX_NODES;
      for (int n = 0; n < MAX_NODES; n++) begin
        key = number_key(n);
        foreach (key[b]) full.node[n][8 * b +: 8] = key[b];
        full.node[n][N_KLEN +: 8] = 8'(key.size());
        full.node[n][N_LAST] = (n == MAX_NODES - 1);
        full.node[n][N_LEAF] = 1'b1;
        full.node[n][N_COL +: 5] = 5'(n % 32);
      end
      load_query(full);
      wait_status(32'h1 << S_IDLE, 32'h1 << S_IDLE, 100, "idle before BIST left mid-run", s);

      // enter bist mode
      if (!mbist_done) fail("mbist_done low before BIST left mid-run");
      @(core_drive);
      mbist_mode = 1'b1;
      ->pins_changed;
      rise = cycle;
      while (mbist_done && cycle - rise < 20) @(core_drive);
      if (mbist_done) fail("mbist_done stays high after mbist_mode rose");
      start = int'(cycle - rise);

      // Both edges of mbist_mode reach the macros by the same path, and the run has
      // issued its first write by the time mbist_done falls. Leaving bist mode drop
      // cycles after the rise therefore stops up (w0) after (drop - start) / step to
      // drop / step writes, which must fall between 36 and 60.
      step = run_cycles / 2560;
      drop = 48 * step + start / 2;
      lowest = (step == 0) ? 0 : (drop - start + step - 1) / step;
      highest = (step == 0) ? 0 : (drop + step - 1) / step;
      if (lowest < 36 || highest > 60)
        fail($sformatf("a BIST run of %0d cycles with mbist_done low %0d cycles after the rise leaves no cycle at which to leave bist mode with 36 to 60 trie addresses written",
                       run_cycles, start));

      // leave it during up (w0)
      while (cycle - rise < drop) @(core_drive);
      mbist_mode = 1'b0;
      ->pins_changed;
      for (int i = 0; i < 40 && !mbist_done && !mbist_fail; i++) @(core_drive);
      if (mbist_done || mbist_fail)
        fail($sformatf("mbist_done %0d and mbist_fail %0d after BIST was left mid-run", mbist_done, mbist_fail));
      wait_status((32'h1 << S_BIST_BUSY) | (32'h1 << S_BIST_DONE) | (32'h1 << S_BIST_FAIL), 0, 12, "STATUS after BIST left mid-run", s);
      $display("bist: left %0d cycles after the rise (run %0d cycles, %0d a step, mbist_done low after %0d), trie written below address %0d to %0d",
               drop, run_cycles, step, start, lowest, highest);

      // commit with no node written
      begin_load();
      for (int n = 0; n < (lowest + highest) / 2; n++) dut_trie[n] = 0;
      commit_load(full, 32);

      // keys at both ends of the upper half
      for (int n = 32; n < MAX_NODES; n++) if (n < 36 || n >= 60) put_element(d, T_INT32, number_key(n), random_bytes(4));
      send(make_packet(d, "keys of trie nodes 32 to 35 and 60 to 63 after BIST left mid-run", 0, 0));
      wait_rows(2000, "BIST left mid-run");
    endtask

    // An 8 KB document offered in the cycle in which mbist_mode rises must wait
    // until BIST is over. BIST destroys the trie, so a begin once BIST is done holds
    // the document off until the query is loaded again, and its row is then checked
    // against that query.
    task automatic document_at_bist_entry();
      dbmd_query q;
      bit [31:0] s;
      int took;
      longint beats_before;
      q = flat_query(4, 4);
      load_query(q);
      wait_rows(20000, "before the document at BIST entry");
      wait_status(32'h1 << S_IDLE, 32'h1 << S_IDLE, 100, "idle before BIST entry", s);

      // queued after the source has run in this cycle, so that its first beat and
      // mbist_mode rise together
      @(core_drive);
      #(EDGE_MARGIN_NS);
      send(make_packet(sized_doc(MAX_DOC_BYTES), "8 KB document offered at BIST entry", 0, 0));
      beats_before = beats_accepted;
      @(core_drive);
      mbist_mode = 1'b1;
      ->pins_changed;
      no_dispatch = 1;
      no_dispatch_why = "in bist mode";

      // the results of the run before stay until this run starts
      took = 0;
      while (mbist_done && took < 20) begin
        @(core_drive);
        took++;
      end
      if (mbist_done) fail("mbist_done stays high after mbist_mode rose");
      wait_bist_done(20000, "BIST with a document offered", took);
      if (beats_accepted != beats_before)
        fail($sformatf("8 KB document offered as mbist_mode rose: %0d beats taken in bist mode", beats_accepted - beats_before));
      if (!s_axis_doc_tvalid || src_cur == null) fail("8 KB document offered as mbist_mode rose: no longer offered");

      command(CMD_BEGIN);
      wait_status((32'h1 << S_LOADING) | (32'h1 << S_BUSY), 32'h1 << S_LOADING, 40, "begin after BIST", s);
      no_dispatch_why = "while loading after BIST";
      @(core_drive);
      mbist_mode = 1'b0;
      ->pins_changed;
      core_cycles(20);
      foreach (dut_trie[i]) dut_trie[i] = 0;
      for (int n = 0; n < q.node_count; n++) write_good_node(q.node[n], n);
      commit_load(q, q.ncols);
      wait_rows(20000, "8 KB document offered at BIST entry");
      $display("bist: 8 KB document offered at BIST entry taken after the reload");
    endtask

    // Scan shift. Every chain ends on lockup latches that are open while its group's
    // clock is low. An empty chain (the RTL's) shows scan_in live while the clock is
    // low and the bit sampled at the edge while it is high. A stitched chain moves its
    // output once for each pulse of its group and holds it while the clock is high.

    function automatic int chain_group(int c);
      return (c < 32) ? c / 8 : 0;
    endfunction

    // The first stitched chain of a group shifts alternating bits once it has been
    // measured, so that every pulse of the group turns its output over. It is measured
    // on random bits like the others, since alternating bits fit two lengths apart.
    function automatic int marker_chain(int g);
      for (int c = 0; c < CHAINS; c++)
        if (chain_group(c) == g && chain_length[c] > 0) return c;
      return -1;
    endfunction

    function automatic void lose_contents(int g);
      group_tracked[g] = 1'b0;
      group_predicted[g] = 1'b0;
      has_snapshot[g] = 1'b0;
      group_measured[g] = 1'b0;
      group_windows[g] = 0;
      alternate_windows[g] = 0;
      for (int c = 0; c < CHAINS; c++)
        if (chain_group(c) == g) begin
          measured_now[c] = 1'b0;
          window_count[c] = 0;
          window_seen[c] = 0;
          candidates[c] = 0;
        end
    endfunction

    // After cycles that the bench did not watch, such as a reset in test mode
    function automatic void forget_chains();
      for (int g = 0; g < 4; g++) lose_contents(g);
      last_low_valid = 1'b0;
      sampled_scan_en = test_mode && scan_en;
      shifting_before = sampled_scan_en;
      free_capture = 1'b0;
    endfunction

    // A reset in capture mode leaves every gate open on every edge. The groups that
    // were tracked before it are predicted from here, with all contents unknown.
    function automatic void enter_free_capture();
      bit [3:0] tracked;
      tracked = group_tracked;
      for (int g = 0; g < 4; g++)
        if (tracked[g] && all_stitched(g)) enter_predicted(g);
      for (int g = 0; g < 4; g++)
        if (!group_predicted[g]) lose_contents(g);
      for (int c = 0; c < CHAINS; c++) if (group_predicted[chain_group(c)]) unknown_bits[c] = chain_length[c];
      last_low_valid = 1'b0;
      sampled_scan_en = test_mode && scan_en;
      shifting_before = sampled_scan_en;
      free_capture = 1'b1;
    endfunction

    // Shifts until every predicted group has unloaded its captured data
    task automatic unload_predicted(string what);
      int windows;
      windows = 0;
      while (group_predicted != 0 && windows < MAX_WINDOWS) begin
        shift_cycles(4, 0, 1);
        windows++;
      end
      if (group_predicted != 0) fail($sformatf("%s: groups %04b never unloaded their captured data", what, group_predicted));
    endtask

    function automatic void init_chains();
      foreach (chain_length[c]) begin
        chain_length[c] = -1;
        chain_invert[c] = 1'b0;
      end
      forget_chains();
    endfunction

    // Length and polarity from the window values. Length n predicts that the output
    // after window w is the value of window w - n + 1. A length is taken once it has
    // matched MATCH_WINDOWS windows in a row and every shorter one has failed.
    function automatic void add_candidate(int c, int n, bit invert);
      if (candidates[c] == MAX_CANDIDATES) begin
        fail($sformatf("chain %0d: more than %0d lengths still match", c, MAX_CANDIDATES));
        return;
      end
      candidate_length[c][candidates[c]] = n;
      candidate_invert[c][candidates[c]] = invert;
      candidate_hits[c][candidates[c]] = 0;
      candidates[c]++;
    endfunction

    function automatic void measure_chain(int c, bit out);
      int w;
      int n;
      int kept;
      w = window_seen[c];
      window_seen[c]++;
      if (w == 0) add_candidate(c, 0, out ^ window_bits[c][1]);
      add_candidate(c, w + 1, out ^ window_bits[c][0]);

      kept = 0;
      for (int i = 0; i < candidates[c]; i++) begin
        n = candidate_length[c][i];
        if ((window_bits[c][w - n + 1] ^ candidate_invert[c][i]) == out) begin
          candidate_length[c][kept] = n;
          candidate_invert[c][kept] = candidate_invert[c][i];
          candidate_hits[c][kept] = candidate_hits[c][i] + 1;
          kept++;
        end
      end
      candidates[c] = kept;
      if (candidates[c] == 0 || candidate_hits[c][0] < MATCH_WINDOWS) return;

      n = candidate_length[c][0];
      if (n >= RING) fail($sformatf("chain %0d measures %0d flops, more than the bench holds", c, n));
      else if (chain_length[c] < 0) begin
        chain_length[c] = n;
        chain_invert[c] = candidate_invert[c][0];
        $display("shift: chain %0d (group %0d) is %0d flops long, %s", c, chain_group(c), n,
                 chain_invert[c] ? "inverting" : "not inverting");
      end else if (n != chain_length[c] || candidate_invert[c][0] != chain_invert[c])
        fail($sformatf("chain %0d measures %0d flops%s, earlier %0d%s", c, n, candidate_invert[c][0] ? " inverting" : "",
                       chain_length[c], chain_invert[c] ? " inverting" : ""));
      measured_now[c] = 1'b1;
      candidates[c] = 0;
    endfunction

    // Bit k of a tracked chain, counted from the output end
    function automatic bit chain_bit(int c, int k);
      return chain_ring[c][(chain_head[c] + k) % RING];
    endfunction

    function automatic bit all_stitched(int g);
      for (int c = 0; c < CHAINS; c++)
        if (chain_group(c) == g && chain_length[c] <= 0) return 1'b0;
      return 1'b1;
    endfunction

    function automatic int longest_chain();
      int n;
      n = 0;
      foreach (chain_length[c]) if (chain_length[c] > n) n = chain_length[c];
      return n;
    endfunction

    // A tracked group hands over to the schedule, keeping its contents as the
    // snapshot that a capture must replace
    function automatic void enter_predicted(int g);
      group_tracked[g] = 1'b0;
      group_predicted[g] = 1'b1;
      has_snapshot[g] = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_group(c) != g) continue;
        unknown_bits[c] = 0;
        for (int k = 0; k < chain_length[c]; k++) snapshot[c][k] = chain_bit(c, k);
      end
    endfunction

    // Pulses that the specification gives group g on this edge: two capture pulses
    // after the closed cycle, every edge in the free capture out of reset, and in
    // shift one edge in four, group 0 first after the closed cycle
    function automatic bit scheduled_pulse(int g, longint tick, bit shifting);
      if (shifting) return tick > shift_from && (tick - shift_from - 1) % 4 == g;
      if (free_capture) return 1'b1;
      return tick == closed_from + 1 || tick == closed_from + 2;
    endfunction

    // Once a predicted group has unloaded everything that the capture put in, its
    // chains are known again and the marker chain alternates from end to end. The
    // unloaded data must not be the snapshot moved by -1 to 3 shift pulses, which is
    // what a capture without pulses, or with shift pulses, would have left.
    function automatic void finish_predicted(int g);
      int k;
      bit same;
      for (int c = 0; c < CHAINS; c++)
        if (chain_group(c) == g && unknown_bits[c] > 0) return;
      group_predicted[g] = 1'b0;
      group_tracked[g] = 1'b1;
      if (!has_snapshot[g]) return;
      has_snapshot[g] = 1'b0;
      replaced_checks++;
      for (k = -1; k <= 3; k++) begin
        same = 1'b1;
        for (int c = 0; c < CHAINS && same; c++) begin
          if (chain_group(c) != g) continue;
          for (int j = 0; j < chain_length[c]; j++)
            if (j + k >= 0 && j + k < chain_length[c] && captured[c][j] != snapshot[c][j + k]) begin
              same = 1'b0;
              break;
            end
        end
        if (same) begin
          fail($sformatf("capture: group %0d unloads its contents from before the capture, moved by %0d pulses", g, k));
          return;
        end
      end
    endfunction

    // A predicted group pulses on its schedule. Its outputs may move only then, and
    // every bit that is known must read as expected.
    function automatic void judge_predicted(int g, bit [35:0] held, bit [35:0] high, bit [35:0] early, bit shifting,
                                            output bit pulse);
      int n;
      int u;
      bit want;
      pulse = scheduled_pulse(g, shift_tick - 1, shifting);
      for (int c = 0; c < CHAINS; c++) begin
        n = chain_length[c];
        u = unknown_bits[c];
        if (chain_group(c) != g || !last_low_valid) continue;
        if (high[c] != last_low[c])
          fail($sformatf("scan_out[%0d] moved from %0d to %0d while group %0d's clock was high", c, last_low[c], high[c], g));
        if (!pulse && early[c] != last_low[c])
          fail($sformatf("scan_out[%0d] moved in a cycle where group %0d's gate is closed (%s)", c, g,
                         shifting ? "shift" : "capture"));
        if (pulse && !shifting) continue;
        if (pulse ? u > 1 : u > 0) continue;
        want = (pulse ? ((n == 1) ? held[c] : chain_bit(c, 1)) : chain_bit(c, 0)) ^ chain_invert[c];
        if (early[c] != want)
          fail($sformatf("scan_out[%0d] reads %0d after %s of group %0d, expected %0d from a chain of %0d flops",
                         c, early[c], pulse ? "a scheduled shift pulse" : "a cycle without a pulse", g, want, n));
      end
    endfunction

    // Decides from the outputs whether group g's clock pulsed in this cycle. Empty
    // chains tell by their high phase, the marker chain by its output turning over,
    // and a stitched chain of unknown contents only when it moves.
    function automatic void judge_group(int g, bit [35:0] held, bit [35:0] high, bit [35:0] early, bit shifting,
                                        output bit pulse, output bit seen);
      bit vote_pulse;
      bit vote_still;
      bit stay;
      bit moved;
      int n;
      vote_pulse = 1'b0;
      vote_still = 1'b0;
      if (group_predicted[g]) begin
        judge_predicted(g, held, high, early, shifting, pulse);
        seen = 1'b0;
        return;
      end
      for (int c = 0; c < CHAINS; c++) begin
        n = chain_length[c];
        if (chain_group(c) != g || n < 0) continue;
        if (n == 0) begin
          if (high[c] == (held[c] ^ chain_invert[c])) vote_pulse = 1'b1;
          else vote_still = 1'b1;
        end else if (last_low_valid) begin
          if (group_tracked[g] && shifting && c == marker_chain(g)) begin
            if (early[c] != last_low[c]) vote_pulse = 1'b1;
            else vote_still = 1'b1;
          end else if (early[c] != last_low[c]) vote_pulse = 1'b1;
        end
      end
      pulse = vote_pulse;
      seen = vote_pulse || vote_still;

      // every chain against the decision
      for (int c = 0; c < CHAINS; c++) begin
        n = chain_length[c];
        if (chain_group(c) != g || n < 0) continue;
        if (n == 0) begin
          if (high[c] != ((held[c] ^ !pulse) ^ chain_invert[c]))
            fail($sformatf("scan_out[%0d] reads %0d while group %0d's clock is high, against %s", c, high[c], g,
                           pulse ? "a pulse seen on other chains of the group" : "no pulse"));
          continue;
        end
        if (!last_low_valid) continue;
        if (high[c] != last_low[c])
          fail($sformatf("scan_out[%0d] moved from %0d to %0d while group %0d's clock was high", c, last_low[c], high[c], g));
        if (!pulse && early[c] != last_low[c])
          fail($sformatf("scan_out[%0d] moved in a cycle where group %0d's clock did not pulse", c, g));
        if (group_tracked[g] && shifting) begin
          stay = chain_bit(c, 0) ^ chain_invert[c];
          moved = ((n == 1) ? held[c] : chain_bit(c, 1)) ^ chain_invert[c];
          if (early[c] != (pulse ? moved : stay))
            fail($sformatf("scan_out[%0d] reads %0d after %s of group %0d, expected %0d from a chain of %0d flops",
                           c, early[c], pulse ? "a shift pulse" : "a cycle without a pulse", g, pulse ? moved : stay, n));
        end
      end
    endfunction

    // A group's chains are tracked again once every one of them has been measured in
    // this pass, and the window values then fill each chain.
    function automatic void close_window(int g, bit [35:0] late);
      bit ready;
      int n;
      if (!window_shifting) begin
        lose_contents(g);
        return;
      end
      group_windows[g]++;
      ready = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_group(c) != g) continue;
        if (window_count[c] > 0 || group_windows[g] >= 2) begin
          if (window_count[c] < MAX_WINDOWS + 8) window_bits[c][window_count[c]] = chain_drive[c];
          window_count[c]++;
          if (window_count[c] > 1 && !measured_now[c] && window_count[c] <= MAX_WINDOWS + 8) measure_chain(c, late[c]);
        end
        if (!measured_now[c] || window_count[c] < chain_length[c] + 2) ready = 1'b0;
      end
      if (group_measured[g]) alternate_windows[g]++;
      group_measured[g] = ready;
      if (!ready || marker_chain(g) >= 0 && alternate_windows[g] < chain_length[marker_chain(g)] + 2) return;

      for (int c = 0; c < CHAINS; c++) begin
        if (chain_group(c) != g) continue;
        n = chain_length[c];
        chain_head[c] = 0;
        for (int k = 0; k < n; k++) chain_ring[c][k] = window_bits[c][window_count[c] - 1 - n + k];
        window_count[c] = 0;
        window_seen[c] = 0;
      end
      group_tracked[g] = 1'b1;
    endfunction

    // A capture pulse replaces the whole chain. A shift pulse moves in the driven bit
    // and unloads one bit of what the capture left, which is kept for the snapshot check.
    function automatic void predicted_pulse(int g, bit [35:0] held, bit shifting, bit pulse);
      int n;
      if (!pulse) return;
      for (int c = 0; c < CHAINS; c++) begin
        n = chain_length[c];
        if (chain_group(c) != g) continue;
        if (!shifting) begin
          unknown_bits[c] = n;
          continue;
        end
        if (unknown_bits[c] > 0) captured[c][n - unknown_bits[c]] = last_low[c] ^ chain_invert[c];
        chain_ring[c][(chain_head[c] + n) % RING] = held[c];
        chain_head[c] = (chain_head[c] + 1) % RING;
        if (unknown_bits[c] > 0) unknown_bits[c]--;
      end
      if (shifting) finish_predicted(g);
    endfunction

    // Runs n core cycles and sets scan_en to scan_en_after in the low phase of the last
    // one. A tracked group's chains get fresh random bits every cycle. An untracked
    // group's chains hold each value for a window of four cycles, which takes exactly
    // one pulse of the group in steady shift, whichever its phase.
    task automatic shift_cycles(int n, bit record, bit scan_en_after);
      bit [35:0] held;
      bit [35:0] high;
      bit [35:0] early;
      bit [35:0] late;
      bit [35:0] fresh;
      bit [3:0] pulse;
      bit [3:0] seen;
      bit shifting;
      bit boundary;
      bit [3:0] predicted_now;
      int marker;
      for (int cyc = 0; cyc < n; cyc++) begin
        @(core_drive);

        // The flops shift on this edge if the controller sampled scan_en high at the
        // edge before, including the edge where it first sees scan_en low.
        shifting = sampled_scan_en && test_mode;
        sampled_scan_en = test_mode && scan_en;
        if (shift_tick % 4 == 0) window_shifting = 1'b1;
        window_shifting &= shifting && scan_en;
        boundary = (shift_tick % 4 == 3);

        // schedule of the predicted groups
        if (shifting && !shifting_before) begin
          shift_from = shift_tick;
          free_capture = 1'b0;
        end
        if (!shifting && shifting_before) begin
          closed_from = shift_tick;
          for (int g = 0; g < 4; g++)
            if (group_tracked[g] && all_stitched(g)) enter_predicted(g);
        end
        shifting_before = shifting;
        shift_tick++;

        // clock high: a pulsed latch holds, an idle one follows the inverted input
        held = scan_in;
        #(0.05);
        scan_in = ~held;
        ->pins_changed;
        #(period_ns / 2.0 - EDGE_MARGIN_NS - 0.1);
        high = scan_out;

        // clock low: decide the pulses before the inputs move
        #(0.2);
        early = scan_out;
        predicted_now = group_predicted;
        for (int g = 0; g < 4; g++) begin
          judge_group(g, held, high, early, shifting, pulse[g], seen[g]);
          if (group_predicted[g]) predicted_pulse(g, held, shifting, pulse[g]);
          else if (!shifting && (pulse[g] || !seen[g])) lose_contents(g);
          else if (pulse[g] && group_tracked[g])
            for (int c = 0; c < CHAINS; c++)
              if (chain_group(c) == g && chain_length[c] > 0) begin
                chain_ring[c][(chain_head[c] + chain_length[c]) % RING] = held[c];
                chain_head[c] = (chain_head[c] + 1) % RING;
              end
        end

        // next inputs
        fresh = {4'(rand32()), rand32()};
        for (int c = 0; c < CHAINS; c++) begin
          marker = marker_chain(chain_group(c));
          if (group_tracked[chain_group(c)] || group_predicted[chain_group(c)])
            chain_drive[c] = (c == marker) ? !chain_bit(c, chain_length[c] - 1) : fresh[c];
          else if (boundary) chain_drive[c] = (c == marker && group_measured[chain_group(c)]) ? !chain_drive[c] : fresh[c];
        end
        scan_in = chain_drive;
        if (cyc == n - 1) scan_en = scan_en_after;
        ->pins_changed;
        #(period_ns / 2.0 - 0.3);
        late = scan_out;
        for (int c = 0; c < CHAINS; c++) begin
          if (chain_length[c] == 0 && late[c] != (chain_drive[c] ^ chain_invert[c]))
            fail($sformatf("scan_out[%0d] reads %0d and does not follow scan_in while its clock is low", c, late[c]));
          if (chain_length[c] > 0 && late[c] != early[c])
            fail($sformatf("scan_out[%0d] follows scan_in through a chain of %0d flops", c, chain_length[c]));
        end

        if (boundary)
          for (int g = 0; g < 4; g++)
            if (!group_tracked[g] && !group_predicted[g]) close_window(g, late);
        last_low = late;
        last_low_valid = 1'b1;

        if (record) begin
          pulses.push_back(pulse);
          pulses_seen.push_back(seen);
          pulses_judged.push_back(seen | group_predicted | predicted_now);
        end
      end
    endtask

    // Shifts until every group's chains are measured and tracked again
    task automatic settle_chains(string what);
      int windows;
      windows = 0;
      while (group_tracked != 4'b1111 && windows < MAX_WINDOWS) begin
        shift_cycles(4, 0, 1);
        windows++;
      end
      for (int c = 0; c < CHAINS; c++)
        if (!group_tracked[chain_group(c)] && !measured_now[c])
          fail($sformatf("%s: chain %0d shows no length within %0d windows", what, c, windows));
    endtask

    function automatic void clear_pulses();
      pulses.delete();
      pulses_seen.delete();
      pulses_judged.delete();
    endfunction

    // Groups whose clock showed at the ports in every recorded cycle. A group whose
    // chains all hold flops shows no capture pulse, and no shift pulse while its
    // contents are unknown, so it is judged by its schedule and its data instead.
    // Every group must be one or the other in every cycle.
    function automatic bit [3:0] visible_groups(string what);
      bit [3:0] visible;
      bit [3:0] judged;
      visible = 4'b1111;
      judged = 4'b1111;
      foreach (pulses_seen[i]) visible &= pulses_seen[i];
      foreach (pulses_judged[i]) judged &= pulses_judged[i];
      if (judged != 4'b1111) fail($sformatf("%s: groups %04b neither show their clock nor follow a schedule", what, ~judged));
      else if (visible != 4'b1111 && !visible_reported) begin
        visible_reported = 1'b1;
        $display("shift: capture sequences seen at the ports on groups %04b, the others judged by schedule and data",
                 visible);
      end
      return visible;
    endfunction

    function automatic string pulse_text(int from, int count);
      string s;
      s = "";
      for (int i = from; i < from + count && i < pulses.size(); i++) s = {s, $sformatf(" %04b", pulses[i])};
      return s;
    endfunction

    // One group a cycle in the order 0, 1, 2, 3, group 0 within the first four cycles
    function automatic void check_stagger(string what);
      int first;
      foreach (pulses_seen[i])
        if (pulses_seen[i] != 4'b1111) begin
          fail($sformatf("%s: the clock of groups %04b cannot be seen at the ports in cycle %0d", what, ~pulses_seen[i], i));
          break;
        end
      first = -1;
      for (int i = 0; i < 4 && i < pulses.size(); i++)
        if (pulses[i] == 4'b0001) begin
          first = i;
          break;
        end
      if (first < 0) begin
        fail($sformatf("%s: group 0 never pulses:%s", what, pulse_text(0, 8)));
        return;
      end
      for (int i = first; i < pulses.size(); i++)
        if (pulses[i] != 4'b0001 << ((i - first) % 4)) begin
          fail($sformatf("%s: stagger broken at cycle %0d:%s", what, i, pulse_text((i > first + 4) ? i - 4 : first, 8)));
          break;
        end
    endfunction

    function automatic void count_shift_pulses(int from, int to);
      for (int i = from; i < to && i < pulses.size(); i++)
        for (int g = 0; g < 4; g++) shift_count[g] += pulses[i][g] & pulses_judged[i][g];
    endfunction

    task automatic run_shift();
      int shift_ns = 0;
      int i;
      int first;
      int high_cycles;
      bit [3:0] visible;
      bit [3:0] counted;
      checks_on = 0;
      init_chains();

      // first shift from reset: measure every chain, then check the data against it
      test_mode = 1'b1;
      scan_en = 1'b1;
      rst_n = 1'b0;
      ->pins_changed;
      core_cycles(20);
      rst_n = 1'b1;
      ->pins_changed;
      forget_chains();
      shift_cycles(24, 0, 1);
      settle_chains("first shift");
      clear_pulses();
      shift_cycles(64, 1, 1);
      check_stagger("first shift");

      // capture straight out of reset: every group gate is open in every cycle
      scan_en = 1'b0;
      rst_n = 1'b0;
      ->pins_changed;
      core_cycles(20);
      rst_n = 1'b1;
      ->pins_changed;
      enter_free_capture();
      clear_pulses();
      shift_cycles(16, 1, 1);
      visible = visible_groups("capture from reset");
      foreach (pulses[c])
        if ((pulses[c] & visible) != visible) begin
          fail($sformatf("capture from reset: gates closed:%s", pulse_text(0, 16)));
          break;
        end
      unload_predicted("capture from reset");

      scan_en = 1'b1;
      rst_n = 1'b0;
      ->pins_changed;
      core_cycles(20);
      rst_n = 1'b1;
      ->pins_changed;
      forget_chains();
      shift_cycles(24, 0, 1);
      settle_chains("shift after reset");

      // steady shift
      clear_pulses();
      shift_cycles(64, 1, 0);
      check_stagger("shift");

      high_cycles = 0;
      for (int round = 0; round < 4; round++) begin
        // capture: the stagger runs out, one closed cycle, two pulses on every group, then closed
        clear_pulses();
        shift_cycles(40, 1, 1);
        visible = visible_groups("capture");
        i = 0;
        if (visible == 4'b0000)
          // the schedule puts the closed cycle right after the edge that sees scan_en low
          i = 1;
        else if (visible == 4'b1111)
          while (i < 4 && pulses[i] != 4'b0000) begin
            if (!$onehot(pulses[i])) fail($sformatf("capture: cycle %0d after scan_en fell is %04b", i, pulses[i]));
            i++;
          end
        else
          // the run-out pulse may belong to a group that does not show
          while (i < 4 && !((pulses[i] & visible) == 0 && (pulses[i + 1] & visible) == visible &&
                            (pulses[i + 2] & visible) == visible)) begin
            if (!$onehot0(pulses[i] & visible)) fail($sformatf("capture: cycle %0d after scan_en fell is %04b", i, pulses[i]));
            i++;
          end
        count_shift_pulses(0, i);
        if ((pulses[i] & visible) != 4'b0000 || (pulses[i + 1] & visible) != visible || (pulses[i + 2] & visible) != visible)
          fail($sformatf("capture: expected one closed cycle and two pulses on every group:%s", pulse_text(0, 8)));
        for (int j = i + 3; j < pulses.size(); j++)
          if ((pulses[j] & visible) != 0) begin
            fail($sformatf("capture: gate open %0d cycles after scan_en fell:%s", j, pulse_text(0, 12)));
            break;
          end
        if (round > 0)
          for (int g = 0; g < 4; g++)
            if (counted[g] && shift_count[g] != (high_cycles - 1) / 4)
              fail($sformatf("shift: group %0d got %0d pulses while scan_en was high for %0d cycles, expected %0d",
                             g, shift_count[g], high_cycles, (high_cycles - 1) / 4));
        if (round == 3) break;

        // shift again: one closed cycle, then group 0 first. With scan_en high for 4m + 1
        // controller cycles every group gets m pulses. m is longer than every chain, so
        // that each predicted group unloads its captured data and shows its known data
        // again before the next capture.
        clear_pulses();
        high_cycles = 4 * (longest_chain() + 5 + round) + 1;
        shift_cycles(high_cycles, 1, 0);
        visible = visible_groups("shift after capture");
        if (group_predicted != 0)
          fail($sformatf("shift after capture: groups %04b still hold captured data", group_predicted));
        counted = 4'b1111;
        first = -1;
        for (i = 0; i < pulses.size(); i++)
          if ((pulses[i] & visible) != 0) begin
            first = i;
            break;
          end
        if (visible[0] && (first < 0 || first > 4 || (pulses[first] & visible) != 4'b0001))
          fail($sformatf("shift: after scan_en rose:%s", pulse_text(0, 8)));
        shift_count = '{0, 0, 0, 0};
        count_shift_pulses(0, pulses.size());
      end
      $display("shift: stagger, three capture sequences and pulse counts checked, %0d captures replaced contents",
               replaced_checks);

      // The last capture raised scan_en again. The chains must measure as before.
      for (int g = 0; g < 4; g++) lose_contents(g);
      settle_chains("shift after capture");
      clear_pulses();
      shift_cycles(64, 1, 1);
      check_stagger("shift after capture");
      $display("shift: %0d chains measured three times, data checked over %0d cycles", CHAINS, shift_tick);

      // +shift_ns=T: random data shifted through every group for T ns, the power workload of shift
      if (!$value$plusargs("shift_ns=%d", shift_ns) && test_name == "workload-shift") shift_ns = 20000;
      if (shift_ns > 0) begin
        int continuous;
        continuous = int'(real'(shift_ns) / period_ns);
        clear_pulses();
        power_start_ns = $realtime;
        $display("FIGURE shift_start_ns %0.1f", $realtime);
        shift_cycles(continuous, 1, 1);
        power_end_ns = $realtime;
        $display("FIGURE shift_end_ns %0.1f", $realtime);
        check_stagger("continuous shift");
        $display("shift: %0d cycles of continuous random shift", continuous);
      end
    endtask
  endclass

  // Main
  initial begin
    int model_errors;
    dbmd_bench bench;
    bench = new();
    unloaded_query = new();
    unloaded_query.unloaded = 1;
    load_record = new();
    cur_query = unloaded_query;
    foreach (dut_trie[i]) dut_trie[i] = 0;
    void'($value$plusargs("test=%s", test_name));
    apb_trace = $test$plusargs("apb_trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("show_seq=%d", show_seq));
    model_errors = self_test();
    if (model_errors != 0) fail($sformatf("reference model self-test: %0d cases wrong", model_errors));
    seed_rng(64'd7);

    if (test_name == "shift" || test_name == "workload-shift") begin
      bench.power_up();
      bench.run_shift();
    end else begin
      bench.power_up();
      case (test_name)
        "workload": bench.run_workload();
        "mixed": bench.run_mixed();
        "absent": bench.run_absent();
        "random": bench.run_random();
        "stale": bench.run_stale();
        "ecc": bench.run_ecc();
        "backpressure": bench.run_backpressure();
        "reload": bench.run_reload();
        "resets": bench.run_resets();
        "reset_min": bench.run_reset_min();
        "bist": bench.run_bist();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      bench.core_cycles(50);
      if (exp_q.size() != 0) fail($sformatf("%0d rows never arrived", exp_q.size()));
    end

    if (test_name == "workload" || test_name == "workload-shift") begin
      $display("FIGURE power_start_ns %0.1f", power_start_ns);
      $display("FIGURE power_end_ns %0.1f", (power_end_ns < 0.0) ? $realtime : power_end_ns);
    end
    $display("%s: %0d rows checked, %0d errors, %0.1f ns simulated", test_name, rows_received, errors, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %s", first_error);
      $error("bench failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
