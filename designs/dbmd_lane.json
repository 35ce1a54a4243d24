{
  "top": "dbmd_lane",
  "files": [
    "rtl/common/dbmd_pkg.sv",
    "rtl/common/dbmd_lockup.sv",
    "rtl/common/dbmd_secded_decode.sv",
    "rtl/common/dbmd_secded_encode.sv",
    "rtl/lane/dbmd_bank_read.sv",
    "rtl/lane/dbmd_bist_compare.sv",
    "rtl/lane/dbmd_mem_check.sv",
    "rtl/lane/dbmd_mem_data.sv",
    "rtl/lane/dbmd_bank_store.sv",
    "rtl/lane/dbmd_bank_write.sv",
    "rtl/lane/dbmd_mem_column.sv",
    "rtl/lane/dbmd_column_buffer.sv",
    "rtl/lane/dbmd_extract_column.sv",
    "rtl/lane/dbmd_match_compare.sv",
    "rtl/lane/dbmd_match_fetch.sv",
    "rtl/lane/dbmd_walk_header.sv",
    "rtl/lane/dbmd_walk_stack.sv",
    "rtl/lane/dbmd_window.sv",
    "rtl/lane/dbmd_window_select.sv",
    "rtl/lane/dbmd_decoder.sv",
    "rtl/lane/dbmd_row_reader.sv",
    "rtl/lane/dbmd_mem_trie.sv",
    "rtl/lane/dbmd_trie_store.sv",
    "rtl/lane/dbmd_document_queue.sv",
    "rtl/lane/dbmd_row_credit.sv",
    "rtl/lane/dbmd_lane.sv",
    "models/fakeram_256x128.v",
    "models/fakeram7_256x34.v",
    "models/fakeram7_64x256.v",
    "models/fakeregfile_128x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dbmd_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/top/dbmd_cluster_pkg.sv",
      "rtl/top/dbmd_sync.sv",
      "rtl/top/dbmd_handshake_receive.sv",
      "rtl/top/dbmd_handshake_send.sv",
      "rtl/top/dbmd_apb_registers.sv",
      "rtl/top/dbmd_bist_controller.sv",
      "rtl/top/dbmd_clock_gate.sv",
      "rtl/top/dbmd_clock_mux.sv",
      "rtl/top/dbmd_scan_gate.sv",
      "rtl/top/dbmd_collector.sv",
      "rtl/top/dbmd_core_control.sv",
      "rtl/top/dbmd_dispatcher.sv",
      "rtl/top/dbmd_order_fifo.sv",
      "rtl/top/dbmd_relay.sv",
      "rtl/top/dbmd_reset_sync.sv",
      "rtl/top/dbmd_test_control.sv",
      "rtl/top/dbmd_cluster.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=absent",
      "+test=random +seed=1",
      "+test=stale",
      "+test=ecc",
      "+test=backpressure",
      "+test=reload",
      "+test=resets",
      "+test=reset_min",
      "+test=bist",
      "+test=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dbmd_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbmd_lane/config.mk",
    "sdc": [
      "constraints/dbmd_lane/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_beat_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
