// Scan load, capture and unload of dbmd_cluster, on the netlist or (CAPTURE_RTL) on the RTL
`timescale 1ns/1ps

module capture_tb;

  localparam int CHAINS = 36;
  localparam int LANE_CHAINS = 8;
  localparam int GROUPS = 4;
  localparam int MAX_SHIFTS = 4096;
  localparam int RESET_CYCLES = 8;
  localparam int HOLD_CYCLES = 8;
  localparam int INPUT_BITS = 338;
  localparam real PERIOD = 1.176;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [255:0] doc_tdata = '0;
  logic [31:0]  doc_tkeep = '0;
  logic         doc_tlast = 1'b0;
  logic         doc_tvalid = 1'b0;
  logic         row_tready = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  wire          mbist_done;
  wire          mbist_fail;
  wire  [35:0]  scan_out;
  wire          s_axis_doc_tready;
  wire  [255:0] m_axis_row_tdata;
  wire          m_axis_row_tuser;
  wire          m_axis_row_tlast;
  wire          m_axis_row_tvalid;

  dbmd_cluster dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (1'b0),
    .presetn           (presetn),
    .s_axis_doc_tdata  (doc_tdata),
    .s_axis_doc_tkeep  (doc_tkeep),
    .s_axis_doc_tlast  (doc_tlast),
    .s_axis_doc_tvalid (doc_tvalid),
    .s_axis_doc_tready (s_axis_doc_tready),
    .m_axis_row_tdata  (m_axis_row_tdata),
    .m_axis_row_tuser  (m_axis_row_tuser),
    .m_axis_row_tlast  (m_axis_row_tlast),
    .m_axis_row_tvalid (m_axis_row_tvalid),
    .m_axis_row_tready (row_tready),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .mbist_mode        (1'b0),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #(PERIOD / 2) clk = !clk;

  // Index of the current clk edge, stable at the rising edge itself
  int edge_index = 0;
  always @(negedge clk) begin
    edge_index <= edge_index + 1;
  end

`ifdef CAPTURE_RTL
  `include "capture_registers.svh"

  logic [REGISTER_WIDTH-1:0] register_values [REGISTER_ELEMENTS];
  logic [REGISTER_WIDTH-1:0] register_masks [REGISTER_ELEMENTS];
  logic [REGISTER_WIDTH-1:0] register_sample [REGISTER_ELEMENTS];

  function automatic logic [REGISTER_WIDTH-1:0] merged(logic [REGISTER_WIDTH-1:0] old, int element);
    return (old & ~register_masks[element]) | (register_values[element] & register_masks[element]);
  endfunction

  int rtl_edges [RTL_PROBES][$];
  for (genvar probe = 0; probe < RTL_PROBES; probe++) begin : g_rtl_probe
    always @(posedge rtl_probe_clock[probe]) begin
      rtl_edges[probe].push_back(edge_index);
    end
  end
`else
  `include "capture_probes.svh"

  int pulse_edges [PROBES][$];
  for (genvar probe = 0; probe < PROBES; probe++) begin : g_probe
    always @(posedge probe_clock[probe]) begin
      pulse_edges[probe].push_back(edge_index);
    end
  end
`endif

  logic [19:0]           chain_table [CHAINS];
  logic [CHAINS-1:0]     load_word [MAX_SHIFTS];
  logic [CHAINS-1:0]     hold_word [MAX_SHIFTS];
  logic [INPUT_BITS-1:0] input_word [1];
  int                    length [CHAINS];
  bit                    polarity [CHAINS];
  int                    group [CHAINS];
  logic                  observed [CHAINS][MAX_SHIFTS + 1];
  int                    shifts;

  function automatic int group_of(int chain);
    return chain < GROUPS * LANE_CHAINS ? chain / LANE_CHAINS : 0;
  endfunction

  // A held flop takes back the bit that it gave out earlier, which reaches
  // scan_out shifts - length shifts before the bit that replaces it goes in
  function automatic logic next_bit(int chain, int shift);
    if (hold_word[shift][chain]) begin
      return observed[chain][shift - (shifts - length[chain])] ^ polarity[chain];
    end
    return load_word[shift][chain];
  endfunction

  // Staggered shift from the edge that sees scan_en high, which is returned.
  // Core cycle c after it pulses group (c - 2) mod 4. Each output is sampled
  // in the low phase after its group's edge, and its next input is set then,
  // three cycles before that group moves again. A load lowers scan_en so that
  // the edge which sees it low carries the last shift of group 3.
  task automatic staggered_shift(input bit load, output int start_edge, output int end_edge);
    scan_en = 1'b1;
    @(posedge clk);
    start_edge = edge_index;
    @(posedge clk);
    #(PERIOD * 0.75);
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][0] = scan_out[chain];
    end
    #(PERIOD * 0.05);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = load ? next_bit(chain, 0) : 1'b0;
    end
    for (int cycle = 2; cycle < 2 + 4 * shifts; cycle++) begin
      @(posedge clk);
      end_edge = edge_index;
      #(PERIOD * 0.75);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shift;
        if ((cycle - 2) % 4 == group[chain]) begin
          shift = (cycle - 2) / 4;
          observed[chain][shift + 1] = scan_out[chain];
          if (load && shift + 1 < shifts) begin
            scan_in[chain] = next_bit(chain, shift + 1);
          end
        end
      end
      if (load && cycle == 4 * shifts) begin
        scan_en = 1'b0;
      end
    end
  endtask

  task automatic run();
    string chain_file;
    string load_file;
    string hold_file;
    string input_file;
    int    load_start;
    int    capture_edge;
    int    unload_start;
    int    unload_end;
    int    longest;

    if (!$value$plusargs("chains=%s", chain_file) || !$value$plusargs("load=%s", load_file) ||
        !$value$plusargs("hold=%s", hold_file) || !$value$plusargs("inputs=%s", input_file)) begin
      $display("FAIL scan-capture-run no +chains=, +load=, +hold= or +inputs= file");
      return;
    end
    $readmemh(chain_file, chain_table);
    $readmemh(input_file, input_word);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain])) begin
        $display("FAIL scan-capture-run chain table %s has no entry for chain %0d", chain_file, chain);
        return;
      end
      length[chain] = int'(chain_table[chain][15:0]);
      polarity[chain] = chain_table[chain][16];
      group[chain] = group_of(chain);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    shifts = longest;
    if (shifts >= MAX_SHIFTS) begin
      $display("FAIL scan-capture-run chains of %0d flops exceed the testbench's %0d shifts", longest, MAX_SHIFTS);
      return;
    end
    $readmemh(load_file, load_word, 0, shifts - 1);
    $readmemh(hold_file, hold_word, 0, shifts - 1);
`ifdef CAPTURE_RTL
    begin
      string value_file;
      string mask_file;
      if (!$value$plusargs("values=%s", value_file) || !$value$plusargs("masks=%s", mask_file)) begin
        $display("FAIL scan-capture-run no +values= or +masks= file");
        return;
      end
      $readmemh(value_file, register_values);
      $readmemh(mask_file, register_masks);
    end
`else
    hold_lane_clocks();
`endif

    // Tester reset in capture mode. The netlist's lanes get no clock until
    // the load starts, so their macros keep the zeros that they start with,
    // which the RTL's macros are given after the reset.
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    {doc_tdata, doc_tkeep, doc_tlast, doc_tvalid, row_tready, apb_paddr, apb_psel, apb_penable, apb_pwrite,
     apb_pwdata} = input_word[0];

    // The RTL has no chains. Its group clocks stop after the edge that sees
    // scan_en high, so the registers of the held flops keep their state, and
    // the others are set from the load values before the capture. The
    // netlist's lanes get their clock back at the same time.
    fork
      begin
        @(posedge clk);
        @(negedge clk);
`ifdef CAPTURE_RTL
        force dut.group_clk = 4'b0000;
        clear_macros();
`else
        release_lane_clocks();
`endif
      end
    join_none

    // Load
    staggered_shift(1'b1, load_start, capture_edge);

`ifdef CAPTURE_RTL
    @(negedge clk);
    release dut.group_clk;
    deposit_registers();
    #(PERIOD * 0.1);
    begin
      string loaded_file;
      string captured_file;
      if (!$value$plusargs("loaded=%s", loaded_file) || !$value$plusargs("captured=%s", captured_file)) begin
        $display("FAIL scan-capture-run no +loaded= or +captured= file");
        return;
      end
      sample_registers(register_sample);
      $writememh(loaded_file, register_sample);

      // Sampled when the netlist starts its unload, after every capture pulse
      repeat (HOLD_CYCLES - 1) @(negedge clk);
      #(PERIOD * 0.25);
      sample_registers(register_sample);
      $writememh(captured_file, register_sample);
    end
    scan_en = 1'b1;
    @(posedge clk);
    unload_start = edge_index;
    repeat (8) @(posedge clk);
    write_rtl_pulses(capture_edge, unload_start);
    $display("scan-capture-run: RTL scan_en low at edge %0d, registers set after edge %0d, unload from edge %0d",
             capture_edge, capture_edge + 1, unload_start);
`else
    repeat (HOLD_CYCLES) @(negedge clk);
    #(PERIOD * 0.25);

    // Unload
    staggered_shift(1'b0, unload_start, unload_end);
    begin
      string unload_file;
      int    handle;
      if (!$value$plusargs("unload=%s", unload_file)) begin
        $display("FAIL scan-capture-run no +unload= file");
        return;
      end
      handle = $fopen(unload_file, "w");
      for (int chain = 0; chain < CHAINS; chain++) begin
        $fwrite(handle, "%0d %0d ", chain, length[chain]);
        for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
          $fwrite(handle, "%b", observed[chain][bit_index]);
        end
        $fwrite(handle, "\n");
      end
      $fclose(handle);
    end
    write_pulses(load_start, capture_edge, unload_start);
    $display("scan-capture-run: netlist load from edge %0d, scan_en low at edge %0d, unload from edge %0d to %0d",
             load_start, capture_edge, unload_start, unload_end);
`endif
  endtask

`ifdef CAPTURE_RTL
  // Pulses of each RTL probe after the edge that saw scan_en low, until the
  // one that saw it high, and the first after that
  task automatic write_rtl_pulses(int capture_edge, int unload_start);
    string pulse_file;
    int    handle;
    if (!$value$plusargs("pulses=%s", pulse_file)) begin
      $display("FAIL scan-capture-run no +pulses= file");
      return;
    end
    handle = $fopen(pulse_file, "w");
    for (int probe = 0; probe < RTL_PROBES; probe++) begin
      int edges [$];
      foreach (rtl_edges[probe][index]) begin
        if (rtl_edges[probe][index] > capture_edge && rtl_edges[probe][index] <= unload_start) begin
          edges.push_back(rtl_edges[probe][index] - capture_edge);
        end
      end
      $fwrite(handle, "%0d %0d", probe, edges.size());
      foreach (edges[index]) begin
        $fwrite(handle, " %0d", edges[index]);
      end
      $fwrite(handle, "\n");
    end
    $fclose(handle);
  endtask
`else
  // For each probe: load pulses and those outside its phase, the same for
  // the unload, the first unload pulse, then the capture pulses, counted
  // from the edge that saw scan_en low
  task automatic write_pulses(int load_start, int capture_edge, int unload_start);
    string pulse_file;
    int    handle;
    if (!$value$plusargs("pulses=%s", pulse_file)) begin
      $display("FAIL scan-capture-run no +pulses= file");
      return;
    end
    handle = $fopen(pulse_file, "w");
    for (int probe = 0; probe < PROBES; probe++) begin
      int load = 0;
      int load_phase = 0;
      int unload = 0;
      int unload_phase = 0;
      int first = -1;
      int captures [$];
      foreach (pulse_edges[probe][index]) begin
        int pulse = pulse_edges[probe][index];
        if (pulse > load_start && pulse <= capture_edge) begin
          load++;
          load_phase += (pulse - load_start - 2) % 4 != PROBE_GROUP[probe] ? 1 : 0;
        end else if (pulse > capture_edge && pulse <= unload_start) begin
          captures.push_back(pulse - capture_edge);
        end else if (pulse > unload_start && pulse <= unload_start + 4 * shifts + 1) begin
          unload++;
          unload_phase += (pulse - unload_start - 2) % 4 != PROBE_GROUP[probe] ? 1 : 0;
          if (first < 0) begin
            first = pulse - unload_start;
          end
        end
      end
      $fwrite(handle, "%0d %0d %0d %0d %0d %0d %0d", probe, load, load_phase, unload, unload_phase, first,
              captures.size());
      foreach (captures[index]) begin
        $fwrite(handle, " %0d", captures[index]);
      end
      $fwrite(handle, "\n");
    end
    $fclose(handle);
  endtask
`endif

  initial begin
    run();
    $finish;
  end

endmodule
