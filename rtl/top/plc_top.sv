// ============================================================================
// plc_top.sv : primitive list compressor, top level
// ============================================================================

module plc_top
  import plc_pkg::*;
#(
  parameter int LANES = 8
) (
  // Core
  input  logic                 clk,
  input  logic                 rst_n,

  // Binner
  input  logic                 bin_valid,
  output logic                 bin_ready,
  input  logic [31:0]          bin_prim_id,
  input  logic [31:0]          bin_vtx0,
  input  logic [31:0]          bin_vtx1,
  input  logic [31:0]          bin_vtx2,
  input  logic [31:0]          bin_rect,

  // L2 write ports
  output logic                 wr0_valid,
  input  logic                 wr0_ready,
  output logic [41:0]          wr0_addr,
  output logic [63:0]          wr0_data,
  output logic                 wr1_valid,
  input  logic                 wr1_ready,
  output logic [41:0]          wr1_addr,
  output logic [63:0]          wr1_data,
  output logic                 wr2_valid,
  input  logic                 wr2_ready,
  output logic [41:0]          wr2_addr,
  output logic [63:0]          wr2_data,
  output logic                 wr3_valid,
  input  logic                 wr3_ready,
  output logic [41:0]          wr3_addr,
  output logic [63:0]          wr3_data,

  // AXI4-Lite
  input  logic                 axil_rst_n,
  output logic                 axil_aclk,
  output logic                 axil_aresetn,
  input  logic                 axil_awvalid,
  output logic                 axil_awready,
  input  logic [11:0]          axil_awaddr,
  input  logic                 axil_wvalid,
  output logic                 axil_wready,
  input  logic [31:0]          axil_wdata,
  input  logic [3:0]           axil_wstrb,
  output logic                 axil_bvalid,
  input  logic                 axil_bready,
  output logic [1:0]           axil_bresp,
  input  logic                 axil_arvalid,
  output logic                 axil_arready,
  input  logic [11:0]          axil_araddr,
  output logic                 axil_rvalid,
  input  logic                 axil_rready,
  output logic [31:0]          axil_rdata,
  output logic [1:0]           axil_rresp,
  output logic                 axil_irq,

  // Scan
  input  logic                 scan_en,
  input  logic [4*LANES+3:0]   scan_in,
  output logic [4*LANES+3:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Geometry
  // --------------------------------------------------------------------------

  function automatic int window_width(input int lanes);
    case (lanes)
      8:       return 4;
      7:       return 7;
      6:       return 3;
      5:       return 5;
      default: return 2;
    endcase
  endfunction

  localparam int MAX_LANES = 8;
  localparam int PORTS     = 4;
  localparam int WIN_A     = window_width(LANES);
  localparam int WIN_B     = LANES / WIN_A;
  localparam int ROWS      = (LANES + 1) / 2;
  localparam int NORTH     = ROWS - 1;
  localparam int WORD_BITS = ADDR_W + WORD_W;

  // --------------------------------------------------------------------------
  // Lane port nets
  // --------------------------------------------------------------------------

  logic              lane_rst_n           [MAX_LANES];
  logic              lane_rec_valid       [MAX_LANES];
  logic [1:0]        lane_rec_op          [MAX_LANES];
  logic [7:0]        lane_rec_tile        [MAX_LANES];
  logic [31:0]       lane_rec_prim_id     [MAX_LANES];
  logic [31:0]       lane_rec_vtx0        [MAX_LANES];
  logic [31:0]       lane_rec_vtx1        [MAX_LANES];
  logic [31:0]       lane_rec_vtx2        [MAX_LANES];
  logic              lane_rec_credit      [MAX_LANES];
  logic              lane_word_valid      [MAX_LANES];
  logic [ADDR_W-1:0] lane_word_addr       [MAX_LANES];
  logic [WORD_W-1:0] lane_word_data       [MAX_LANES];
  logic              lane_word_credit     [MAX_LANES];
  logic              lane_chunk_req       [MAX_LANES];
  logic              lane_chunk_grant     [MAX_LANES];
  logic              lane_chunk_deny      [MAX_LANES];
  logic              lane_chunk_tag       [MAX_LANES];
  logic [ADDR_W-1:0] lane_chunk_addr      [MAX_LANES];
  logic [ADDR_W-1:0] lane_cfg_head_base   [MAX_LANES];
  logic [3:0]        lane_cfg_chunk_log2  [MAX_LANES];
  logic              lane_stat_busy       [MAX_LANES];
  logic              lane_stat_flush_done [MAX_LANES];
  logic              lane_stat_overflow   [MAX_LANES];
  logic              lane_stat_drop       [MAX_LANES];
  logic [3:0]        lane_scan_in         [MAX_LANES];
  logic [3:0]        lane_scan_out        [MAX_LANES];

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic            axil_clk;
  logic            axil_edge_next;
  logic [ROWS-1:0] row_rst_n;
  logic            south_rst;
  logic            north_rst;
  logic            core_ready;
  logic            axil_reset_n;

  plc_core_reset #(
    .ROWS (ROWS)
  ) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .row_rst_n  (row_rst_n),
    .south_rst  (south_rst),
    .north_rst  (north_rst),
    .core_ready (core_ready)
  );

  plc_clk_div u_clk_div (
    .clk       (clk),
    .rst       (south_rst),
    .scan_en   (scan_en),
    .div_clk   (axil_clk),
    .edge_next (axil_edge_next)
  );

  assign axil_aclk = axil_clk;

  // Asserted at once by either reset input; released two axil_clk edges
  // after the core reset has ended in the top and every lane.
  plc_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_axil_reset (
    .clk           (axil_clk),
    .async_reset_n (rst_n & axil_rst_n),
    .release_ok    (core_ready),
    .reset_n       (axil_reset_n)
  );

  assign axil_aresetn = axil_reset_n;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic              ctrl_enable;
  logic              axil_cmd_clear;
  logic              axil_cmd_flush;
  logic [ADDR_W-1:0] reg_head_base;
  logic [ADDR_W-1:0] reg_pool_base;
  logic [ADDR_W-1:0] reg_pool_limit;
  logic [3:0]        reg_chunk_log2;
  logic              status_frame_open;
  logic              status_busy;
  logic              status_flush_done;
  logic              status_pool_empty;
  logic              status_overflow;
  logic [LANES-1:0]  status_lane_busy;
  logic [2:0]        irq_event;
  logic [31:0]       cnt_prims;
  logic [31:0]       cnt_records;
  logic [31:0]       cnt_clipped;
  logic [31:0]       cnt_words;
  logic [31:0]       cnt_chunks;
  logic [31:0]       cnt_dropped;

  plc_axil_regs #(
    .LANES (LANES)
  ) u_regs (
    .axil_clk          (axil_clk),
    .reset_n           (axil_reset_n),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .axil_irq          (axil_irq),
    .status_frame_open (status_frame_open),
    .status_busy       (status_busy),
    .status_flush_done (status_flush_done),
    .status_pool_empty (status_pool_empty),
    .status_overflow   (status_overflow),
    .status_lane_busy  (status_lane_busy),
    .irq_event         (irq_event),
    .cnt_prims         (cnt_prims),
    .cnt_records       (cnt_records),
    .cnt_clipped       (cnt_clipped),
    .cnt_words         (cnt_words),
    .cnt_chunks        (cnt_chunks),
    .cnt_dropped       (cnt_dropped),
    .ctrl_enable       (ctrl_enable),
    .cmd_clear         (axil_cmd_clear),
    .cmd_flush         (axil_cmd_flush),
    .head_base         (reg_head_base),
    .pool_base         (reg_pool_base),
    .pool_limit        (reg_pool_limit),
    .chunk_log2        (reg_chunk_log2)
  );

  // A register write lasts two core cycles; only the first one counts, and
  // nothing counts while the register side is in reset.
  logic clear_request;
  logic flush_request;
  logic enable_core;

  assign clear_request = axil_cmd_clear & axil_reset_n & ~axil_edge_next;
  assign flush_request = axil_cmd_flush & axil_reset_n & ~axil_edge_next;
  assign enable_core   = ctrl_enable | ~axil_reset_n;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  logic       intake_idle;
  logic       credits_home;
  logic [LANES-1:0] has_credit;
  logic       lanes_busy;
  logic       lanes_flush_done;
  logic       north_idle_south;
  logic       pool_denied_south;
  logic       lane_overflow_south;
  logic       intake_stop;
  logic       config_load;
  logic       cmd_issue;
  logic [1:0] cmd_op;

  plc_cmd_ctrl u_cmd (
    .clk               (clk),
    .rst               (south_rst),
    .clear_request     (clear_request),
    .flush_request     (flush_request),
    .intake_idle       (intake_idle),
    .credits_home      (credits_home),
    .credits_all       (&has_credit),
    .lanes_busy        (lanes_busy),
    .lanes_flush_done  (lanes_flush_done),
    .north_idle        (north_idle_south),
    .pool_denied       (pool_denied_south),
    .lane_overflow     (lane_overflow_south),
    .intake_stop       (intake_stop),
    .frame_open        (status_frame_open),
    .config_load       (config_load),
    .cmd_issue         (cmd_issue),
    .cmd_op            (cmd_op),
    .status_busy       (status_busy),
    .status_flush_done (status_flush_done),
    .status_pool_empty (status_pool_empty),
    .status_overflow   (status_overflow),
    .irq_event         (irq_event)
  );

  // --------------------------------------------------------------------------
  // Expander and spine root
  // --------------------------------------------------------------------------

  logic [LANES-1:0]      issued;
  logic [LANES-1:0]      returned;
  logic                  prim_accepted;
  logic [3:0]            records_issued;
  logic [3:0]            tiles_clipped;

  logic [LANES-1:0]      level_valid   [ROWS];
  logic [LANES-1:0][7:0] level_tile    [ROWS];
  logic [1:0]            level_op      [ROWS];
  logic [127:0]          level_payload [ROWS];

  plc_expander #(
    .LANES (LANES),
    .WIN_A (WIN_A),
    .WIN_B (WIN_B)
  ) u_expander (
    .clk             (clk),
    .rst             (south_rst),
    .bin_valid       (bin_valid),
    .bin_ready       (bin_ready),
    .bin_prim_id     (bin_prim_id),
    .bin_vtx0        (bin_vtx0),
    .bin_vtx1        (bin_vtx1),
    .bin_vtx2        (bin_vtx2),
    .bin_rect        (bin_rect),
    .intake_open     (status_frame_open & enable_core & ~intake_stop),
    .lane_has_credit (has_credit),
    .cmd_issue       (cmd_issue),
    .cmd_op          (cmd_op),
    .issued          (issued),
    .root_valid      (level_valid[0]),
    .root_tile       (level_tile[0]),
    .root_op         (level_op[0]),
    .root_payload    (level_payload[0]),
    .prim_accepted   (prim_accepted),
    .records_issued  (records_issued),
    .tiles_clipped   (tiles_clipped),
    .intake_idle     (intake_idle)
  );

  plc_rec_credits #(
    .LANES (LANES)
  ) u_rec_credits (
    .clk        (clk),
    .rst        (south_rst),
    .issued     (issued),
    .returned   (returned),
    .has_credit (has_credit),
    .all_home   (credits_home)
  );

  // --------------------------------------------------------------------------
  // Record stations, one per row above row 0
  // --------------------------------------------------------------------------

  for (genvar row = 1; row < ROWS; row++) begin : g_station
    plc_record_station #(
      .LANES (LANES)
    ) u_station (
      .clk         (clk),
      .rst         (south_rst),
      .scan_en     (scan_en),
      .in_valid    (level_valid[row-1]),
      .in_tile     (level_tile[row-1]),
      .in_op       (level_op[row-1]),
      .in_payload  (level_payload[row-1]),
      .out_valid   (level_valid[row]),
      .out_tile    (level_tile[row]),
      .out_op      (level_op[row]),
      .out_payload (level_payload[row])
    );
  end

  // --------------------------------------------------------------------------
  // Configuration copy and its pipeline up the spine
  // --------------------------------------------------------------------------

  localparam int CFG_BITS = 3 * ADDR_W + 4;

  logic [3:0]          clamped_log2;
  logic                cfg_load     [ROWS];
  logic [CFG_BITS-1:0] cfg_level    [ROWS];
  logic [ADDR_W-1:0]   cfg_head     [ROWS];
  logic [ADDR_W-1:0]   cfg_pool_base[ROWS];
  logic [ADDR_W-1:0]   cfg_pool_lim [ROWS];
  logic [3:0]          cfg_log2     [ROWS];

  assign clamped_log2 = (reg_chunk_log2 < 4'd2) ? 4'd2
                      : (reg_chunk_log2 > 4'd8) ? 4'd8
                      : reg_chunk_log2;

  plc_gated_reg #(
    .WIDTH (CFG_BITS)
  ) u_cfg_copy (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (config_load),
    .d       ({reg_head_base, reg_pool_base, reg_pool_limit, clamped_log2}),
    .q       (cfg_level[0])
  );

  plc_pipe #(
    .WIDTH  (1),
    .STAGES (1)
  ) u_cfg_load_0 (
    .clk (clk),
    .rst (south_rst),
    .d   (config_load),
    .q   (cfg_load[0])
  );

  for (genvar row = 1; row < ROWS; row++) begin : g_cfg_level
    plc_gated_reg #(
      .WIDTH (CFG_BITS)
    ) u_cfg (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (cfg_load[row-1]),
      .d       (cfg_level[row-1]),
      .q       (cfg_level[row])
    );

    plc_pipe #(
      .WIDTH  (1),
      .STAGES (1)
    ) u_cfg_load (
      .clk (clk),
      .rst (south_rst),
      .d   (cfg_load[row-1]),
      .q   (cfg_load[row])
    );
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_cfg_fields
    assign {cfg_head[row], cfg_pool_base[row], cfg_pool_lim[row], cfg_log2[row]} = cfg_level[row];
  end

  // --------------------------------------------------------------------------
  // South end: returns from the lanes and from the north end
  // --------------------------------------------------------------------------

  logic [LANES-1:0] busy_seen;
  logic [LANES-1:0] flush_done_seen;
  logic [LANES-1:0] overflow_seen;
  logic [LANES-1:0] drop_seen;
  logic [3:0]       records_dropped;

  localparam int NORTH_STATE_BITS = 6;

  logic [NORTH_STATE_BITS-1:0] north_state;
  logic [NORTH_STATE_BITS-1:0] north_state_south;
  logic [2:0]                  words_sent_south;
  logic                        chunk_granted_south;

  plc_pipe #(
    .WIDTH  (NORTH_STATE_BITS),
    .STAGES (NORTH + 1)
  ) u_north_state (
    .clk (clk),
    .rst (north_rst),
    .d   (north_state),
    .q   (north_state_south)
  );

  assign {north_idle_south, words_sent_south, chunk_granted_south, pool_denied_south} = north_state_south;

  assign lanes_busy          = |busy_seen;
  assign lanes_flush_done    = &flush_done_seen;
  assign lane_overflow_south = |overflow_seen;
  assign status_lane_busy    = busy_seen;

  always_comb begin
    records_dropped = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      records_dropped = records_dropped + 4'(drop_seen[lane]);
    end
  end

  plc_counters u_counters (
    .clk             (clk),
    .rst             (south_rst),
    .clear           (config_load),
    .prim_accepted   (prim_accepted),
    .records_issued  (records_issued),
    .tiles_clipped   (tiles_clipped),
    .words_sent      (words_sent_south),
    .chunk_granted   (chunk_granted_south),
    .records_dropped (records_dropped),
    .cnt_prims       (cnt_prims),
    .cnt_records     (cnt_records),
    .cnt_clipped     (cnt_clipped),
    .cnt_words       (cnt_words),
    .cnt_chunks      (cnt_chunks),
    .cnt_dropped     (cnt_dropped)
  );

  // --------------------------------------------------------------------------
  // North end: word buffers, arbiter, write ports and allocator
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                 buffer_push;
  logic [WORD_BITS-1:0]             buffer_push_word [LANES];
  logic [LANES-1:0]                 buffer_valid;
  logic [LANES-1:0][WORD_BITS-1:0]  buffer_word;
  logic [LANES-1:0]                 buffer_pop;
  logic [LANES-1:0]                 buffer_credit;
  logic [LANES-1:0]                 buffer_empty;
  logic [PORTS-1:0]                 port_room;
  logic [PORTS-1:0]                 port_push;
  logic [PORTS-1:0][WORD_BITS-1:0]  port_word;
  logic [PORTS-1:0]                 port_sent;
  logic [PORTS-1:0]                 port_empty;
  logic [PORTS-1:0]                 port_valid;
  logic [PORTS-1:0]                 port_ready;
  logic [PORTS-1:0][ADDR_W-1:0]     port_addr;
  logic [PORTS-1:0][WORD_W-1:0]     port_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_buffer
    plc_word_buffer u_buffer (
      .clk        (clk),
      .rst        (north_rst),
      .scan_en    (scan_en),
      .push       (buffer_push[lane]),
      .push_word  (buffer_push_word[lane]),
      .pop        (buffer_pop[lane]),
      .head_valid (buffer_valid[lane]),
      .taken_word (buffer_word[lane]),
      .credit     (buffer_credit[lane]),
      .empty      (buffer_empty[lane])
    );
  end

  plc_write_arbiter #(
    .LANES (LANES),
    .PORTS (PORTS)
  ) u_arbiter (
    .clk             (clk),
    .rst             (north_rst),
    .lane_valid      (buffer_valid),
    .lane_taken_word (buffer_word),
    .lane_pop        (buffer_pop),
    .port_room       (port_room),
    .port_push       (port_push),
    .port_word       (port_word)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    plc_write_port u_port (
      .clk       (clk),
      .rst       (north_rst),
      .push      (port_push[port]),
      .push_word (port_word[port]),
      .room      (port_room[port]),
      .sent      (port_sent[port]),
      .empty     (port_empty[port]),
      .wr_valid  (port_valid[port]),
      .wr_ready  (port_ready[port]),
      .wr_addr   (port_addr[port]),
      .wr_data   (port_data[port])
    );
  end

  assign wr0_valid     = port_valid[0];
  assign wr0_addr      = port_addr[0];
  assign wr0_data      = port_data[0];
  assign wr1_valid     = port_valid[1];
  assign wr1_addr      = port_addr[1];
  assign wr1_data      = port_data[1];
  assign wr2_valid     = port_valid[2];
  assign wr2_addr      = port_addr[2];
  assign wr2_data      = port_data[2];
  assign wr3_valid     = port_valid[3];
  assign wr3_addr      = port_addr[3];
  assign wr3_data      = port_data[3];
  assign port_ready[0] = wr0_ready;
  assign port_ready[1] = wr1_ready;
  assign port_ready[2] = wr2_ready;
  assign port_ready[3] = wr3_ready;

  logic [LANES-1:0]  alloc_request;
  logic [LANES-1:0]  answer_grant;
  logic [LANES-1:0]  answer_deny;
  logic              answer_tag;
  logic [ADDR_W-1:0] answer_addr;
  logic              alloc_idle;
  logic              alloc_granted;
  logic              alloc_first_denial;

  plc_chunk_alloc #(
    .LANES (LANES)
  ) u_alloc (
    .clk          (clk),
    .rst          (north_rst),
    .request      (alloc_request),
    .restart      (cfg_load[NORTH]),
    .pool_base    (cfg_pool_base[NORTH]),
    .pool_limit   (cfg_pool_lim[NORTH]),
    .chunk_log2   (cfg_log2[NORTH]),
    .answer_grant (answer_grant),
    .answer_deny  (answer_deny),
    .answer_tag   (answer_tag),
    .answer_addr  (answer_addr),
    .idle         (alloc_idle),
    .granted      (alloc_granted),
    .first_denial (alloc_first_denial)
  );

  logic [2:0] words_sent;

  always_comb begin
    words_sent = '0;
    for (int port = 0; port < PORTS; port++) begin
      words_sent = words_sent + 3'(port_sent[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (north_rst) begin
      north_state <= '0;
    end else begin
      north_state <= {&buffer_empty & ~|buffer_push & ~|port_push & &port_empty & alloc_idle,
                      words_sent, alloc_granted, alloc_first_denial};
    end
  end

  // Chunk answers travel down the spine, one register a row
  logic [LANES-1:0]  answer_grant_level [ROWS];
  logic [LANES-1:0]  answer_deny_level  [ROWS];
  logic              answer_tag_level   [ROWS];
  logic [ADDR_W-1:0] answer_addr_level  [ROWS];

  assign answer_grant_level[NORTH] = answer_grant;
  assign answer_deny_level[NORTH]  = answer_deny;
  assign answer_tag_level[NORTH]   = answer_tag;
  assign answer_addr_level[NORTH]  = answer_addr;

  for (genvar row = 0; row < NORTH; row++) begin : g_answer
    plc_pipe #(
      .WIDTH  (2 * LANES),
      .STAGES (1)
    ) u_answer_pulse (
      .clk (clk),
      .rst (north_rst),
      .d   ({answer_grant_level[row+1], answer_deny_level[row+1]}),
      .q   ({answer_grant_level[row], answer_deny_level[row]})
    );

    plc_pipe #(
      .WIDTH     (ADDR_W + 1),
      .STAGES    (1),
      .HAS_RESET (1'b0)
    ) u_answer_data (
      .clk (clk),
      .rst (north_rst),
      .d   ({answer_tag_level[row+1], answer_addr_level[row+1]}),
      .q   ({answer_tag_level[row], answer_addr_level[row]})
    );
  end

  // --------------------------------------------------------------------------
  // Per-lane spine connections
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    localparam int ROW = lane / 2;

    // Reset, records and configuration from this row's station
    assign lane_rst_n[lane]       = row_rst_n[ROW];
    assign lane_rec_valid[lane]   = level_valid[ROW][lane];
    assign lane_rec_op[lane]      = level_op[ROW];
    assign lane_rec_tile[lane]    = level_tile[ROW][lane];
    assign {lane_rec_vtx2[lane], lane_rec_vtx1[lane], lane_rec_vtx0[lane], lane_rec_prim_id[lane]} = level_payload[ROW];

    // The lane's offset of (256 * lane) << CHUNK_LOG2 only reaches bits 10
    // to 18, so a 9-bit add and an increment above it replace a full adder.
    logic [8:0]        offset_field;
    logic [9:0]        middle_sum;
    logic [ADDR_W-1:0] head_base_next;

    assign offset_field   = 9'(lane) << (cfg_log2[ROW] - 4'd2);
    assign middle_sum     = {1'b0, cfg_head[ROW][18:10]} + {1'b0, offset_field};
    assign head_base_next = {cfg_head[ROW][ADDR_W-1:19] + 23'(middle_sum[9]),
                             middle_sum[8:0], cfg_head[ROW][9:0]};

    plc_gated_reg #(
      .WIDTH (ADDR_W)
    ) u_head_base (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (cfg_load[ROW]),
      .d       (head_base_next),
      .q       (lane_cfg_head_base[lane])
    );

    assign lane_cfg_chunk_log2[lane] = cfg_log2[ROW];

    // Credits and status back to the south end
    plc_pipe #(
      .WIDTH  (5),
      .STAGES (ROW + 1)
    ) u_return (
      .clk (clk),
      .rst (south_rst),
      .d   ({lane_rec_credit[lane], lane_stat_busy[lane], lane_stat_flush_done[lane],
             lane_stat_overflow[lane], lane_stat_drop[lane]}),
      .q   ({returned[lane], busy_seen[lane], flush_done_seen[lane],
             overflow_seen[lane], drop_seen[lane]})
    );

    // Words up to the north end
    plc_word_path #(
      .HOPS (NORTH - ROW)
    ) u_word_path (
      .clk        (clk),
      .rst        (north_rst),
      .scan_en    (scan_en),
      .lane_valid (lane_word_valid[lane]),
      .lane_word  ({lane_word_addr[lane], lane_word_data[lane]}),
      .out_valid  (buffer_push[lane]),
      .out_word   (buffer_push_word[lane])
    );

    plc_pipe #(
      .WIDTH  (1),
      .STAGES (NORTH - ROW)
    ) u_word_credit (
      .clk (clk),
      .rst (north_rst),
      .d   (buffer_credit[lane]),
      .q   (lane_word_credit[lane])
    );

    // Chunk requests reach the allocator after the same delay from every row
    plc_pipe #(
      .WIDTH  (1),
      .STAGES (NORTH + 1)
    ) u_chunk_request (
      .clk (clk),
      .rst (north_rst),
      .d   (lane_chunk_req[lane]),
      .q   (alloc_request[lane])
    );

    assign lane_chunk_grant[lane] = answer_grant_level[ROW][lane];
    assign lane_chunk_deny[lane]  = answer_deny_level[ROW][lane];
    assign lane_chunk_tag[lane]   = answer_tag_level[ROW];
    assign lane_chunk_addr[lane]  = answer_addr_level[ROW];

    // One register on each lane chain at each end, at the scan ports. The
    // chains then never cross the spine in one cycle, and each grows by two
    // flops. These are plain flops that the layout keeps out of the top's own
    // chains, which it finds by the instance name u_scan_pipe.
    plc_pipe #(
      .WIDTH     (4),
      .STAGES    (1),
      .HAS_RESET (1'b0)
    ) u_scan_pipe_in (
      .clk (clk),
      .rst (1'b0),
      .d   (scan_in[4*lane +: 4]),
      .q   (lane_scan_in[lane])
    );

    plc_pipe #(
      .WIDTH     (4),
      .STAGES    (1),
      .HAS_RESET (1'b0)
    ) u_scan_pipe_out (
      .clk (clk),
      .rst (1'b0),
      .d   (lane_scan_out[lane]),
      .q   (scan_out[4*lane +: 4])
    );

  end

  // The top's own chains are stitched after placement
  assign scan_out[4*LANES +: 4] = '0;

  // Lanes beyond LANES stay in reset with their outputs unread, so synthesis
  // removes them while the others keep their fixed instance names.
  for (genvar lane = LANES; lane < MAX_LANES; lane++) begin : g_absent
    assign lane_rst_n[lane]          = 1'b0;
    assign lane_rec_valid[lane]      = 1'b0;
    assign lane_rec_op[lane]         = OP_RECORD;
    assign lane_rec_tile[lane]       = '0;
    assign lane_rec_prim_id[lane]    = '0;
    assign lane_rec_vtx0[lane]       = '0;
    assign lane_rec_vtx1[lane]       = '0;
    assign lane_rec_vtx2[lane]       = '0;
    assign lane_word_credit[lane]    = 1'b0;
    assign lane_chunk_grant[lane]    = 1'b0;
    assign lane_chunk_deny[lane]     = 1'b0;
    assign lane_chunk_tag[lane]      = 1'b0;
    assign lane_chunk_addr[lane]     = '0;
    assign lane_cfg_head_base[lane]  = '0;
    assign lane_cfg_chunk_log2[lane] = 4'd2;
    assign lane_scan_in[lane]        = '0;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Instantiated outside generate blocks so that their names carry no
  // block prefix. Lane i sits in row i / 2, on the west side when i is even.
  plc_lane u_lane_0 (
    .clk             (clk),
    .rst_n           (lane_rst_n[0]),
    .rec_valid       (lane_rec_valid[0]),
    .rec_op          (lane_rec_op[0]),
    .rec_tile        (lane_rec_tile[0]),
    .rec_prim_id     (lane_rec_prim_id[0]),
    .rec_vtx0        (lane_rec_vtx0[0]),
    .rec_vtx1        (lane_rec_vtx1[0]),
    .rec_vtx2        (lane_rec_vtx2[0]),
    .rec_credit      (lane_rec_credit[0]),
    .word_valid      (lane_word_valid[0]),
    .word_addr       (lane_word_addr[0]),
    .word_data       (lane_word_data[0]),
    .word_credit     (lane_word_credit[0]),
    .chunk_req       (lane_chunk_req[0]),
    .chunk_grant     (lane_chunk_grant[0]),
    .chunk_deny      (lane_chunk_deny[0]),
    .chunk_tag       (lane_chunk_tag[0]),
    .chunk_addr      (lane_chunk_addr[0]),
    .cfg_head_base   (lane_cfg_head_base[0]),
    .cfg_chunk_log2  (lane_cfg_chunk_log2[0]),
    .stat_busy       (lane_stat_busy[0]),
    .stat_flush_done (lane_stat_flush_done[0]),
    .stat_overflow   (lane_stat_overflow[0]),
    .stat_drop       (lane_stat_drop[0]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[0]),
    .scan_out        (lane_scan_out[0])
  );

  plc_lane u_lane_1 (
    .clk             (clk),
    .rst_n           (lane_rst_n[1]),
    .rec_valid       (lane_rec_valid[1]),
    .rec_op          (lane_rec_op[1]),
    .rec_tile        (lane_rec_tile[1]),
    .rec_prim_id     (lane_rec_prim_id[1]),
    .rec_vtx0        (lane_rec_vtx0[1]),
    .rec_vtx1        (lane_rec_vtx1[1]),
    .rec_vtx2        (lane_rec_vtx2[1]),
    .rec_credit      (lane_rec_credit[1]),
    .word_valid      (lane_word_valid[1]),
    .word_addr       (lane_word_addr[1]),
    .word_data       (lane_word_data[1]),
    .word_credit     (lane_word_credit[1]),
    .chunk_req       (lane_chunk_req[1]),
    .chunk_grant     (lane_chunk_grant[1]),
    .chunk_deny      (lane_chunk_deny[1]),
    .chunk_tag       (lane_chunk_tag[1]),
    .chunk_addr      (lane_chunk_addr[1]),
    .cfg_head_base   (lane_cfg_head_base[1]),
    .cfg_chunk_log2  (lane_cfg_chunk_log2[1]),
    .stat_busy       (lane_stat_busy[1]),
    .stat_flush_done (lane_stat_flush_done[1]),
    .stat_overflow   (lane_stat_overflow[1]),
    .stat_drop       (lane_stat_drop[1]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[1]),
    .scan_out        (lane_scan_out[1])
  );

  plc_lane u_lane_2 (
    .clk             (clk),
    .rst_n           (lane_rst_n[2]),
    .rec_valid       (lane_rec_valid[2]),
    .rec_op          (lane_rec_op[2]),
    .rec_tile        (lane_rec_tile[2]),
    .rec_prim_id     (lane_rec_prim_id[2]),
    .rec_vtx0        (lane_rec_vtx0[2]),
    .rec_vtx1        (lane_rec_vtx1[2]),
    .rec_vtx2        (lane_rec_vtx2[2]),
    .rec_credit      (lane_rec_credit[2]),
    .word_valid      (lane_word_valid[2]),
    .word_addr       (lane_word_addr[2]),
    .word_data       (lane_word_data[2]),
    .word_credit     (lane_word_credit[2]),
    .chunk_req       (lane_chunk_req[2]),
    .chunk_grant     (lane_chunk_grant[2]),
    .chunk_deny      (lane_chunk_deny[2]),
    .chunk_tag       (lane_chunk_tag[2]),
    .chunk_addr      (lane_chunk_addr[2]),
    .cfg_head_base   (lane_cfg_head_base[2]),
    .cfg_chunk_log2  (lane_cfg_chunk_log2[2]),
    .stat_busy       (lane_stat_busy[2]),
    .stat_flush_done (lane_stat_flush_done[2]),
    .stat_overflow   (lane_stat_overflow[2]),
    .stat_drop       (lane_stat_drop[2]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[2]),
    .scan_out        (lane_scan_out[2])
  );

  plc_lane u_lane_3 (
    .clk             (clk),
    .rst_n           (lane_rst_n[3]),
    .rec_valid       (lane_rec_valid[3]),
    .rec_op          (lane_rec_op[3]),
    .rec_tile        (lane_rec_tile[3]),
    .rec_prim_id     (lane_rec_prim_id[3]),
    .rec_vtx0        (lane_rec_vtx0[3]),
    .rec_vtx1        (lane_rec_vtx1[3]),
    .rec_vtx2        (lane_rec_vtx2[3]),
    .rec_credit      (lane_rec_credit[3]),
    .word_valid      (lane_word_valid[3]),
    .word_addr       (lane_word_addr[3]),
    .word_data       (lane_word_data[3]),
    .word_credit     (lane_word_credit[3]),
    .chunk_req       (lane_chunk_req[3]),
    .chunk_grant     (lane_chunk_grant[3]),
    .chunk_deny      (lane_chunk_deny[3]),
    .chunk_tag       (lane_chunk_tag[3]),
    .chunk_addr      (lane_chunk_addr[3]),
    .cfg_head_base   (lane_cfg_head_base[3]),
    .cfg_chunk_log2  (lane_cfg_chunk_log2[3]),
    .stat_busy       (lane_stat_busy[3]),
    .stat_flush_done (lane_stat_flush_done[3]),
    .stat_overflow   (lane_stat_overflow[3]),
    .stat_drop       (lane_stat_drop[3]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[3]),
    .scan_out        (lane_scan_out[3])
  );

  plc_lane u_lane_4 (
    .clk             (clk),
    .rst_n           (lane_rst_n[4]),
    .rec_valid       (lane_rec_valid[4]),
    .rec_op          (lane_rec_op[4]),
    .rec_tile        (lane_rec_tile[4]),
    .rec_prim_id     (lane_rec_prim_id[4]),
    .rec_vtx0        (lane_rec_vtx0[4]),
    .rec_vtx1        (lane_rec_vtx1[4]),
    .rec_vtx2        (lane_rec_vtx2[4]),
    .rec_credit      (lane_rec_credit[4]),
    .word_valid      (lane_word_valid[4]),
    .word_addr       (lane_word_addr[4]),
    .word_data       (lane_word_data[4]),
    .word_credit     (lane_word_credit[4]),
    .chunk_req       (lane_chunk_req[4]),
    .chunk_grant     (lane_chunk_grant[4]),
    .chunk_deny      (lane_chunk_deny[4]),
    .chunk_tag       (lane_chunk_tag[4]),
    .chunk_addr      (lane_chunk_addr[4]),
    .cfg_head_base   (lane_cfg_head_base[4]),
    .cfg_chunk_log2  (lane_cfg_chunk_log2[4]),
    .stat_busy       (lane_stat_busy[4]),
    .stat_flush_done (lane_stat_flush_done[4]),
    .stat_overflow   (lane_stat_overflow[4]),
    .stat_drop       (lane_stat_drop[4]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[4]),
    .scan_out        (lane_scan_out[4])
  );

  plc_lane u_lane_5 (
    .clk             (clk),
    .rst_n           (lane_rst_n[5]),
    .rec_valid       (lane_rec_valid[5]),
    .rec_op          (lane_rec_op[5]),
    .rec_tile        (lane_rec_tile[5]),
    .rec_prim_id     (lane_rec_prim_id[5]),
    .rec_vtx0        (lane_rec_vtx0[5]),
    .rec_vtx1        (lane_rec_vtx1[5]),
    .rec_vtx2        (lane_rec_vtx2[5]),
    .rec_credit      (lane_rec_credit[5]),
    .word_valid      (lane_word_valid[5]),
    .word_addr       (lane_word_addr[5]),
    .word_data       (lane_word_data[5]),
    .word_credit     (lane_word_credit[5]),
    .chunk_req       (lane_chunk_req[5]),
    .chunk_grant     (lane_chunk_grant[5]),
    .chunk_deny      (lane_chunk_deny[5]),
    .chunk_tag       (lane_chunk_tag[5]),
    .chunk_addr      (lane_chunk_addr[5]),
    .cfg_head_base   (lane_cfg_head_base[5]),
    .cfg_chunk_log2  (lane_cfg_chunk_log2[5]),
    .stat_busy       (lane_stat_busy[5]),
    .stat_flush_done (lane_stat_flush_done[5]),
    .stat_overflow   (lane_stat_overflow[5]),
    .stat_drop       (lane_stat_drop[5]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[5]),
    .scan_out        (lane_scan_out[5])
  );

  plc_lane u_lane_6 (
    .clk             (clk),
    .rst_n           (lane_rst_n[6]),
    .rec_valid       (lane_rec_valid[6]),
    .rec_op          (lane_rec_op[6]),
    .rec_tile        (lane_rec_tile[6]),
    .rec_prim_id     (lane_rec_prim_id[6]),
    .rec_vtx0        (lane_rec_vtx0[6]),
    .rec_vtx1        (lane_rec_vtx1[6]),
    .rec_vtx2        (lane_rec_vtx2[6]),
    .rec_credit      (lane_rec_credit[6]),
    .word_valid      (lane_word_valid[6]),
    .word_addr       (lane_word_addr[6]),
    .word_data       (lane_word_data[6]),
    .word_credit     (lane_word_credit[6]),
    .chunk_req       (lane_chunk_req[6]),
    .chunk_grant     (lane_chunk_grant[6]),
    .chunk_deny      (lane_chunk_deny[6]),
    .chunk_tag       (lane_chunk_tag[6]),
    .chunk_addr      (lane_chunk_addr[6]),
    .cfg_head_base   (lane_cfg_head_base[6]),
    .cfg_chunk_log2  (lane_cfg_chunk_log2[6]),
    .stat_busy       (lane_stat_busy[6]),
    .stat_flush_done (lane_stat_flush_done[6]),
    .stat_overflow   (lane_stat_overflow[6]),
    .stat_drop       (lane_stat_drop[6]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[6]),
    .scan_out        (lane_scan_out[6])
  );

  plc_lane u_lane_7 (
    .clk             (clk),
    .rst_n           (lane_rst_n[7]),
    .rec_valid       (lane_rec_valid[7]),
    .rec_op          (lane_rec_op[7]),
    .rec_tile        (lane_rec_tile[7]),
    .rec_prim_id     (lane_rec_prim_id[7]),
    .rec_vtx0        (lane_rec_vtx0[7]),
    .rec_vtx1        (lane_rec_vtx1[7]),
    .rec_vtx2        (lane_rec_vtx2[7]),
    .rec_credit      (lane_rec_credit[7]),
    .word_valid      (lane_word_valid[7]),
    .word_addr       (lane_word_addr[7]),
    .word_data       (lane_word_data[7]),
    .word_credit     (lane_word_credit[7]),
    .chunk_req       (lane_chunk_req[7]),
    .chunk_grant     (lane_chunk_grant[7]),
    .chunk_deny      (lane_chunk_deny[7]),
    .chunk_tag       (lane_chunk_tag[7]),
    .chunk_addr      (lane_chunk_addr[7]),
    .cfg_head_base   (lane_cfg_head_base[7]),
    .cfg_chunk_log2  (lane_cfg_chunk_log2[7]),
    .stat_busy       (lane_stat_busy[7]),
    .stat_flush_done (lane_stat_flush_done[7]),
    .stat_overflow   (lane_stat_overflow[7]),
    .stat_drop       (lane_stat_drop[7]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[7]),
    .scan_out        (lane_scan_out[7])
  );
endmodule
