// ============================================================================
// plc_counters.sv : event counters read through the registers
// ============================================================================

module plc_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        prim_accepted,
  input  logic [3:0]  records_issued,
  input  logic [3:0]  tiles_clipped,
  input  logic [2:0]  words_sent,
  input  logic        chunk_granted,
  input  logic [3:0]  records_dropped,
  output logic [31:0] cnt_prims,
  output logic [31:0] cnt_records,
  output logic [31:0] cnt_clipped,
  output logic [31:0] cnt_words,
  output logic [31:0] cnt_chunks,
  output logic [31:0] cnt_dropped
);

  // Increments are registered first, so the adders start from flops
  logic       prim_q;
  logic [3:0] records_q;
  logic [3:0] clipped_q;
  logic [2:0] words_q;
  logic       chunks_q;
  logic [3:0] dropped_q;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      prim_q    <= 1'b0;
      records_q <= '0;
      clipped_q <= '0;
      words_q   <= '0;
      chunks_q  <= 1'b0;
      dropped_q <= '0;
    end else begin
      prim_q    <= prim_accepted;
      records_q <= records_issued;
      clipped_q <= tiles_clipped;
      words_q   <= words_sent;
      chunks_q  <= chunk_granted;
      dropped_q <= records_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      cnt_prims   <= '0;
      cnt_records <= '0;
      cnt_clipped <= '0;
      cnt_words   <= '0;
      cnt_chunks  <= '0;
      cnt_dropped <= '0;
    end else begin
      cnt_prims   <= cnt_prims + 32'(prim_q);
      cnt_records <= cnt_records + 32'(records_q);
      cnt_clipped <= cnt_clipped + 32'(clipped_q);
      cnt_words   <= cnt_words + 32'(words_q);
      cnt_chunks  <= cnt_chunks + 32'(chunks_q);
      cnt_dropped <= cnt_dropped + 32'(dropped_q);
    end
  end

endmodule
