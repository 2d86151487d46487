// ============================================================================
// plc_write_port.sv : write port with a two-entry skid buffer
// ============================================================================

module plc_write_port
  import plc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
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

  // Two slots written in turn and read in turn. A pushed word goes straight
  // into a slot, with no multiplexer ahead of it, and wr_ready only moves
  // the pointers and the counts.
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] slot_word [2];

  assign sent       = wr_valid & wr_ready;
  assign count_next = count + 2'(push) - 2'(sent);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      count      <= '0;
      wr_valid   <= 1'b0;
      room       <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (sent) begin
        read_slot <= ~read_slot;
      end
      count    <= count_next;
      wr_valid <= count_next != 2'd0;
      room     <= count_next != 2'd2;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    plc_gated_reg #(
      .WIDTH (WIDTH)
    ) u_slot (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push & (write_slot == 1'(slot))),
      .d       (push_word),
      .q       (slot_word[slot])
    );
  end

  assign {wr_addr, wr_data} = slot_word[read_slot];
  assign empty              = count == 2'd0;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && !room));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) count <= 2'd2);

endmodule
