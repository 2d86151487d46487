// ============================================================================
// plc_word_buffer.sv : per-lane word buffer at the write arbiter
// ============================================================================

module plc_word_buffer
  import plc_pkg::*;
#(
  parameter int DEPTH = WORD_CREDITS
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [ADDR_W+WORD_W-1:0] push_word,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [ADDR_W+WORD_W-1:0] taken_word,
  output logic                     credit,
  output logic                     empty
);

  localparam int WIDTH = ADDR_W + WORD_W;

  function automatic int width_of(input int value);
    int width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int PTR_W   = width_of(DEPTH - 1);
  localparam int COUNT_W = width_of(DEPTH);

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   taken_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [WIDTH-1:0]   entry [DEPTH];

  logic [COUNT_W-1:0] count_kept;
  logic [COUNT_W-1:0] count_taken;

  // Both sums are ready early; the late pop only selects one
  assign count_kept  = count + COUNT_W'(push);
  assign count_taken = count_kept - 1'b1;
  assign count_next  = pop ? count_taken : count_kept;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count      <= '0;
      head_valid <= 1'b0;
      credit     <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count      <= count_next;
      head_valid <= pop ? (count_taken != '0) : (count_kept != '0);
      credit     <= pop;
    end
  end

  // --------------------------------------------------------------------------
  // Entries, one clock gate each
  // --------------------------------------------------------------------------

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    plc_gated_reg #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push & (write_ptr == PTR_W'(slot))),
      .d       (push_word),
      .q       (entry[slot])
    );
  end

  // The arbiter moves a word in the cycle after it pops it. Its slot is
  // reused only after the credit has gone to the lane and a new word has
  // come back, which takes at least five cycles.
  always_ff @(posedge clk) begin
    if (pop) begin
      taken_ptr <= read_ptr;
    end
  end

  assign taken_word = entry[taken_ptr];
  assign empty      = count == '0;

  // The checks wait for the first edge with rst asserted. The flag takes its
  // start value from the declaration, which a random start state does not
  // overwrite, and synthesis removes it because only the checks read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(push && count == COUNT_W'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(pop && count == '0));

endmodule
