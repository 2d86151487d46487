// ============================================================================
// plc_lane.sv : lane partition of the primitive list compressor
// ============================================================================

module plc_lane
  import plc_pkg::*;
  import plc_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_valid,
  input  logic [1:0]  rec_op,
  input  logic [7:0]  rec_tile,
  input  logic [31:0] rec_prim_id,
  input  logic [31:0] rec_vtx0,
  input  logic [31:0] rec_vtx1,
  input  logic [31:0] rec_vtx2,
  output logic        rec_credit,

  output logic        word_valid,
  output logic [41:0] word_addr,
  output logic [63:0] word_data,
  input  logic        word_credit,

  output logic        chunk_req,
  input  logic        chunk_grant,
  input  logic        chunk_deny,
  input  logic        chunk_tag,
  input  logic [41:0] chunk_addr,

  input  logic [41:0] cfg_head_base,
  input  logic [3:0]  cfg_chunk_log2,

  output logic        stat_busy,
  output logic        stat_flush_done,
  output logic        stat_overflow,
  output logic        stat_drop,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 4'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // rst_n loads this register alone and the lane resets from its copy, so the
  // wide reset net starts at a register that the layout can buffer. The top
  // sends each row its rst_n one edge early to make up for the extra stage.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        in_valid;
  record_t     in_record;
  logic        credit_in;
  logic        grant_in;
  logic        deny_in;
  logic        tag_in;
  logic [41:0] grant_address_in;
  logic [41:0] head_base;
  logic [3:0]  chunk_log2;
  logic [7:0]  slot_mask;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid  <= 1'b0;
      credit_in <= 1'b0;
      grant_in  <= 1'b0;
      deny_in   <= 1'b0;
    end else begin
      in_valid  <= rec_valid;
      credit_in <= word_credit;
      grant_in  <= chunk_grant;
      deny_in   <= chunk_deny;
    end
  end

  always_ff @(posedge clk) begin
    in_record        <= '{op: rec_op, tile: rec_tile, prim_id: rec_prim_id,
                          vtx0: rec_vtx0, vtx1: rec_vtx1, vtx2: rec_vtx2};
    tag_in           <= chunk_tag;
    grant_address_in <= chunk_addr;
    head_base        <= cfg_head_base;
  end

  // Chunk size held between 2 and 8 address bits
  always_ff @(posedge clk) begin
    if (cfg_chunk_log2 < 4'd2) begin
      chunk_log2 <= 4'd2;
    end else if (cfg_chunk_log2 > 4'd8) begin
      chunk_log2 <= 4'd8;
    end else begin
      chunk_log2 <= cfg_chunk_log2;
    end
    slot_mask <= 8'((9'd1 << chunk_log2) - 9'd1);
  end

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  logic    advance;
  logic    fifo_pop;
  logic    fifo_not_empty;
  record_t fifo_head;

  plc_lane_fifo u_fifo (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .push        (in_valid),
    .push_record (in_record),
    .pop         (fifo_pop),
    .not_empty   (fifo_not_empty),
    .head        (fifo_head),
    .credit      (rec_credit)
  );

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  logic           dictionary_hit;
  logic [4:0]     dictionary_slot;
  logic [4:0]     fill_slot;
  logic           dictionary_insert;
  logic           dictionary_clear;
  logic           clear_taken;
  logic           walk_active;
  logic           state_read;
  logic [7:0]     state_read_tile;
  tile_state_t    ram_state;
  logic           issue_valid;

  logic           read_valid;
  record_t        read_record;
  record_extra_t  read_extra;
  logic [4:0]     read_encoder_select;
  logic [3:0]     read_offset_select;
  logic [2:0]     read_merge_select;

  logic           encode_valid;
  record_t        encode_record;
  record_extra_t  encode_extra;
  tile_state_t    encode_state;
  encoder_match_t encode_match;
  logic           encode_dictionary_hit;
  logic [4:0]     encode_dictionary_slot;
  logic           encode_same_pair;
  logic           encode_loop;
  logic           encode_offset_fix;
  logic           encode_merge_fix;

  logic           offset_valid;
  logic [1:0]     offset_op;
  logic [7:0]     offset_tile;
  code_info_t     offset_code;
  code_fields_t   offset_fields;
  encoder_state_t offset_encoder;
  logic [5:0]     offset_offset;
  merge_state_t   offset_merge;
  logic           offset_loop;
  logic           offset_merge_fix;

  logic                 merge_valid;
  logic [1:0]           merge_op;
  logic [7:0]           merge_tile;
  encoder_state_t       merge_encoder;
  logic [5:0]           merge_offset;
  logic [1:0]           merge_complete;
  logic [1:0]           merge_writes;
  logic [SHIFTED_W-1:0] merge_words;
  merge_state_t         merge_state;
  logic                 merge_loop;

  logic           writeback_valid;
  logic [7:0]     writeback_tile;
  logic [7:0]     writeback_address;
  tile_state_t    writeback_state;
  tile_state_t    history_state;

  plc_lane_issue u_issue (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .fifo_not_empty      (fifo_not_empty),
    .fifo_head           (fifo_head),
    .fifo_pop            (fifo_pop),
    .clear_taken         (clear_taken),
    .walk_active         (walk_active),
    .encode_valid        (encode_valid),
    .encode_tile         (encode_record.tile),
    .offset_valid        (offset_valid),
    .offset_tile         (offset_tile),
    .merge_valid         (merge_valid),
    .merge_tile          (merge_tile),
    .writeback_valid     (writeback_valid),
    .writeback_tile      (writeback_tile),
    .state_read          (state_read),
    .state_read_tile     (state_read_tile),
    .issue_valid         (issue_valid),
    .read_valid          (read_valid),
    .read_record         (read_record),
    .read_extra          (read_extra),
    .read_encoder_select (read_encoder_select),
    .read_offset_select  (read_offset_select),
    .read_merge_select   (read_merge_select)
  );

  plc_lane_state u_state (
    .clk          (clk),
    .read_enable  (state_read),
    .read_tile    (state_read_tile),
    .read_state   (ram_state),
    .write_enable (advance && writeback_valid),
    .write_tile   (writeback_address),
    .write_state  (writeback_state)
  );

  plc_lane_forward u_forward (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .read_valid          (read_valid),
    .read_record         (read_record),
    .read_extra          (read_extra),
    .read_encoder_select (read_encoder_select),
    .read_offset_select  (read_offset_select),
    .read_merge_select   (read_merge_select),
    .dictionary_hit      (dictionary_hit),
    .dictionary_slot     (dictionary_slot),
    .offset_encoder      (offset_encoder),
    .merge_encoder       (merge_encoder),
    .merge_offset        (merge_offset),
    .writeback_state     (writeback_state),
    .history_state       (history_state),
    .ram_state           (ram_state),
    .offset_valid        (offset_valid),
    .offset_tile         (offset_tile),
    .merge_valid         (merge_valid),
    .merge_tile          (merge_tile),
    .encode_valid        (encode_valid),
    .encode_record       (encode_record),
    .encode_extra        (encode_extra),
    .encode_state        (encode_state),
    .encode_match        (encode_match),
    .encode_dictionary_hit  (encode_dictionary_hit),
    .encode_dictionary_slot (encode_dictionary_slot),
    .encode_same_pair    (encode_same_pair),
    .encode_loop         (encode_loop),
    .encode_offset_fix   (encode_offset_fix),
    .encode_merge_fix    (encode_merge_fix)
  );

  plc_lane_dictionary u_dictionary (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .lookup_tile (read_record.tile),
    .lookup_vtx0 (read_record.vtx0),
    .lookup_vtx1 (read_record.vtx1),
    .hit         (dictionary_hit),
    .hit_slot    (dictionary_slot),
    .insert      (dictionary_insert),
    .insert_tile (encode_record.tile),
    .insert_vtx0 (encode_record.vtx0),
    .insert_vtx1 (encode_record.vtx1),
    .fill_slot   (fill_slot),
    .clear       (dictionary_clear)
  );

  plc_lane_encoder u_encoder (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .encode_valid      (encode_valid),
    .encode_record     (encode_record),
    .encode_extra      (encode_extra),
    .encode_state      (encode_state),
    .encode_match      (encode_match),
    .encode_dictionary_hit  (encode_dictionary_hit),
    .encode_dictionary_slot (encode_dictionary_slot),
    .encode_same_pair  (encode_same_pair),
    .encode_loop       (encode_loop),
    .encode_offset_fix (encode_offset_fix),
    .encode_merge_fix  (encode_merge_fix),
    .fill_slot         (fill_slot),
    .dictionary_insert (dictionary_insert),
    .dictionary_clear  (dictionary_clear),
    .merge_offset      (merge_offset),
    .writeback_merge   (writeback_state.merge),
    .merge_valid       (merge_valid),
    .merge_tile        (merge_tile),
    .offset_valid      (offset_valid),
    .offset_op         (offset_op),
    .offset_tile       (offset_tile),
    .offset_code       (offset_code),
    .offset_fields     (offset_fields),
    .offset_encoder    (offset_encoder),
    .offset_offset     (offset_offset),
    .offset_merge      (offset_merge),
    .offset_loop       (offset_loop),
    .offset_merge_fix  (offset_merge_fix)
  );

  plc_lane_offset u_offset (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .head_base        (head_base),
    .chunk_log2       (chunk_log2),
    .offset_valid     (offset_valid),
    .offset_op        (offset_op),
    .offset_tile      (offset_tile),
    .offset_code      (offset_code),
    .offset_fields    (offset_fields),
    .offset_encoder   (offset_encoder),
    .offset_offset    (offset_offset),
    .offset_merge     (offset_merge),
    .offset_loop      (offset_loop),
    .offset_merge_fix (offset_merge_fix),
    .writeback_merge  (writeback_state.merge),
    .merge_valid      (merge_valid),
    .merge_op         (merge_op),
    .merge_tile       (merge_tile),
    .merge_encoder    (merge_encoder),
    .merge_offset     (merge_offset),
    .merge_complete   (merge_complete),
    .merge_writes     (merge_writes),
    .merge_words      (merge_words),
    .merge_state      (merge_state),
    .merge_loop       (merge_loop)
  );

  // ==========================================================================
  // Merge, chunk pool and word queue
  // ==========================================================================

  logic        pool_has_chunk;
  logic [41:0] pool_chunk;
  logic        pool_wait;
  logic        pool_pop;
  logic        queue_space;
  logic        queue_empty;
  logic        push;
  logic [41:0] push_address;
  logic [63:0] push_data;
  logic        overflow_event;
  logic        drop_event;
  logic        clear_event;
  logic        flush_event;
  logic        clear_pending;

  plc_lane_merge u_merge (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .slot_mask       (slot_mask),
    .merge_valid     (merge_valid),
    .merge_op        (merge_op),
    .merge_tile      (merge_tile),
    .merge_encoder   (merge_encoder),
    .merge_offset    (merge_offset),
    .merge_complete  (merge_complete),
    .merge_writes    (merge_writes),
    .merge_words     (merge_words),
    .merge_state     (merge_state),
    .merge_loop      (merge_loop),
    .pool_has_chunk  (pool_has_chunk),
    .pool_chunk      (pool_chunk),
    .pool_wait       (pool_wait),
    .pool_pop        (pool_pop),
    .queue_space     (queue_space),
    .push            (push),
    .push_address    (push_address),
    .push_data       (push_data),
    .writeback_valid (writeback_valid),
    .writeback_tile    (writeback_tile),
    .writeback_address (writeback_address),
    .writeback_state   (writeback_state),
    .history_state   (history_state),
    .overflow_event  (overflow_event),
    .drop_event      (drop_event),
    .clear_event     (clear_event),
    .flush_event     (flush_event)
  );

  plc_lane_chunk_pool u_chunk_pool (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .grant           (grant_in),
    .deny            (deny_in),
    .tag             (tag_in),
    .grant_address   (grant_address_in),
    .request         (chunk_req),
    .clear           (clear_event),
    .hold_requests   (clear_pending),
    .pop             (pool_pop),
    .has_chunk       (pool_has_chunk),
    .chunk           (pool_chunk),
    .wait_for_answer (pool_wait)
  );

  plc_lane_word_queue u_word_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_address (push_address),
    .push_data    (push_data),
    .space        (queue_space),
    .empty        (queue_empty),
    .credit       (credit_in),
    .word_valid   (word_valid),
    .word_addr    (word_addr),
    .word_data    (word_data)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  logic flush_wait;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_pending   <= 1'b0;
      flush_wait      <= 1'b0;
      stat_flush_done <= 1'b0;
      stat_busy       <= 1'b0;
      stat_overflow   <= 1'b0;
      stat_drop       <= 1'b0;
    end else begin
      if (clear_event) begin
        clear_pending <= 1'b0;
      end else if (clear_taken) begin
        clear_pending <= 1'b1;
      end

      if (clear_event) begin
        flush_wait      <= 1'b0;
        stat_flush_done <= 1'b0;
      end else if (flush_event) begin
        flush_wait <= 1'b1;
      end else if (flush_wait && queue_empty && !push) begin
        flush_wait      <= 1'b0;
        stat_flush_done <= 1'b1;
      end

      stat_busy     <= in_valid || fifo_not_empty || walk_active || issue_valid
                    || read_valid || encode_valid || offset_valid || merge_valid
                    || writeback_valid || !queue_empty || clear_pending;
      stat_overflow <= overflow_event;
      stat_drop     <= drop_event;
    end
  end

endmodule
