// ============================================================================
// fakeregfile_128x64.v : register file model for mutant proofs
// ============================================================================

module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  reg [63:0] read_data;

  // Written with a blocking assignment so that synthesis builds the array as
  // registers instead of refusing it as a memory. Only the proofs read this
  // copy, and it is never simulated, where the assignment would race the read.
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data is defined for the one cycle after a read and unknown after
  // any edge without one, because the macro's views promise no more. A read
  // on the edge that writes the same row returns the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_data <= memory[raddr_in];
    end else begin
      read_data <= {64{1'bx}};
    end
  end

  assign rdata_out = read_data;

endmodule
