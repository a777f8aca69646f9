// ============================================================================
// reset_checks.svh : first access after resets, drain backlog, resets during READs
// ============================================================================

  // Included in tb_top. Each check fails the scenario in a build without
  // the probes of the design.

  // --------------------------------------------------------------------------
  // Probes
  // --------------------------------------------------------------------------
`ifdef TB_RESET_PROBES
  wire            probe_core_clk       = `TB_PROBE_CORE_CLK;
  wire            probe_tx_clk         = `TB_PROBE_TX_CLK;
  wire            probe_sram_clk       = `TB_PROBE_SRAM_CLK;
  wire            probe_pll_a_lock     = `TB_PROBE_PLL_A_LOCK;
  wire            probe_tx_reset       = `TB_PROBE_TX_RESET;
  wire            probe_sram_reset     = `TB_PROBE_SRAM_RESET;
  wire            probe_latch          = `TB_PROBE_LATCH;

  // Receive path
  wire [1:0]      probe_rx_clock       = {rgmii1_rxc, rgmii0_rxc};
  wire [1:0]      probe_rx_cause       = {`TB_PROBE_MAC(1).receive_reset,
                                          `TB_PROBE_MAC(0).receive_reset};
  wire [1:0]      probe_rx_reset       = {`TB_PROBE_MAC(1).rx_rst, `TB_PROBE_MAC(0).rx_rst};
  wire [1:0]      probe_rx_valid       = {`TB_PROBE_MAC(1).rx_framer.in_valid,
                                          `TB_PROBE_MAC(0).rx_framer.in_valid};
  wire [1:0][7:0] probe_rx_byte        = {`TB_PROBE_MAC(1).rx_framer.in_byte,
                                          `TB_PROBE_MAC(0).rx_framer.in_byte};
  wire [1:0][1:0] probe_rx_state       = {`TB_PROBE_MAC(1).rx_framer.state,
                                          `TB_PROBE_MAC(0).rx_framer.state};

  // Transmit path
  wire [1:0]      probe_tx_read_reset  = {`TB_PROBE_MAC(1).tx_read_rst,
                                          `TB_PROBE_MAC(0).tx_read_rst};
  wire [1:0]      probe_tx_write_reset = {`TB_PROBE_MAC(1).tx_write_rst,
                                          `TB_PROBE_MAC(0).tx_write_rst};
  wire [1:0]      probe_tx_beat_valid  = {`TB_PROBE_MAC(1).tx_valid, `TB_PROBE_MAC(0).tx_valid};
  wire [1:0]      probe_tx_beat_ready  = {`TB_PROBE_MAC(1).tx_ready, `TB_PROBE_MAC(0).tx_ready};
  wire [1:0]      probe_tx_frame_valid = {`TB_PROBE_MAC(1).tx_frame_valid,
                                          `TB_PROBE_MAC(0).tx_frame_valid};
  wire [1:0]      probe_tx_frame_take  = {`TB_PROBE_MAC(1).tx_frame_take,
                                          `TB_PROBE_MAC(0).tx_frame_take};
  wire [1:0]      probe_tx_enable      = {rgmii1_tx_ctl, rgmii0_tx_ctl};

  // Lane
  // the sequencer's copy of the stop, equal to every other copy
  wire [1:0]      probe_lane_stop      = {`TB_PROBE_LANE(1).lane_stop_copy[0],
                                          `TB_PROBE_LANE(0).lane_stop_copy[0]};
  wire [1:0]      probe_command_ready  = {`TB_PROBE_LANE(1).checked_command_ready,
                                          `TB_PROBE_LANE(0).checked_command_ready};
  wire [1:0]      probe_sequencer_stop = {`TB_PROBE_LANE(1).sequencer.stop,
                                          `TB_PROBE_LANE(0).sequencer.stop};
  wire [1:0]      probe_write_dispatch = {`TB_PROBE_LANE(1).probe_dispatch_valid,
                                          `TB_PROBE_LANE(0).probe_dispatch_valid};
  wire [1:0]      probe_read_payload   = {`TB_PROBE_LANE(1).egress.building
                                          && `TB_PROBE_LANE(1).egress.in_payload
                                          && !`TB_PROBE_LANE(1).egress.frame_arp,
                                          `TB_PROBE_LANE(0).egress.building
                                          && `TB_PROBE_LANE(0).egress.in_payload
                                          && !`TB_PROBE_LANE(0).egress.frame_arp};
  wire [1:0]      probe_abandoned      = {`TB_PROBE_LANE(1).egress.abandoned,
                                          `TB_PROBE_LANE(0).egress.abandoned};

  // SRAM channel, the command FIFO at its core and SRAM ends
  wire [1:0]      probe_channel_take   = {`TB_PROBE_LANE(1).channel.fifo_write_valid
                                          && `TB_PROBE_LANE(1).channel.fifo_write_ready,
                                          `TB_PROBE_LANE(0).channel.fifo_write_valid
                                          && `TB_PROBE_LANE(0).channel.fifo_write_ready};
  wire [1:0]      probe_queue_take     = {`TB_PROBE_LANE(1).channel.fifo_read_valid
                                          && `TB_PROBE_LANE(1).channel.fifo_read_ready,
                                          `TB_PROBE_LANE(0).channel.fifo_read_valid
                                          && `TB_PROBE_LANE(0).channel.fifo_read_ready};
  wire [1:0]      probe_queue_reset    = {`TB_PROBE_LANE(1).channel.sram_rst_queue,
                                          `TB_PROBE_LANE(0).channel.sram_rst_queue};

  // --------------------------------------------------------------------------
  // Transfers while in reset
  // --------------------------------------------------------------------------
  // Armed by the first-access commands. Each port must refuse every
  // transfer while the logic behind it is in reset.
  bit reset_watch = 0;
  int abandons[2] = '{0, 0};

  for (genvar port = 0; port < 2; port++) begin : reset_watchers
    always @(posedge probe_core_clk)
      if (reset_watch) begin
        if (probe_tx_beat_valid[port] && probe_tx_beat_ready[port]
            && (probe_tx_write_reset[port] || probe_tx_read_reset[port]))
          error("reset", $sformatf("port %0d MAC took a transmit beat while its FIFO is in reset",
                                   port));
        if (probe_write_dispatch[port] && probe_lane_stop[port])
          error("reset", $sformatf("lane %0d dispatched a write while the lane is stopped", port));
        if (probe_channel_take[port] && probe_sram_reset)
          error("reset", $sformatf("lane %0d channel took a command while the SRAM domain is in reset",
                                   port));
      end

    always @(posedge probe_sram_clk)
      if (reset_watch && probe_queue_take[port] && probe_queue_reset[port])
        error("reset", $sformatf("channel %0d write queue took a command in reset", port));

    // One frame with a wrong ICRC is allowed for each abandon
    always @(posedge probe_abandoned[port])
      if (reference[port] != null) begin
        abandons[port]++;
        reference[port].abandoned_allowed++;
      end
  end
`endif

  // --------------------------------------------------------------------------
  // Receiver
  // --------------------------------------------------------------------------
  function automatic longint rx_rises(int port);
    return (port == 0) ? phy0.rises : phy1.rises;
  endfunction

  // Waits are written as polls on a clock, because Verilator 5.046 fails
  // on an event control that names a task argument inside a fork.
  task automatic rx_edge(int port);
    if (port == 0)
      @(posedge rgmii0_rxc);
    else
      @(posedge rgmii1_rxc);
    #0.001;
  endtask

`ifdef TB_RESET_PROBES
  task automatic core_edge();
    @(posedge probe_core_clk);
    #0.001;
  endtask
`endif

  // RXC stops for a cable pull. The receive reset ends on the third RXC edge
  // after its cause falls, and the IDDR cell delays the input by one edge,
  // so the frame's first byte is put on the second edge after the cause. It
  // has a single preamble byte, which makes a frame whose first byte is lost
  // fail at once.
  task automatic first_receive(int port, real duration_us, int index, int offset);
`ifdef TB_RESET_PROBES
    requester_qp qp;
    wire_frame   frames[$];
    longint      cause_rise;
    longint      release_rise;
    longint      sent_rise;
    realtime     limit;

    qp = find_qp(port, index);
    if (qp == null)
      return;
    reset_watch = 1;
    requesters[port].write_message(qp, requesters[port].regions[0], 32'h8000, 16, 1, frames);

    fork
      if (port == 0) phy0.cable_pull(duration_us); else phy1.cable_pull(duration_us);
    join_none
    limit = $realtime + duration_us * 1000.0 + 30000.0;
    do
      core_edge();
    while (!probe_rx_reset[port] && $realtime < limit);
    do
      core_edge();
    while (probe_rx_cause[port] && $realtime < limit);
    if (probe_rx_cause[port]) begin
      error("reset", $sformatf("port %0d receive reset still held %0.1f us after the clock stopped",
                               port, (limit - duration_us * 1000.0) / 1000.0));
      return;
    end
    cause_rise = rx_rises(port);
    if (port == 0)
      phy0.send_timed(frames[0], cause_rise + 2 + offset, 1);
    else
      phy1.send_timed(frames[0], cause_rise + 2 + offset, 1);

    do
      rx_edge(port);
    while (probe_rx_reset[port] && rx_rises(port) < cause_rise + 16);
    release_rise = rx_rises(port);
    if (release_rise - cause_rise != 3)
      error("reset", $sformatf("port %0d receive reset ended %0d RXC edges after its cause, not 3",
                               port, release_rise - cause_rise));

    // First edge out of reset, then the framer's next state
    rx_edge(port);
    if (!probe_rx_valid[port] || probe_rx_byte[port] != 8'h55)
      error("reset", $sformatf("port %0d framer input holds valid %0d byte %02h in the first RXC cycle after the receive reset, not the preamble",
                               port, probe_rx_valid[port], probe_rx_byte[port]));
    rx_edge(port);
    if (probe_rx_state[port] != 2'd1)
      error("reset", $sformatf("port %0d framer in state %0d, not in the preamble, after the first byte",
                               port, probe_rx_state[port]));

    sent_rise = (port == 0) ? phy0.timed_sent_rise : phy1.timed_sent_rise;
    if (sent_rise != release_rise - 1)
      error("reset", $sformatf("port %0d first byte put on RXC rise %0d, the reset ended on rise %0d",
                               port, sent_rise, release_rise));
    else
      note("reset", $sformatf("port %0d WRITE QP %0d PSN %06h taken from the first RXC cycle after the receive reset, %0.2f us after the clock returned",
                              port, index, frames[0].fields.psn,
                              ($realtime - limit + 30000.0) / 1000.0));
`else
    error("reset", "first_receive: this build has no receive reset probe");
`endif
  endtask

  // --------------------------------------------------------------------------
  // PLL A: transmitter, SRAM channels and the READ frame in progress
  // --------------------------------------------------------------------------
  // tx_rst ends on the third transmit edge after PLL A locks. The MAC
  // releases its read side on the third transmit edge after that and its
  // write side on the third core edge.
  task automatic watch_transmit(int port, logic [31:0] sender_ip);
`ifdef TB_RESET_PROBES
    int          tx_edges;
    int          read_edges;
    int          write_edges;
    int          pin_edges;
    longint      received;
    realtime     lock_time;
    realtime     release_time;
    realtime     pins_time;
    wire_frame   frame;
    frame_fields fields;
    string       problem;

    do
      @(negedge probe_core_clk);
    while (!probe_tx_reset);
    @(posedge probe_pll_a_lock);
    lock_time = $realtime;
    tx_edges = 0;
    do begin
      @(posedge probe_tx_clk);
      #0.1;
      tx_edges++;
    end while (probe_tx_reset && tx_edges < 16);
    release_time = $realtime;
    if (tx_edges != 3)
      error("reset", $sformatf("tx_rst ended %0d transmit edges after PLL A lock, not 3", tx_edges));

    received = (port == 0) ? phy0.frames_received : phy1.frames_received;
    fork
      begin
        read_edges = 0;
        do begin
          @(posedge probe_tx_clk);
          #0.1;
          read_edges++;
        end while (probe_tx_read_reset[port] && read_edges < 16);
      end
      begin
        write_edges = 0;
        do begin
          @(posedge probe_core_clk);
          #0.1;
          write_edges++;
        end while (probe_tx_write_reset[port] && write_edges < 16);
      end
    join
    if (read_edges != 3 || write_edges != 3)
      error("reset", $sformatf("port %0d MAC transmit reset ended %0d transmit and %0d core edges after tx_rst, not 3 and 3",
                               port, read_edges, write_edges));

    // The ARP reply waits at the egress, so the MAC takes it in the first
    // cycle it is ready
    do
      @(negedge probe_core_clk);
    while (!probe_tx_beat_ready[port] && $realtime - release_time < 2000.0);
    if (!probe_tx_beat_valid[port])
      error("reset", $sformatf("port %0d egress had no frame waiting when the MAC became ready",
                               port));

    // The framer takes the frame in the cycle its length arrives, and
    // TX_CTL rises four transmit edges later (state, enable, output
    // register, ODDR)
    do
      @(negedge probe_tx_clk);
    while (!probe_tx_frame_valid[port] && $realtime - release_time < 5000.0);
    if (!probe_tx_frame_take[port])
      error("reset", $sformatf("port %0d framer did not take the first frame in the cycle it arrived",
                               port));
    pin_edges = 0;
    do begin
      @(posedge probe_tx_clk);
      #0.1;
      pin_edges++;
    end while (!probe_tx_enable[port] && pin_edges < 16);
    pins_time = $realtime;
    if (pin_edges != 4)
      error("reset", $sformatf("port %0d TX_CTL rose %0d transmit edges after the framer took the frame, not 4",
                               port, pin_edges));

    // First frame at the pins
    while (((port == 0) ? phy0.frames_received : phy1.frames_received) == received
           && $realtime - pins_time < 20000.0)
      #100;
    frame = (port == 0) ? phy0.last_received : phy1.last_received;
    if (frame == null || ((port == 0) ? phy0.frames_received : phy1.frames_received) == received) begin
      error("reset", $sformatf("port %0d sent no frame after the transmit reset", port));
      return;
    end
    fields = new;
    problem = frame.preamble_good ? decode_frame(frame.bytes, fields) : "preamble";
    if (!frame.fcs_good || frame.tx_error || problem != "" || fields.type_of_frame != FRAME_ARP
        || fields.arp_operation != 16'd2 || fields.arp_target_ip != sender_ip
        || fields.arp_sender_ip != port_ip(port) || fields.arp_sender_mac != port_mac(port))
      error("reset", $sformatf("port %0d first frame after the transmit reset is not the ARP reply to %h: FCS %0d, TX_ER %0d, %s",
                               port, sender_ip, frame.fcs_good, frame.tx_error,
                               problem != "" ? problem : fields.describe()));
    else
      note("reset", $sformatf("port %0d ARP reply on the pins %0.3f us after PLL A lock, %0.3f us after tx_rst ended, TX_CTL %0d edges after the take",
                              port, (frame.start_time - lock_time) / 1000.0,
                              (frame.start_time - release_time) / 1000.0, pin_edges));
`endif
  endtask

  // No SRAM write at the pins from the third SRAM cycle of the domain reset
  // to its end. The controller takes the reset from its own copy a cycle
  // late, and the ODDR cell adds one more, so a command issued in the first
  // cycle may still reach the pins.
  task automatic watch_sram();
`ifdef TB_RESET_PROBES
    longint  writes_before[2];
    realtime released;
    do
      @(negedge probe_core_clk);
    while (!probe_sram_reset);
    repeat (3) @(posedge probe_sram_clk);
    #0.1;
    for (int channel = 0; channel < 2; channel++)
      writes_before[channel] = sram_count(channel, 1);
    @(negedge probe_sram_reset);
    released = $realtime;
    @(posedge probe_sram_clk);
    #0.1;
    for (int channel = 0; channel < 2; channel++)
      if (sram_count(channel, 1) != writes_before[channel])
        error("reset", $sformatf("channel %0d: %0d SRAM writes at the pins while the SRAM domain was in reset",
                                 channel, sram_count(channel, 1) - writes_before[channel]));
    note("reset", $sformatf("SRAM domain reset ended at %0.3f us, no SRAM write at the pins during it",
                            released / 1000.0));
`endif
  endtask

  // PLL A is lost while lane read_port's egress is in the payload of a READ
  // frame and a frame is on that port's wire. The other port is quiet, and
  // an ARP request reaches it while the transmitter is in reset.
  task automatic pll_a_first(int read_port, int arp_port, real duration_us);
`ifdef TB_RESET_PROBES
    realtime     start;
    logic [31:0] sender_ip;
    int          abandons_before;
    longint      spoiled_before;
    longint      read_before[2];
    realtime     recovered;

    reset_watch = 1;
    pause_port(arp_port, 1);
    start = $realtime;
    while ((reference[arp_port].outstanding() > 0 || queued(arp_port) > 0)
           && $realtime - start < 300000.0)
      #1000;
    if (reference[arp_port].outstanding() > 0)
      error("reset", $sformatf("port %0d not quiet before the PLL A loss", arp_port));
    #20000;

    start = $realtime;
    while (!(probe_read_payload[read_port] && probe_tx_enable[read_port])
           && $realtime - start < 500000.0)
      @(negedge probe_core_clk);
    if (!probe_read_payload[read_port]) begin
      error("reset", $sformatf("lane %0d egress never in a READ payload with a frame on the wire",
                               read_port));
      return;
    end
    note("reset", $sformatf("PLL A lost with lane %0d egress in a READ payload", read_port));

    abandons_before = abandons[read_port];
    spoiled_before  = (read_port == 0) ? phy0.frames_spoiled : phy1.frames_spoiled;
    for (int lane = 0; lane < 2; lane++)
      read_before[lane] = reference[lane].read_bytes_checked;
    sender_ip = 32'h0A00_00C8 + (arp_port << 8);
    fork
      watch_transmit(arp_port, sender_ip);
      watch_sram();
      begin
        #(EVENT_WINDOW_NS + 500.0);
        enqueue(arp_port, requesters[arp_port].arp_request(port_ip(arp_port), sender_ip));
      end
    join_none
    pll_loss(0, duration_us);
    recovered = $realtime;

    // The frame on the wire is cut, and the frame being built is abandoned
    if (((read_port == 0) ? phy0.frames_spoiled : phy1.frames_spoiled) == spoiled_before)
      error("reset", $sformatf("port %0d: no frame cut on the wire by the PLL A loss", read_port));
    if (abandons[read_port] == abandons_before)
      error("reset", $sformatf("lane %0d egress did not abandon the READ frame it was building",
                               read_port));
    else
      note("reset", $sformatf("lane %0d egress abandoned its READ frame at the lane clear, %0d frames with a wrong ICRC on the pins so far",
                              read_port, reference[read_port].abandoned_seen));

    // Later READ responses of both lanes must be checked
    start = $realtime;
    while ((reference[0].read_bytes_checked == read_before[0]
            || reference[1].read_bytes_checked == read_before[1]) && $realtime - start < 400000.0)
      #2000;
    for (int lane = 0; lane < 2; lane++)
      if (reference[lane].read_bytes_checked == read_before[lane])
        error("reset", $sformatf("lane %0d returned no READ data after the PLL A loss", lane));
      else
        note("reset", $sformatf("lane %0d: %0d READ bytes checked after the PLL A loss", lane,
                                reference[lane].read_bytes_checked - read_before[lane]));
`else
    error("reset", "pll_a_first: this build has no reset probes");
`endif
  endtask

  // --------------------------------------------------------------------------
  // Lane reset
  // --------------------------------------------------------------------------
  // The sequencer must take a command in the first core cycle after the
  // lane stop falls, and the first WRITE sent once the QPs are provisioned
  // must execute.
  task automatic lane_first(int port, int index);
`ifdef TB_RESET_PROBES
    requester_qp qp;
    wire_frame   frames[$];
    realtime     running;
    bit          ready;
    int          dispatches;

    qp = find_qp(port, index);
    if (qp == null)
      return;
    reset_watch = 1;
    fork
      begin
        do
          @(negedge probe_core_clk);
        while (!probe_lane_stop[port]);
        do
          core_edge();
        while (probe_lane_stop[port]);
        running = $realtime;
        @(negedge probe_core_clk);
        ready = probe_command_ready[port] && !probe_sequencer_stop[port];
        if (!ready)
          error("reset", $sformatf("lane %0d sequencer not ready to execute in the first core cycle after the lane stop (ready %0d, stop %0d)",
                                   port, probe_command_ready[port], probe_sequencer_stop[port]));
        else
          note("reset", $sformatf("lane %0d sequencer ready in the first core cycle after the lane stop, %0.3f us",
                                  port, running / 1000.0));
      end
    join_none
    lane_reset(port);

    requesters[port].write_message(qp, requesters[port].regions[0], 32'h9000, 8, 1, frames);
    enqueue(port, frames[0]);
    dispatches = 0;
    running = $realtime;
    while (dispatches == 0 && $realtime - running < 50000.0) begin
      @(negedge probe_core_clk);
      if (probe_write_dispatch[port])
        dispatches++;
    end
    if (dispatches == 0)
      error("reset", $sformatf("lane %0d: first WRITE after the lane reset not dispatched", port));
    else
      note("reset", $sformatf("lane %0d: first WRITE after the lane reset dispatched %0.3f us after it was queued",
                              port, ($realtime - running) / 1000.0));
`else
    error("reset", "lane_first: this build has no reset probes");
`endif
  endtask

  // --------------------------------------------------------------------------
  // Power fail with an atomic backlog
  // --------------------------------------------------------------------------
  // The pin falls once the lane has the given number of atomics dispatched
  // and not yet in SRAM. The backlog is reported at the pin and at the latch,
  // and the drain is measured from the pin to the last SRAM write at the
  // pins of either channel.
  localparam real DRAIN_SPECIFIED_NS = 14910.0;
  localparam real DRAIN_REQUIRED_NS  = 20000.0;

  task automatic power_fail_backlog(int lane, int atomics, real drain_us, real limit_us);
`ifdef TB_RESET_PROBES
    int      writes_now;
    int      atomics_now;
    realtime start;
    realtime fall;
    realtime last_write;

    start = $realtime;
    do begin
      @(negedge probe_core_clk);
      ordering.count_outstanding(lane, writes_now, atomics_now);
    end while (atomics_now < atomics && $realtime - start < limit_us * 1000.0);
    if (atomics_now < atomics) begin
      error("drain", $sformatf("lane %0d never had %0d atomics outstanding in %0.0f us", lane,
                               atomics, limit_us));
      return;
    end
    note("drain", $sformatf("lane %0d at the pin: %0d writes and %0d atomics outstanding", lane,
                            writes_now, atomics_now));

    fork
      begin
        int writes_held[2];
        int atomics_held[2];
        @(posedge probe_latch);
        for (int which = 0; which < 2; which++)
          ordering.count_outstanding(which, writes_held[which], atomics_held[which]);
        note("drain", $sformatf("at the latch, %0.3f us after the pin: lane 0 %0d writes and %0d atomics, lane 1 %0d writes and %0d atomics outstanding",
                                ($realtime - supervisor.fail_time) / 1000.0, writes_held[0],
                                atomics_held[0], writes_held[1], atomics_held[1]));
      end
      begin
        #1;
        fall = supervisor.fail_time;
        #(DRAIN_REQUIRED_NS + 5000.0);
        last_write = fall;
        if (sram0.writes.size() >= sram0.write_record_limit
            || sram1.writes.size() >= sram1.write_record_limit)
          error("drain", "SRAM write record full, the drain cannot be measured");
        if (sram0.writes.size() > 0 && sram0.writes[$].time_ns > last_write)
          last_write = sram0.writes[$].time_ns;
        if (sram1.writes.size() > 0 && sram1.writes[$].time_ns > last_write)
          last_write = sram1.writes[$].time_ns;
        if (last_write - fall > DRAIN_SPECIFIED_NS)
          error("drain", $sformatf("last SRAM write %0.2f us after the pin, above the specification's %0.2f us",
                                   (last_write - fall) / 1000.0, DRAIN_SPECIFIED_NS / 1000.0));
        else
          note("drain", $sformatf("last SRAM write %0.2f us after the pin, bound %0.2f us, required %0.2f us",
                                  (last_write - fall) / 1000.0, DRAIN_SPECIFIED_NS / 1000.0,
                                  DRAIN_REQUIRED_NS / 1000.0));
      end
    join_none
    power_fail(drain_us);
`else
    error("drain", "power_fail_backlog: this build has no latch probe");
`endif
  endtask

  // --------------------------------------------------------------------------
  // Lane reset during a READ response
  // --------------------------------------------------------------------------
  // Chip select fall to rise of a register write frame
  localparam real SPI_WRITE_NS           = 6500.0;

  // READ RESPONSE MIDDLE of 1,024 bytes on the wire, preamble and FCS included
  localparam real READ_MIDDLE_WIRE_NS    = 8752.0;

  // Three READ frames of 272 words fit in the 1,024-word transmit FIFO of the
  // MAC, and the frame being built is the fourth
  localparam int  READ_FRAMES_AFTER_STOP = 4;

  // Polls STATUS until the reset busy bit of every lane in the mask is low.
  // A handshake that never ends fails here, with STATUS in the message.
  task automatic wait_reset_over(logic [1:0] lanes, realtime requested, real limit_us,
                                 string what, output logic [31:0] status);
    forever begin
      bus_read(REG_STATUS, status);
      if ((status[STATUS_RESET_BUSY +: 2] & lanes) == 2'b00) begin
        note("reset", $sformatf("%s: reset busy low %0.1f us after the LANE_RESET write, STATUS %08h",
                                what, ($realtime - requested) / 1000.0, status));
        return;
      end
      if ($realtime - requested > limit_us * 1000.0) begin
        error("reset", $sformatf("%s: the lane reset never finished, STATUS %08h still shows reset busy %0.1f us after the LANE_RESET write, bound %0.0f us",
                                 what, status, ($realtime - requested) / 1000.0, limit_us));
        return;
      end
      #1000;
    end
  endtask

  // The lanes of a reset that did not finish stay paused with their
  // outcomes open, and later checks on them report that they did not run.
  task automatic end_lane_reset(logic [1:0] lanes, logic [31:0] status);
    for (int lane = 0; lane < 2; lane++) begin
      if (!lanes[lane])
        continue;
      arp_streaming[lane] = 0;
      if (status[STATUS_RESET_BUSY + lane]) begin
        lane_hung[lane] = 1;
        continue;
      end
      reference[lane].hold_open = 0;
      reference[lane].lane_reset_done();
      reprovision(lane);
      pause_port(lane, 0);
    end
  endtask

  task automatic issue_lane_reset(int port, output realtime requested);
    pause_port(port, 1);
    reference[port].hold_open = 1;
    reference[port].cut_allowed = reference[port].cut_seen + 1;
    bus_write(REG_LANE_RESET, 32'(1 << port));
    requested = spi.frame_end;
    reference[port].lane_reset_requested();
  endtask

  // Where the LANE_RESET write ended against the READ packets on the wire,
  // and how many packets started after it
  function automatic string reset_landing(int port, logic [23:0] qpn, logic [23:0] first_psn,
                                          int packets, realtime requested, output int later,
                                          output realtime first_start);
    sent_frame   frame;
    logic [23:0] packet;
    int          ended   = 0;
    int          during  = 0;
    later       = 0;
    first_start = -1.0;
    foreach (sent_frames[port][i]) begin
      frame  = sent_frames[port][i];
      packet = frame.psn - first_psn;
      if (frame.kind != SENT_READ || frame.qpn != qpn || packet >= 24'(packets))
        continue;
      if (packet == 0)
        first_start = frame.start_time;
      if (frame.end_time <= requested)
        ended = packet + 1;
      else if (frame.start_time <= requested)
        during = packet + 1;
      else
        later++;
    end
    if (during > 0)
      return $sformatf("during packet %0d", during);
    if (ended == 0)
      return "before the first packet";
    if (later == 0)
      return $sformatf("after packet %0d, the last sent", ended);
    return $sformatf("between packets %0d and %0d", ended, ended + 1);
  endfunction

  // LANE_RESET aimed at a point of a READ response on an otherwise quiet
  // port. The write lasts 6.5 us, so it starts that long before its aim.
  task automatic read_reset(int port, int index, longint offset, int length, string at,
                            real busy_us);
    requester_qp qp;
    wire_frame   request;
    logic [23:0] first_psn;
    logic [31:0] status;
    realtime     requested;
    realtime     started;
    realtime     first_start;
    longint      starts;
    string       aimed;
    string       landed;
    int          packets;
    int          wanted;
    int          later;

    if (lane_hung[port]) begin
      error("reset", $sformatf("lane %0d: lane reset %s not run, because an earlier lane reset never finished",
                               port, at));
      return;
    end
    qp = find_qp(port, index);
    if (qp == null)
      return;
    packets = (length + 1023) / 1024;
    case (at)
      "before":  begin aimed = "before the first packet"; wanted = 0;       end
      "first":   begin aimed = "during packet 1";         wanted = 1;       end
      "between": begin aimed = "between packets 2 and 3"; wanted = 2;       end
      "last":    begin aimed = $sformatf("during packet %0d", packets); wanted = packets; end
      "arrival": begin aimed = "";                        wanted = 0;       end
      default: begin
        error("scenario", $sformatf("%s: at=%s, not before, arrival, first, between or last",
                                    command_where, at));
        return;
      end
    endcase
    if (packets < 3) begin
      error("scenario", $sformatf("%s: a READ of %0d bytes has fewer than three packets",
                                  command_where, length));
      return;
    end

    // The aim counts frame starts, so the port must be quiet
    started = $realtime;
    while ((queued(port) > 0 || reference[port].outstanding() > 0) && $realtime - started < 300000.0)
      #1000;
    if (reference[port].outstanding() > 0) begin
      error("reset", $sformatf("lane %0d: %0d responses still due after 300 us, so the READ cannot be aimed",
                               port, reference[port].outstanding()));
      return;
    end
    #5000;

    request   = requesters[port].read_request(qp, requesters[port].regions[0], offset, length);
    first_psn = request.fields.psn;
    starts    = frames_started[port];

    // The write ends 2 us after the request has arrived, once the READ is
    // dispatched and before its first packet can be fetched and built
    if (at == "before") begin
      fork
        begin
          automatic int        send_port = port;
          automatic wire_frame send      = request;
          automatic real       lead      = SPI_WRITE_NS - 2000.0 - (send.bytes.size() + 12) * 8.0;
          #(lead);
          enqueue(send_port, send);
        end
      join_none
    end else if (at == "arrival") begin
      enqueue(port, request);
      started = $realtime;
      while (!request.finished && $realtime - started < 200000.0)
        #8;
    end else begin
      enqueue(port, request);
      started = $realtime;
      while (frames_started[port] < starts + wanted && $realtime - started < 200000.0)
        #8;
      if (frames_started[port] < starts + wanted) begin
        error("reset", $sformatf("lane %0d: READ packet %0d never started on the wire", port, wanted));
        return;
      end
      if (at == "between")
        #(READ_MIDDLE_WIRE_NS + 48.0 - SPI_WRITE_NS);
    end
    issue_lane_reset(port, requested);
    note("reset", $sformatf("lane %0d: LANE_RESET written at %0.3f us, %s, READ of QP %0d PSN %06h",
                            port, requested / 1000.0,
                            pick(aimed != "", {"aimed ", aimed}, "started as the READ arrived"),
                            index, first_psn));

    start_arp_stream(port);
    close_window(port);
    wait_reset_over(2'(1 << port), requested, busy_us, $sformatf("lane %0d", port), status);
    end_lane_reset(2'(1 << port), status);

    // Frames already in the MAC or being built have left by now
    if ($realtime < requested + (READ_FRAMES_AFTER_STOP + 2) * READ_PACKET_NS)
      #(requested + (READ_FRAMES_AFTER_STOP + 2) * READ_PACKET_NS - $realtime);
    landed = reset_landing(port, qp.own_qpn, first_psn, packets, requested, later, first_start);
    if (aimed != "" && landed != aimed)
      error("reset", $sformatf("lane %0d: LANE_RESET aimed %s landed %s, so the aimed point was not tested",
                               port, aimed, landed));
    if (later > READ_FRAMES_AFTER_STOP)
      error("reset", $sformatf("lane %0d: %0d packets of the READ started after the LANE_RESET write, more than the %0d that the MAC FIFO and the builder can hold",
                               port, later, READ_FRAMES_AFTER_STOP));
    if (first_start < 0.0)
      note("reset", $sformatf("lane %0d: READ arrived at %0.3f us, LANE_RESET landed %s of %0d, no packet sent",
                              port, request.end_time / 1000.0, landed, packets));
    else
      note("reset", $sformatf("lane %0d: READ arrived at %0.3f us, first packet at %0.3f us, LANE_RESET landed %s of %0d, %0d packets started after it",
                              port, request.end_time / 1000.0, first_start / 1000.0, landed,
                              packets, later));
  endtask

  // A WRITE with AckReq, a persistence FLUSH of it and a READ of the same
  // bytes, all answered, as by a lane that serves again. A response is
  // predicted only once its request has reached the reference model, so
  // the wait covers the requests on the wire as well.
  task automatic serve(int port, int index, longint offset, real limit_us);
    requester_qp qp;
    wire_frame   frames[$];
    realtime     started;
    int          waiting;

    if (lane_hung[port]) begin
      error("reset", $sformatf("lane %0d: serve check not run, because the lane reset never finished",
                               port));
      return;
    end
    qp = find_qp(port, index);
    if (qp == null)
      return;
    requesters[port].write_message(qp, requesters[port].regions[0], offset, 1500, 1, frames);
    frames.push_back(requesters[port].flush(qp, requesters[port].regions[0], offset, 1500, 2, 0));
    frames.push_back(requesters[port].read_request(qp, requesters[port].regions[0], offset, 1500));
    foreach (frames[i])
      enqueue(port, frames[i]);

    started = $realtime;
    do begin
      #1000;
      waiting = 0;
      foreach (frames[i])
        waiting += !frames[i].processed;
    end while ((waiting > 0 || reference[port].outstanding_on(index) > 0)
               && $realtime - started < limit_us * 1000.0);
    if (waiting > 0 || reference[port].outstanding_on(index) > 0)
      error("reset", $sformatf("lane %0d QP %0d: WRITE, FLUSH and READ not all answered %0.0f us after they were queued, %0d requests still on the wire and %0d responses due",
                               port, index, limit_us, waiting,
                               reference[port].outstanding_on(index)));
    else
      note("reset", $sformatf("lane %0d QP %0d serves: WRITE, FLUSH and READ answered %0.1f us after they were queued",
                              port, index, ($realtime - started) / 1000.0));
  endtask

  // --------------------------------------------------------------------------
  // Power fail during READ responses
  // --------------------------------------------------------------------------
  // A register read frame, chip select fall to the end of the transfer
  localparam real STATUS_READ_NS = 7400.0;

  task automatic check_power_latch(real low_ns);
    logic [31:0] status;
    bus_read(REG_STATUS, status);
    if (!status[STATUS_POWER_FAIL])
      error("power", $sformatf("power fail of %0.2f us not latched, STATUS %08h", low_ns / 1000.0,
                               status));
    if (mgmt_int_n !== 1'b0)
      error("power", "mgmt_int_n not asserted for the power fail");
  endtask

  // The input falls once both ports have sent READ packets, rises again
  // after low_ns, and the lanes are recovered as in the beadwork-rnic User
  // Guide, section 5, with one LANE_RESET write of both bits.
  task automatic power_fail_reads(real low_ns, real reset_us, real busy_us, int read_packets);
    logic [31:0] status;
    realtime     started;
    realtime     fall;
    realtime     requested;

    if (reset_us * 1000.0 < low_ns) begin
      error("scenario", $sformatf("%s: LANE_RESET at %0.1f us would come while the input is low",
                                  command_where, reset_us));
      return;
    end

    started = $realtime;
    while ((read_packets_sent[0] < read_packets || read_packets_sent[1] < read_packets)
           && $realtime - started < 500000.0)
      #100;
    if (read_packets_sent[0] < read_packets || read_packets_sent[1] < read_packets) begin
      error("power", $sformatf("%0d and %0d READ packets sent on ports 0 and 1, not %0d each",
                               read_packets_sent[0], read_packets_sent[1], read_packets));
      return;
    end

    for (int port = 0; port < 2; port++) begin
      pause_port(port, 1);
      reference[port].power_fail();
    end
    supervisor.fail();
    fall = $realtime;
    note("power", $sformatf("power_fail_n low for %0.2f us with READ responses on both wires",
                            low_ns / 1000.0));
    fork
      close_window(0);
      close_window(1);
    join_none

    // The latch sets within 744 ns of the fall. STATUS is read while the
    // input is low if the read fits, otherwise after the pulse.
    if (low_ns >= 1000.0 + STATUS_READ_NS) begin
      #1000;
      check_power_latch(low_ns);
      #(fall + low_ns - $realtime);
      supervisor.restore();
    end else begin
      #(low_ns);
      supervisor.restore();
      if ($realtime < fall + 1000.0)
        #(fall + 1000.0 - $realtime);
      check_power_latch(low_ns);
    end

    if ($realtime < fall + reset_us * 1000.0)
      #(fall + reset_us * 1000.0 - $realtime);
    else if ($realtime > fall + reset_us * 1000.0 + 1.0)
      error("power", $sformatf("LANE_RESET written %0.2f us after the fall, later than the %0.2f us asked for",
                               ($realtime - fall) / 1000.0, reset_us));
    ordering.power_restored();
    for (int port = 0; port < 2; port++) begin
      reference[port].hold_open = 1;
      start_arp_stream(port);
    end
    bus_write(REG_LANE_RESET, 32'h3);
    requested = spi.frame_end;
    for (int port = 0; port < 2; port++)
      reference[port].lane_reset_requested();
    note("power", $sformatf("LANE_RESET of both lanes written from %0.2f to %0.2f us after the fall",
                            (requested - SPI_WRITE_NS - fall) / 1000.0, (requested - fall) / 1000.0));
    fork
      close_window(0);
      close_window(1);
    join
    wait_reset_over(2'b11, requested, busy_us, "lanes 0 and 1 after the power fail", status);
    if (status[STATUS_POWER_FAIL])
      error("power", $sformatf("power-fail latch still set once both lanes were reset with the input high, STATUS %08h",
                               status));
    end_lane_reset(2'b11, status);
    bus_write(REG_INT_STATUS, 32'h1);
  endtask
