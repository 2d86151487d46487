// ============================================================================
// plc_lane_word_queue.sv : 64-word output queue under word credits
// ============================================================================

module plc_lane_word_queue
  import plc_pkg::*;
  import plc_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [41:0] push_address,
  input  logic [63:0] push_data,
  output logic        space,
  output logic        empty,

  input  logic        credit,
  output logic        word_valid,
  output logic [41:0] word_addr,
  output logic [63:0] word_data
);

  localparam int POINTER_W = ceil_log2(WORD_QUEUE);
  localparam int CREDIT_W  = ceil_log2(WORD_CREDITS + 1);

  logic                 write_valid;
  logic [41:0]          write_address;
  logic [63:0]          write_data;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   stored;
  logic [POINTER_W:0]   fill;
  logic [CREDIT_W-1:0]  credits;
  logic                 read;
  logic                 read_pending;
  logic [63:0]          read_address_word;
  logic [63:0]          read_data_word;

  // ==========================================================================
  // Write register
  // ==========================================================================

  logic write_clk;

  plc_clock_gate u_clock_gate_write (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= push_address;
    write_data    <= push_data;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  plc_sram_64x64 u_sram_data (
    .clk           (clk),
    .read_enable   (read),
    .read_address  (read_pointer),
    .read_data     (read_data_word),
    .write_enable  (write_valid),
    .write_address (write_pointer),
    .write_data    (write_data)
  );

  plc_sram_64x64 u_sram_address (
    .clk           (clk),
    .read_enable   (read),
    .read_address  (read_pointer),
    .read_data     (read_address_word),
    .write_enable  (write_valid),
    .write_address (write_pointer),
    .write_data    ({22'd0, write_address})
  );

  // ==========================================================================
  // Pointers and credits
  // ==========================================================================

  // fill counts the write register too, so a push is allowed while it is
  // below the depth. Both sums are ready before the late push arrives.
  logic [POINTER_W:0] fill_after_push;
  logic [POINTER_W:0] fill_without_push;

  assign fill_after_push   = fill + (POINTER_W+1)'(!read);
  assign fill_without_push = fill - (POINTER_W+1)'(read);

  assign space = !fill[POINTER_W];
  assign read  = stored != '0 && (credits != '0 || credit);
  assign empty = fill == '0 && !read_pending && !word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      fill          <= '0;
      credits       <= CREDIT_W'(WORD_CREDITS);
      read_pending  <= 1'b0;
      word_valid    <= 1'b0;
    end else begin
      write_valid   <= push;
      write_pointer <= write_pointer + POINTER_W'(write_valid);
      read_pointer  <= read_pointer + POINTER_W'(read);
      stored        <= stored + (POINTER_W+1)'(write_valid) - (POINTER_W+1)'(read);
      fill          <= push ? fill_after_push : fill_without_push;
      credits       <= credits + CREDIT_W'(credit) - CREDIT_W'(read);
      read_pending  <= read;
      word_valid    <= read_pending;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_clk;

  plc_clock_gate u_clock_gate_output (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    word_addr <= read_address_word[41:0];
    word_data <= read_data_word;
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
    push |-> space);

  a_credits_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    credits <= CREDIT_W'(WORD_CREDITS));

  a_fill_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    fill <= (POINTER_W+1)'(WORD_QUEUE) && stored <= fill);

endmodule
