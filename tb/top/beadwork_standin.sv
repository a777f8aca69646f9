// ============================================================================
// beadwork_standin.sv : behavioural responder for the testbench self-test
// ============================================================================

module beadwork_standin (
  input  wire        clk_ref_25,
  input  wire        rgmii0_rxc,
  input  wire        rgmii0_rx_ctl,
  input  wire [3:0]  rgmii0_rxd,
  output logic       rgmii0_txc,
  output logic       rgmii0_tx_ctl,
  output logic [3:0] rgmii0_txd,
  input  wire        rgmii1_rxc,
  input  wire        rgmii1_rx_ctl,
  input  wire [3:0]  rgmii1_rxd,
  output logic       rgmii1_txc,
  output logic       rgmii1_tx_ctl,
  output logic [3:0] rgmii1_txd,
  output logic       phy0_reset_n,
  input  wire        phy0_int_n,
  output logic       phy1_reset_n,
  input  wire        phy1_int_n,
  output logic       mdc,
  inout  wire        mdio,
  inout  wire [35:0] sram0_dq,
  output logic [20:0] sram0_a,
  output logic [3:0] sram0_bw_n,
  output logic       sram0_ce_n,
  output logic       sram0_we_n,
  output logic       sram0_oe_n,
  output logic       sram0_adv,
  output logic       sram0_clk,
  output logic       sram0_cen_n,
  output logic       sram0_zz,
  inout  wire [35:0] sram1_dq,
  output logic [20:0] sram1_a,
  output logic [3:0] sram1_bw_n,
  output logic       sram1_ce_n,
  output logic       sram1_we_n,
  output logic       sram1_oe_n,
  output logic       sram1_adv,
  output logic       sram1_clk,
  output logic       sram1_cen_n,
  output logic       sram1_zz,
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  wire        flash_miso,
  output logic       flash_wp_n,
  input  wire        mgmt_sck,
  input  wire        mgmt_cs_n,
  input  wire        mgmt_mosi,
  output logic       mgmt_miso,
  output logic       mgmt_int_n,
  input  wire        power_fail_n,
  input  wire        board_reset_n,
  output logic [1:0] led
);

  import report_pkg::*;
  import packet_pkg::*;
  import reference_model_pkg::*;

  string fault = "";

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic core_clk    = 1'b0;
  logic channel_clk = 1'b0;
  logic tx_clk      = 1'b0;
  logic txc_shifted = 1'b0;

  always #5.5556 core_clk    = ~core_clk;
  always #3.3333 channel_clk = ~channel_clk;
  always #4.0    tx_clk      = ~tx_clk;
  always @(tx_clk)
    if (fault == "txc_unshifted")
      txc_shifted = tx_clk;
    else
      txc_shifted <= #2.0 tx_clk;

  assign rgmii0_txc = txc_shifted;
  assign rgmii1_txc = txc_shifted;
  assign sram0_clk  = channel_clk;
  assign sram1_clk  = channel_clk;

  // --------------------------------------------------------------------------
  // Management registers
  // --------------------------------------------------------------------------
  // Decisions come from the reference model, so a run against the stand-in
  // checks the bench, the models and the pin timing, not the transport rules.
  reference_lane brain[2];
  logic [31:0]   int_status;
  logic [31:0]   int_enable;
  logic [1:0]    leds;
  logic [1:0]    phy_reset;
  logic          power_latched;
  logic [1:0]    lane_busy;
  realtime       rx0_edge_time = -1.0e9;
  realtime       rx1_edge_time = -1.0e9;
  logic [23:0]   next_seq[2];
  logic [23:0]   visible_seq[2];
  logic [23:0]   retired_seq[2];
  logic [23:0]   retired_gray[2];
  logic          resetting;
  logic [23:0]   flush_target[2][longint];
  int            flush_placement[2][longint];
  logic [31:0]   flush_counts[2][2];      // answered FLUSHes, all in the first word

  assign resetting    = !board_reset_n;
  assign phy0_reset_n = !phy_reset[0];
  assign phy1_reset_n = !phy_reset[1];
  assign mgmt_int_n   = !(|(int_status & int_enable));
  assign led          = leds;
  assign mdc          = 1'b0;
  assign flash_cs_n   = 1'b1;
  assign flash_mosi   = 1'b0;
  assign flash_wp_n   = 1'b1;

  always @(posedge channel_clk) begin
    retired_gray[0] <= retired_seq[0] ^ (retired_seq[0] >> 1);
    retired_gray[1] <= retired_seq[1] ^ (retired_seq[1] >> 1);
  end

  function automatic void clear_state();
    brain[0]      = new(0);
    brain[1]      = new(1);
    brain[0].name = "standin0";
    brain[1].name = "standin1";
    int_status    = 0;
    int_enable    = 0;
    leds          = 0;
    phy_reset     = 2'b11;
    power_latched = 0;
    lane_busy     = 0;
    for (int lane = 0; lane < 2; lane++) begin
      next_seq[lane]    = 0;
      visible_seq[lane] = 0;
      retired_seq[lane] = 0;
      flush_target[lane].delete();
      flush_placement[lane].delete();
      flush_counts[lane] = '{0, 0};
    end
  endfunction

  initial begin
    void'($value$plusargs("standin_fault=%s", fault));
    if (fault != "")
      note("standin", $sformatf("planted fault: %s", fault));
    clear_state();
  end

  always @(negedge board_reset_n)
    clear_state();

  always @(posedge rgmii0_rxc) rx0_edge_time = $realtime;
  always @(posedge rgmii1_rxc) rx1_edge_time = $realtime;

  function automatic logic [31:0] register_read(logic [19:0] address);
    int lane;
    if (address < 20'h40000) begin
      case (address)
        20'h000: return 32'h4257_524E;
        20'h004: return 32'h0001_0000;
        20'h008: return {23'd0, lane_busy, $realtime - rx1_edge_time < 1000.0,
                         $realtime - rx0_edge_time < 1000.0, 2'b11, 2'b00, power_latched};
        20'h010: return int_status;
        20'h014: return int_enable;
        20'h018: return {30'd0, leds};
        20'h034: return {30'd0, phy_reset};
        default: ;
      endcase
      // Every FLUSH is counted with a wait of zero
      if (address >= 20'h01000 && address < 20'h01200) begin
        lane = address[8];
        if (address[7:0] == 8'h40 || address[7:0] == 8'h80)
          return flush_counts[lane][address[7]];
      end
      return 32'd0;
    end
    lane = (address >= 20'h80000) ? 1 : 0;
    case (address & 20'h3FFFF)
      20'h10:  return 32'd2048;
      20'h14:  return {8'd0, visible_seq[lane]};
      20'h18:  return {8'd0, retired_seq[lane]};
      20'h1C:  return {8'd0, next_seq[lane]};
      default: return 32'd0;
    endcase
  endfunction

  function automatic void register_write(logic [19:0] address, logic [31:0] data);
    if (address < 20'h40000) begin
      case (address)
        20'h00C: for (int lane = 0; lane < 2; lane++)
                   if (data[lane])
                     lane_busy[lane] = 1;
        20'h010: int_status &= ~data;
        20'h014: int_enable = data;
        20'h018: leds = data[1:0];
        20'h034: phy_reset = data[1:0];
        default: ;
      endcase
    end else if (address < 20'hC0000) begin
      brain[address >= 20'h80000].register_write(32'(address & 20'h3FFFF), data);
    end
  endfunction

  // SPI slave, mode 0, with a dummy byte ahead of read data
  int          spi_bits;
  logic [63:0] spi_shift;
  logic [31:0] spi_read_data;

  always @(negedge mgmt_cs_n) begin
    spi_bits  = 0;
    spi_shift = 0;
  end

  always @(posedge mgmt_sck) begin
    if (!mgmt_cs_n && !resetting) begin
      spi_shift = {spi_shift[62:0], mgmt_mosi};
      spi_bits++;
      if (spi_bits == 32 && spi_shift[31:24] == 8'h03)
        spi_read_data = register_read(spi_shift[19:0]);
      if (spi_bits == 64 && spi_shift[63:56] == 8'h02)
        register_write(spi_shift[51:32], spi_shift[31:0]);
    end
  end

  always @(negedge mgmt_sck or negedge mgmt_cs_n) begin
    if (!mgmt_cs_n && spi_bits >= 40 && spi_bits < 72)
      mgmt_miso = spi_read_data[71 - spi_bits];
  end

  // Lane reset handshake
  for (genvar lane = 0; lane < 2; lane++) begin : lane_reset
    always @(posedge lane_busy[lane]) begin
      #2000;
      foreach (brain[lane].qps[i]) begin
        brain[lane].qps[i].valid = 0;
        brain[lane].qps[i].pending.delete();
        brain[lane].qps[i].write_in_progress = 0;
      end
      power_latched = 0;
      lane_busy[lane] = 0;
    end
  end

  // Power fail, latched after an assumed 0.5 us filter
  always @(negedge power_fail_n) begin
    #500;
    if (!power_fail_n && !resetting) begin
      power_latched = 1;
      int_status[0] = 1;
    end
  end

  // --------------------------------------------------------------------------
  // Receive
  // --------------------------------------------------------------------------
  wire_frame received[2][$];

  for (genvar port = 0; port < 2; port++) begin : receive
    wire        rxc;
    wire        rx_ctl;
    wire [3:0]  rxd;
    logic [3:0] low_nibble;
    logic       low_valid;
    bit         in_frame = 0;
    bit         frame_error;
    byte_queue_t bytes;

    assign rxc    = port ? rgmii1_rxc    : rgmii0_rxc;
    assign rx_ctl = port ? rgmii1_rx_ctl : rgmii0_rx_ctl;
    assign rxd    = port ? rgmii1_rxd    : rgmii0_rxd;

    always @(posedge rxc) begin
      low_nibble = rxd;
      low_valid  = rx_ctl;
      if (!rx_ctl && in_frame) begin
        wire_frame frame;
        in_frame = 0;
        if (!frame_error && bytes.size() >= 8 + 64 && bytes[7] == 8'hD5
            && crc32(bytes, 8, bytes.size() - 12) == get_le32(bytes, bytes.size() - 4)) begin
          frame = new;
          for (int i = 8; i < bytes.size() - 4; i++)
            frame.bytes.push_back(bytes[i]);
          frame.end_time = $realtime;
          received[port].push_back(frame);
        end
      end
    end

    always @(negedge rxc) begin
      if (low_valid) begin
        if (!in_frame) begin
          in_frame    = 1;
          frame_error = 0;
          bytes.delete();
        end
        bytes.push_back({rxd, low_nibble});
        if (!rx_ctl)
          frame_error = 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Execution and dispatch
  // --------------------------------------------------------------------------
  typedef struct {
    logic [20:0] address;
    logic [31:0] data;
    logic [3:0]  enable;
    logic [23:0] seq;
    bit          last;
  } queued_word_t;

  queued_word_t  dispatched[2][$];
  queued_word_t  write_queue[2][$];

  logic [1:0]       dispatch_valid;
  logic [1:0]       dispatch_atomic;
  logic [1:0][7:0]  dispatch_qp;
  logic [1:0][23:0] dispatch_psn;
  logic [1:0]       append_valid;
  logic [1:0][20:0] append_word_addr;
  logic [1:0][31:0] append_data;
  logic [1:0][3:0]  append_enable;

  initial begin
    dispatch_valid  = '0;
    dispatch_atomic = '0;
    append_valid    = '0;
  end

  // SRAM content as the stand-in wrote it, for READ data
  byte unsigned stored[2][int unsigned];
  byte unsigned earlier[2][int];

  function automatic byte unsigned stored_byte(int lane, int unsigned address);
    return stored[lane].exists(address) ? stored[lane][address]
                                        : initial_sram_byte(lane, address);
  endfunction

  // An atomic waits until every earlier FLUSH of its lane holds
  function automatic bit flushes_hold(int lane, longint atomic_arrival);
    logic [23:0] reached;
    foreach (flush_target[lane][arrival]) begin
      if (arrival >= atomic_arrival)
        continue;
      reached = (flush_placement[lane][arrival] == 2) ? retired_seq[lane] : visible_seq[lane];
      if (!serial_before_or_equal(flush_target[lane][arrival], reached))
        return 0;
    end
    return 1;
  endfunction

  task automatic dispatch_write(int lane, request_outcome outcome);
    int unsigned  first;
    int unsigned  last;
    queued_word_t word;
    int unsigned  address;

    next_seq[lane]++;
    @(negedge core_clk);
    dispatch_valid[lane]  = 1'b1;
    dispatch_atomic[lane] = outcome.kind == OUTCOME_ATOMIC;
    dispatch_qp[lane]     = 8'(outcome.qp);
    dispatch_psn[lane]    = outcome.psn;
    @(negedge core_clk);
    dispatch_valid[lane]  = 1'b0;
    dispatch_atomic[lane] = 1'b0;

    first = outcome.first_byte / 4;
    last  = (outcome.first_byte + outcome.data.size() - 1) / 4;
    for (int unsigned index = first; index <= last; index++) begin
      word.address = 21'(index);
      word.data    = '0;
      word.enable  = '0;
      for (int offset = 0; offset < 4; offset++) begin
        address = index * 4 + offset;
        if (address >= outcome.first_byte && address < outcome.first_byte + outcome.data.size()) begin
          word.data[8*(3-offset) +: 8] = outcome.data[address - outcome.first_byte];
          word.enable[3-offset] = outcome.kind != OUTCOME_ATOMIC || outcome.stores;
        end
      end
      word.seq  = next_seq[lane];
      word.last = (index == last);
      dispatched[lane].push_back(word);
    end
  endtask

  for (genvar lane = 0; lane < 2; lane++) begin : execute
    initial begin
      wire_frame        frame;
      request_outcome   outcome;
      expected_response flush;
      int               reads_before;
      longint           arrival;
      forever begin
        @(posedge core_clk);
        if (received[lane].size() == 0)
          continue;
        frame = received[lane].pop_front();
        if (resetting || lane_busy[lane] || power_latched)
          continue;
        repeat (frame.bytes.size() / 4 + 8) @(posedge core_clk);
        if (resetting || lane_busy[lane] || power_latched)
          continue;
        reads_before = brain[lane].live_reads.size();
        outcome = brain[lane].deliver(frame);
        if (brain[lane].live_reads.size() > reads_before)
          brain[lane].live_reads[$].wait_seq = next_seq[lane];
        if (outcome == null || outcome.kind == OUTCOME_RESPONSE)
          continue;
        if (outcome.kind == OUTCOME_WRITE) begin
          dispatch_write(lane, outcome);
        end else if (outcome.kind == OUTCOME_ATOMIC) begin
          arrival = brain[lane].arrivals;
          while (!flushes_hold(lane, arrival) && fault != "early_atomic"
                 && !(resetting || lane_busy[lane] || power_latched))
            @(posedge core_clk);
          if (!(resetting || lane_busy[lane] || power_latched))
            dispatch_write(lane, outcome);
        end else begin
          flush = null;
          foreach (brain[lane].qps[outcome.qp].pending[i])
            if (brain[lane].qps[outcome.qp].pending[i].kind == EXPECT_FLUSH
                && brain[lane].qps[outcome.qp].pending[i].psn == outcome.psn)
              flush = brain[lane].qps[outcome.qp].pending[i];
          if (flush != null) begin
            flush_target[lane][flush.arrival]    = next_seq[lane];
            flush_placement[lane][flush.arrival] = outcome.placement;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM channels
  // --------------------------------------------------------------------------
  typedef struct {
    bit          write;
    logic [35:0] bus;
    logic [23:0] seq;
    bit          last;
  } data_stage_t;

  int written_words[2] = '{0, 0};

  for (genvar lane = 0; lane < 2; lane++) begin : channel
    logic [35:0] dq_out;
    logic        dq_drive = 1'b0;
    data_stage_t stage[2];
    data_stage_t captured;
    int unsigned retire_tick    = 0;
    int unsigned last_read_tick = 0;
    bit          appended_last;
    logic [23:0] appended_seq;

    if (lane == 0) begin : pins0
      assign sram0_dq = dq_drive ? dq_out : 36'bz;
    end else begin : pins1
      assign sram1_dq = dq_drive ? dq_out : 36'bz;
    end

    function automatic void drive_command(bit write, logic [20:0] address, logic [3:0] enable);
      if (lane == 0) begin
        sram0_ce_n = !write;
        sram0_we_n = !write;
        sram0_a    = address;
        sram0_bw_n = ~enable;
      end else begin
        sram1_ce_n = !write;
        sram1_we_n = !write;
        sram1_a    = address;
        sram1_bw_n = ~enable;
      end
    endfunction

    initial begin
      stage[0] = '{write: 0, bus: '0, seq: '0, last: 0};
      stage[1] = stage[0];
      captured = stage[0];
      drive_command(0, '0, '0);
      if (lane == 0) begin
        sram0_oe_n = 1'b0; sram0_adv = 1'b0; sram0_cen_n = 1'b0; sram0_zz = 1'b0;
      end else begin
        sram1_oe_n = 1'b0; sram1_adv = 1'b0; sram1_cen_n = 1'b0; sram1_zz = 1'b0;
      end
    end

    always @(negedge channel_clk) begin
      queued_word_t word;
      logic [31:0]  value;
      bit           issue;
      bit           parked;

      if (resetting) begin
        dispatched[lane].delete();
        write_queue[lane].delete();
      end

      // the word driven at the last negedge has been taken by the SRAM
      if (captured.write && captured.last)
        retired_seq[lane] = captured.seq;
      captured = stage[1];
      dq_drive = stage[1].write;
      dq_out   = stage[1].bus;
      stage[1] = stage[0];

      // append, with the visible sequence moving a cycle after the probe shows it
      if (append_valid[lane] && appended_last)
        visible_seq[lane] = appended_seq;
      append_valid[lane] = 1'b0;
      if (dispatched[lane].size() > 0) begin
        word = dispatched[lane].pop_front();
        write_queue[lane].push_back(word);
        append_valid[lane]     = 1'b1;
        append_word_addr[lane] = word.address;
        append_data[lane]      = word.data;
        append_enable[lane]    = word.enable;
        appended_last          = word.last;
        appended_seq           = word.seq;
      end

      // retire, one word per 64 cycles under the slow_drain fault
      retire_tick++;
      // A write waits two cycles after the occasional read, whose data would
      // otherwise meet its own on DQ. The dq_contention fault skips the wait.
      issue = write_queue[lane].size() > 0 && (fault != "slow_drain" || retire_tick % 64 == 0)
              && (retire_tick - last_read_tick > 2 || fault == "dq_contention");
      if (issue) begin
        word  = write_queue[lane].pop_front();
        value = word.data;
        for (int b = 0; b < 4; b++)
          if (word.enable[3-b])
            stored[lane][word.address * 4 + b] = word.data[8*(3-b) +: 8];
        written_words[lane]++;
        if (fault == "wrong_data" && written_words[lane] == 40)
          value ^= 32'h0000_0100;
        drive_command(1, word.address, word.enable);
        stage[0].write = 1;
        stage[0].seq   = word.seq;
        stage[0].last  = word.last;
        for (int b = 0; b < 4; b++)
          stage[0].bus[9*b +: 9] = {^value[8*b +: 8], value[8*b +: 8]};
        if (fault == "bad_parity" && written_words[lane] == 40)
          stage[0].bus[35] = ~stage[0].bus[35];
      end else if (retire_tick % 512 == 0 && !power_latched) begin
        last_read_tick = retire_tick;
        // an occasional read, whose data slot the dq_contention fault drives
        if (lane == 0) sram0_we_n = 1'b1; else sram1_we_n = 1'b1;
        drive_command(0, 21'(retire_tick / 512), '0);
        if (lane == 0) sram0_ce_n = 1'b0; else sram1_ce_n = 1'b0;
        stage[0].write = (fault == "dq_contention");
        stage[0].last  = 0;
        stage[0].bus   = 36'h5_A5A5_A5A5;
      end else begin
        drive_command(0, '0, '0);
        stage[0].write = 0;
      end

      // park only once the last write has been taken
      parked = power_latched && write_queue[lane].size() == 0 && dispatched[lane].size() == 0
               && !stage[0].write && !stage[1].write && !captured.write
               && retire_tick - last_read_tick > 4;
      if (lane == 0)
        sram0_zz = parked;
      else
        sram1_zz = parked;
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  function automatic bit flush_ready(int lane, expected_response response);
    logic [23:0] reached;
    if (!flush_target[lane].exists(response.arrival))
      return 1;
    if (fault == "flush_early")
      return 1;
    reached = (flush_placement[lane][response.arrival] == 2) ? retired_seq[lane]
                                                              : visible_seq[lane];
    return serial_before_or_equal(flush_target[lane][response.arrival], reached);
  endfunction

  function automatic frame_fields response_fields(int lane, int qp, expected_response response);
    frame_fields fields = new;
    qp_context   state;
    state = brain[lane].qps[qp];
    fields.eth_destination = state.remote_mac;
    fields.eth_source      = brain[lane].local_mac;
    fields.vlan_present    = response.vlan_present;
    fields.vlan_tci        = response.vlan_tci;
    fields.ip_source       = brain[lane].local_ip;
    fields.ip_destination  = state.remote_ip;
    fields.udp_source      = state.udp_source;
    fields.opcode          = (response.kind == EXPECT_FLUSH) ? 8'h10 : 8'h11;
    fields.destination_qpn = state.remote_qpn;
    fields.psn             = response.psn;
    fields.has_aeth        = 1;
    fields.syndrome        = response.syndrome;
    fields.msn             = response.msn;
    if (response.kind == EXPECT_ATOMIC) begin
      fields.opcode         = 8'h12;
      fields.has_atomic_ack = 1;
      fields.atomic_value   = response.atomic_value;
    end
    if (response.kind == EXPECT_READ) begin
      fields.opcode   = response.opcode;
      fields.has_aeth = response.opcode != 8'h0E;
      for (int i = 0; i < response.packet_bytes; i++) begin
        int unsigned address;
        address = response.read.first_byte + response.packet_offset + i;
        if (fault == "torn_pair" && address % 8 < 4)
          fields.payload.push_back(earlier[lane][i]);
        else
          fields.payload.push_back(stored_byte(lane, address));
      end
    end
    if (fault == "atomic_value" && response.kind == EXPECT_ATOMIC)
      fields.atomic_value = response.atomic_value + 1;
    return fields;
  endfunction

  function automatic frame_fields arp_fields(int lane, expected_arp request);
    frame_fields fields = new;
    fields.type_of_frame   = FRAME_ARP;
    fields.eth_destination = request.mac;
    fields.eth_source      = brain[lane].local_mac;
    fields.vlan_present    = request.vlan_present;
    fields.vlan_tci        = request.vlan_tci;
    fields.arp_operation   = 16'd2;
    fields.arp_sender_mac  = brain[lane].local_mac;
    fields.arp_sender_ip   = brain[lane].local_ip;
    fields.arp_target_mac  = request.mac;
    fields.arp_target_ip   = request.ip;
    return fields;
  endfunction

  for (genvar port = 0; port < 2; port++) begin : transmit
    logic       tx_ctl = 1'b0;
    logic [3:0] txd    = 4'd0;

    if (port == 0) begin : pins0
      assign rgmii0_tx_ctl = tx_ctl;
      assign rgmii0_txd    = txd;
    end else begin : pins1
      assign rgmii1_tx_ctl = tx_ctl;
      assign rgmii1_txd    = txd;
    end

    task automatic send(byte_queue_t frame);
      byte_queue_t line;
      repeat (7) line.push_back(8'h55);
      line.push_back(8'hD5);
      foreach (frame[i])
        line.push_back(frame[i]);
      put_le32(line, crc32(frame, 0, frame.size()));
      foreach (line[i]) begin
        @(posedge tx_clk);
        tx_ctl = 1'b1;
        txd    = line[i][3:0];
        @(negedge tx_clk);
        txd    = line[i][7:4];
      end
      @(posedge tx_clk);
      tx_ctl = 1'b0;
      txd    = 4'd0;
      repeat (11) @(posedge tx_clk);
    endtask

    initial begin
      expected_response response;
      realtime          due;
      int               chosen;
      longint           oldest;
      forever begin
        #64;
        if (resetting || (power_latched && fault != "late_response"))
          continue;

        if (brain[port].arp_pending.size() > 0) begin
          send(encode_frame(arp_fields(port, brain[port].arp_pending.pop_front())));
          continue;
        end

        chosen = -1;
        oldest = 0;
        for (int qp = 0; qp < 256; qp++) begin
          if (brain[port].qps[qp].pending.size() == 0)
            continue;
          response = brain[port].qps[qp].pending[0];
          if (response.kind == EXPECT_FLUSH && !flush_ready(port, response))
            continue;
          if (response.kind == EXPECT_READ && fault != "read_early"
              && !serial_before_or_equal(response.read.wait_seq, retired_seq[port]))
            continue;
          if (chosen < 0 || response.arrival < oldest) begin
            chosen = qp;
            oldest = response.arrival;
          end
        end
        if (chosen < 0)
          continue;

        response = brain[port].qps[chosen].pending.pop_front();

        // torn_pair: the first word of each pair comes from 3 us earlier
        if (fault == "torn_pair" && response.kind == EXPECT_READ) begin
          for (int i = 0; i < response.packet_bytes; i++)
            earlier[port][i] = stored_byte(port, response.read.first_byte
                                                 + response.packet_offset + i);
          due = $realtime + 3000.0;
          while ($realtime < due)
            #64;
        end
        if (fault == "late_response") begin
          due = $realtime + 3000.0;
          while ($realtime < due)
            #64;
        end
        if (response.kind == EXPECT_FLUSH && response.purpose == "FLUSH")
          flush_counts[port][response.placement == 2]++;
        send(encode_frame(response_fields(port, chosen, response)));
      end
    end
  end

endmodule
