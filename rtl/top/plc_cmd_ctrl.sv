// ============================================================================
// plc_cmd_ctrl.sv : CLEAR and FLUSH sequencing, frame and status bits
// ============================================================================

module plc_cmd_ctrl
  import plc_pkg::*;
#(
  parameter int DRAIN_CYCLES = 32
) (
  input  logic       clk,
  input  logic       rst,

  // Commands from the registers, one pulse each
  input  logic       clear_request,
  input  logic       flush_request,

  // Block state as seen at the south end
  input  logic       intake_idle,
  input  logic       credits_home,
  input  logic       credits_all,
  input  logic       lanes_busy,
  input  logic       lanes_flush_done,
  input  logic       north_idle,
  input  logic       pool_denied,
  input  logic       lane_overflow,

  // Control
  output logic       intake_stop,
  output logic       frame_open,
  output logic       config_load,
  output logic       cmd_issue,
  output logic [1:0] cmd_op,

  // Status and interrupt events
  output logic       status_busy,
  output logic       status_flush_done,
  output logic       status_pool_empty,
  output logic       status_overflow,
  output logic [2:0] irq_event
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR_DRAIN,
    CLEAR_SEND,
    FLUSH_INTAKE,
    FLUSH_SEND,
    FLUSH_WAIT
  } state_t;

  function automatic int width_of(input int value);
    int width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int GUARD_W = width_of(DRAIN_CYCLES);

  state_t             state;
  logic               clear_pending;
  logic               flush_pending;
  logic               clear_first;
  logic [GUARD_W-1:0] guard;
  logic               drained;
  logic               settled;
  logic               take_clear;
  logic               take_flush;

  // --------------------------------------------------------------------------
  // Waiting commands
  // --------------------------------------------------------------------------

  // A command of a kind that is already waiting merges with it. When both
  // wait, the older goes first; written together, FLUSH goes first.
  assign take_clear = (state == IDLE) & clear_pending & (clear_first | ~flush_pending);
  assign take_flush = (state == IDLE) & flush_pending & ~take_clear;

  logic clear_left;
  logic flush_left;

  assign clear_left = clear_pending & ~take_clear;
  assign flush_left = flush_pending & ~take_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
      flush_pending <= 1'b0;
      clear_first   <= 1'b0;
    end else begin
      clear_pending <= clear_left | clear_request;
      flush_pending <= flush_left | flush_request;
      if (clear_request & ~clear_left) begin
        clear_first <= ~flush_left & ~flush_request;
      end else if (flush_request & ~flush_left) begin
        clear_first <= clear_left;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain guard
  // --------------------------------------------------------------------------

  // Lane status, words and chunk requests reach the south end with
  // different delays, so a drain counts only after its conditions have
  // held for DRAIN_CYCLES cycles in a row.
  assign drained = intake_idle & credits_home & ~lanes_busy & north_idle;
  assign settled = guard == GUARD_W'(DRAIN_CYCLES);

  always_ff @(posedge clk) begin
    if (rst) begin
      guard <= '0;
    end else if ((state == CLEAR_DRAIN && drained)
              || (state == FLUSH_WAIT && drained && lanes_flush_done)) begin
      if (!settled) begin
        guard <= guard + 1'b1;
      end
    end else begin
      guard <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      frame_open  <= 1'b0;
      config_load <= 1'b0;
    end else begin
      config_load <= 1'b0;
      case (state)
        IDLE: begin
          if (take_clear) begin
            state <= CLEAR_DRAIN;
          end else if (take_flush && frame_open) begin
            state <= FLUSH_INTAKE;
          end
        end
        CLEAR_DRAIN: begin
          if (settled) begin
            state       <= CLEAR_SEND;
            config_load <= 1'b1;
          end
        end
        CLEAR_SEND: begin
          if (credits_all && !config_load) begin
            state      <= IDLE;
            frame_open <= 1'b1;
          end
        end
        FLUSH_INTAKE: begin
          if (intake_idle) begin
            state <= FLUSH_SEND;
          end
        end
        FLUSH_SEND: begin
          if (credits_all) begin
            state      <= FLUSH_WAIT;
            frame_open <= 1'b0;
          end
        end
        FLUSH_WAIT: begin
          if (settled) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CLEAR leaves one cycle after the configuration copy, so that every
  // lane's cfg_ inputs settle a cycle before its CLEAR arrives.
  assign cmd_issue   = (((state == CLEAR_SEND) & ~config_load) | (state == FLUSH_SEND)) & credits_all;
  assign cmd_op      = (state == CLEAR_SEND) ? OP_CLEAR : OP_FLUSH;
  assign intake_stop = clear_pending | flush_pending | (state != IDLE);

  // --------------------------------------------------------------------------
  // Status bits, cleared when a CLEAR copies the configuration
  // --------------------------------------------------------------------------

  logic flush_done_set;

  assign flush_done_set = (state == FLUSH_WAIT) & settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_flush_done <= 1'b0;
      status_pool_empty <= 1'b0;
      status_overflow   <= 1'b0;
      status_busy       <= 1'b0;
    end else begin
      if (config_load) begin
        status_flush_done <= 1'b0;
        status_pool_empty <= 1'b0;
        status_overflow   <= 1'b0;
      end else begin
        status_flush_done <= status_flush_done | flush_done_set;
        status_pool_empty <= status_pool_empty | pool_denied;
        status_overflow   <= status_overflow | lane_overflow;
      end
      status_busy <= clear_pending | flush_pending | (state != IDLE) | ~drained;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt events
  // --------------------------------------------------------------------------

  // Each event is held for two cycles, so exactly one edge of the divided
  // clock sees it whatever its phase.
  logic [2:0] event_now;
  logic [2:0] event_late;

  assign event_now = {lane_overflow & ~status_overflow,
                      pool_denied & ~status_pool_empty,
                      flush_done_set & ~status_flush_done} & {3{~config_load}};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_late <= '0;
      irq_event  <= '0;
    end else begin
      event_late <= event_now;
      irq_event  <= event_now | event_late;
    end
  end

endmodule
