// ============================================================================
// plc_lane_tb.sv : lane partition alone, through its own ports
// ============================================================================

`timescale 1ns/1ps

module plc_lane_tb;

  import plc_pkg::*;
  import plc_tb_lists_pkg::*;

  // ==========================================================================
  // Lane ports
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        rec_valid;
  logic [1:0]  rec_op;
  logic [7:0]  rec_tile;
  logic [31:0] rec_prim_id;
  logic [31:0] rec_vtx0;
  logic [31:0] rec_vtx1;
  logic [31:0] rec_vtx2;
  wire         rec_credit;
  wire         word_valid;
  wire  [41:0] word_addr;
  wire  [63:0] word_data;
  logic        word_credit;
  wire         chunk_req;
  logic        chunk_grant;
  logic        chunk_deny;
  logic        chunk_tag;
  logic [41:0] chunk_addr;
  logic [41:0] cfg_head_base;
  logic [3:0]  cfg_chunk_log2;
  wire         stat_busy;
  wire         stat_flush_done;
  wire         stat_overflow;
  wire         stat_drop;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

  plc_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rec_valid       (rec_valid),
    .rec_op          (rec_op),
    .rec_tile        (rec_tile),
    .rec_prim_id     (rec_prim_id),
    .rec_vtx0        (rec_vtx0),
    .rec_vtx1        (rec_vtx1),
    .rec_vtx2        (rec_vtx2),
    .rec_credit      (rec_credit),
    .word_valid      (word_valid),
    .word_addr       (word_addr),
    .word_data       (word_data),
    .word_credit     (word_credit),
    .chunk_req       (chunk_req),
    .chunk_grant     (chunk_grant),
    .chunk_deny      (chunk_deny),
    .chunk_tag       (chunk_tag),
    .chunk_addr      (chunk_addr),
    .cfg_head_base   (cfg_head_base),
    .cfg_chunk_log2  (cfg_chunk_log2),
    .stat_busy       (stat_busy),
    .stat_flush_done (stat_flush_done),
    .stat_overflow   (stat_overflow),
    .stat_drop       (stat_drop),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam logic [41:0] HEAD_BASE  = 42'h10_0000;
  localparam logic [41:0] POOL_BASE  = 42'h20_0000;
  localparam int          CHUNK_LOG2 = 2;
  localparam int          CHUNK      = 1 << CHUNK_LOG2;

  plc_tb_lists lists = new();

  real         period_ns;
  int          errors;
  int unsigned cycle;
  bit          judged;
  bit          flush_done_allowed;
  bit          frame_tag;
  int          record_credits;
  int          word_slots;
  int          requests;
  bit          grants_held;
  logic [41:0] pool_next;
  int          words_after_done;

  function automatic void fail(string text);
    errors++;
    $error("%0t: %s", $realtime, text);
    if (errors + lists.errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  initial begin
    clk = 1'b0;
    period_ns = 0.69;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.69;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #1;
    #(40000 * period_ns);
    fail("watchdog: the run did not end within 40,000 cycles");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ==========================================================================
  // Port models
  // ==========================================================================

  // Top-side word slots, each freed two cycles after its word
  logic [1:0] word_return;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      word_slots  <= WORD_CREDITS;
      word_return <= '0;
    end else begin
      word_return <= {word_return[0], word_valid === 1'b1};
      word_slots  <= word_slots - (word_valid === 1'b1) + word_return[1];
      if (word_valid === 1'b1) begin
        if (word_slots == 0)
          fail("word sent with no top-side slot free");
        lists.l2_write(0, word_addr, word_data, cycle);
        if (judged && stat_flush_done === 1'b1)
          words_after_done++;
      end
    end
  end

  always @(negedge clk)
    word_credit = word_return[1];

  // Every chunk request is granted a fresh chunk, tagged with the frame of
  // the last CLEAR sent, on every other cycle unless grants are held
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      requests <= 0;
    else
      requests <= requests + (chunk_req === 1'b1) - (chunk_grant === 1'b1);
  end

  always @(negedge clk) begin
    chunk_grant = 1'b0;
    chunk_tag   = frame_tag;
    if (requests > 0 && !grants_held && cycle % 2 == 0) begin
      chunk_grant = 1'b1;
      chunk_addr  = pool_next;
      pool_next   = pool_next + 42'(CHUNK);
    end
  end

  // Input FIFO credits
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      record_credits <= REC_FIFO_DEPTH;
    else
      record_credits <= record_credits - (rec_valid === 1'b1) + (rec_credit === 1'b1);
  end

  // ==========================================================================
  // Status checks
  // ==========================================================================

  // Outputs are judged once the reset has held for four edges, since a
  // netlist may start from any state
  int reset_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && reset_edges < 4)
      reset_edges++;
    judged <= reset_edges >= 4 && rst_n === 1'b1;
  end

  always @(posedge clk) begin
    if (judged) begin
      if (stat_flush_done === 1'b1 && !flush_done_allowed)
        fail("stat_flush_done high before the FLUSH has written its words");
      if (stat_flush_done !== 1'b0 && stat_flush_done !== 1'b1)
        fail("stat_flush_done unknown");
      if (stat_overflow === 1'b1 || stat_drop === 1'b1)
        fail("overflow or drop with a pool that never runs dry");
    end
  end

  // ==========================================================================
  // Records and commands
  // ==========================================================================

  task automatic send(input logic [1:0] op, input int tile, input int prim);
    @(negedge clk);
    while (record_credits == 0)
      @(negedge clk);
    rec_valid   = 1'b1;
    rec_op      = op;
    rec_tile    = 8'(tile);
    rec_prim_id = (op == OP_RECORD) ? lists.prim_id[prim] : 32'hdead_beef;
    rec_vtx0    = (op == OP_RECORD) ? lists.prim_vtx0[prim] : 32'hdead_beef;
    rec_vtx1    = (op == OP_RECORD) ? lists.prim_vtx1[prim] : 32'hdead_beef;
    rec_vtx2    = (op == OP_RECORD) ? lists.prim_vtx2[prim] : 32'hdead_beef;
    @(negedge clk);
    rec_valid   = 1'b0;
  endtask

  task automatic wait_idle(input string what);
    int quiet;
    int start;
    quiet = 0;
    start = cycle;
    while (quiet < 16) begin
      @(posedge clk);
      quiet = (stat_busy === 1'b0) ? quiet + 1 : 0;
      if (cycle - start > 20000) begin
        fail($sformatf("%s: stat_busy still high after 20,000 cycles", what));
        return;
      end
    end
  endtask

  // A status left by the last FLUSH must fall within 32 cycles of the CLEAR
  task automatic clear_frame();
    int start;
    frame_tag = ~frame_tag;
    lists.l2_new_frame();
    send(OP_CLEAR, 0, 0);
    start = cycle;
    while (stat_flush_done !== 1'b0 && cycle - start < 32)
      @(posedge clk);
    if (stat_flush_done !== 1'b0)
      fail("stat_flush_done still high 32 cycles after a CLEAR");
    flush_done_allowed = 0;
    wait_idle("CLEAR");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int start;
    int tile;
    errors             = 0;
    flush_done_allowed = 0;
    frame_tag          = 1'b0;
    pool_next          = POOL_BASE;
    words_after_done   = 0;
    grants_held        = 0;
    rst_n          = 1'b0;
    rec_valid      = 1'b0;
    rec_op         = OP_RECORD;
    rec_tile       = '0;
    rec_prim_id    = '0;
    rec_vtx0       = '0;
    rec_vtx1       = '0;
    rec_vtx2       = '0;
    word_credit    = 1'b0;
    chunk_grant    = 1'b0;
    chunk_deny     = 1'b0;
    chunk_tag      = 1'b0;
    chunk_addr     = '0;
    cfg_head_base  = HEAD_BASE;
    cfg_chunk_log2 = 4'(CHUNK_LOG2);
    scan_en        = 1'b0;
    scan_in        = '0;
    $timeformat(-9, 3, " ns", 0);

    // reset, then idle: no FLUSH has run
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);

    // One frame with no chunk granted until 600 cycles after the FLUSH.
    // Tile 0 gets a strip that fits its head chunk and tiles 1 to 3 a
    // LITERAL each. Tile 252 gets a LITERAL and 130 RUN codes (223 bits), so
    // its FLUSH must write a fourth data word past the link slot and waits
    // for a grant while the lane has nothing else to write. A status raised
    // by an earlier FLUSH step shows then.
    grants_held = 1;
    clear_frame();
    repeat (50) @(posedge clk);
    lists.set_lanes(8);
    lists.clear_prims();
    lists.sent_prims = new[lists.tiles];
    for (int index = 0; index < 40; index++) begin
      lists.add_prim(32'h100 + 32'(index), 32'h5000 + 32'(index), 32'h5001 + 32'(index), 32'h5002 + 32'(index),
                     32'h0);
      lists.sent_prims[0].push_back(lists.prim_id.size() - 1);
    end
    for (int index = 1; index < 4; index++) begin
      lists.add_prim(32'h9000_0000 + 32'(index * 77), 32'h7000_0000 + 32'(index * 1000), 32'h6000_0000,
                     32'h1234_5678 + 32'(index), 32'h0);
      lists.sent_prims[index].push_back(lists.prim_id.size() - 1);
    end
    for (int index = 0; index < 131; index++) begin
      lists.add_prim(32'h4000 + 32'(index), 32'h8_0000 + 32'(index), 32'h8_0001 + 32'(index), 32'h8_0002 + 32'(index),
                     32'h0);
      lists.sent_prims[252].push_back(lists.prim_id.size() - 1);
    end
    for (int index = 0; index < lists.prim_id.size(); index++)
      send(OP_RECORD, index < 40 ? 0 : index < 43 ? index - 39 : 252, index);

    // FLUSH: the status may rise only once every tile's list has ended and
    // no word follows it
    send(OP_FLUSH, 0, 0);
    start = cycle;
    while (stat_flush_done !== 1'b1 && cycle - start < 20000) begin
      @(posedge clk);
      if (cycle - start == 600)
        grants_held = 0;
      if (stat_flush_done !== 1'b1 && lists.l2_frame_words > 0) begin
        flush_done_allowed = 1;
        for (int index = 0; index < 256 && flush_done_allowed; index++)
          if (!lists.l2_written(HEAD_BASE + 42'(index * CHUNK)))
            flush_done_allowed = 0;
      end
    end
    if (stat_flush_done !== 1'b1)
      fail("stat_flush_done not raised within 20,000 cycles of the FLUSH");
    if (cycle - start < 600)
      fail($sformatf("stat_flush_done rose %0d cycles after the FLUSH, before any chunk was granted", cycle - start));
    repeat (200) @(posedge clk);
    if (words_after_done != 0)
      fail($sformatf("%0d words sent after stat_flush_done rose", words_after_done));
    if (stat_flush_done !== 1'b1)
      fail("stat_flush_done fell with no CLEAR");
    lists.walk_records = 0;
    for (int index = 0; index < 256; index++)
      void'(lists.decode_tile(index, HEAD_BASE + 42'(index * CHUNK), CHUNK, 0));
    $display("cycle %0d: frame checked, %0d words, %0d records decoded, %0d chunks granted", cycle,
             lists.l2_frame_words, lists.walk_records, (pool_next - POOL_BASE) / CHUNK);
    if (lists.walk_records != lists.prim_id.size())
      fail($sformatf("%0d records decoded of %0d sent", lists.walk_records, lists.prim_id.size()));

    // CLEAR takes the status down, and it stays down while idle
    clear_frame();
    repeat (100) @(posedge clk);

    repeat (4) @(posedge clk);
    if (errors == 0 && lists.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d bench and %0d list errors", errors, lists.errors);
    $finish;
  end

endmodule
