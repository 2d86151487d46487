{
  "top": "plc_lane",
  "files": [
    "rtl/plc_pkg.sv",
    "rtl/common/plc_clk_div.sv",
    "rtl/common/plc_clock_gate.sv",
    "rtl/common/plc_reset_sync.sv",
    "rtl/common/plc_sram_128x64.sv",
    "rtl/common/plc_sram_64x64.sv",
    "rtl/lane/plc_lane_pkg.sv",
    "rtl/lane/plc_lane.sv",
    "rtl/lane/plc_lane_chunk_pool.sv",
    "rtl/lane/plc_lane_dictionary.sv",
    "rtl/lane/plc_lane_encoder.sv",
    "rtl/lane/plc_lane_fifo.sv",
    "rtl/lane/plc_lane_forward.sv",
    "rtl/lane/plc_lane_issue.sv",
    "rtl/lane/plc_lane_merge.sv",
    "rtl/lane/plc_lane_offset.sv",
    "rtl/lane/plc_lane_state.sv",
    "rtl/lane/plc_lane_word_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "plc_tb",
    "files": [
      "rtl/top/plc_axil_regs.sv",
      "rtl/top/plc_chunk_alloc.sv",
      "rtl/top/plc_cmd_ctrl.sv",
      "rtl/top/plc_core_reset.sv",
      "rtl/top/plc_counters.sv",
      "rtl/top/plc_expander.sv",
      "rtl/top/plc_gated_reg.sv",
      "rtl/top/plc_pipe.sv",
      "rtl/top/plc_rec_credits.sv",
      "rtl/top/plc_record_station.sv",
      "rtl/top/plc_top.sv",
      "rtl/top/plc_word_buffer.sv",
      "rtl/top/plc_word_path.sv",
      "rtl/top/plc_write_arbiter.sv",
      "rtl/top/plc_write_port.sv",
      "tb/plc_tb_lists.sv",
      "tb/plc_tb_protocol.sv",
      "tb/plc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=gaps",
      "+test=chunks",
      "+test=overflow",
      "+test=frames",
      "+test=random",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/plc_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
