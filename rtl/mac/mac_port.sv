// ============================================================================
// mac_port.sv : gigabit RGMII MAC with frame FIFOs
// ============================================================================

module mac_port
  import rnic_pkg::*;
#(
  parameter int RX_DEPTH_WORDS = 1024,
  parameter int TX_DEPTH_WORDS = 1024,
  parameter int LENGTH_FRAMES  = 32,
  parameter int LOSS_CYCLES    = 64,
  parameter int STABLE_CYCLES  = 1024
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        rx_clk,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,

  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        tx_hold,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall,
  output logic [3:0]  txd_rise,
  output logic [3:0]  txd_fall,

  output frame_beat_t rx_beat,
  output logic        rx_valid,
  input  logic        rx_ready,

  input  frame_beat_t tx_beat,
  input  logic        tx_valid,
  output logic        tx_ready,
  output logic        tx_frame_room,

  output logic        rx_clock_active,
  output logic        count_rx_good,
  output logic        count_rx_fcs_error,
  output logic        count_rx_overflow,
  output logic        count_tx_frame,
  output logic        count_rx_error,
  output logic        count_rx_runt,
  output logic        count_rx_oversize,
  output logic        count_rx_clock_loss
);

  // --------------------------------------------------------------------------
  // Receive clock monitor
  // --------------------------------------------------------------------------
  // The toggle must keep running while the receive path is held, so its reset
  // follows rst alone.
  logic monitor_rst;

  reset_sync monitor_reset (.clk(rx_clk), .rst_async(rst), .rst(monitor_rst));

  mac_rx_monitor #(
    .LOSS_CYCLES   (LOSS_CYCLES),
    .STABLE_CYCLES (STABLE_CYCLES)
  ) rx_monitor (
    .rx_clk (rx_clk),
    .rx_rst (monitor_rst),
    .clk    (clk),
    .rst    (rst),
    .active (rx_clock_active)
  );

  // --------------------------------------------------------------------------
  // Receive path
  // --------------------------------------------------------------------------
  logic        receive_reset;
  logic        rx_rst;
  logic        word_write;
  logic [31:0] word_data;
  logic        word_space;
  logic        frame_commit;
  logic        frame_drop;
  logic [10:0] frame_length;
  logic        commit_ready;
  logic        frame_open;
  logic        rx_fcs_event;
  logic        rx_error_event;
  logic        rx_runt_event;
  logic        rx_oversize_event;
  logic        rx_overflow_event;

  reset_sync rx_reset (.clk(rx_clk), .rst_async(receive_reset), .rst(rx_rst));

  mac_rx_framer rx_framer (
    .clk            (rx_clk),
    .rst            (rx_rst),
    .ctl_rise       (rx_ctl_rise),
    .ctl_fall       (rx_ctl_fall),
    .data_rise      (rxd_rise),
    .data_fall      (rxd_fall),
    .word_write     (word_write),
    .word_data      (word_data),
    .word_space     (word_space),
    .frame_commit   (frame_commit),
    .frame_drop     (frame_drop),
    .frame_length   (frame_length),
    .commit_ready        (commit_ready),
    .frame_open          (frame_open),
    .fcs_event           (rx_fcs_event),
    .receive_error_event (rx_error_event),
    .runt_event          (rx_runt_event),
    .oversize_event      (rx_oversize_event),
    .overflow_event      (rx_overflow_event)
  );

  mac_rx_fifo #(
    .DEPTH_WORDS   (RX_DEPTH_WORDS),
    .LENGTH_FRAMES (LENGTH_FRAMES)
  ) rx_fifo (
    .write_clk       (rx_clk),
    .write_rst       (rx_rst),
    .word_write      (word_write),
    .word_data       (word_data),
    .word_space      (word_space),
    .frame_commit    (frame_commit),
    .frame_drop      (frame_drop),
    .frame_length    (frame_length),
    .commit_ready    (commit_ready),
    .frame_open      (frame_open),
    .clk             (clk),
    .rst             (rst),
    .clock_active    (rx_clock_active),
    .receive_reset   (receive_reset),
    .beat            (rx_beat),
    .beat_valid      (rx_valid),
    .beat_ready      (rx_ready),
    .frame_delivered (count_rx_good),
    .frame_lost      (count_rx_clock_loss)
  );

  mac_event_crossing rx_fcs_count (
    .rst_async    (receive_reset),
    .source_clk   (rx_clk),
    .source_event (rx_fcs_event),
    .target_clk   (clk),
    .target_event (count_rx_fcs_error)
  );

  mac_event_crossing rx_error_count (
    .rst_async    (receive_reset),
    .source_clk   (rx_clk),
    .source_event (rx_error_event),
    .target_clk   (clk),
    .target_event (count_rx_error)
  );

  mac_event_crossing rx_runt_count (
    .rst_async    (receive_reset),
    .source_clk   (rx_clk),
    .source_event (rx_runt_event),
    .target_clk   (clk),
    .target_event (count_rx_runt)
  );

  mac_event_crossing rx_oversize_count (
    .rst_async    (receive_reset),
    .source_clk   (rx_clk),
    .source_event (rx_oversize_event),
    .target_clk   (clk),
    .target_event (count_rx_oversize)
  );

  mac_event_crossing rx_overflow_count (
    .rst_async    (receive_reset),
    .source_clk   (rx_clk),
    .source_event (rx_overflow_event),
    .target_clk   (clk),
    .target_event (count_rx_overflow)
  );

  // --------------------------------------------------------------------------
  // Transmit path
  // --------------------------------------------------------------------------
  logic        transmit_reset;
  logic        tx_write_rst;
  logic        tx_read_rst;
  logic [10:0] tx_frame_length;
  logic        tx_frame_valid;
  logic        tx_frame_take;
  logic [31:0] tx_word;
  logic        tx_word_next;
  logic        tx_frame_sent;

  assign transmit_reset = rst | tx_rst;

  reset_sync tx_write_reset (.clk(clk),    .rst_async(transmit_reset), .rst(tx_write_rst));
  reset_sync tx_read_reset  (.clk(tx_clk), .rst_async(transmit_reset), .rst(tx_read_rst));

  mac_tx_fifo #(
    .DEPTH_WORDS   (TX_DEPTH_WORDS),
    .LENGTH_FRAMES (LENGTH_FRAMES)
  ) tx_fifo (
    .transmit_reset (transmit_reset),
    .clk            (clk),
    .rst            (rst),
    .write_rst      (tx_write_rst),
    .beat           (tx_beat),
    .beat_valid     (tx_valid),
    .beat_ready     (tx_ready),
    .frame_room     (tx_frame_room),
    .read_clk       (tx_clk),
    .read_rst       (tx_read_rst),
    .frame_length   (tx_frame_length),
    .frame_valid    (tx_frame_valid),
    .frame_take     (tx_frame_take),
    .word_data      (tx_word),
    .word_next      (tx_word_next)
  );

  // A frame that starts while the hold is seen runs through the framer with
  // the pins idle, so the FIFO empties and nothing more leaves. A frame
  // already on the wire is completed.
  logic tx_hold_synced;

  sync_bit tx_hold_sync (.clk(tx_clk), .rst(tx_read_rst), .data_in(tx_hold), .data_out(tx_hold_synced));

  mac_tx_framer tx_framer (
    .clk          (tx_clk),
    .rst          (tx_read_rst),
    .discard_request (tx_hold_synced),
    .frame_length (tx_frame_length),
    .frame_valid  (tx_frame_valid),
    .frame_take   (tx_frame_take),
    .word_data    (tx_word),
    .word_next    (tx_word_next),
    .ctl_rise     (tx_ctl_rise),
    .ctl_fall     (tx_ctl_fall),
    .data_rise    (txd_rise),
    .data_fall    (txd_fall),
    .frame_sent   (tx_frame_sent)
  );

  mac_event_crossing tx_frame_count (
    .rst_async    (transmit_reset),
    .source_clk   (tx_clk),
    .source_event (tx_frame_sent),
    .target_clk   (clk),
    .target_event (count_tx_frame)
  );

endmodule
