// ============================================================================
// scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================

module scan_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import scan_expect_pkg::*;

  localparam int  PATTERN     = 256;
  localparam int  HALF_PERIOD = 5000;

  logic              clk     = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // --------------------------------------------------------------------------
  // Stimulus and capture
  // --------------------------------------------------------------------------

  function automatic int longest_chain();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = longest_chain() + PATTERN + 2;

  // One bit for each chain and cycle, from a 32-bit Galois LFSR seeded by
  // chain, so that neighbouring chains never carry the same stream
  logic          stimulus [CHAINS][CYCLES];
  logic          observed [CHAINS][CYCLES];
  logic [31:0]   lfsr;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1ACE_0000 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'hA300_0001 : lfsr >> 1;
        stimulus[chain][cycle] = lfsr[0];
      end
    end
  end

  // Cycle k's bit is applied before rising edge k and the chain outputs are
  // read half a period after it. A chain of L flops shows at edge k the bit
  // that entered at edge k - L + 1.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus[chain][cycle];
      @(posedge clk);
      #(HALF_PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][cycle] = scan_out[chain];
    end
    judge();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Judgement
  // --------------------------------------------------------------------------

  // Bits of the window that match when the chain is taken to be L flops long
  // and inverted as given
  function automatic int fitting_bits(int chain, int length, bit inverted);
    int count = 0;
    for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
      int cycle = length - 1 + bit_index;
      if (observed[chain][cycle] === (stimulus[chain][bit_index] ^ inverted)) count++;
    end
    return count;
  endfunction

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int good = fitting_bits(chain, LENGTH[chain], INVERTED[chain]);
      string seen = "";

      // On a miss, the length and inversion that the outputs do fit, if any
      if (good != PATTERN) begin
        failed++;
        seen = "; no length up to the window fits";
        for (int length = 1; length < CYCLES - PATTERN + 1; length++) begin
          for (int inversion = 0; inversion < 2; inversion++) begin
            if (fitting_bits(chain, length, inversion[0]) == PATTERN) begin
              seen = $sformatf("; the outputs fit %0d flops, inverted %0d", length, inversion);
            end
          end
        end
      end

      $display("%s scan_shift   %s %0d of %0d bits after %0d flops, inverted %0d%s  (limit %0d of %0d)",
               padded(good == PATTERN ? "PASS" : "FAIL", 5),
               padded($sformatf("%s/chain_%0d", DESIGN, chain), 48),
               good, PATTERN, LENGTH[chain], INVERTED[chain], seen, PATTERN, PATTERN);
    end
    if (failed == 0) begin
      $display("scan_shift: %0d items, 0 missed, 0 errors: passed", CHAINS);
      $display("BENCH PASS");
    end else begin
      $display("scan_shift: %0d items, %0d missed, 0 errors: FAILED", CHAINS, failed);
      $display("BENCH FAIL");
    end
  endtask

endmodule
