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
  logic               serve;
  logic               pop;
  logic               head_free;
  logic               queue_push;
  logic               queue_pop;

  assign push       = |request;
  assign waiting    = head_group & ~served;
  assign serve      = |waiting;
  assign head_free  = ~serve | pop;
  assign queue_pop  = head_free & (count != '0);
  assign queue_push = push & ~(head_free & (count == '0));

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
        served <= served | pick;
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

  logic [ADDR_W:0]   chunk_size;
  logic [ADDR_W-1:0] next_chunk;
  logic [ADDR_W:0]   next_end;
  logic              exhausted;
  logic              grant_ok;

  assign chunk_size = (ADDR_W+1)'(1) << chunk_log2;

  // A chunk is granted only if it lies wholly below the limit
  assign grant_ok = ~exhausted & (next_end <= {1'b0, pool_limit});

  always_ff @(posedge clk) begin
    if (rst) begin
      next_chunk <= '0;
      next_end   <= '0;
      exhausted  <= 1'b1;
      answer_tag <= 1'b0;
    end else if (restart) begin
      next_chunk <= pool_base;
      next_end   <= {1'b0, pool_base} + chunk_size;
      exhausted  <= 1'b0;
      answer_tag <= ~answer_tag;
    end else if (serve) begin
      if (grant_ok) begin
        next_chunk <= next_end[ADDR_W-1:0];
        next_end   <= next_end + chunk_size;
      end else begin
        exhausted <= 1'b1;
      end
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
    if (serve) begin
      answer_addr <= next_chunk;
    end
  end

  assign idle = ~serve & (count == '0) & ~push;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(queue_push && count == COUNT_W'(DEPTH) && !queue_pop));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(pick));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (pick & ~waiting) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(restart && (serve || count != '0)));

endmodule
