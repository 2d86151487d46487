rtl/plc_pkg.sv
rtl/common/plc_clk_div.sv
rtl/common/plc_clock_gate.sv
rtl/common/plc_reset_sync.sv
rtl/common/plc_sram_128x64.sv
rtl/common/plc_sram_64x64.sv
rtl/lane/plc_lane_pkg.sv
rtl/lane/plc_lane.sv
rtl/lane/plc_lane_chunk_pool.sv
rtl/lane/plc_lane_dictionary.sv
rtl/lane/plc_lane_encoder.sv
rtl/lane/plc_lane_fifo.sv
rtl/lane/plc_lane_forward.sv
rtl/lane/plc_lane_issue.sv
rtl/lane/plc_lane_merge.sv
rtl/lane/plc_lane_offset.sv
rtl/lane/plc_lane_state.sv
rtl/lane/plc_lane_word_queue.sv
rtl/top/plc_axil_regs.sv
rtl/top/plc_chunk_alloc.sv
rtl/top/plc_cmd_ctrl.sv
rtl/top/plc_core_reset.sv
rtl/top/plc_counters.sv
rtl/top/plc_expander.sv
rtl/top/plc_gated_reg.sv
rtl/top/plc_pipe.sv
rtl/top/plc_rec_credits.sv
rtl/top/plc_record_station.sv
rtl/top/plc_top.sv
rtl/top/plc_word_buffer.sv
rtl/top/plc_word_path.sv
rtl/top/plc_write_arbiter.sv
rtl/top/plc_write_port.sv
macros/fakeregfile_128x64.v
macros/fakeregfile_64x64.v
tb/models/DFFASRHQNx1_ASAP7_75t_R.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/plc_tb_lists.sv
tb/plc_tb_protocol.sv
tb/plc_tb.sv
