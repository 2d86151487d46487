// ============================================================================
// plc_eco1_logic.sv : ECO 1 logic added to the 1.0 top
// ============================================================================

// The ports are nets of the 1.0 layout, each in the polarity that the layout
// carries: the scan flops give QN only, and the *_next inputs are the D nets
// of 1.0 registers. Register names are those of the patched RTL, and the ECO
// prefixes them with their instance.
module plc_eco1_logic (
  input  logic        clk,
  input  logic        south_rst,
  input  logic        config_load_n,
  input  logic        bin_valid,
  input  logic        bin_ready_next,
  input  logic        read_ready_n,
  input  logic        axil_arvalid,
  input  logic [9:0]  read_index,
  input  logic        write_ready_n,
  input  logic        axil_awvalid,
  input  logic        axil_wvalid,
  input  logic [9:0]  write_index,
  input  logic [31:0] read_data_next,
  input  logic        read_error_next,
  input  logic        write_error_next,
  output logic [31:0] read_data_patched,
  output logic        read_error_patched,
  output logic        write_error_patched
);

  localparam logic [9:0] REG_ID         = 10'h000;
  localparam logic [9:0] REG_CNT_STALLS = 10'h016;

  // --------------------------------------------------------------------------
  // Stall counter
  // --------------------------------------------------------------------------

  // bin_ready_next already holds the reset, so the copy needs none of its own
  logic        bin_ready_copy;
  logic        stalls_q;
  logic [31:0] cnt_stalls;
  logic        clear;

  assign clear = south_rst | ~config_load_n;

  always_ff @(posedge clk) begin
    bin_ready_copy <= bin_ready_next;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stalls_q   <= 1'b0;
      cnt_stalls <= '0;
    end else begin
      stalls_q   <= bin_valid & ~bin_ready_copy;
      cnt_stalls <= cnt_stalls + 32'(stalls_q);
    end
  end

  // --------------------------------------------------------------------------
  // Read and write responses
  // --------------------------------------------------------------------------

  // Release 1.0 reads 0 with SLVERR at 0x058, so the counter is ORed in at
  // the read mux's output and the error cleared there. The ID's version bits
  // [5:4] go from 1 to 2 the same way.
  logic read_fire;
  logic write_fire;
  logic select_stalls;
  logic select_id;

  assign read_fire     = ~read_ready_n & axil_arvalid;
  assign write_fire    = ~write_ready_n & axil_awvalid & axil_wvalid;
  assign select_stalls = read_fire & (read_index == REG_CNT_STALLS);
  assign select_id     = read_fire & (read_index == REG_ID);

  logic [31:0] read_data_kept;

  always_comb begin
    read_data_kept    = read_data_next;
    read_data_kept[4] = read_data_next[4] & ~select_id;
    read_data_kept[5] = read_data_next[5] | select_id;
  end

  assign read_data_patched = read_data_kept | ({32{select_stalls}} & cnt_stalls);

  assign read_error_patched  = read_error_next & ~select_stalls;
  assign write_error_patched = write_error_next & ~(write_fire & (write_index == REG_CNT_STALLS));

endmodule
