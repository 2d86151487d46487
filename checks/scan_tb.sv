// ============================================================================
// scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================

module scan_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import scan_expect_pkg::*;

  localparam int  PATTERN        = 256;
  localparam int  SHIFT_PERIOD   = 10000;
  localparam int  CAPTURE_PULSES = 2;

  // The flow times paths from scan_en with four capture cycles of setup and
  // hold at the launch edge, for a change 0 to 300 ps after the mean clock
  // arrival at the registers. The AXI4-Lite registers on the divided clock
  // have the longest window from the change to their capture edge
  // (690 + 3 x 1380 - 300 ps). The 650 ps insertion delay limit bounds the
  // mean arrival that the change must follow.
  localparam int  SETTLE         = 4530;
  localparam int  EDGE_TO_CHANGE = 650;

  logic              clk     = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // --------------------------------------------------------------------------
  // Tester clock and scan enable
  // --------------------------------------------------------------------------

  int capture_period = 690;
  bit early_enable   = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) capture_period = int'(period_ns * 1000.0);
    early_enable = $test$plusargs("scan_en_early");
  end

  task automatic pulse(int period);
    clk = 1'b1;
    #(period / 2);
    clk = 1'b0;
    #(period - period / 2);
  endtask

  // The clock stops after this pulse, scan_en changes EDGE_TO_CHANGE after
  // its rising edge or at its falling edge if that is later, and the clock
  // restarts SETTLE after the change. The self-test's bad stimulus changes
  // scan_en at the falling edge and restarts the clock one core period later,
  // so that both limits are broken.
  task automatic pulse_and_switch(int period, logic value);
    clk = 1'b1;
    #(period / 2);
    clk = 1'b0;
    if (!early_enable && period / 2 < EDGE_TO_CHANGE) #(EDGE_TO_CHANGE - period / 2);
    scan_en = value;
    #(early_enable ? capture_period : SETTLE);
  endtask

  realtime last_edge         = -1.0e9;
  realtime last_change       = -1.0e9;
  int      enable_changes    = 0;
  int      enable_violations = 0;

  always @(posedge clk) begin
    if ($realtime - last_change < SETTLE) begin
      enable_violations++;
      $error("scan_en changed %0.0f ps before this clock edge, less than the %0d ps it needs",
             $realtime - last_change, SETTLE);
    end
    last_edge = $realtime;
  end

  always @(scan_en) begin
    enable_changes++;
    if ($realtime - last_edge < EDGE_TO_CHANGE) begin
      enable_violations++;
      $error("scan_en changed %0.0f ps after a clock edge, less than the %0d ps it needs",
             $realtime - last_edge, EDGE_TO_CHANGE);
    end
    last_change = $realtime;
  end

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

  // Capture pulses at the core period, then the shift. Cycle k's bit is
  // applied before rising edge k and the chain outputs are read before edge
  // k + 1. A chain of L flops shows at edge k the bit that entered at edge
  // k - L + 1. A last capture pulse closes the test.
  initial begin
    #(SHIFT_PERIOD);
    repeat (CAPTURE_PULSES - 1) pulse(capture_period);
    pulse_and_switch(capture_period, 1'b1);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus[chain][cycle];
      if (cycle < CYCLES - 1) pulse(SHIFT_PERIOD);
      else pulse_and_switch(SHIFT_PERIOD, 1'b0);
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][cycle] = scan_out[chain];
    end

    pulse(capture_period);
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

    // Scan enable timing
    if (enable_violations != 0 || enable_changes == 0) failed++;
    $display("%s scan_shift   %s %0d changes, %0d timing violations  (limit %0d ps from an edge to a change, %0d ps to the next edge)",
             padded(enable_violations == 0 && enable_changes > 0 ? "PASS" : "FAIL", 5),
             padded($sformatf("%s/scan_en_timing", DESIGN), 48),
             enable_changes, enable_violations, EDGE_TO_CHANGE, SETTLE);

    if (failed == 0) begin
      $display("scan_shift: %0d items, 0 missed, 0 errors: passed", CHAINS + 1);
      $display("BENCH PASS");
    end else begin
      $display("scan_shift: %0d items, %0d missed, 0 errors: FAILED", CHAINS + 1, failed);
      $display("BENCH FAIL");
    end
  endtask

endmodule
