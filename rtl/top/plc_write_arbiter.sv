// ============================================================================
// plc_write_arbiter.sv : round-robin arbiter from lanes to write ports
// ============================================================================

module plc_write_arbiter
  import plc_pkg::*;
#(
  parameter int LANES = 8,
  parameter int PORTS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [LANES-1:0]                     lane_valid,
  input  logic [LANES-1:0][ADDR_W+WORD_W-1:0]  lane_taken_word,
  output logic [LANES-1:0]                     lane_pop,
  input  logic [PORTS-1:0]                     port_room,
  output logic [PORTS-1:0]                     port_push,
  output logic [PORTS-1:0][ADDR_W+WORD_W-1:0] port_word
);

  // --------------------------------------------------------------------------
  // Rank of each lane in round-robin order
  // --------------------------------------------------------------------------

  // The pointer is one-hot. The lanes ahead of each lane in the circular
  // order from the pointer are kept in registers beside it, so the ranks
  // start from flops.
  logic [LANES-1:0]            pointer;
  logic [LANES-1:0]            pointer_next;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0][LANES-1:0] ahead_next;
  logic [LANES-1:0][2:0]       lane_rank;
  logic [PORTS-1:0][2:0]       port_rank;

  function automatic logic [LANES-1:0][LANES-1:0] ahead_of(input logic [LANES-1:0] start_hot);
    logic [LANES-1:0][LANES-1:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        result[lane][other] = 1'b0;
        for (int start = 0; start < LANES; start++) begin
          if (start_hot[start] && ((other - start + LANES) % LANES) < ((lane - start + LANES) % LANES)) begin
            result[lane][other] = 1'b1;
          end
        end
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rank[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        lane_rank[lane] = lane_rank[lane] + 3'(lane_valid[other] & ahead[lane][other]);
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_rank[port] = '0;
      for (int lower = 0; lower < port; lower++) begin
        port_rank[port] = port_rank[port] + 3'(port_room[lower]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // The k-th waiting lane goes to the k-th port with room
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][LANES-1:0] select;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        select[port][lane] = port_room[port] & lane_valid[lane]
                           & (lane_rank[lane] == port_rank[port]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word move, one cycle after the decision
  // --------------------------------------------------------------------------

  // The choice is registered and the words move in the next cycle, so the
  // wide multiplexers start from flops. Each port counts that word as
  // already on its way when it reports room.
  logic [PORTS-1:0][LANES-1:0] select_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_taken <= '0;
    end else begin
      select_taken <= select;
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_push[port] = |select_taken[port];
      port_word[port] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        port_word[port] = port_word[port]
                        | (lane_taken_word[lane] & {(ADDR_W+WORD_W){select_taken[port][lane]}});
      end
    end
  end

  always_comb begin
    lane_pop = '0;
    for (int port = 0; port < PORTS; port++) begin
      lane_pop = lane_pop | select[port];
    end
  end

  // --------------------------------------------------------------------------
  // Pointer moves past the last lane served
  // --------------------------------------------------------------------------

  // The last lane served is registered first and the pointer follows a
  // cycle later, which keeps the decision path short. A lane served in one
  // cycle may therefore be served again in the next before the pointer
  // passes it.
  logic [LANES-1:0] last_served;
  logic [LANES-1:0] last_served_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      last_served[lane] = lane_pop[lane] & ~|(lane_pop & ~ahead[lane] & ~(LANES'(1) << lane));
    end
  end

  assign pointer_next = (|last_served_q) ? {last_served_q[LANES-2:0], last_served_q[LANES-1]} : pointer;
  assign ahead_next   = ahead_of(pointer_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_served_q <= '0;
      pointer       <= LANES'(1);
      ahead         <= ahead_of(LANES'(1));
    end else begin
      last_served_q <= last_served;
      pointer       <= pointer_next;
      ahead         <= ahead_next;
    end
  end

  // The checks wait for the first edge with rst asserted. The flag takes its
  // start value from the declaration, which a random start state does not
  // overwrite, and synthesis removes it because only the checks read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot(pointer));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) ahead == ahead_of(pointer));
  for (genvar port = 0; port < PORTS; port++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0(select[port]));
  end

endmodule
