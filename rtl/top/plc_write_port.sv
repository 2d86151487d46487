// ============================================================================
// plc_write_port.sv : write port output register and three spare slots
// ============================================================================

module plc_write_port
  import plc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     push,
  input  logic [ADDR_W+WORD_W-1:0] push_word,
  output logic                     room,
  output logic                     sent,
  output logic                     empty,
  output logic                     wr_valid,
  input  logic                     wr_ready,
  output logic [ADDR_W-1:0]        wr_addr,
  output logic [WORD_W-1:0]        wr_data
);

  localparam int WIDTH = ADDR_W + WORD_W;
  localparam int SLOTS = 3;

  // --------------------------------------------------------------------------
  // Slot ring
  // --------------------------------------------------------------------------

  // Every pushed word is written to the slot under the write pointer, so the
  // slot write never depends on wr_ready. The output register takes the
  // oldest waiting word, or the pushed word itself when none waits, and the
  // read pointer follows it.
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] read_slot;
  logic             write_lap;
  logic             read_lap;
  logic             waiting;
  logic             full;
  logic [WIDTH-1:0] slot_word [SLOTS];
  logic [WIDTH-1:0] oldest_word;
  logic             out_load;
  logic             take;

  assign waiting = (write_slot != read_slot) | (write_lap != read_lap);
  assign full    = (write_slot == read_slot) & (write_lap != read_lap);

  always_comb begin
    oldest_word = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      oldest_word = oldest_word | (slot_word[slot] & {WIDTH{read_slot[slot]}});
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (push && write_slot[slot]) begin
        slot_word[slot] <= push_word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // wr_ready arrives late in the cycle, so it only enables the output
  // register and the read pointer. Everything it selects between comes
  // from registers or from the registered push.
  assign out_load = ~wr_valid | wr_ready;
  assign take     = out_load & (waiting | push);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid   <= 1'b0;
      write_slot <= SLOTS'(1);
      read_slot  <= SLOTS'(1);
      write_lap  <= 1'b0;
      read_lap   <= 1'b0;
    end else begin
      if (out_load) begin
        wr_valid <= waiting | push;
      end
      if (push) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
        write_lap  <= write_lap ^ write_slot[SLOTS-1];
      end
      if (take) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
        read_lap  <= read_lap ^ read_slot[SLOTS-1];
      end
    end
  end

  // The word register loads on out_load alone, which keeps wr_ready one
  // gate from its enable. With nothing to take it loads the idle push bus
  // while wr_valid falls.
  always_ff @(posedge clk) begin
    if (out_load) begin
      {wr_addr, wr_data} <= waiting ? oldest_word : push_word;
    end
  end

  // --------------------------------------------------------------------------
  // Room
  // --------------------------------------------------------------------------

  // A transfer is counted one cycle late from a register, so wr_ready never
  // reaches an adder. The count then runs one word high for a cycle after
  // each transfer, which the third spare slot absorbs: with wr_ready high
  // the count settles at two words plus the push, and room stays high.
  logic [2:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent  <= 1'b0;
      count <= '0;
    end else begin
      sent  <= wr_valid & wr_ready;
      count <= count + 3'(push) - 3'(sent);
    end
  end

  assign room  = push ? (count < 3'(SLOTS)) : (count <= 3'(SLOTS));
  assign empty = count == '0;

  // The checks wait for the first edge with rst asserted. The flag takes its
  // start value from the declaration, which a random start state does not
  // overwrite, and synthesis removes it because only the checks read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(push && full && !take));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) count <= 3'(SLOTS + 2));

endmodule
