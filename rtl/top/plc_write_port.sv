// ============================================================================
// plc_write_port.sv : write port output register and two spare slots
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

  logic [1:0]       count;
  logic [1:0]       spare_count;
  logic             spare_write;
  logic             spare_read;
  logic [WIDTH-1:0] spare_word [2];
  logic             out_load;
  logic             spare_push;
  logic             spare_pop;

  // The port is driven straight from the output register, and wr_ready only
  // steers registers. The arbiter decides a cycle before its word arrives,
  // so room counts the push already on its way.
  assign sent       = wr_valid & wr_ready;
  assign out_load   = ~wr_valid | wr_ready;
  assign spare_pop  = out_load & (spare_count != 2'd0);
  assign spare_push = push & ~(out_load & (spare_count == 2'd0));
  assign room       = ~((count == 2'd3) | ((count == 2'd2) & push));

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid    <= 1'b0;
      count       <= '0;
      spare_count <= '0;
      spare_write <= 1'b0;
      spare_read  <= 1'b0;
    end else begin
      if (out_load) begin
        wr_valid <= (spare_count != 2'd0) | push;
      end
      count       <= count + 2'(push) - 2'(sent);
      spare_count <= spare_count + 2'(spare_push) - 2'(spare_pop);
      if (spare_push) begin
        spare_write <= ~spare_write;
      end
      if (spare_pop) begin
        spare_read <= ~spare_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load & ((spare_count != 2'd0) | push)) begin
      {wr_addr, wr_data} <= (spare_count != 2'd0) ? spare_word[spare_read] : push_word;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_spare
    always_ff @(posedge clk) begin
      if (spare_push && spare_write == 1'(slot)) begin
        spare_word[slot] <= push_word;
      end
    end
  end

  assign empty = count == 2'd0;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && count == 2'd3 && !sent));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(spare_push && spare_count == 2'd2 && !spare_pop));

endmodule
