{
  "top": "plc_top",
  "files": [
    "build/lp/rtl/plc_pkg.sv",
    "build/lp/rtl/common/plc_clk_div.sv",
    "build/lp/rtl/common/plc_clock_gate.sv",
    "build/lp/rtl/common/plc_rf_clock_gate.sv",
    "build/lp/rtl/common/plc_reset_sync.sv",
    "build/lp/rtl/common/plc_sram_128x64.sv",
    "build/lp/rtl/common/plc_sram_64x64.sv",
    "build/lp/rtl/lane/plc_lane_pkg.sv",
    "build/lp/rtl/lane/plc_lane.sv",
    "build/lp/rtl/lane/plc_lane_chunk_pool.sv",
    "build/lp/rtl/lane/plc_lane_dictionary.sv",
    "build/lp/rtl/lane/plc_lane_encoder.sv",
    "build/lp/rtl/lane/plc_lane_fifo.sv",
    "build/lp/rtl/lane/plc_lane_forward.sv",
    "build/lp/rtl/lane/plc_lane_issue.sv",
    "build/lp/rtl/lane/plc_lane_merge.sv",
    "build/lp/rtl/lane/plc_lane_offset.sv",
    "build/lp/rtl/lane/plc_lane_state.sv",
    "build/lp/rtl/lane/plc_lane_word_queue.sv",
    "build/lp/rtl/top/plc_axil_regs.sv",
    "build/lp/rtl/top/plc_chunk_alloc.sv",
    "build/lp/rtl/top/plc_cmd_ctrl.sv",
    "build/lp/rtl/top/plc_core_reset.sv",
    "build/lp/rtl/top/plc_counters.sv",
    "build/lp/rtl/top/plc_expander.sv",
    "build/lp/rtl/top/plc_gated_reg.sv",
    "build/lp/rtl/top/plc_pipe.sv",
    "build/lp/rtl/top/plc_rec_credits.sv",
    "build/lp/rtl/top/plc_record_station.sv",
    "build/lp/rtl/top/plc_top.sv",
    "build/lp/rtl/top/plc_word_buffer.sv",
    "build/lp/rtl/top/plc_word_path.sv",
    "build/lp/rtl/top/plc_write_arbiter.sv",
    "build/lp/rtl/top/plc_write_port.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plc_tb",
    "files": [
      "build/plc_top_eco2/tb/plc_tb_lists.sv",
      "build/plc_top_eco2/tb/plc_tb_protocol.sv",
      "build/plc_top_eco2/tb/plc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=registers",
      "+test=stalls,stalled"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [
    "plc_lane",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lp_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
