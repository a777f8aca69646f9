// ============================================================================
// lane_control.sv : lane reset handshake and failed lane
// ============================================================================

module lane_control #(
  parameter int CLEAR_COPIES  = 1,
  parameter int STOP_COPIES   = 1,
  parameter int FAILED_COPIES = 1
) (
  input  logic clk,
  input  logic rst,

  input  logic lane_reset_request,
  output logic lane_reset_busy,
  output logic lane_stop,
  output logic lane_clear,
  output logic [CLEAR_COPIES-1:0]  lane_clear_copy,
  output logic [STOP_COPIES-1:0]   lane_stop_copy,
  output logic [FAILED_COPIES-1:0] lane_failed_copy,
  input  logic clear_busy,
  output logic lane_failed,

  output logic clear_request,
  input  logic channel_idle,
  input  logic link_ack,
  input  logic link_alive,
  input  logic link_fresh
);

  typedef enum logic [2:0] {
    LANE_RUN,
    LANE_STOPPING,
    LANE_REQUESTING,
    LANE_RELEASING,
    LANE_CLEARING
  } lane_state_t;

  // clear_request is a flop of its own, high exactly in the requesting
  // state, because it feeds a synchronizer in the SRAM clock.
  lane_state_t state;
  lane_state_t state_next;
  logic        failed_next;
  logic [1:0]  wait_count;
  logic        from_reset;

  // --------------------------------------------------------------------------
  // Next state and failed lane
  // --------------------------------------------------------------------------
  // A core reset enters the handshake at the clear step, so the SRAM end
  // clears with the core end whatever it held.
  always_comb begin
    state_next  = state;
    failed_next = lane_failed;

    case (state)
      LANE_RUN: begin
        if (!link_alive) failed_next = 1'b1;
        if (lane_reset_request) state_next = LANE_STOPPING;
      end

      // Records credited before the stop still arrive, so the wait for an
      // idle channel starts two cycles late. A failed lane skips it.
      LANE_STOPPING: begin
        if (!link_alive) failed_next = 1'b1;
        if (wait_count >= 2'd2 && (channel_idle || lane_failed || !link_alive))
          state_next = LANE_REQUESTING;
      end

      LANE_REQUESTING:
        if (link_ack) begin
          if (from_reset) failed_next = !link_fresh;
          state_next = LANE_RELEASING;
        end

      LANE_RELEASING:
        if (!link_ack) state_next = LANE_CLEARING;

      LANE_CLEARING:
        if (wait_count >= 2'd2 && !clear_busy) begin
          if (!from_reset) failed_next = 1'b0;
          state_next = LANE_RUN;
        end

      default: state_next = LANE_RUN;
    endcase

    if (rst) begin
      state_next  = LANE_REQUESTING;
      failed_next = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    state       <= state_next;
    lane_failed <= failed_next;

    if (rst) begin
      wait_count    <= '0;
      from_reset    <= 1'b1;
      lane_clear    <= 1'b0;
      clear_request <= 1'b1;
    end else begin
      lane_clear <= 1'b0;
      if (wait_count != 2'd3) wait_count <= wait_count + 1'b1;

      case (state)
        LANE_RUN:
          if (lane_reset_request) wait_count <= '0;

        LANE_STOPPING:
          if (state_next == LANE_REQUESTING) clear_request <= 1'b1;

        LANE_REQUESTING:
          if (link_ack) clear_request <= 1'b0;

        LANE_RELEASING:
          if (!link_ack) begin
            lane_clear <= 1'b1;
            wait_count <= '0;
          end

        LANE_CLEARING:
          if (state_next == LANE_RUN) from_reset <= 1'b0;

        default: clear_request <= 1'b0;
      endcase
    end
  end

  assign lane_stop       = state != LANE_RUN;
  assign lane_reset_busy = state != LANE_RUN;

  // --------------------------------------------------------------------------
  // Unit copies
  // --------------------------------------------------------------------------
  // Each copy is a flop of its own that is placed beside its unit, loaded
  // from the next state so that it is high in the same cycles as the
  // original. The keep stops synthesis from merging the copies.
  logic clear_next;

  assign clear_next = state == LANE_RELEASING && !link_ack;

  for (genvar copy = 0; copy < CLEAR_COPIES; copy++) begin : clear_copies
    (* keep *)
    always_ff @(posedge clk)
      if (rst) lane_clear_copy[copy] <= 1'b0;
      else     lane_clear_copy[copy] <= clear_next;
  end

  for (genvar copy = 0; copy < STOP_COPIES; copy++) begin : stop_copies
    (* keep *)
    always_ff @(posedge clk) lane_stop_copy[copy] <= state_next != LANE_RUN;
  end

  for (genvar copy = 0; copy < FAILED_COPIES; copy++) begin : failed_copies
    (* keep *)
    always_ff @(posedge clk) lane_failed_copy[copy] <= failed_next;
  end

`ifdef VERILATOR
  copies_agree: assert property (@(posedge clk) disable iff (rst)
    lane_clear_copy == {CLEAR_COPIES{lane_clear}} && lane_stop_copy == {STOP_COPIES{lane_stop}}
    && lane_failed_copy == {FAILED_COPIES{lane_failed}}
  ) else $error("%m: a unit copy of a lane control differs from the original");
`endif

endmodule
