// ============================================================================
// plc_lane_fifo.sv : lane input FIFO with entry credits
// ============================================================================

module plc_lane_fifo
  import plc_pkg::*;
  import plc_lane_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,

  input  logic    push,
  input  record_t push_record,

  input  logic    pop,
  output logic    not_empty,
  output record_t head,

  output logic    credit
);

  localparam int POINTER_W = ceil_log2(REC_FIFO_DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  record_t              entry [REC_FIFO_DEPTH];

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar i = 0; i < REC_FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;

    plc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    record_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_record;
    end

    assign entry[i] = stored;
  end

  assign head      = entry[read_pointer];
  assign not_empty = count != '0;

  // ==========================================================================
  // Pointers and credit
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credit        <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push);
      read_pointer  <= read_pointer + POINTER_W'(pop);
      count         <= count + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop);
      credit        <= pop;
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

  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    push |-> count < (POINTER_W+1)'(REC_FIFO_DEPTH));

  a_no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    pop |-> count != '0);

endmodule
