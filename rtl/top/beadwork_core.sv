// ============================================================================
// beadwork_core.sv : two MACs, two lanes and the management block
// ============================================================================

module beadwork_core
  import rnic_pkg::*;
(
  // Clocks and resets
  input  logic             core_clk,
  input  logic             sram_clk,
  input  logic             sram_capture_clk,
  input  logic             tx_clk,
  input  logic [1:0]       rx_clk,
  input  logic             core_rst,
  input  logic             sram_rst,
  input  logic             tx_rst,
  input  logic             pll_a_locked,
  input  logic             pll_b_locked,

  // RGMII, single rate
  input  logic [1:0]       rx_ctl_rise,
  input  logic [1:0]       rx_ctl_fall,
  input  logic [1:0][3:0]  rxd_rise,
  input  logic [1:0][3:0]  rxd_fall,
  output logic [1:0]       tx_ctl_rise,
  output logic [1:0]       tx_ctl_fall,
  output logic [1:0][3:0]  txd_rise,
  output logic [1:0][3:0]  txd_fall,
  output logic [1:0]       phy_reset_n,
  input  logic [1:0]       phy_int_n,

  // SRAM channels
  output logic [1:0][20:0] sram_address,
  output logic [1:0][3:0]  sram_byte_write_n,
  output logic [1:0]       sram_chip_enable_n,
  output logic [1:0]       sram_write_enable_n,
  output logic [1:0]       sram_output_enable_n,
  output logic [1:0]       sram_advance,
  output logic [1:0]       sram_clock_enable_n,
  output logic [1:0]       sram_sleep,
  output logic [1:0][35:0] sram_dq_out,
  output logic [1:0]       sram_dq_drive,
  input  logic [1:0][35:0] sram_dq_in,

  // Management
  input  logic             mgmt_sck,
  input  logic             mgmt_cs_n,
  input  logic             mgmt_mosi,
  output logic             mgmt_miso,
  output logic             mgmt_int_n,
  input  logic             power_fail_n,
  output logic [1:0]       led,
  output logic             mdc,
  output logic             mdio_out,
  output logic             mdio_drive,
  input  logic             mdio_in,
  output logic             flash_cs_n,
  output logic             flash_mosi,
  input  logic             flash_miso,
  output logic             flash_wp_n,
  output logic             flash_clock
);

  // --------------------------------------------------------------------------
  // Shared management signals
  // --------------------------------------------------------------------------
  logic                power_fail_latched;
  logic [1:0]          rx_clock_active;
  logic [1:0]          lane_failed;
  logic [1:0]          lane_reset_busy;
  logic [1:0]          lane_reset_request;
  logic [1:0]          register_valid;
  logic [1:0]          register_ready;
  register_request_t   register_request;
  logic [1:0][31:0]    register_read_data;
  logic [1:0]          register_read_valid;
  logic [1:0][18:0]    statistics_event;
  logic [1:0][31:0]    flush_wait_cycles;
  logic [1:0]          flush_wait_valid;
  logic [1:0]          flush_wait_persistent;

  // --------------------------------------------------------------------------
  // Ports and lanes
  // --------------------------------------------------------------------------
  for (genvar port = 0; port < 2; port++) begin : lanes
    frame_beat_t rx_beat;
    logic        rx_valid;
    logic        rx_ready;
    frame_beat_t lane_rx_beat;
    logic        lane_rx_valid;
    logic        lane_rx_ready;
    frame_beat_t tx_beat;
    logic        tx_valid;
    logic        tx_ready;
    logic        tx_frame_room;
    logic        power_fail_transmit;

    // The transmitter takes the latch from a register of its own, loaded in
    // the same cycle as the lane units' copies, so no response frame can
    // start after the latch reaches the transmitter. The keep stops
    // synthesis from merging it with the lanes' copies and with the
    // management block's edge register.
    (* keep *)
    always_ff @(posedge core_clk)
      if (core_rst) power_fail_transmit <= 1'b0;
      else          power_fail_transmit <= power_fail_latched;

    mac_port mac (
      .clk                 (core_clk),
      .rst                 (core_rst),
      .rx_clk              (rx_clk[port]),
      .rx_ctl_rise         (rx_ctl_rise[port]),
      .rx_ctl_fall         (rx_ctl_fall[port]),
      .rxd_rise            (rxd_rise[port]),
      .rxd_fall            (rxd_fall[port]),
      .tx_clk              (tx_clk),
      .tx_rst              (tx_rst),
      .tx_hold             (power_fail_transmit),
      .tx_ctl_rise         (tx_ctl_rise[port]),
      .tx_ctl_fall         (tx_ctl_fall[port]),
      .txd_rise            (txd_rise[port]),
      .txd_fall            (txd_fall[port]),
      .rx_beat             (rx_beat),
      .rx_valid            (rx_valid),
      .rx_ready            (rx_ready),
      .tx_beat             (tx_beat),
      .tx_valid            (tx_valid),
      .tx_ready            (tx_ready),
      .tx_frame_room       (tx_frame_room),
      .rx_clock_active     (rx_clock_active[port]),
      .count_rx_good       (statistics_event[port][0]),
      .count_rx_fcs_error  (statistics_event[port][1]),
      .count_rx_overflow   (statistics_event[port][2]),
      .count_tx_frame      (statistics_event[port][3]),
      .count_rx_error      (statistics_event[port][14]),
      .count_rx_runt       (statistics_event[port][15]),
      .count_rx_oversize   (statistics_event[port][16]),
      .count_rx_clock_loss (statistics_event[port][17])
    );

    // The receive FIFO reads its skid entry from LUT RAM without a
    // register, and the lane's packet checks start on the same beat, so
    // the beat is registered where it leaves the MAC.
    stream_register #(.WIDTH($bits(frame_beat_t))) rx_stage (
      .clk        (core_clk),
      .rst        (core_rst),
      .clear      (1'b0),
      .in_data    (rx_beat),
      .in_valid   (rx_valid),
      .in_ready   (rx_ready),
      .out_data   (lane_rx_beat),
      .out_valid  (lane_rx_valid),
      .out_ready  (lane_rx_ready)
    );

    lane_core lane (
      .clk                     (core_clk),
      .rst                     (core_rst),
      .sram_clk                (sram_clk),
      .sram_rst                (sram_rst),
      .rx_beat                 (lane_rx_beat),
      .rx_valid                (lane_rx_valid),
      .rx_ready                (lane_rx_ready),
      .tx_beat                 (tx_beat),
      .tx_valid                (tx_valid),
      .tx_ready                (tx_ready),
      .tx_frame_room           (tx_frame_room),
      .sram_address            (sram_address[port]),
      .sram_byte_write_n       (sram_byte_write_n[port]),
      .sram_chip_enable_n      (sram_chip_enable_n[port]),
      .sram_write_enable_n     (sram_write_enable_n[port]),
      .sram_output_enable_n    (sram_output_enable_n[port]),
      .sram_advance            (sram_advance[port]),
      .sram_clock_enable_n     (sram_clock_enable_n[port]),
      .sram_sleep              (sram_sleep[port]),
      .sram_dq_out             (sram_dq_out[port]),
      .sram_dq_drive           (sram_dq_drive[port]),
      .sram_dq_in              (sram_dq_in[port]),
      .power_fail_latched      (power_fail_latched),
      .lane_reset_request      (lane_reset_request[port]),
      .lane_reset_busy         (lane_reset_busy[port]),
      .lane_failed             (lane_failed[port]),
      .register_valid          (register_valid[port]),
      .register_ready          (register_ready[port]),
      .register_request        (register_request),
      .register_read_data      (register_read_data[port]),
      .register_read_valid     (register_read_valid[port]),
      .statistics_event        (statistics_event[port][13:4]),
      .count_bad_pkey          (statistics_event[port][18]),
      .flush_wait_valid        (flush_wait_valid[port]),
      .flush_wait_cycles       (flush_wait_cycles[port]),
      .flush_wait_persistent   (flush_wait_persistent[port]),
      .probe_dispatch_valid    (),
      .probe_dispatch_atomic   (),
      .probe_dispatch_qp       (),
      .probe_dispatch_psn      (),
      .probe_append_valid      (),
      .probe_append_word_addr  (),
      .probe_append_data       (),
      .probe_append_enable     ()
    );
  end

  // --------------------------------------------------------------------------
  // Management block
  // --------------------------------------------------------------------------
  management management (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .mgmt_sck             (mgmt_sck),
    .mgmt_cs_n            (mgmt_cs_n),
    .mgmt_mosi            (mgmt_mosi),
    .mgmt_miso            (mgmt_miso),
    .mgmt_int_n           (mgmt_int_n),
    .power_fail_n         (power_fail_n),
    .power_fail_latched   (power_fail_latched),
    .led                  (led),
    .phy_reset_n          (phy_reset_n),
    .phy_int_n            (phy_int_n),
    .mdc                  (mdc),
    .mdio_out             (mdio_out),
    .mdio_drive           (mdio_drive),
    .mdio_in              (mdio_in),
    .flash_cs_n           (flash_cs_n),
    .flash_clock          (flash_clock),
    .flash_mosi           (flash_mosi),
    .flash_miso           (flash_miso),
    .flash_wp_n           (flash_wp_n),
    .pll_a_locked         (pll_a_locked),
    .pll_b_locked         (pll_b_locked),
    .rx_clock_active      (rx_clock_active),
    .lane_failed          (lane_failed),
    .lane_reset_busy      (lane_reset_busy),
    .lane_reset_request   (lane_reset_request),
    .register_valid       (register_valid),
    .register_ready       (register_ready),
    .register_request     (register_request),
    .register_read_data   (register_read_data),
    .register_read_valid  (register_read_valid),
    .statistics_event     (statistics_event),
    .flush_wait_cycles    (flush_wait_cycles),
    .flush_wait_valid     (flush_wait_valid),
    .flush_wait_persistent (flush_wait_persistent)
  );

endmodule
