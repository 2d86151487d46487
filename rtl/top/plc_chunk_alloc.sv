// ============================================================================
// plc_chunk_alloc.sv : list-chunk allocator with request order queue
// ============================================================================

module plc_chunk_alloc
  import plc_pkg::*;
#(
  parameter int LANES = 8,
  parameter int DEPTH = LANES * CHUNK_POOL_DEPTH
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [LANES-1:0]        request,
  input  logic                    restart,
  input  logic [ADDR_W-1:0]       pool_base,
  input  logic [ADDR_W-1:0]       pool_limit,
  input  logic [3:0]              chunk_log2,
  output logic [LANES-1:0]        answer_grant,
  output logic [LANES-1:0]        answer_deny,
  output logic                    answer_tag,
  output logic [ADDR_W-1:0]       answer_addr,
  output logic                    idle,
  output logic                    granted,
  output logic                    first_denial
);

  function automatic int width_of(input int value);
    int width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int PTR_W   = width_of(DEPTH - 1);
  localparam int COUNT_W = width_of(DEPTH);

  // --------------------------------------------------------------------------
  // Queue of request groups, one entry per cycle with a request
  // --------------------------------------------------------------------------

  // The oldest group sits in its own register, so the round robin starts
  // from flops; later groups wait in the queue behind it.
  logic [LANES-1:0]   head_group;
  logic [LANES-1:0]   served;
  logic [LANES-1:0]   waiting;
  logic [LANES-1:0]   group [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic               push;
  logic               has_waiting;
  logic               primed;
  logic               serve;
  logic               pop;
  logic               head_free;
  logic               queue_push;
  logic               queue_pop;

  assign push        = |request;
  assign waiting     = head_group & ~served;
  assign has_waiting = |waiting;
  assign serve       = has_waiting & primed;
  assign head_free   = ~has_waiting | pop;
  assign queue_pop   = head_free & (count != '0);
  assign queue_push  = push & ~(head_free & (count == '0));

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (queue_push && write_ptr == PTR_W'(slot)) begin
        group[slot] <= request;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round robin inside the oldest group
  // --------------------------------------------------------------------------

  logic [LANES-1:0] pointer;
  logic [LANES-1:0] pick;

  always_comb begin
    pick = '0;
    for (int step = LANES - 1; step >= 0; step--) begin
      for (int start = 0; start < LANES; start++) begin
        if (pointer[start] && waiting[(start + step) % LANES]) begin
          pick = LANES'(1) << ((start + step) % LANES);
        end
      end
    end
  end

  assign pop = serve & ((waiting & ~pick) == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_group <= '0;
      served     <= '0;
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      pointer    <= LANES'(1);
    end else begin
      if (head_free) begin
        head_group <= (count != '0) ? group[read_ptr] : request;
        served     <= '0;
      end else begin
        served <= served | (pick & {LANES{serve}});
      end
      if (queue_push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (queue_pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(queue_push) - COUNT_W'(queue_pop);
      if (serve) begin
        pointer <= {pick[LANES-2:0], pick[LANES-1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pool
  // --------------------------------------------------------------------------

  // The pool counter runs ahead of the grants. next_chunk is the chunk that
  // the next grant hands out and next_end its end, end_ahead and end_later
  // the ends of the two chunks after it. A grant only moves these registers
  // along. The adder works on end_later, and the limit compare of end_later
  // is split into three parts whose results are registered, so that
  // next_fits for the following grant is two gates from flops.
  localparam int PART_W = (ADDR_W + 1 + 2) / 3;

  typedef struct packed {
    logic [2:0] less;
    logic [2:0] equal;
  } compare_t;

  function automatic compare_t compare_parts(input logic [ADDR_W:0] value, input logic [ADDR_W:0] limit);
    compare_t result;
    for (int part = 0; part < 3; part++) begin
      logic [PART_W-1:0] value_part;
      logic [PART_W-1:0] limit_part;
      value_part = PART_W'((3*PART_W)'(value) >> (part * PART_W));
      limit_part = PART_W'((3*PART_W)'(limit) >> (part * PART_W));
      result.less[part]  = value_part < limit_part;
      result.equal[part] = value_part == limit_part;
    end
    return result;
  endfunction

  // Chunk sizes run from 4 to 256 words, so the step is one of bits 2 to 8
  logic [6:0]        chunk_step;
  logic [ADDR_W:0]   chunk_size;
  logic [ADDR_W-1:0] next_chunk;
  logic [ADDR_W:0]   next_end;
  logic [ADDR_W:0]   end_ahead;
  logic [ADDR_W:0]   end_later;
  compare_t          ahead_compare;
  logic              ahead_fits;
  logic              next_fits;
  logic              exhausted;
  logic              grant_ok;
  logic              advance;

  assign chunk_size = (ADDR_W+1)'({chunk_step, 2'b00});
  assign ahead_fits = ahead_compare.less[2]
                    | (ahead_compare.equal[2] & (ahead_compare.less[1]
                    | (ahead_compare.equal[1] & (ahead_compare.less[0] | ahead_compare.equal[0]))));
  assign grant_ok   = ~exhausted & next_fits;

  // A restart loads the base alone, and three priming steps then fill the
  // registers through the same adder and compare, so that no sum is formed
  // from the configuration copy in the cycle it arrives. Requests wait
  // meanwhile; the first one reaches the allocator long after.
  logic [1:0] priming;

  assign primed  = priming == '0;
  assign advance = (serve & grant_ok) | ~primed;

  always_ff @(posedge clk) begin
    if (rst) begin
      priming    <= '0;
      exhausted  <= 1'b1;
      answer_tag <= 1'b0;
    end else if (restart) begin
      priming    <= 2'd3;
      exhausted  <= 1'b0;
      answer_tag <= ~answer_tag;
    end else begin
      if (!primed) begin
        priming <= priming - 1'b1;
      end
      if (serve & ~grant_ok) begin
        exhausted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      for (int step = 0; step < 7; step++) begin
        chunk_step[step] <= chunk_log2 == 4'(step + 2);
      end
      end_later <= {1'b0, pool_base};
    end else if (advance) begin
      next_chunk    <= next_end[ADDR_W-1:0];
      next_end      <= end_ahead;
      next_fits     <= ahead_fits;
      end_ahead     <= end_later;
      ahead_compare <= compare_parts(end_later, {1'b0, pool_limit});
      end_later     <= end_later + chunk_size;
    end
  end

  // --------------------------------------------------------------------------
  // Answer register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_grant <= '0;
      answer_deny  <= '0;
      granted      <= 1'b0;
      first_denial <= 1'b0;
    end else begin
      answer_grant <= pick & {LANES{serve & grant_ok}};
      answer_deny  <= pick & {LANES{serve & ~grant_ok}};
      granted      <= serve & grant_ok;
      first_denial <= serve & ~grant_ok & ~exhausted;
    end
  end

  always_ff @(posedge clk) begin
    if (serve & grant_ok) begin
      answer_addr <= next_chunk;
    end
  end

  assign idle = ~has_waiting & (count == '0) & ~push;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks wait for the first edge with rst asserted. The flag takes its
  // start value from the declaration, which a random start state does not
  // overwrite, and synthesis removes it because only the checks read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(queue_push && count == COUNT_W'(DEPTH) && !queue_pop));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0(pick));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (pick & ~waiting) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(restart && (serve || count != '0)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) restart |-> chunk_log2 inside {[4'd2:4'd8]});

endmodule
