// ============================================================================
// channel_link.sv : SRAM end of the lane clear and power-fail drain
// ============================================================================

module channel_link (
  input  logic sram_clk,
  input  logic sram_rst,
  input  logic domain_rst,        // asynchronous assertion

  input  logic clear_request,     // core clock level
  input  logic power_fail,        // core clock level
  input  logic fifo_rst,
  input  logic marker_seen,
  input  logic mover_busy,
  input  logic retire_idle,

  output logic ack,
  output logic alive,
  output logic fresh,
  output logic clear_counters,
  output logic move_open,
  output logic move_abort,
  output logic move_discard,
  output logic clear_marker,
  output logic sleep_request,
  output logic power_fail_seen
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  logic request_synced;
  logic power_fail_synced;

  sync_bit request_sync (.clk(sram_clk), .rst(sram_rst), .data_in(clear_request), .data_out(request_synced));
  sync_bit power_sync   (.clk(sram_clk), .rst(sram_rst), .data_in(power_fail),    .data_out(power_fail_synced));

  assign power_fail_seen = power_fail_synced;

  // --------------------------------------------------------------------------
  // Clear handshake
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    LINK_RUN,
    LINK_CLEARING,
    LINK_ACKED
  } link_state_t;

  link_state_t state;

  // The counters clear only once every appended entry has retired, and the
  // acknowledge follows a cycle later.
  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      state          <= LINK_RUN;
      ack            <= 1'b0;
      fresh          <= 1'b1;
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= 1'b0;
      case (state)
        LINK_RUN:
          if (request_synced) state <= LINK_CLEARING;

        LINK_CLEARING:
          if (retire_idle && !mover_busy && !clear_counters) begin
            clear_counters <= 1'b1;
            state          <= LINK_ACKED;
          end

        LINK_ACKED:
          if (!ack && !clear_counters)
            ack <= 1'b1;
          else if (ack && !request_synced) begin
            ack   <= 1'b0;
            fresh <= 1'b0;
            state <= LINK_RUN;
          end

        default:
          state <= LINK_RUN;
      endcase
    end

  // The alive flag clears on the reset itself, because a PLL A loss stops
  // the SRAM clock with the reset asserted and a synchronous clear would
  // wait for the clock to return while the core kept dispatching.
  always_ff @(posedge sram_clk or posedge domain_rst)
    if (domain_rst)
      alive <= 1'b0;
    else if (sram_rst)
      alive <= 1'b0;
    else if (state == LINK_ACKED && !ack && !clear_counters)
      alive <= 1'b1;

  // A record cut short by the clear may have left part of itself in the
  // FIFO, so the mover drops every word that arrives until the clear ends.
  // The abort is a flop, which keeps the FIFO reset out of the mover's
  // enables, and move_open is ready made from the same terms.
  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      move_open    <= 1'b0;
      move_discard <= 1'b0;
      move_abort   <= 1'b1;
    end else begin
      move_open    <= state == LINK_RUN && !request_synced && !fifo_rst;
      move_discard <= state != LINK_RUN || request_synced;
      move_abort   <= state != LINK_RUN || request_synced || fifo_rst;
    end

  // --------------------------------------------------------------------------
  // Drain and sleep
  // --------------------------------------------------------------------------
  // An unpaired SRAM end never receives a marker, so it sleeps on the level.
  logic cleared_asleep;

  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      sleep_request  <= 1'b0;
      cleared_asleep <= 1'b0;
    end else begin
      if (!sleep_request)
        sleep_request <= power_fail_synced && (marker_seen || !alive);
      else if (!power_fail_synced && cleared_asleep)
        sleep_request <= 1'b0;

      if (!sleep_request)     cleared_asleep <= 1'b0;
      else if (clear_counters) cleared_asleep <= 1'b1;
    end

  assign clear_marker = sleep_request && !power_fail_synced && cleared_asleep;

endmodule
