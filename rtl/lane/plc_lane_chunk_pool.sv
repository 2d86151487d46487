// ============================================================================
// plc_lane_chunk_pool.sv : prefetched list chunks and chunk requests
// ============================================================================

module plc_lane_chunk_pool
  import plc_pkg::*;
  import plc_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Answers from the allocator, registered at the lane edge
  input  logic        grant,
  input  logic        deny,
  input  logic        tag,
  input  logic [41:0] grant_address,
  output logic        request,

  input  logic        clear,
  input  logic        hold_requests,

  input  logic        pop,
  output logic        has_chunk,
  output logic [41:0] chunk,
  output logic        wait_for_answer
);

  localparam int POINTER_W = ceil_log2(CHUNK_POOL_DEPTH);
  localparam int COUNT_W   = POINTER_W + 1;

  logic [COUNT_W-1:0]   held;
  logic [COUNT_W-1:0]   outstanding;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic                 denied;
  logic                 frame_tag;
  logic                 enabled;
  logic [41:0]          entry [CHUNK_POOL_DEPTH];
  logic                 take;
  logic                 want;
  logic                 answer;

  // ==========================================================================
  // Answers
  // ==========================================================================

  // Every answer retires a request, whatever its tag. Only answers of the
  // current frame are used.
  assign answer = grant || deny;
  assign take   = grant && tag == frame_tag && !clear;

  for (genvar i = 0; i < CHUNK_POOL_DEPTH; i++) begin : g_entry
    logic entry_clk;

    plc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (take && write_pointer == POINTER_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [41:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= grant_address;
    end

    assign entry[i] = stored;
  end

  assign has_chunk       = held != '0;
  assign chunk           = entry[read_pointer];
  assign wait_for_answer = outstanding != '0 || !denied;

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Requests start at the first CLEAR and stop at the first denial
  assign want = enabled && !hold_requests && !denied && !clear
             && held + outstanding < COUNT_W'(CHUNK_POOL_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request       <= 1'b0;
      held          <= '0;
      outstanding   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      denied        <= 1'b0;
      frame_tag     <= 1'b0;
      enabled       <= 1'b0;
    end else begin
      request     <= want;
      outstanding <= outstanding + COUNT_W'(want) - COUNT_W'(answer);
      if (clear) begin
        held          <= '0;
        write_pointer <= '0;
        read_pointer  <= '0;
        denied        <= 1'b0;
        frame_tag     <= !frame_tag;
        enabled       <= 1'b1;
      end else begin
        held          <= held + COUNT_W'(take) - COUNT_W'(pop);
        write_pointer <= write_pointer + POINTER_W'(take);
        read_pointer  <= read_pointer + POINTER_W'(pop);
        if (deny && tag == frame_tag) begin
          denied <= 1'b1;
        end
      end
    end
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

  a_pool_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    held + outstanding <= COUNT_W'(CHUNK_POOL_DEPTH));

  a_answer_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    answer |-> outstanding != '0);

  a_pop_has_chunk: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    pop |-> has_chunk);

endmodule
