// ============================================================================
// plc_axil_regs.sv : AXI4-Lite slave and register file
// ============================================================================

module plc_axil_regs
  import plc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  axil_clk,
  input  logic                  reset_n,

  // AXI4-Lite slave
  input  logic                  axil_awvalid,
  output logic                  axil_awready,
  input  logic [11:0]           axil_awaddr,
  input  logic                  axil_wvalid,
  output logic                  axil_wready,
  input  logic [31:0]           axil_wdata,
  input  logic [3:0]            axil_wstrb,
  output logic                  axil_bvalid,
  input  logic                  axil_bready,
  output logic [1:0]            axil_bresp,
  input  logic                  axil_arvalid,
  output logic                  axil_arready,
  input  logic [11:0]           axil_araddr,
  output logic                  axil_rvalid,
  input  logic                  axil_rready,
  output logic [31:0]           axil_rdata,
  output logic [1:0]            axil_rresp,
  output logic                  axil_irq,

  // Core state, sampled on axil_clk
  input  logic                  status_frame_open,
  input  logic                  status_busy,
  input  logic                  status_flush_done,
  input  logic                  status_pool_empty,
  input  logic                  status_overflow,
  input  logic [LANES-1:0]      status_lane_busy,
  input  logic [2:0]            irq_event,
  input  logic [31:0]           cnt_prims,
  input  logic [31:0]           cnt_records,
  input  logic [31:0]           cnt_clipped,
  input  logic [31:0]           cnt_words,
  input  logic [31:0]           cnt_chunks,
  input  logic [31:0]           cnt_dropped,

  // Registers toward the core
  output logic                  ctrl_enable,
  output logic                  cmd_clear,
  output logic                  cmd_flush,
  output logic [ADDR_W-1:0]     head_base,
  output logic [ADDR_W-1:0]     pool_base,
  output logic [ADDR_W-1:0]     pool_limit,
  output logic [3:0]            chunk_log2
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0] REG_ID            = 10'h000;
  localparam logic [9:0] REG_CTRL          = 10'h001;
  localparam logic [9:0] REG_STATUS        = 10'h002;
  localparam logic [9:0] REG_IRQ_ENABLE    = 10'h003;
  localparam logic [9:0] REG_IRQ_STATUS    = 10'h004;
  localparam logic [9:0] REG_HEAD_BASE_LO  = 10'h005;
  localparam logic [9:0] REG_HEAD_BASE_HI  = 10'h006;
  localparam logic [9:0] REG_POOL_BASE_LO  = 10'h007;
  localparam logic [9:0] REG_POOL_BASE_HI  = 10'h008;
  localparam logic [9:0] REG_POOL_LIMIT_LO = 10'h009;
  localparam logic [9:0] REG_POOL_LIMIT_HI = 10'h00A;
  localparam logic [9:0] REG_CHUNK_LOG2    = 10'h00B;
  localparam logic [9:0] REG_CNT_PRIMS     = 10'h010;
  localparam logic [9:0] REG_CNT_RECORDS   = 10'h011;
  localparam logic [9:0] REG_CNT_CLIPPED   = 10'h012;
  localparam logic [9:0] REG_CNT_WORDS     = 10'h013;
  localparam logic [9:0] REG_CNT_CHUNKS    = 10'h014;
  localparam logic [9:0] REG_CNT_DROPPED   = 10'h015;

  localparam logic [31:0] ID_VALUE = {24'h504C43, 4'd1, 4'(LANES)};

  function automatic logic mapped(input logic [9:0] index);
    return (index <= REG_CHUNK_LOG2) | ((index >= REG_CNT_PRIMS) & (index <= REG_CNT_DROPPED));
  endfunction

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic       write_ready;
  logic       write_fire;
  logic [9:0] write_index;
  logic       write_ok;
  logic       bvalid;

  assign write_fire  = write_ready & axil_awvalid & axil_wvalid;
  assign write_index = axil_awaddr[11:2];
  assign write_ok    = mapped(write_index);

  always_ff @(posedge axil_clk) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
      bvalid      <= 1'b0;
      axil_bresp  <= 2'b00;
    end else begin
      write_ready <= ~write_ready & ~bvalid & axil_awvalid & axil_wvalid;
      if (write_fire) begin
        bvalid     <= 1'b1;
        axil_bresp <= write_ok ? 2'b00 : 2'b10;
      end else if (axil_bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [2:0] irq_enable;
  logic [2:0] irq_status;
  logic [2:0] irq_clear;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;
  logic       irq_line;

  // Byte lanes of a 42-bit address split over two registers
  function automatic logic [ADDR_W-1:0] merge_low(input logic [ADDR_W-1:0] value,
                                                  input logic [31:0] data,
                                                  input logic [3:0] strobe);
    logic [ADDR_W-1:0] result = value;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (strobe[byte_index]) begin
        result[byte_index*8 +: 8] = data[byte_index*8 +: 8];
      end
    end
    return result;
  endfunction

  function automatic logic [ADDR_W-1:0] merge_high(input logic [ADDR_W-1:0] value,
                                                   input logic [31:0] data,
                                                   input logic [3:0] strobe);
    logic [ADDR_W-1:0] result = value;
    if (strobe[0]) begin
      result[39:32] = data[7:0];
    end
    if (strobe[1]) begin
      result[41:40] = data[9:8];
    end
    return result;
  endfunction

  logic select_ctrl;

  assign select_ctrl = write_fire & (write_index == REG_CTRL) & axil_wstrb[0];
  assign irq_clear   = (write_fire & (write_index == REG_IRQ_STATUS) & axil_wstrb[0]) ? axil_wdata[2:0] : 3'b000;

  // An event wins over a clearing write in the same cycle
  assign irq_status_next = (irq_status & ~irq_clear) | irq_event;
  assign irq_enable_next = (write_fire & (write_index == REG_IRQ_ENABLE) & axil_wstrb[0]) ? axil_wdata[2:0] : irq_enable;

  always_ff @(posedge axil_clk) begin
    if (!reset_n) begin
      ctrl_enable <= 1'b1;
      cmd_clear   <= 1'b0;
      cmd_flush   <= 1'b0;
      irq_enable  <= '0;
      irq_status  <= '0;
      irq_line    <= 1'b0;
      head_base   <= '0;
      pool_base   <= '0;
      pool_limit  <= '0;
      chunk_log2  <= 4'd4;
    end else begin
      cmd_clear  <= select_ctrl & axil_wdata[1];
      cmd_flush  <= select_ctrl & axil_wdata[2];
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      irq_line   <= |(irq_status_next & irq_enable_next);
      if (select_ctrl) begin
        ctrl_enable <= axil_wdata[0];
      end
      if (write_fire) begin
        case (write_index)
          REG_HEAD_BASE_LO:  head_base  <= merge_low(head_base, axil_wdata, axil_wstrb);
          REG_HEAD_BASE_HI:  head_base  <= merge_high(head_base, axil_wdata, axil_wstrb);
          REG_POOL_BASE_LO:  pool_base  <= merge_low(pool_base, axil_wdata, axil_wstrb);
          REG_POOL_BASE_HI:  pool_base  <= merge_high(pool_base, axil_wdata, axil_wstrb);
          REG_POOL_LIMIT_LO: pool_limit <= merge_low(pool_limit, axil_wdata, axil_wstrb);
          REG_POOL_LIMIT_HI: pool_limit <= merge_high(pool_limit, axil_wdata, axil_wstrb);
          REG_CHUNK_LOG2: begin
            if (axil_wstrb[0]) begin
              chunk_log2 <= axil_wdata[3:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        read_ready;
  logic        read_fire;
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic        rvalid;

  assign read_fire  = read_ready & axil_arvalid;
  assign read_index = axil_araddr[11:2];

  always_comb begin
    case (read_index)
      REG_ID:            read_value = ID_VALUE;
      REG_CTRL:          read_value = {31'b0, ctrl_enable};
      REG_STATUS:        read_value = {16'b0, 8'(status_lane_busy), 3'b0, status_overflow, status_pool_empty,
                                       status_flush_done, status_busy, status_frame_open};
      REG_IRQ_ENABLE:    read_value = {29'b0, irq_enable};
      REG_IRQ_STATUS:    read_value = {29'b0, irq_status};
      REG_HEAD_BASE_LO:  read_value = head_base[31:0];
      REG_HEAD_BASE_HI:  read_value = {22'b0, head_base[41:32]};
      REG_POOL_BASE_LO:  read_value = pool_base[31:0];
      REG_POOL_BASE_HI:  read_value = {22'b0, pool_base[41:32]};
      REG_POOL_LIMIT_LO: read_value = pool_limit[31:0];
      REG_POOL_LIMIT_HI: read_value = {22'b0, pool_limit[41:32]};
      REG_CHUNK_LOG2:    read_value = {28'b0, chunk_log2};
      REG_CNT_PRIMS:     read_value = cnt_prims;
      REG_CNT_RECORDS:   read_value = cnt_records;
      REG_CNT_CLIPPED:   read_value = cnt_clipped;
      REG_CNT_WORDS:     read_value = cnt_words;
      REG_CNT_CHUNKS:    read_value = cnt_chunks;
      REG_CNT_DROPPED:   read_value = cnt_dropped;
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!reset_n) begin
      read_ready <= 1'b0;
      rvalid     <= 1'b0;
      axil_rresp <= 2'b00;
    end else begin
      read_ready <= ~read_ready & ~rvalid & axil_arvalid;
      if (read_fire) begin
        rvalid     <= 1'b1;
        axil_rresp <= mapped(read_index) ? 2'b00 : 2'b10;
      end else if (axil_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // The read samples the registers at the edge that also takes a write,
  // so a read and a write of one register return the old value.
  always_ff @(posedge axil_clk) begin
    if (read_fire) begin
      axil_rdata <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs held low in reset
  // --------------------------------------------------------------------------

  // The clock stops during a core reset, so the registers cannot clear
  // the outputs; the asynchronously asserted reset masks them instead.
  assign axil_awready = write_ready & reset_n;
  assign axil_wready  = write_ready & reset_n;
  assign axil_bvalid  = bvalid & reset_n;
  assign axil_arready = read_ready & reset_n;
  assign axil_rvalid  = rvalid & reset_n;
  assign axil_irq     = irq_line & reset_n;

endmodule
