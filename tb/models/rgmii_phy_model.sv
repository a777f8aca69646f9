// ============================================================================
// rgmii_phy_model.sv : gigabit PHY on RGMII with a drifting clock
// ============================================================================

module rgmii_phy_model #(
  parameter int PORT = 0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  wire        txc,
  input  wire        tx_ctl,
  input  wire [3:0]  txd,
  input  wire        reset_n,
  output logic       int_n
);

  import report_pkg::*;
  import packet_pkg::*;

  localparam real NOMINAL_HALF_NS = 4.0;
  localparam int  MIN_GAP_BYTES   = 12;
  localparam int  LINK_UP_BYTES   = 1875;    // 15 us idle after the clock starts
  localparam real PIN_SETUP_NS    = 1.0;     // receiver window, TXC delayed by the FPGA
  localparam real PIN_HOLD_NS     = 1.0;
  localparam logic [3:0] IDLE_STATUS = 4'b1101;   // full duplex, 1000 Mb/s, link up

  string name;

  // --------------------------------------------------------------------------
  // Clock offset and drift
  // --------------------------------------------------------------------------
  real offset_ppm   = 0.0;
  real drift_ppm    = 0.0;
  real drift_period = 0.0;     // ns, zero for no drift

  function automatic void set_clock(real offset, real drift, real period_us);
    offset_ppm   = offset;
    drift_ppm    = drift;
    drift_period = period_us * 1000.0;
    note(name, $sformatf("RX clock %0.1f ppm, drift %0.1f ppm over %0.1f us",
                         offset, drift, period_us));
  endfunction

  function automatic real ppm_now();
    if (drift_period <= 0.0)
      return offset_ppm;
    return offset_ppm + drift_ppm * $sin(2.0 * 3.14159265358979 * $realtime / drift_period);
  endfunction

  function automatic real plusarg_real(string key, real fallback);
    string text;
    if ($value$plusargs({key, "=%s"}, text))
      return text.atoreal();
    return fallback;
  endfunction

  initial begin
    name = $sformatf("phy%0d", PORT);
    offset_ppm   = plusarg_real($sformatf("phy%0d_ppm", PORT), 0.0);
    drift_ppm    = plusarg_real($sformatf("phy%0d_drift_ppm", PORT), 0.0);
    drift_period = plusarg_real($sformatf("phy%0d_drift_us", PORT), 0.0) * 1000.0;
  end

  // --------------------------------------------------------------------------
  // Receive direction, PHY to FPGA
  // --------------------------------------------------------------------------
  mailbox #(wire_frame) to_fpga   = new();
  mailbox #(wire_frame) sent      = new();

  bit        link_down       = 0;
  realtime   link_down_until = 0;
  wire_frame retry_frame;
  longint    frames_sent     = 0;
  longint    busy_byte_times = 0;
  longint    all_byte_times  = 0;

  // Stops RXC for a while. A frame on the wire at that moment is cut short
  // and sent again whole once the clock is back, as the requester would. A
  // PHY reset stops the clock the same way.
  task automatic cable_pull(real duration_us);
    link_down       = 1;
    link_down_until = $realtime + duration_us * 1000.0;
    note(name, $sformatf("cable pulled for %0.1f us", duration_us));
    #(duration_us * 1000.0);
    link_down = 0;
    note(name, "cable back");
  endtask

  function automatic int queued();
    return to_fpga.num() + (retry_frame != null ? 1 : 0);
  endfunction

  // A frame sent with its first byte at a given rising RXC edge, ahead of
  // the link-up wait and of every queued frame. The edge is counted in
  // rises, and a frame whose edge has passed is sent at once and reported.
  longint    rises           = 0;
  wire_frame timed_frame;
  longint    timed_rise      = -1;
  int        timed_preamble  = 7;
  longint    timed_sent_rise = -1;

  task automatic send_timed(wire_frame frame, longint rise, int preamble);
    timed_frame     = frame;
    timed_rise      = rise;
    timed_preamble  = preamble;
    timed_sent_rise = -1;
  endtask

  initial begin
    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = IDLE_STATUS;
    int_n  = 1'b1;
  end

  // One byte time. Data changes a quarter period ahead of each RXC edge, so
  // it is centred on the edge as with the PHY's internal RX delay.
  realtime edge_due = 0;

  task automatic byte_time(logic [7:0] value, logic valid, logic fault);
    real half;
    half = NOMINAL_HALF_NS * (1.0 + ppm_now() * 1.0e-6);

    rxd    = value[3:0];
    rx_ctl = valid;
    edge_due += half / 2.0;
    #(edge_due - $realtime);
    rxc = 1'b1;
    rises++;

    edge_due += half / 2.0;
    #(edge_due - $realtime);
    rxd    = value[7:4];
    rx_ctl = valid ^ fault;

    edge_due += half / 2.0;
    #(edge_due - $realtime);
    rxc = 1'b0;

    edge_due += half / 2.0;
    #(edge_due - $realtime);

    all_byte_times++;
    if (valid)
      busy_byte_times++;
  endtask

  function automatic bit clock_running();
    return reset_n && !link_down;
  endfunction

  task automatic wait_for_clock();
    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = 4'b0000;
    while (!clock_running())
      #10;
    edge_due = $realtime;
  endtask

  initial begin
    wire_frame   frame;
    byte_queue_t line;
    logic [31:0] fcs;
    int          gap;
    int          error_at;
    bit          was_cut;
    int          preamble;

    gap = MIN_GAP_BYTES;
    #1;
    forever begin
      // The link comes up idle after the clock starts. The receiver waits
      // 11.4 us for a steady clock, so a frame any earlier would be lost.
      if (!clock_running()) begin
        wait_for_clock();
        gap = MIN_GAP_BYTES - LINK_UP_BYTES;
      end

      frame    = null;
      preamble = 7;
      if (timed_frame != null && rises + 1 >= timed_rise) begin
        frame           = timed_frame;
        preamble        = timed_preamble;
        timed_frame     = null;
        timed_sent_rise = rises + 1;
        if (timed_sent_rise != timed_rise)
          error(name, $sformatf("timed frame due at RXC rise %0d sent at rise %0d", timed_rise,
                                timed_sent_rise));
      end else if (gap >= MIN_GAP_BYTES) begin
        if (retry_frame != null) begin
          frame = retry_frame;
          retry_frame = null;
        end else if (to_fpga.try_get(frame) == 0) begin
          frame = null;
        end
      end

      if (frame == null) begin
        byte_time({IDLE_STATUS, IDLE_STATUS}, 1'b0, 1'b0);
        if (gap < 1000000)
          gap++;
        continue;
      end

      // preamble, SFD, frame and FCS
      line.delete();
      repeat (preamble) line.push_back(8'h55);
      line.push_back(8'hD5);
      foreach (frame.bytes[i])
        line.push_back(frame.bytes[i]);
      fcs = crc32(frame.bytes, 0, frame.bytes.size());
      if (frame.inject_fcs_error)
        fcs ^= 32'h8000_0001;
      put_le32(line, fcs);
      error_at = frame.inject_rx_error ? 8 + frame.bytes.size() / 2 : -1;

      frame.port       = PORT;
      frame.start_time = $realtime;
      was_cut          = 0;
      foreach (line[i]) begin
        if (!clock_running()) begin
          was_cut = 1;
          break;
        end
        byte_time(line[i], 1'b1, i == error_at);
      end
      frame.end_time = $realtime;
      gap = 0;

      if (was_cut) begin
        frame.cut   = 1;
        retry_frame = frame;
        note(name, $sformatf("frame %0d cut by the clock stop, sent again later", frame.id));
        continue;
      end

      frames_sent++;
      frame.cut       = 0;
      frame.delivered = !frame.inject_fcs_error && !frame.inject_rx_error;
      frame.finished  = 1;
      sent.put(frame);
    end
  end

  // --------------------------------------------------------------------------
  // Transmit direction, FPGA to PHY
  // --------------------------------------------------------------------------
  mailbox #(wire_frame) from_fpga = new();

  byte_queue_t receiving;
  bit          in_frame      = 0;
  realtime     frame_started;
  int          idle_bytes    = MIN_GAP_BYTES;
  bit          frame_error   = 0;
  logic [3:0]  low_nibble;
  logic        low_valid;
  realtime     low_time;
  longint      frames_received = 0;
  longint      frames_spoiled  = 0;     // bad preamble, FCS or TX_ER
  wire_frame   last_received;
  int          pin_errors      = 0;

  always @(posedge txc) begin
    low_nibble = txd;
    low_valid  = tx_ctl;
    low_time   = $realtime;
    if (!tx_ctl && in_frame) begin
      wire_frame frame;
      frame = new;
      in_frame = 0;
      frame.port          = PORT;
      frame.start_time    = frame_started;
      frame.end_time      = $realtime;
      frame.gap_bytes     = idle_bytes;
      frame.tx_error      = frame_error;
      frame.preamble_good = receiving.size() >= 12;
      for (int i = 0; i < 7 && frame.preamble_good; i++)
        if (receiving[i] != 8'h55)
          frame.preamble_good = 0;
      if (frame.preamble_good && receiving[7] != 8'hD5)
        frame.preamble_good = 0;
      if (frame.preamble_good) begin
        for (int i = 8; i < receiving.size() - 4; i++)
          frame.bytes.push_back(receiving[i]);
        frame.fcs_good = crc32(receiving, 8, receiving.size() - 12)
                         == get_le32(receiving, receiving.size() - 4);
      end
      frames_received++;
      if (!frame.preamble_good || !frame.fcs_good || frame.tx_error)
        frames_spoiled++;
      last_received = frame;
      idle_bytes = 0;
      from_fpga.put(frame);
    end
  end

  always @(negedge txc) begin
    logic fault;
    fault = low_valid ^ tx_ctl;
    if (low_valid) begin
      if (!in_frame) begin
        in_frame      = 1;
        frame_started = low_time;
        frame_error   = 0;
        receiving.delete();
      end
      receiving.push_back({txd, low_nibble});
      if (fault)
        frame_error = 1;
    end else if (!in_frame && idle_bytes < 1000000) begin
      idle_bytes++;
    end
  end

  // The FPGA delays TXC by a quarter period, so TXD and TX_CTL must be
  // settled a nanosecond either side of every TXC edge.
  realtime last_txc_edge    = -100.0;
  realtime last_data_change = -100.0;
  realtime last_rising_edge = -100.0;

  always @(txd or tx_ctl) begin
    if ($realtime > 0.0 && $realtime - last_txc_edge < PIN_HOLD_NS && pin_errors < 20) begin
      pin_errors++;
      error(name, $sformatf("TXD changed %0.3f ns after a TXC edge", $realtime - last_txc_edge));
    end
    last_data_change = $realtime;
  end

  always @(txc) begin
    if ($realtime > 0.0 && $realtime - last_data_change < PIN_SETUP_NS && pin_errors < 20) begin
      pin_errors++;
      error(name, $sformatf("TXC edge %0.3f ns after a TXD change", $realtime - last_data_change));
    end
    last_txc_edge = $realtime;
  end

  always @(posedge txc) begin
    real period;
    period = $realtime - last_rising_edge;
    if (last_rising_edge >= 0.0 && period < 16.0 && (period < 7.95 || period > 8.05)
        && pin_errors < 20) begin
      pin_errors++;
      error(name, $sformatf("TXC period %0.3f ns", period));
    end
    last_rising_edge = $realtime;
  end

endmodule
