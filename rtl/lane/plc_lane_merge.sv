// ============================================================================
// plc_lane_merge.sv : partial-word merge, word and link pushes, write-back
// ============================================================================

module plc_lane_merge
  import plc_pkg::*;
  import plc_lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  output logic                 advance,

  input  logic [7:0]           slot_mask,

  input  logic                 merge_valid,
  input  logic [1:0]           merge_op,
  input  logic [7:0]           merge_tile,
  input  encoder_state_t       merge_encoder,
  input  logic [5:0]           merge_offset,
  input  logic [1:0]           merge_complete,
  input  logic [1:0]           merge_writes,
  input  logic [SHIFTED_W-1:0] merge_words,
  input  merge_state_t         merge_state,
  input  logic                 merge_loop,

  // Chunk pool
  input  logic                 pool_has_chunk,
  input  logic [41:0]          pool_chunk,
  input  logic                 pool_wait,
  output logic                 pool_pop,

  // Word queue
  input  logic                 queue_space,
  output logic                 push,
  output logic [41:0]          push_address,
  output logic [63:0]          push_data,

  output logic                 writeback_valid,
  output logic [7:0]           writeback_tile,
  output logic [7:0]           writeback_address,
  output tile_state_t          writeback_state,
  output tile_state_t          history_state,

  output logic                 overflow_event,
  output logic                 drop_event,
  output logic                 clear_event,
  output logic                 flush_event
);

  logic         first;
  logic [1:0]   step;
  merge_state_t running;
  merge_state_t current;
  merge_state_t result;
  merge_state_t running_next;
  logic         finish;
  logic         data_push;

  // ==========================================================================
  // Merge fields
  // ==========================================================================

  // On its first cycle a record takes the state of the previous record of
  // its tile from the write-back register; later cycles continue from the
  // running copy.
  always_comb begin
    if (!first) begin
      current = running;
    end else if (merge_loop) begin
      current = writeback_state.merge;
    end else begin
      current = merge_state;
    end
  end

  // ==========================================================================
  // Words
  // ==========================================================================

  logic [3:0][63:0] words;
  logic [63:0]      step_word;
  logic [63:0]      final_partial;
  logic [41:0]      next_pointer;
  logic             at_link;
  logic             is_record;
  logic             is_clear;
  logic             is_flush;
  logic             dropped;
  logic             remainder;

  assign words         = {{(256-SHIFTED_W){1'b0}}, merge_words};
  assign step_word     = step == 2'd0 ? current.partial | words[0] : words[step];
  assign final_partial = merge_complete == 2'd0 ? current.partial | words[0] : words[merge_complete];

  assign is_record = merge_op == OP_RECORD;
  assign is_clear  = merge_op == OP_CLEAR;
  assign is_flush  = merge_op == OP_FLUSH;
  assign dropped   = !is_clear && current.overflowed;

  // The link-slot test is taken on each source before the select, because
  // it decides the pipeline advance.
  logic running_at_link;
  logic writeback_at_link;
  logic merge_at_link;

  assign running_at_link   = &(running.pointer[7:0] | ~slot_mask);
  assign writeback_at_link = &(writeback_state.merge.pointer[7:0] | ~slot_mask);
  assign merge_at_link     = &(merge_state.pointer[7:0] | ~slot_mask);

  always_comb begin
    if (!first) begin
      at_link = running_at_link;
    end else if (merge_loop) begin
      at_link = writeback_at_link;
    end else begin
      at_link = merge_at_link;
    end
  end

  // FLUSH writes the word holding the end of its code in place and leaves
  // the pointer on it.
  assign remainder    = is_flush && step == merge_complete;
  assign next_pointer = remainder ? current.pointer
                                  : {current.pointer[41:8], current.pointer[7:0] + 8'd1};

  // ==========================================================================
  // Step control
  // ==========================================================================

  always_comb begin
    finish         = 1'b0;
    data_push      = 1'b0;
    push           = 1'b0;
    push_address   = current.pointer;
    push_data      = step_word;
    pool_pop       = 1'b0;
    overflow_event = 1'b0;
    running_next   = current;
    result         = current;

    if (!merge_valid) begin
      finish = 1'b1;
    end else if (is_clear) begin
      finish = 1'b1;
      result = merge_state;
    end else if (dropped) begin
      finish = 1'b1;
    end else if (merge_writes == 2'd0) begin
      finish         = 1'b1;
      result.partial = final_partial;
    end else if (at_link) begin
      // Link slot: take a chunk, or wait for an answer, or cut the list
      if (pool_has_chunk) begin
        if (queue_space) begin
          push                 = 1'b1;
          push_data            = {22'd0, pool_chunk};
          pool_pop             = 1'b1;
          running_next.pointer = pool_chunk;
        end
      end else if (!pool_wait) begin
        if (queue_space) begin
          push              = 1'b1;
          push_data         = {1'b1, 63'd0};
          overflow_event    = 1'b1;
          finish            = 1'b1;
          result.overflowed = 1'b1;
        end
      end
    end else if (queue_space) begin
      push                 = 1'b1;
      data_push            = 1'b1;
      running_next.pointer = next_pointer;
      if (step == merge_writes - 2'd1) begin
        finish = 1'b1;
        result = '{overflowed: 1'b0, pointer: next_pointer, partial: final_partial};
      end
    end
  end

  assign advance     = finish;
  assign drop_event  = merge_valid && finish && is_record && (dropped || overflow_event);
  assign clear_event = merge_valid && is_clear && merge_tile == 8'd0;
  assign flush_event = merge_valid && finish && is_flush && merge_tile == 8'hFF;

  // ==========================================================================
  // Running state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b1;
      step  <= 2'd0;
    end else begin
      first <= advance;
      if (advance) begin
        step <= 2'd0;
      end else if (data_push) begin
        step <= step + 2'd1;
      end
    end
  end

  logic running_clk;

  plc_clock_gate u_clock_gate_running (
    .clk         (clk),
    .enable      (!finish),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running <= running_next;
  end

  // ==========================================================================
  // Write-back and history registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else if (advance) begin
      writeback_valid <= merge_valid;
    end
  end

  logic writeback_clk;
  logic history_clk;

  plc_clock_gate u_clock_gate_writeback (
    .clk         (clk),
    .enable      (advance && merge_valid),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  plc_clock_gate u_clock_gate_history (
    .clk         (clk),
    .enable      (advance && writeback_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // The macro write address has a register of its own, so that the eight
  // address pins do not load the forward compares.
  always_ff @(posedge writeback_clk) begin
    writeback_tile    <= merge_tile;
    writeback_address <= merge_tile;
    writeback_state <= '{encoder: merge_encoder, offset: merge_offset, merge: result};
  end

  always_ff @(posedge history_clk) begin
    history_state <= writeback_state;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks wait for the first edge with rst_n asserted. The flag takes its
  // start value from the declaration, which a random start state does not
  // overwrite, and synthesis removes it because only the checks read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_push_has_space: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    push |-> queue_space);

  a_step_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    merge_valid && !first |-> step < merge_writes || at_link || dropped);

endmodule
