// ============================================================================
// plc_pipe.sv : register pipeline for spine signals
// ============================================================================

module plc_pipe #(
  parameter int          WIDTH      = 1,
  parameter int          STAGES     = 1,
  parameter bit          HAS_RESET  = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (STAGES == 0) begin : g_wire

    assign q = d;

  end else begin : g_regs

    logic [WIDTH-1:0] stage [STAGES];

    for (genvar s = 0; s < STAGES; s++) begin : g_stage

      logic [WIDTH-1:0] stage_in;

      if (s == 0) begin : g_first
        assign stage_in = d;
      end else begin : g_next
        assign stage_in = stage[s-1];
      end

      if (HAS_RESET) begin : g_reset
        always_ff @(posedge clk) begin
          if (rst) begin
            stage[s] <= RESET_VALUE;
          end else begin
            stage[s] <= stage_in;
          end
        end
      end else begin : g_plain
        always_ff @(posedge clk) begin
          stage[s] <= stage_in;
        end
      end

    end

    assign q = stage[STAGES-1];

  end

endmodule
