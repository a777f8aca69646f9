// ============================================================================
// lane_control.sv : lane reset handshake and failed lane
// ============================================================================

module lane_control #(
  parameter int CLEAR_COPIES = 1
) (
  input  logic clk,
  input  logic rst,

  input  logic lane_reset_request,
  output logic lane_reset_busy,
  output logic lane_stop,
  output logic lane_clear,
  output logic [CLEAR_COPIES-1:0] lane_clear_copy,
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
  logic [1:0]  wait_count;
  logic        from_reset;

  // A core reset enters the handshake at the clear step, so the SRAM end
  // clears with the core end whatever it held.
  always_ff @(posedge clk)
    if (rst) begin
      state       <= LANE_REQUESTING;
      wait_count  <= '0;
      from_reset  <= 1'b1;
      lane_failed   <= 1'b0;
      lane_clear    <= 1'b0;
      clear_request <= 1'b1;
    end else begin
      lane_clear <= 1'b0;
      if (wait_count != 2'd3) wait_count <= wait_count + 1'b1;

      case (state)
        LANE_RUN: begin
          if (!link_alive) lane_failed <= 1'b1;
          if (lane_reset_request) begin
            state      <= LANE_STOPPING;
            wait_count <= '0;
          end
        end

        // Records credited before the stop still arrive, so the wait for an
        // idle channel starts two cycles late. A failed lane skips it.
        LANE_STOPPING: begin
          if (!link_alive) lane_failed <= 1'b1;
          if (wait_count >= 2'd2 && (channel_idle || lane_failed || !link_alive)) begin
            state         <= LANE_REQUESTING;
            clear_request <= 1'b1;
          end
        end

        LANE_REQUESTING:
          if (link_ack) begin
            if (from_reset) lane_failed <= !link_fresh;
            state         <= LANE_RELEASING;
            clear_request <= 1'b0;
          end

        LANE_RELEASING:
          if (!link_ack) begin
            lane_clear <= 1'b1;
            state      <= LANE_CLEARING;
            wait_count <= '0;
          end

        LANE_CLEARING:
          if (wait_count >= 2'd2 && !clear_busy) begin
            if (!from_reset) lane_failed <= 1'b0;
            from_reset <= 1'b0;
            state      <= LANE_RUN;
          end

        default: begin
          state         <= LANE_RUN;
          clear_request <= 1'b0;
        end
      endcase
    end

  assign lane_stop       = state != LANE_RUN;
  assign lane_reset_busy = state != LANE_RUN;

  // Copies of the clear pulse for the units of the lane, each a flop of its
  // own that is placed beside its unit, high in the same cycle as lane_clear
  logic clear_next;

  assign clear_next = state == LANE_RELEASING && !link_ack;

  for (genvar copy = 0; copy < CLEAR_COPIES; copy++) begin : clear_copies
    (* keep *)
    always_ff @(posedge clk)
      if (rst) lane_clear_copy[copy] <= 1'b0;
      else     lane_clear_copy[copy] <= clear_next;
  end

endmodule
