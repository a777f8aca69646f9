// ============================================================================
// tb_top.sv : top-level testbench of beadwork_top
// ============================================================================

`include "probes.svh"

`ifndef TB_DUT_MODULE
`define TB_DUT_MODULE beadwork_top
`endif

`TB_GRAY_BINDS

module tb_top;

  import report_pkg::*;
  import packet_pkg::*;
  import roce_requester_pkg::*;
  import reference_model_pkg::*;

  // --------------------------------------------------------------------------
  // Board
  // --------------------------------------------------------------------------
  logic        clk_ref_25    = 1'b0;
  logic        board_reset_n = 1'b0;

  always #20.0 clk_ref_25 = ~clk_ref_25;

  wire         rgmii0_rxc,    rgmii1_rxc;
  wire         rgmii0_rx_ctl, rgmii1_rx_ctl;
  wire  [3:0]  rgmii0_rxd,    rgmii1_rxd;
  wire         rgmii0_txc,    rgmii1_txc;
  wire         rgmii0_tx_ctl, rgmii1_tx_ctl;
  wire  [3:0]  rgmii0_txd,    rgmii1_txd;
  wire         phy0_reset_n,  phy1_reset_n;
  wire         phy0_int_n,    phy1_int_n;
  wire         mdc;
  wire         mdio;

  wire  [35:0] sram0_dq,      sram1_dq;
  wire  [20:0] sram0_a,       sram1_a;
  wire  [3:0]  sram0_bw_n,    sram1_bw_n;
  wire         sram0_ce_n,    sram1_ce_n;
  wire         sram0_we_n,    sram1_we_n;
  wire         sram0_oe_n,    sram1_oe_n;
  wire         sram0_adv,     sram1_adv;
  wire         sram0_clk,     sram1_clk;
  wire         sram0_cen_n,   sram1_cen_n;
  wire         sram0_zz,      sram1_zz;

  wire         flash_cs_n;
  wire         flash_mosi;
  wire         flash_miso;
  wire         flash_wp_n;
  wire         mgmt_sck;
  wire         mgmt_cs_n;
  wire         mgmt_mosi;
  wire         mgmt_miso;
  wire         mgmt_int_n;
  wire         power_fail_n;
  wire  [1:0]  led;

  // Undriven DQ reads as ones, so a missing write-data drive fails parity
  for (genvar i = 0; i < 36; i++) begin : dq_pullup
    pullup (sram0_dq[i]);
    pullup (sram1_dq[i]);
  end
  pullup (mdio);
  pullup (flash_miso);

  // The flash clock has no port and is taken from the MCLK pin of USRMCLK
`ifdef TB_STANDIN
  wire         flash_clock = 1'b0;
`else
  wire         flash_clock = tb_top.dut.flash_clock_buffer.MCLK;
`endif

  `TB_DUT_MODULE dut (
    .clk_ref_25,
    .rgmii0_rxc,  .rgmii0_rx_ctl, .rgmii0_rxd, .rgmii0_txc, .rgmii0_tx_ctl, .rgmii0_txd,
    .rgmii1_rxc,  .rgmii1_rx_ctl, .rgmii1_rxd, .rgmii1_txc, .rgmii1_tx_ctl, .rgmii1_txd,
    .phy0_reset_n, .phy0_int_n, .phy1_reset_n, .phy1_int_n,
    .mdc, .mdio,
    .sram0_dq, .sram0_a, .sram0_bw_n, .sram0_ce_n, .sram0_we_n, .sram0_oe_n, .sram0_adv,
    .sram0_clk, .sram0_cen_n, .sram0_zz,
    .sram1_dq, .sram1_a, .sram1_bw_n, .sram1_ce_n, .sram1_we_n, .sram1_oe_n, .sram1_adv,
    .sram1_clk, .sram1_cen_n, .sram1_zz,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n,
    .mgmt_sck, .mgmt_cs_n, .mgmt_mosi, .mgmt_miso, .mgmt_int_n,
    .power_fail_n, .board_reset_n, .led
  );

  // --------------------------------------------------------------------------
  // Models
  // --------------------------------------------------------------------------
  rgmii_phy_model #(.PORT(0)) phy0 (
    .rxc (rgmii0_rxc), .rx_ctl (rgmii0_rx_ctl), .rxd (rgmii0_rxd),
    .txc (rgmii0_txc), .tx_ctl (rgmii0_tx_ctl), .txd (rgmii0_txd),
    .reset_n (phy0_reset_n), .int_n (phy0_int_n)
  );

  rgmii_phy_model #(.PORT(1)) phy1 (
    .rxc (rgmii1_rxc), .rx_ctl (rgmii1_rx_ctl), .rxd (rgmii1_rxd),
    .txc (rgmii1_txc), .tx_ctl (rgmii1_tx_ctl), .txd (rgmii1_txd),
    .reset_n (phy1_reset_n), .int_n (phy1_int_n)
  );

  // Typical I/O cell, board and input buffer delays of the read budget
  // (beadwork-rnic Interface Timing Budgets, section 3.3), 3.05 ns out and
  // 2.22 ns back
  zbt_sram_model #(.CHANNEL(0), .BOARD_NS(5.27)) sram0 (
    .clk (sram0_clk), .a (sram0_a), .dq (sram0_dq), .bw_n (sram0_bw_n), .ce_n (sram0_ce_n),
    .we_n (sram0_we_n), .oe_n (sram0_oe_n), .adv (sram0_adv), .cen_n (sram0_cen_n), .zz (sram0_zz)
  );

  zbt_sram_model #(.CHANNEL(1), .BOARD_NS(5.27)) sram1 (
    .clk (sram1_clk), .a (sram1_a), .dq (sram1_dq), .bw_n (sram1_bw_n), .ce_n (sram1_ce_n),
    .we_n (sram1_we_n), .oe_n (sram1_oe_n), .adv (sram1_adv), .cen_n (sram1_cen_n), .zz (sram1_zz)
  );

  // PHY n answers at MDIO address n + 1
  mdio_phy_model #(.ADDRESS(5'd1)) mdio_phy0 (
    .mdc, .mdio, .reset_n (phy0_reset_n)
  );

  mdio_phy_model #(.ADDRESS(5'd2)) mdio_phy1 (
    .mdc, .mdio, .reset_n (phy1_reset_n)
  );

  spi_flash_model flash (
    .sck (flash_clock), .cs_n (flash_cs_n), .mosi (flash_mosi), .miso (flash_miso),
    .wp_n (flash_wp_n)
  );

  spi_master_model spi (
    .sck (mgmt_sck), .cs_n (mgmt_cs_n), .mosi (mgmt_mosi), .miso (mgmt_miso)
  );

  power_fail_model supervisor (
    .power_fail_n
  );

  ordering_checker ordering (
    .txc          ({rgmii1_txc, rgmii0_txc}),
    .tx_ctl       ({rgmii1_tx_ctl, rgmii0_tx_ctl}),
    .txd          ({rgmii1_txd, rgmii0_txd}),
    .sram_clk     ({sram1_clk, sram0_clk}),
    .sram_a       ({sram1_a, sram0_a}),
    .sram_dq      ({sram1_dq, sram0_dq}),
    .sram_bw_n    ({sram1_bw_n, sram0_bw_n}),
    .sram_ce_n    ({sram1_ce_n, sram0_ce_n}),
    .sram_we_n    ({sram1_we_n, sram0_we_n}),
    .sram_adv     ({sram1_adv, sram0_adv}),
    .sram_cen_n   ({sram1_cen_n, sram0_cen_n}),
    .sram_zz      ({sram1_zz, sram0_zz}),
    .power_fail_n,
    .probes_bound     (`TB_PROBES_BOUND),
    .core_clk         (`TB_PROBE_CORE_CLK),
    .channel_clk      (`TB_PROBE_CHANNEL_CLK),
    .append_valid     ({`TB_PROBE_APPEND_VALID(1),     `TB_PROBE_APPEND_VALID(0)}),
    .append_word_addr ({`TB_PROBE_APPEND_WORD_ADDR(1), `TB_PROBE_APPEND_WORD_ADDR(0)}),
    .append_data      ({`TB_PROBE_APPEND_DATA(1),      `TB_PROBE_APPEND_DATA(0)}),
    .append_enable    ({`TB_PROBE_APPEND_ENABLE(1),    `TB_PROBE_APPEND_ENABLE(0)}),
    .dispatch_valid   ({`TB_PROBE_DISPATCH_VALID(1),   `TB_PROBE_DISPATCH_VALID(0)}),
    .dispatch_atomic_bound (`TB_PROBE_DISPATCH_ATOMIC_BOUND),
    .dispatch_atomic  ({`TB_PROBE_DISPATCH_ATOMIC(1),  `TB_PROBE_DISPATCH_ATOMIC(0)}),
    .dispatch_qp      ({`TB_PROBE_DISPATCH_QP(1),      `TB_PROBE_DISPATCH_QP(0)}),
    .dispatch_psn     ({`TB_PROBE_DISPATCH_PSN(1),     `TB_PROBE_DISPATCH_PSN(0)})
  );

  // --------------------------------------------------------------------------
  // Addresses and provisioning
  // --------------------------------------------------------------------------
  localparam logic [19:0] REG_ID          = 20'h00000;
  localparam logic [19:0] REG_STATUS      = 20'h00008;
  localparam logic [19:0] REG_LANE_RESET  = 20'h0000C;
  localparam logic [19:0] REG_INT_STATUS  = 20'h00010;
  localparam logic [19:0] REG_INT_ENABLE  = 20'h00014;
  localparam logic [19:0] REG_PHY_RESET   = 20'h00034;
  localparam logic [31:0] ID_VALUE        = 32'h4257_524E;

  localparam int STATUS_POWER_FAIL   = 0;
  localparam int STATUS_PLL_A        = 3;
  localparam int STATUS_PLL_B        = 4;
  localparam int STATUS_RX_CLOCK     = 5;      // plus port
  localparam int STATUS_RESET_BUSY   = 7;      // plus lane

  localparam logic [31:0] REGION_VALID      = 32'h01;
  localparam logic [31:0] REGION_WRITE      = 32'h02;
  localparam logic [31:0] REGION_READ       = 32'h04;
  localparam logic [31:0] REGION_ATOMIC     = 32'h08;
  localparam logic [31:0] REGION_GLOBAL     = 32'h10;
  localparam logic [31:0] REGION_PERSISTENT = 32'h20;

  function automatic logic [19:0] lane_base(int lane);
    return 20'(32'h40000 * (lane + 1));
  endfunction

  function automatic logic [47:0] port_mac(int port);
    return 48'h02BE_AD00_0000 | port;
  endfunction

  function automatic logic [31:0] port_ip(int port);
    return 32'h0A00_0001 | (port << 8);
  endfunction

  function automatic logic [15:0] port_qpn_base(int port);
    return 16'h0010 + 16'(port);
  endfunction

  // Regions of every lane: the first takes every write and flush, the second
  // has no persistence right, the third no write right, the fourth another
  // protection domain.
  typedef struct {
    logic [23:0] key;
    logic [63:0] va;
    int unsigned length;
    int unsigned base;
    logic [31:0] rights;
    logic [7:0]  protection_domain;
  } region_plan_t;

  function automatic region_plan_t region_plan(int lane, int index);
    region_plan_t plan;
    case (index)
      0: plan = '{24'h5A5A10 + lane, 64'h0000_7F3C_0000_1000 + (64'(lane) << 32), 32'h10000,
                  32'h010000, REGION_WRITE | REGION_READ | REGION_ATOMIC | REGION_GLOBAL
                  | REGION_PERSISTENT, 8'd1};
      1: plan = '{24'h123456, 64'h0000_0000_2000_0008, 32'h8000, 32'h040000,
                  REGION_WRITE | REGION_GLOBAL, 8'd1};
      2: plan = '{24'h0BAD00, 64'h1000_0000_0000_0000, 32'h4000, 32'h060000,
                  REGION_READ | REGION_GLOBAL | REGION_PERSISTENT, 8'd1};
      default: plan = '{24'h00C0DE, 64'h0000_0000_3000_0000, 32'h4000, 32'h070000,
                  REGION_WRITE | REGION_GLOBAL | REGION_PERSISTENT, 8'd2};
    endcase
    return plan;
  endfunction

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  reference_lane reference[2];
  roce_requester requesters[2];
  random_source  random[2];
  random_source  arp_random[2];

  mailbox #(wire_frame) to_fpga[2];

  bit        qp_dead[2][256];
  bit        qp_paused[2][256];
  int        qp_count           = 4;
  int        region_count       = 4;
  int        traffic_running    = 0;
  realtime   tolerate_tx_until[2] = '{0.0, 0.0};
  realtime   latency_limit      = 0.0;
  string     scenario_name      = "unnamed";
  bit        setup_done         = 0;
  bit        lane_hung[2]       = '{0, 0};

  longint    offered_frames[2]   = '{0, 0};
  longint    offered_payload[2]  = '{0, 0};
  realtime   traffic_started[2]  = '{-1.0, -1.0};
  realtime   traffic_stopped[2]  = '{-1.0, -1.0};
  longint    persisted_at_start[2];
  longint    busy_at_start[2];
  longint    bytes_at_start[2];
  longint    frames_at_start[2];
  longint    persisted_at_stop[2];
  longint    busy_at_stop[2];
  longint    bytes_at_stop[2];
  longint    frames_at_stop[2];
  longint    read_at_start[2];
  longint    read_at_stop[2];
  longint    sram_at_start[2][3];      // clock, write and read cycles
  longint    sram_at_stop[2][3];
  int        rate_percent[2]     = '{0, 0};

  initial begin
    for (int lane = 0; lane < 2; lane++)
      reference[lane] = new(lane);
    to_fpga[0] = phy0.to_fpga;
    to_fpga[1] = phy1.to_fpga;
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  // Every write also reaches the reference model, which decodes the map.
  task automatic bus_write(logic [19:0] address, logic [31:0] data);
    spi.write_register(address, data);
    if (address >= lane_base(0) && address < lane_base(2))
      reference[address >= lane_base(1)].register_write(address - lane_base(address >= lane_base(1)),
                                                        data);
  endtask

  task automatic bus_read(logic [19:0] address, output logic [31:0] data);
    spi.read_register(address, data);
  endtask

  task automatic wait_status(int status_bit, bit level, real limit_us, string what);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    forever begin
      bus_read(REG_STATUS, status);
      if (status[status_bit] == level)
        return;
      if ($realtime - start > limit_us * 1000.0) begin
        error("bench", $sformatf("%s: STATUS bit %0d not %0d after %0.0f us (STATUS %08h)", what,
                                 status_bit, level, limit_us, status));
        return;
      end
      #1000;
    end
  endtask

  task automatic provision_qp(int port, requester_qp qp);
    logic [19:0] base;
    base = lane_base(port) + 20'h10000 + 20'(qp.index * 32'h40);
    bus_write(base + 20'h00, 32'h0);                   // a new connection starts from invalid
    bus_write(base + 20'h04, {8'd0, qp.next_psn});
    bus_write(base + 20'h08, {8'd0, qp.own_qpn});
    bus_write(base + 20'h0C, {16'd0, requesters[port].own_mac[47:32]});
    bus_write(base + 20'h10, requesters[port].own_mac[31:0]);
    bus_write(base + 20'h14, requesters[port].own_ip);
    bus_write(base + 20'h18, {16'd0, qp.udp_source});
    bus_write(base + 20'h00, 32'h0000_0171);           // valid, write, read, atomic, PD 1
  endtask

  task automatic provision_lane(int port);
    logic [19:0]  base;
    region_plan_t plan;

    base = lane_base(port);
    bus_write(base + 20'h00, {16'd0, port_mac(port)[47:32]});
    bus_write(base + 20'h04, port_mac(port)[31:0]);
    bus_write(base + 20'h08, port_ip(port));
    bus_write(base + 20'h0C, {16'd0, port_qpn_base(port)});

    for (int index = 0; index < region_count; index++) begin
      plan = region_plan(port, index);
      bus_write(base + 20'h20000 + 20'(index * 32'h20) + 20'h04, {8'd0, plan.key});
      bus_write(base + 20'h20000 + 20'(index * 32'h20) + 20'h08, plan.va[63:32]);
      bus_write(base + 20'h20000 + 20'(index * 32'h20) + 20'h0C, plan.va[31:0]);
      bus_write(base + 20'h20000 + 20'(index * 32'h20) + 20'h10, plan.length);
      bus_write(base + 20'h20000 + 20'(index * 32'h20) + 20'h14, plan.base);
      bus_write(base + 20'h20000 + 20'(index * 32'h20) + 20'h00,
                REGION_VALID | plan.rights | {16'd0, plan.protection_domain, 8'd0});
    end

    foreach (requesters[port].qps[i])
      provision_qp(port, requesters[port].qps[i]);
  endtask

  function automatic void build_requester(int port);
    roce_requester requester;
    region_plan_t  plan;
    logic [23:0]   first_psn;

    requester = new(port, random[port]);
    requester.own_mac            = 48'h0210_0000_0000 | port;
    requester.own_ip             = 32'h0A00_0002 | (port << 8);
    requester.responder_mac      = port_mac(port);
    requester.responder_ip       = port_ip(port);
    requester.responder_qpn_base = port_qpn_base(port);
    for (int index = 0; index < 4; index++) begin
      plan = region_plan(port, index);
      void'(requester.add_region(index, plan.key, plan.va, plan.length,
                                 (plan.rights & REGION_WRITE) != 0,
                                 (plan.rights & REGION_GLOBAL) != 0,
                                 (plan.rights & REGION_PERSISTENT) != 0));
    end
    // half of the QPs start close to the PSN wrap
    for (int q = 0; q < qp_count; q++) begin
      first_psn = (q % 2 == 0) ? 24'hFFFFFF - 24'(37 * q) : 24'h000100 * 24'(q + 1);
      void'(requester.add_qp(q, 24'h00A000 + 24'(port * 256 + q), first_psn));
    end
    requesters[port] = requester;
  endfunction

  // A register read whose chip select falls in the first core cycle after
  // the core domain reset ends. The stand-in and the netlist have no core
  // reset to watch.
  task automatic first_access(string what);
`ifdef TB_CORE_RESET
    logic [31:0] value;
    if (`TB_CORE_RESET !== 1'b1) begin
      error("bench", $sformatf("%s: core domain not in reset when the first access waits", what));
      return;
    end
    @(negedge `TB_CORE_RESET);
    bus_read(REG_ID, value);
    if (value != ID_VALUE)
      error("bench", $sformatf("%s: ID read from the first core cycle after the reset is %08h",
                               what, value));
    else
      note("bench", $sformatf("%s: ID read from the first core cycle after the reset", what));
`else
    note("bench", $sformatf("%s: no core reset probe, first access not checked", what));
`endif
  endtask

  // Reset, identity, PHY release and provisioning of both lanes
  task automatic setup();
    logic [31:0] value;

    board_reset_n = 1'b0;
    #1000;
    board_reset_n = 1'b1;
    first_access("board reset at power-up");
    wait_status(STATUS_PLL_A, 1, 500.0, "PLL A lock");
    wait_status(STATUS_PLL_B, 1, 500.0, "PLL B lock");
    bus_read(REG_ID, value);
    if (value != ID_VALUE)
      error("bench", $sformatf("ID register reads %08h, expected %08h", value, ID_VALUE));

    bus_write(REG_INT_ENABLE, 32'h1);
    bus_write(REG_PHY_RESET, 32'h0);
    for (int port = 0; port < 2; port++) begin
      if (requesters[port] == null)
        build_requester(port);
      provision_lane(port);
    end
    #2000;
    setup_done = 1;
  endtask

  // --------------------------------------------------------------------------
  // Frames to and from the PHYs
  // --------------------------------------------------------------------------
  task automatic enqueue(int port, wire_frame frame);
    if (traffic_started[port] < 0.0) begin
      traffic_started[port]    = $realtime;
      persisted_at_start[port] = ordering.bytes_persisted[port];
      busy_at_start[port]      = (port == 0) ? phy0.busy_byte_times : phy1.busy_byte_times;
      bytes_at_start[port]     = (port == 0) ? phy0.all_byte_times : phy1.all_byte_times;
      frames_at_start[port]    = (port == 0) ? phy0.frames_sent : phy1.frames_sent;
      read_at_start[port]      = reference[port].read_bytes_checked;
      for (int which = 0; which < 3; which++)
        sram_at_start[port][which] = sram_count(port, which);
    end
    offered_frames[port]++;
    digest_frame(port, frame);
    if (frame.fields != null && frame.fields.opcode inside {8'h06, 8'h07, 8'h08, 8'h0A})
      offered_payload[port] += frame.fields.payload.size();
    to_fpga[port].put(frame);
  endtask

  // --------------------------------------------------------------------------
  // Traffic digest
  // --------------------------------------------------------------------------
  // With +traffic_digest every frame offered to a PHY is printed with its
  // index, length and CRC-32, and each port's running hash follows the
  // verdict line. The lines of one port come in offer order, while the two
  // ports interleave as the simulator runs them, so they are compared per
  // port.
  bit          digest_on       = $test$plusargs("traffic_digest");
  longint      digest_count[2] = '{0, 0};
  logic [63:0] digest_hash[2]  = '{64'hCBF2_9CE4_8422_2325, 64'hCBF2_9CE4_8422_2325};

  function automatic void digest_frame(int port, wire_frame frame);
    logic [31:0] crc;
    logic [63:0] word;
    if (!digest_on)
      return;
    crc  = crc32(frame.bytes, 0, frame.bytes.size());
    word = {crc, 16'(frame.bytes.size()), 14'd0, frame.inject_fcs_error, frame.inject_rx_error};
    for (int i = 0; i < 8; i++)
      digest_hash[port] = (digest_hash[port] ^ 64'(word[8*i +: 8])) * 64'h0000_0100_0000_01B3;
    $display("DIGEST frame port=%0d index=%0d length=%0d crc=%08h fcs_error=%0d rx_error=%0d",
             port, digest_count[port], frame.bytes.size(), crc, frame.inject_fcs_error,
             frame.inject_rx_error);
    digest_count[port]++;
  endfunction

  final
    if (digest_on)
      for (int port = 0; port < 2; port++)
        $display("DIGEST total port=%0d frames=%0d hash=%016h", port, digest_count[port],
                 digest_hash[port]);

  // 0 clock cycles, 1 write cycles, 2 read cycles of a channel
  function automatic longint sram_count(int channel, int which);
    case (which)
      0:       return (channel == 0) ? sram0.clock_cycles : sram1.clock_cycles;
      1:       return (channel == 0) ? sram0.write_cycles : sram1.write_cycles;
      default: return (channel == 0) ? sram0.read_cycles  : sram1.read_cycles;
    endcase
  endfunction

  function automatic int queued(int port);
    return (port == 0) ? phy0.queued() : phy1.queued();
  endfunction

  // --------------------------------------------------------------------------
  // Frames at the transmit pins
  // --------------------------------------------------------------------------
  typedef enum int {
    SENT_READ,
    SENT_ACK,
    SENT_ATOMIC,
    SENT_EMPTY,
    SENT_ARP,
    SENT_OTHER
  } sent_kind_t;

  class sent_frame;
    sent_kind_t  kind;
    realtime     start_time;
    realtime     end_time;
    logic [23:0] qpn;
    logic [23:0] psn;
    logic [7:0]  opcode;
    logic [31:0] arp_target_ip;
  endclass

  sent_frame sent_frames[2][$];
  longint    read_packets_sent[2] = '{0, 0};
  longint    frames_started[2]    = '{0, 0};

  always @(posedge rgmii0_tx_ctl) frames_started[0]++;
  always @(posedge rgmii1_tx_ctl) frames_started[1]++;

  // A frame with a wrong ICRC is logged by its headers, so that a READ
  // frame cut by a lane clear still counts as a READ packet.
  function automatic void log_transmit(int port, wire_frame frame);
    sent_frame   record = new;
    frame_fields fields = new;
    string       problem;

    record.kind       = SENT_OTHER;
    record.start_time = frame.start_time;
    record.end_time   = frame.end_time;
    problem = (frame.preamble_good && frame.fcs_good && !frame.tx_error)
              ? decode_frame(frame.bytes, fields) : "FCS";
    if (problem == "" || problem == "ICRC") begin
      if (fields.type_of_frame == FRAME_ARP) begin
        record.kind          = SENT_ARP;
        record.arp_target_ip = fields.arp_target_ip;
      end else begin
        record.qpn    = fields.destination_qpn;
        record.psn    = fields.psn;
        record.opcode = fields.opcode;
        case (fields.opcode)
          8'h0D, 8'h0E, 8'h0F: record.kind = SENT_READ;
          8'h10:               record.kind = (fields.payload.size() > 0) ? SENT_READ : SENT_EMPTY;
          8'h11:               record.kind = SENT_ACK;
          8'h12:               record.kind = SENT_ATOMIC;
          default: ;
        endcase
      end
    end
    if (record.kind == SENT_READ)
      read_packets_sent[port]++;
    sent_frames[port].push_back(record);
  endfunction

  // End on the transmit pins of packet n (1 for the first) of a READ, or a
  // negative time while it has not left. Only the latest frames are
  // searched, because the callers wait for a recent packet.
  function automatic realtime read_packet_end(int port, logic [23:0] qpn, logic [23:0] first_psn,
                                              int packet);
    sent_frame frame;
    for (int i = sent_frames[port].size() - 1; i >= 0 && i >= sent_frames[port].size() - 64; i--) begin
      frame = sent_frames[port][i];
      if (frame.kind == SENT_READ && frame.qpn == qpn && frame.psn == first_psn + 24'(packet - 1))
        return frame.end_time;
    end
    return -1.0;
  endfunction

  // Requests that reach the FPGA go through the reference model, and what
  // the lane executes is announced to the ordering checker.
  task automatic deliver_frames(int port);
    wire_frame      frame;
    request_outcome outcome;
    forever begin
      if (port == 0)
        phy0.sent.get(frame);
      else
        phy1.sent.get(frame);
      note_receive_pins(port, frame);
      if (frame.delivered) begin
        outcome = reference[port].deliver(frame);
        if (outcome != null) begin
          case (outcome.kind)
            OUTCOME_WRITE:
              ordering.note_write(outcome.lane, outcome.qp, outcome.psn, outcome.first_byte,
                                  outcome.data);
            OUTCOME_FLUSH:
              ordering.note_flush(outcome.lane, outcome.qp, outcome.psn, outcome.remote_qpn,
                                  outcome.placement, outcome.covers_bytes, outcome.range_first,
                                  outcome.range_last);
            OUTCOME_ATOMIC:
              ordering.note_atomic(outcome.lane, outcome.qp, outcome.psn, outcome.first_byte,
                                   outcome.data, outcome.stores, outcome.known);
            default: ;
          endcase
          if (outcome.empty_response)
            ordering.note_plain_response(outcome.lane, outcome.remote_qpn, outcome.psn);
        end
      end
      frame.processed = 1;
    end
  endtask

  task automatic receive_frames(int port);
    wire_frame frame;
    forever begin
      if (port == 0)
        phy0.from_fpga.get(frame);
      else
        phy1.from_fpga.get(frame);
      note_transmit_pins(port, frame);
      log_transmit(port, frame);
      if (!frame.preamble_good || !frame.fcs_good || frame.tx_error) begin
        if (frame.start_time > tolerate_tx_until[port])
          error($sformatf("port%0d", port),
                $sformatf("frame at %0.3f us: preamble %0d, FCS %0d, TX_ER %0d",
                          frame.start_time / 1000.0, frame.preamble_good, frame.fcs_good,
                          frame.tx_error));
        continue;
      end
      if (frame.gap_bytes < 12 && frame.start_time > tolerate_tx_until[port])
        error($sformatf("port%0d", port), $sformatf("inter-frame gap of %0d bytes",
                                                  frame.gap_bytes));
      reference[port].observe(frame);
    end
  endtask

  initial begin
    fork
      deliver_frames(0);
      deliver_frames(1);
      receive_frames(0);
      receive_frames(1);
    join_none
  end

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------
  class traffic_settings;
    int    port;
    int    count      = 100;
    int    weights[string];
    int    size_min   = 1;
    int    size_max   = 256;
    int    window     = 8192;
    int    ackreq     = 30;
    int    vlan       = 0;
    real   gap_ns     = 0.0;
    int    qp_first   = 0;
    int    qp_last    = -1;
  endclass

  // Each port draws from its own stream, so that its traffic does not depend
  // on how the simulator interleaves the two ports' processes. The ARP
  // requests sent through a reset draw from a source of their own for the
  // same reason, because they are sent beside the port's traffic.
  function automatic void seed_ports(longint seed);
    for (int port = 0; port < 2; port++) begin
      random[port]     = new(seed ^ (64'h5851_F42D_4C95_7F2D * (port + 1)));
      arp_random[port] = new(seed ^ (64'h2545_F491_4F6C_DD1D * (port + 1)));
    end
  endfunction

  function automatic string pick_operation(traffic_settings settings);
    int total = 0;
    int draw;
    foreach (settings.weights[name])
      total += settings.weights[name];
    draw = random[settings.port].range(0, total - 1);
    foreach (settings.weights[name]) begin
      if (draw < settings.weights[name])
        return name;
      draw -= settings.weights[name];
    end
    return "write";
  endfunction

  function automatic requester_qp pick_qp(traffic_settings settings);
    requester_qp choices[$];
    int last;
    last = (settings.qp_last < 0) ? qp_count - 1 : settings.qp_last;
    foreach (requesters[settings.port].qps[i]) begin
      requester_qp qp = requesters[settings.port].qps[i];
      if (qp.index >= settings.qp_first && qp.index <= last
          && !qp_dead[settings.port][qp.index] && !qp_paused[settings.port][qp.index])
        choices.push_back(qp);
    end
    if (choices.size() == 0)
      return null;
    return choices[random[settings.port].range(0, choices.size() - 1)];
  endfunction

  // A refused request moves the QP to the error state. It is provisioned
  // again once its NAK and every earlier response have arrived.
  task automatic recover(int port, requester_qp qp, wire_frame refused);
    realtime start;
    debug("traffic", $sformatf("port %0d QP %0d refused, recovering", port, qp.index));
    while (!refused.processed)
      #200;
    start = $realtime;
    while (reference[port].outstanding_on(qp.index) > 0 && $realtime - start < 300000.0)
      #500;
    if (reference[port].outstanding_on(qp.index) > 0)
      error("bench", $sformatf("port %0d QP %0d: refused request still unanswered after 300 us",
                               port, qp.index));
    while (qp_paused[port][qp.index])
      #1000;
    provision_qp(port, qp);
    #500;
    qp_dead[port][qp.index] = 0;
    debug("traffic", $sformatf("port %0d QP %0d provisioned again", port, qp.index));
  endtask

  // The QP is out of use from the moment its refused request is queued
  task automatic start_recovery(int port, requester_qp qp, wire_frame refused);
    qp_dead[port][qp.index] = 1;
    fork
      begin
        automatic int          victim_port = port;
        automatic requester_qp victim      = qp;
        automatic wire_frame   request     = refused;
        recover(victim_port, victim, request);
      end
    join_none
  endtask

  task automatic send_write(int port, requester_qp qp, traffic_settings settings, int length,
                            bit inject_fcs, bit inject_rx_error, bit inject_icrc);
    roce_requester requester;
    region_view    region;
    wire_frame     frames[$];
    int            span;
    longint        offset;

    requester = requesters[port];
    region = requester.regions[length > 1024 ? 0 : random[port].range(0, 1)];
    span   = (settings.window < region.length) ? settings.window : region.length;
    if (length > span)
      length = span;
    offset = random[port].range(0, span - length);
    requester.write_message(qp, region, offset, length, random[port].percent(settings.ackreq), frames);
    if (inject_icrc)
      enqueue(port, requester.corrupted_icrc(frames[0]));
    if (inject_fcs || inject_rx_error) begin
      wire_frame twin = requester.copy(frames[0]);
      twin.inject_fcs_error = inject_fcs;
      twin.inject_rx_error  = inject_rx_error;
      enqueue(port, twin);
    end
    foreach (frames[i])
      enqueue(port, frames[i]);
  endtask

  task automatic send_flush(int port, requester_qp qp, traffic_settings settings);
    roce_requester requester;
    region_view    region;
    int            placement;
    int            selectivity;
    int            length;
    int            span;
    longint        offset;

    requester   = requesters[port];
    region      = requester.regions[random[port].percent(75) ? 0 : 1];
    placement   = region.flush_persistent ? random[port].range(1, 3) : 1;
    selectivity = random[port].percent(30);
    span        = (settings.window < region.length) ? settings.window : region.length;
    length      = random[port].percent(5) ? 0 : random[port].range(1, 8192);
    if (length > span)
      length = span;
    offset      = random[port].range(0, span - length);
    enqueue(port, requester.flush(qp, region, offset, length, placement, selectivity));
  endtask

  function automatic requester_qp find_qp(int port, int index);
    foreach (requesters[port].qps[i])
      if (requesters[port].qps[i].index == index)
        return requesters[port].qps[i];
    error("scenario", $sformatf("%s: port %0d has no QP %0d", command_where, port, index));
    return null;
  endfunction

  task automatic directed_write(int port, int index, int region, longint offset, int length,
                                bit ack);
    requester_qp qp;
    wire_frame   frames[$];
    qp = find_qp(port, index);
    if (qp == null || region < 0 || region > 3)
      return;
    requesters[port].write_message(qp, requesters[port].regions[region], offset, length, ack,
                                   frames);
    foreach (frames[i])
      enqueue(port, frames[i]);
  endtask

  task automatic directed_flush(int port, int index, int region, longint offset, int length,
                                int placement, int selectivity);
    requester_qp qp;
    qp = find_qp(port, index);
    if (qp == null || region < 0 || region > 3)
      return;
    enqueue(port, requesters[port].flush(qp, requesters[port].regions[region], offset, length,
                                         placement, selectivity));
  endtask

  // Value of the aligned pair at a region offset as the reference model
  // stands now, for compare values that succeed
  function automatic logic [63:0] pair_now(int port, int region, longint offset);
    logic [63:0]  value;
    region_plan_t plan;
    plan = region_plan(port, region);
    for (int i = 0; i < 8; i++)
      value[63 - 8*i -: 8] = reference[port].current_byte(plan.base + int'(offset) + i);
    return value;
  endfunction

  task automatic directed_read(int port, int index, int region, longint offset, int length);
    requester_qp qp;
    qp = find_qp(port, index);
    if (qp == null || region < 0 || region > 3)
      return;
    enqueue(port, requesters[port].read_request(qp, requesters[port].regions[region], offset,
                                                length));
  endtask

  // opcode 0x13 COMPARE SWAP, 0x14 FETCH ADD, 0x1D ATOMIC WRITE
  // A scenario's own values are sent exactly, random ones are kept distinct
  task automatic directed_atomic(int port, int index, int region, longint offset,
                                 logic [7:0] opcode, logic [63:0] swap_add, logic [63:0] compare,
                                 bit exact = 1);
    requester_qp   qp;
    roce_requester requester;
    region_view    view;
    qp = find_qp(port, index);
    if (qp == null || region < 0 || region > 3)
      return;
    requester = requesters[port];
    view      = requester.regions[region];
    if (opcode == 8'h1D)
      enqueue(port, requester.atomic_write(qp, view, offset,
                                           requester.distinct_pair(view, offset, swap_add, exact)));
    else if (opcode == 8'h13)
      enqueue(port, requester.atomic(qp, view, offset, opcode,
                                     requester.distinct_pair(view, offset, swap_add, exact),
                                     compare));
    else
      enqueue(port, requester.atomic(qp, view, offset, opcode, swap_add, compare));
  endtask

  // The latest READ or atomic of a QP sent again, as after a lost response
  task automatic retry_request(int port, int index, bit read);
    requester_qp qp;
    wire_frame   original;
    qp = find_qp(port, index);
    if (qp == null)
      return;
    original = requesters[port].last_of(qp, read, !read);
    if (original == null)
      error("scenario", $sformatf("%s: port %0d QP %0d has no %s to retry", command_where, port,
                                  index, read ? "READ" : "atomic"));
    else
      enqueue(port, requesters[port].copy(original));
  endtask

  // COMPARE SWAPs that fail on a lock held elsewhere, back to back
  task automatic spin(int port, int index, int region, longint offset, int count);
    logic [63:0] held;
    for (int n = 0; n < count; n++) begin
      while (queued(port) >= 2)
        #64;
      held = pair_now(port, region, offset);
      directed_atomic(port, index, region, offset, 8'h13, 64'h0, ~held, 0);
    end
  endtask

  task automatic send_atomic(int port, requester_qp qp, traffic_settings settings, string kind);
    longint offset;
    int     span;
    span   = (settings.window < 8192) ? settings.window : 8192;
    offset = 8 * random[port].range(0, span / 8 - 1);
    case (kind)
      "cswap":  directed_atomic(port, qp.index, 0, offset, 8'h13,
                                64'(random[port].next()) << 32 | 64'(random[port].next()),
                                random[port].percent(50) ? pair_now(port, 0, offset)
                                                   : 64'(random[port].next()), 0);
      "fadd":   directed_atomic(port, qp.index, 0, offset, 8'h14, 64'(random[port].range(1, 1000)), 0,
                                0);
      default:  directed_atomic(port, qp.index, 0, offset, 8'h1D,
                                64'(random[port].next()) << 32 | 64'(random[port].next()), 0, 0);
    endcase
  endtask

  task automatic run_traffic(traffic_settings settings);
    roce_requester requester;
    requester_qp   qp;
    wire_frame     frame;
    wire_frame     later;
    wire_frame     first_frames[$];
    wire_frame     second_frames[$];
    string         operation;
    int            port;
    int            size;

    port      = settings.port;
    requester = requesters[port];
    debug("traffic", $sformatf("port %0d: %0d requests", port, settings.count));
    requester.ackreq_percent = settings.ackreq;
    requester.vlan_percent   = settings.vlan;

    for (int n = 0; n < settings.count; n++) begin
      if (lane_hung[port]) begin
        note("traffic", $sformatf("port %0d stream stopped after %0d requests, because its lane reset never finished",
                                  port, n));
        break;
      end
      while (queued(port) >= 2)
        #64;
      if (settings.gap_ns > 0.0)
        #(settings.gap_ns);

      operation = pick_operation(settings);
      if (operation == "arp") begin
        enqueue(port, requester.arp_request(port_ip(port)));
        continue;
      end
      if (operation == "arpother") begin
        enqueue(port, requester.arp_request(port_ip(port) ^ 32'h0000_00F0));
        continue;
      end

      qp = pick_qp(settings);
      if (qp == null) begin
        #1000;
        n--;
        continue;
      end
      size = random[port].range(settings.size_min, settings.size_max);

      case (operation)
        "write":  send_write(port, qp, settings, size, 0, 0, 0);
        "multi":  send_write(port, qp, settings, random[port].range(1025, 4100), 0, 0, 0);
        "fcs":    send_write(port, qp, settings, size, 1, 0, 0);
        "rxerr":  send_write(port, qp, settings, size, 0, 1, 0);
        "icrc":   send_write(port, qp, settings, size, 0, 0, 1);
        "flush":  send_flush(port, qp, settings);
        "read": begin
          int span;
          span = (settings.window < requester.regions[0].length) ? settings.window
                                                                 : requester.regions[0].length;
          if (size > span)
            size = span;
          enqueue(port, requester.read_request(qp, requester.regions[0],
                                               random[port].range(0, span - size), size));
        end
        "zread":  enqueue(port, requester.read_request(qp, requester.regions[0], 0, 0));
        "cswap", "fadd", "awrite": send_atomic(port, qp, settings, operation);
        "retry": begin
          frame = requester.last_of(qp, 1, 1);
          if (frame == null)
            send_atomic(port, qp, settings, "fadd");
          else
            enqueue(port, requester.copy(frame));
        end
        "zero":   enqueue(port, requester.zero_write(qp, random[port].percent(settings.ackreq)));
        "dup": begin
          frame = requester.duplicate(qp);
          if (frame == null)
            send_write(port, qp, settings, size, 0, 0, 0);
          else
            enqueue(port, frame);
        end
        "gap": begin
          // later packet first: one NAK, a silent drop, then both in order
          first_frames.delete();
          second_frames.delete();
          requester.write_message(qp, requester.regions[0], random[port].range(0, 4000), size, 1,
                                  first_frames);
          requester.write_message(qp, requester.regions[0], random[port].range(0, 4000), size, 1,
                                  second_frames);
          later = second_frames[0];
          enqueue(port, later);
          enqueue(port, requester.copy(later));
          enqueue(port, first_frames[0]);
          enqueue(port, requester.copy(later));
        end
        "oob": begin
          frame = requester.raw_write(qp, requester.regions[0].va + requester.regions[0].length
                                      - 8, requester.regions[0].rkey(), 16, 1);
          enqueue(port, frame);
          start_recovery(port, qp, frame);
        end
        "rights": begin
          frame = requester.raw_write(qp, requester.regions[random[port].percent(50) ? 2 : 3].va + 64,
                                      requester.regions[random[port].percent(50) ? 2 : 3].rkey(), 32, 0);
          enqueue(port, frame);
          start_recovery(port, qp, frame);
        end
        "noplace": begin
          frame = requester.flush(qp, requester.regions[1], 0, 256, 2, 0);
          enqueue(port, frame);
          start_recovery(port, qp, frame);
        end
        "send": begin
          frame = requester.send_only(qp, random[port].range(0, 64));
          enqueue(port, frame);
          start_recovery(port, qp, frame);
        end
        default: error("scenario", $sformatf("unknown traffic operation %s", operation));
      endcase
    end
    traffic_stopped[port]    = $realtime;
    persisted_at_stop[port]  = ordering.bytes_persisted[port];
    busy_at_stop[port]       = (port == 0) ? phy0.busy_byte_times : phy1.busy_byte_times;
    bytes_at_stop[port]      = (port == 0) ? phy0.all_byte_times : phy1.all_byte_times;
    frames_at_stop[port]     = (port == 0) ? phy0.frames_sent : phy1.frames_sent;
    read_at_stop[port]       = reference[port].read_bytes_checked;
    for (int which = 0; which < 3; which++)
      sram_at_stop[port][which] = sram_count(port, which);
    traffic_running--;
    debug("traffic", $sformatf("port %0d done", port));
  endtask

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  task automatic pause_port(int port, bit paused);
    for (int q = 0; q < 256; q++)
      qp_paused[port][q] = paused;
  endtask

  // After an event the contexts are cleared, and the checker starts a new
  // epoch once the outcome window has closed.
  task automatic close_window(int lane);
    #(EVENT_WINDOW_NS);
    reference[lane].apply_pending_clear();
    ordering.new_epoch(lane);
  endtask

  task automatic reprovision(int port);
    foreach (requesters[port].qps[i])
      provision_qp(port, requesters[port].qps[i]);
  endtask

  task automatic cable_pull(int port, real duration_us);
    logic [31:0] status;
    fork
      if (port == 0) phy0.cable_pull(duration_us); else phy1.cable_pull(duration_us);
    join_none
    #(duration_us * 500.0);
    bus_read(REG_STATUS, status);
    if (status[STATUS_RX_CLOCK + port])
      error("bench", $sformatf("port %0d RX clock reported active while it is stopped", port));
    #(duration_us * 500.0 + 20000.0);
    bus_read(REG_STATUS, status);
    if (!status[STATUS_RX_CLOCK + port])
      error("bench", $sformatf("port %0d RX clock not reported active 20 us after it is back",
                               port));
  endtask

  // ARP requests back to back through a reset. Those answered after STATUS
  // shows the reset over are predicted, so a request reaches the lane within
  // one frame and one status poll of the end of the reset. Each comes from
  // another sender address, so that every reply names its request.
  int arp_sender[2] = '{0, 0};

  bit arp_streaming[2] = '{0, 0};

  task automatic start_arp_stream(int port);
    arp_streaming[port] = 1;
    fork
      begin
        automatic int        stream_port = port;
        automatic wire_frame request;
        while (arp_streaming[stream_port]) begin
          while (queued(stream_port) >= 2)
            #64;
          arp_sender[stream_port] = (arp_sender[stream_port] + 1) % 200;
          request = stream_arp_request(stream_port, 32'h0A00_0032 + (stream_port << 8)
                                                    + arp_sender[stream_port]);
          enqueue(stream_port, request);
        end
      end
    join_none
  endtask

  // The requester draws the ARP tag from the reset's own source. Nothing
  // waits in between, so no other process sees the swap.
  function automatic wire_frame stream_arp_request(int port, logic [31:0] sender);
    random_source traffic_source;
    wire_frame    request;
    traffic_source = requesters[port].random;
    requesters[port].random = arp_random[port];
    request = requesters[port].arp_request(port_ip(port), sender);
    requesters[port].random = traffic_source;
    return request;
  endfunction

  // A register of the lane read during the handshake returns its value or
  // 0xDEAD_BEEF, and the bus answers the next read on time.
  task automatic lane_reset(int port, bit probe = 0, logic [19:0] probe_address = 0,
                            logic [31:0] kept = 0);
    pause_port(port, 1);
    reference[port].hold_open = 1;
    start_arp_stream(port);
    bus_write(REG_LANE_RESET, 32'(1 << port));
    reference[port].lane_reset_requested();
    fork
      close_window(port);
      if (probe)
        probe_lane_reset(port, probe_address, kept);
    join
    wait_status(STATUS_RESET_BUSY + port, 0, 1000.0, "lane reset");
    reference[port].hold_open = 0;
    reference[port].lane_reset_done();
    reprovision(port);
    arp_streaming[port] = 0;
    pause_port(port, 0);
  endtask

  task automatic probe_lane_reset(int port, logic [19:0] address, logic [31:0] kept);
    logic [31:0] value;
    logic [31:0] status;
    bus_read(address, value);
    bus_read(REG_STATUS, status);
    if (value != kept && value != 32'hDEAD_BEEF)
      error("management", $sformatf("lane %0d register %05h reads %08h during its reset, %s",
                                    port, address, value,
                                    $sformatf("expected %08h or deadbeef", kept)));
    else
      note("management", $sformatf("lane %0d register %05h reads %08h during its reset, %s",
                                   port, address, value, $sformatf("STATUS %08h", status)));
    bus_read(REG_ID, value);
    if (value != ID_VALUE)
      error("management", $sformatf("ID reads %08h after a lane %0d read during its reset", value,
                                    port));
  endtask

  task automatic board_reset(real duration_us);
    for (int port = 0; port < 2; port++) begin
      pause_port(port, 1);
      reference[port].board_reset();
      ordering.forget_outstanding(port);
      tolerate_tx_until[port] = $realtime + duration_us * 1000.0 + 20000.0;
    end
    board_reset_n = 1'b0;
    note("bench", "board reset asserted");
    fork
      close_window(0);
      close_window(1);
    join
    #(duration_us * 1000.0);
    board_reset_n = 1'b1;
    note("bench", "board reset released");
    first_access("board reset");
    wait_status(STATUS_PLL_A, 1, 500.0, "PLL A lock after board reset");
    wait_status(STATUS_PLL_B, 1, 500.0, "PLL B lock after board reset");
    bus_write(REG_INT_ENABLE, 32'h1);
    bus_write(REG_PHY_RESET, 32'h0);
    for (int port = 0; port < 2; port++) begin
      provision_lane(port);
      pause_port(port, 0);
    end
  endtask

  // PLL A feeds the SRAM and transmit domains, PLL B the core. A lost lock
  // resets those domains alone and fails both lanes, which the board
  // controller then resets and provisions again.
  task automatic pll_loss(int pll, real duration_us);
    for (int port = 0; port < 2; port++) begin
      pause_port(port, 1);
      if (pll == 0)
        reference[port].sram_reset();
      else
        reference[port].board_reset();
      ordering.forget_outstanding(port);
      tolerate_tx_until[port] = $realtime + duration_us * 1000.0 + 60000.0;
    end
    note("bench", $sformatf("PLL %s loses lock for %0.1f us", pll == 0 ? "A" : "B", duration_us));
`ifndef TB_PLL_A
    error("bench", "this build has no PLL path to lose lock");
`else
    fork
      if (pll == 0)
        `TB_PLL_A.lose_lock(duration_us * 1000.0);
      else
        `TB_PLL_B.lose_lock(duration_us * 1000.0);
    join_none
    fork
      close_window(0);
      close_window(1);
    join
    if (pll == 1)
      first_access("core reset");
    else
      #(duration_us * 1000.0);
    wait_status(STATUS_PLL_A, 1, 500.0, "PLL A lock after its loss");
    wait_status(STATUS_PLL_B, 1, 500.0, "PLL B lock after its loss");
    for (int port = 0; port < 2; port++)
      reference[port].hold_open = 1;
    bus_write(REG_LANE_RESET, 32'h3);
    for (int port = 0; port < 2; port++) begin
      reference[port].lane_reset_requested();
      wait_status(STATUS_RESET_BUSY + port, 0, 1000.0, "lane reset after the PLL loss");
    end
    fork
      close_window(0);
      close_window(1);
    join
    bus_write(REG_INT_ENABLE, 32'h1);
    bus_write(REG_PHY_RESET, 32'h0);
    for (int port = 0; port < 2; port++) begin
      reference[port].hold_open = 0;
      reference[port].lane_reset_done();
      provision_lane(port);
      pause_port(port, 0);
    end
`endif
  endtask

  task automatic power_fail(real drain_us);
    logic [31:0] status;

    for (int port = 0; port < 2; port++) begin
      pause_port(port, 1);
      reference[port].power_fail();
    end
    supervisor.fail();
    fork
      close_window(0);
      close_window(1);
    join
    #(drain_us * 1000.0);

    bus_read(REG_STATUS, status);
    if (!status[STATUS_POWER_FAIL])
      error("bench", "power fail not latched in STATUS");
    if (mgmt_int_n !== 1'b0)
      error("bench", "mgmt_int_n not asserted for the power fail");

    supervisor.restore();
    ordering.power_restored();
    for (int port = 0; port < 2; port++) begin
      reference[port].hold_open = 1;
      start_arp_stream(port);
      bus_write(REG_LANE_RESET, 32'(1 << port));
      reference[port].lane_reset_requested();
    end
    fork
      close_window(0);
      close_window(1);
    join
    for (int port = 0; port < 2; port++)
      wait_status(STATUS_RESET_BUSY + port, 0, 1000.0, "lane reset after power fail");
    wait_status(STATUS_POWER_FAIL, 0, 100.0, "power-fail latch after the lane resets");
    for (int port = 0; port < 2; port++) begin
      reference[port].hold_open = 0;
      reference[port].lane_reset_done();
    end
    bus_write(REG_INT_STATUS, 32'h1);
    for (int port = 0; port < 2; port++) begin
      reprovision(port);
      arp_streaming[port] = 0;
      pause_port(port, 0);
    end
  endtask

  // Waits until every predicted response has arrived
  task automatic quiesce(real limit_us);
    realtime start;
    start = $realtime;
    while (traffic_running > 0 || queued(0) > 0 || queued(1) > 0
           || reference[0].outstanding() > 0 || reference[1].outstanding() > 0) begin
      if ($realtime - start > limit_us * 1000.0) begin
        error("bench", $sformatf("not quiet after %0.0f us: %0d and %0d responses outstanding",
                                 limit_us, reference[0].outstanding(),
                                 reference[1].outstanding()));
        return;
      end
      #1000;
    end
    #2000;
  endtask

  // --------------------------------------------------------------------------
  // Answers during a long READ response
  // --------------------------------------------------------------------------
  // A READ RESPONSE MIDDLE of 1,024 bytes with preamble, FCS and gap
  localparam real READ_PACKET_NS  = 8848.0;

  // Probes during one READ start after its packets 2, 11 and 20
  localparam int  PROBE_FIRST     = 2;
  localparam int  PROBE_SPACING   = 9;

  localparam real ANSWER_LIMIT_NS = 500000.0;

  // Kinds of probe, bits of the kinds mask
  localparam int  PROBE_WRITE     = 0;
  localparam int  PROBE_FETCH_ADD = 1;
  localparam int  PROBE_ARP       = 2;

  // The string variables of an inlined task are kept in the module, and
  // shared by every process that runs the task, in Verilator 5.046. The
  // probes of the two ports therefore keep their kind as a number and
  // build their text in a function.
  function automatic int probe_kind(int kinds, int number);
    int chosen[$];
    for (int kind = 0; kind < 3; kind++)
      if (kinds[kind])
        chosen.push_back(kind);
    return chosen[number % chosen.size()];
  endfunction

  function automatic string probe_text(int kind, wire_frame request, logic [31:0] sender);
    case (kind)
      PROBE_WRITE:     return $sformatf("WRITE PSN %06h of QP %0d", request.fields.psn,
                                        request.fields.destination_qpn[7:0]);
      PROBE_FETCH_ADD: return $sformatf("FETCH ADD PSN %06h of QP %0d", request.fields.psn,
                                        request.fields.destination_qpn[7:0]);
      default:         return $sformatf("ARP request from %h", sender);
    endcase
  endfunction

  // One request of another QP, or an ARP request, sent a given time after
  // READ packet n has left. The READ packets on the wire from its arrival to
  // the start of its answer are counted, the frame on the wire at the
  // arrival among them.
  task automatic answer_probe(int port, requester_qp reader, logic [23:0] first_psn, int trigger,
                              requester_qp asker, int kind, real delay, int bound, int number);
    roce_requester requester;
    wire_frame     request;
    wire_frame     frames[$];
    sent_frame     answer;
    sent_frame     frame;
    realtime       started;
    realtime       trigger_end;
    realtime       arrival;
    logic [31:0]   sender;
    int            count;

    requester = requesters[port];
    started = $realtime;
    do begin
      #100;
      trigger_end = read_packet_end(port, reader.own_qpn, first_psn, trigger);
    end while (trigger_end < 0.0 && $realtime - started < ANSWER_LIMIT_NS);
    if (trigger_end < 0.0) begin
      error("order", $sformatf("port %0d: READ packet %0d of QP %0d PSN %06h not sent within %0.0f us",
                               port, trigger, reader.index, first_psn, ANSWER_LIMIT_NS / 1000.0));
      return;
    end
    if (trigger_end + delay > $realtime)
      #(trigger_end + delay - $realtime);

    sender = 32'h0A00_1000 + (port << 8) + number;
    case (kind)
      PROBE_WRITE: begin
        requester.write_message(asker, requester.regions[0], 32'hC000 + 8 * number, 4, 1, frames);
        request = frames[0];
      end
      PROBE_FETCH_ADD:
        request = requester.atomic(asker, requester.regions[0], 32'hE000 + 8 * number, 8'h14,
                                   64'(number + 1), 64'd0);
      default:
        request = requester.arp_request(port_ip(port), sender);
    endcase
    enqueue(port, request);
    started = $realtime;
    while (!request.finished && $realtime - started < ANSWER_LIMIT_NS)
      #100;
    arrival = request.end_time;

    answer = null;
    while (answer == null && $realtime - arrival < ANSWER_LIMIT_NS) begin
      #200;
      for (int i = sent_frames[port].size() - 1; i >= 0 && answer == null; i--) begin
        frame = sent_frames[port][i];
        if (frame.end_time < arrival)
          break;
        if ((kind == PROBE_WRITE && frame.kind == SENT_ACK && frame.qpn == asker.own_qpn
             && frame.psn == request.fields.psn)
            || (kind == PROBE_FETCH_ADD && frame.kind == SENT_ATOMIC && frame.qpn == asker.own_qpn
                && frame.psn == request.fields.psn)
            || (kind == PROBE_ARP && frame.kind == SENT_ARP && frame.arp_target_ip == sender))
          answer = frame;
      end
    end
    if (answer == null) begin
      error("order", $sformatf("port %0d: %s never answered", port,
                               probe_text(kind, request, sender)));
      return;
    end

    count = 0;
    for (int i = sent_frames[port].size() - 1; i >= 0; i--) begin
      frame = sent_frames[port][i];
      if (frame.end_time <= arrival)
        break;
      if (frame.kind == SENT_READ && frame.start_time < answer.start_time)
        count++;
    end
    // Every probe is noted, because the errors of one source stop printing
    note("order", $sformatf("port %0d: %s sent %0.2f us after READ packet %0d of QP %0d was answered %0.1f us after its arrival, behind %0d READ packets",
                            port, probe_text(kind, request, sender), delay / 1000.0, trigger,
                            reader.index, (answer.start_time - arrival) / 1000.0, count));
    if (count > bound)
      error("order", $sformatf("port %0d: %s answered behind %0d READ packets, more than %0d",
                               port, probe_text(kind, request, sender), count, bound));
  endtask

  // Every kind of probe in the mask at each of the points spread over one
  // READ packet time, three probes in each READ
  task automatic answer_sweep(int port, int read_index, int index, int kinds, int points,
                              int length, int bound, int arp_bound);
    requester_qp reader;
    requester_qp asker;
    wire_frame   read;
    logic [23:0] first_psn;
    realtime     started;
    int          packets;
    int          probes;
    int          probe;
    int          kind;

    reader = find_qp(port, read_index);
    asker  = find_qp(port, index);
    if (reader == null || asker == null || kinds == 0 || points < 1)
      return;
    packets = (length + 1023) / 1024;
    if (packets < PROBE_FIRST + PROBE_SPACING) begin
      error("scenario", $sformatf("%s: a READ of %0d bytes is too short for the probes", command_where,
                                  length));
      return;
    end
    probes = points * $countones(kinds[2:0]);
    probe  = 0;
    while (probe < probes) begin
      read = requesters[port].read_request(reader, requesters[port].regions[0], 0, length);
      first_psn = read.fields.psn;
      enqueue(port, read);
      for (int trigger = PROBE_FIRST; trigger + PROBE_SPACING <= packets && probe < probes;
           trigger += PROBE_SPACING) begin
        kind = probe_kind(kinds, probe);
        answer_probe(port, reader, first_psn, trigger, asker, kind,
                     (probe / $countones(kinds[2:0])) * READ_PACKET_NS / points,
                     (kind == PROBE_ARP) ? arp_bound : bound, probe);
        probe++;
      end
      started = $realtime;
      while (read_packet_end(port, reader.own_qpn, first_psn, packets) < 0.0
             && $realtime - started < ANSWER_LIMIT_NS)
        #1000;
      if (read_packet_end(port, reader.own_qpn, first_psn, packets) < 0.0)
        error("order", $sformatf("port %0d: last packet of the READ of QP %0d PSN %06h not sent",
                                 port, read_index, first_psn));
    end
  endtask

  `include "flush_statistics.svh"

  // --------------------------------------------------------------------------
  // End of scenario
  // --------------------------------------------------------------------------
  // Every byte that the reference model placed must hold one of its allowed
  // values, and every other byte its power-up value.
  function automatic int compare_memory(int lane);
    reference_lane model;
    logic [35:0]   word;
    logic [35:0]   initial_word;
    int unsigned   address;
    byte unsigned  value;
    bit            allowed;
    int            mismatches = 0;
    longint        checked    = 0;

    model = reference[lane];
    foreach (model.image[address_key]) begin
      address = address_key;
      value = (lane == 0) ? sram0.read_byte(address) : sram1.read_byte(address);
      allowed = (value == model.image[address]) || model.wild.exists(address);
      if (!allowed && model.alternatives.exists(address))
        foreach (model.alternatives[address][i])
          if (model.alternatives[address][i] == value)
            allowed = 1;
      checked++;
      if (!allowed) begin
        mismatches++;
        if (mismatches <= 20)
          error("memory", $sformatf("channel %0d byte %06h holds %02h, expected %02h", lane,
                                    address, value, model.image[address]));
      end
    end

    for (int unsigned index = 0; index < (1 << 21); index++) begin
      word = (lane == 0) ? sram0.memory[index] : sram1.memory[index];
      initial_word = initial_sram_word(lane, index);
      if (word == initial_word)
        continue;
      for (int offset = 0; offset < 4; offset++) begin
        address = index * 4 + offset;
        value = byte_of_word(word, address);
        if (value == byte_of_word(initial_word, address) || model.image.exists(address))
          continue;
        allowed = 0;
        if (model.alternatives.exists(address))
          foreach (model.alternatives[address][i])
            if (model.alternatives[address][i] == value)
              allowed = 1;
        if (!allowed) begin
          mismatches++;
          if (mismatches <= 20)
            error("memory", $sformatf("channel %0d byte %06h written to %02h by no request", lane,
                                      address, value));
        end
      end
      if (!((lane == 0) ? sram0.parity_good(index) : sram1.parity_good(index))) begin
        mismatches++;
        error("memory", $sformatf("channel %0d word %06h stored with bad parity", lane, index));
      end
    end
    note("memory", $sformatf("channel %0d: %0d predicted bytes compared, %0d mismatches", lane,
                             checked, mismatches));
    if (mismatches > 20)
      error("memory", $sformatf("channel %0d: %0d mismatches in all", lane, mismatches));
    return mismatches;
  endfunction

  function automatic void report_rate(int port);
    real    elapsed;
    real    persisted;
    real    wire_busy;
    longint busy;
    longint all;
    longint sent;
    if (traffic_started[port] < 0.0 || traffic_stopped[port] < 0.0)
      return;
    elapsed   = traffic_stopped[port] - traffic_started[port];
    persisted = ordering.bytes_persisted[port] - persisted_at_start[port];
    busy      = busy_at_stop[port] - busy_at_start[port];
    all       = bytes_at_stop[port] - bytes_at_start[port];
    sent      = frames_at_stop[port] - frames_at_start[port];
    // the minimum gap of 12 byte times counts as used
    wire_busy = (all > 0) ? 100.0 * (busy + 12.0 * sent) / all : 0.0;
    note("rate", $sformatf("port %0d: %0d frames offered in %0.1f us, wire busy %0.2f%%",
                           port, offered_frames[port], elapsed / 1000.0, wire_busy));
    note("rate", $sformatf("port %0d: payload offered %0d bytes, %0.1f MB/s",
                           port, offered_payload[port], offered_payload[port] * 1000.0 / elapsed));
    note("rate", $sformatf("port %0d: achieved %0.1f MB/s placed in SRAM while offered, %0.0f bytes placed in all (%0.2f%%)",
                           port, (persisted_at_stop[port] - persisted_at_start[port]) * 1000.0 / elapsed,
                           persisted,
                           offered_payload[port] > 0 ? 100.0 * persisted / offered_payload[port]
                                                     : 0.0));
    note("rate", $sformatf("port %0d: READ payload returned %0.1f MB/s while offered",
                           port, (read_at_stop[port] - read_at_start[port]) * 1000.0 / elapsed));
    if (sram_at_stop[port][0] > sram_at_start[port][0]) begin
      real cycles;
      cycles = sram_at_stop[port][0] - sram_at_start[port][0];
      note("rate", $sformatf("channel %0d: %0.0f SRAM cycles while offered, %0.1f%% write, %0.1f%% read, %0.1f%% other",
                             port, cycles,
                             100.0 * (sram_at_stop[port][1] - sram_at_start[port][1]) / cycles,
                             100.0 * (sram_at_stop[port][2] - sram_at_start[port][2]) / cycles,
                             100.0 * (cycles - (sram_at_stop[port][1] - sram_at_start[port][1])
                                      - (sram_at_stop[port][2] - sram_at_start[port][2])) / cycles));
    end
    if (rate_percent[port] > 0 && persisted < offered_payload[port] * rate_percent[port] / 100.0)
      error("rate", $sformatf("port %0d placed %0.2f%% of the offered payload, below %0d%%", port,
                              100.0 * persisted / offered_payload[port], rate_percent[port]));
  endfunction

  // The verdict line is the last thing a run prints
  bit concluded = 0;

  task automatic conclude(string verdict);
    if (concluded)
      return;
    concluded = 1;
    $display("SCENARIO %s: %s", scenario_name, verdict);
    if (verdict == "PASS")
      $finish;
    else
      $fatal(1);
  endtask

  task automatic finish_scenario();
    traffic_settings settings;
    int              failures;

    wait (traffic_running == 0);
    quiesce(1000.0);

    // final flushes leave every write in SRAM
    if (setup_done) begin
      for (int port = 0; port < 2; port++) begin
        foreach (requesters[port].qps[i]) begin
          requester_qp qp = requesters[port].qps[i];
          if (qp_dead[port][qp.index] || qp_paused[port][qp.index])
            continue;
          enqueue(port, requesters[port].flush(qp, requesters[port].regions[0], 0, 0, 2, 1));
          enqueue(port, requesters[port].flush(qp, requesters[port].regions[1], 0, 0, 1, 1));
        end
      end
      quiesce(1000.0);
    end
    #20000;
    check_flush_statistics();

    for (int lane = 0; lane < 2; lane++) begin
      reference[lane].report_missing();
      void'(compare_memory(lane));
      report_rate(lane);
      if (latency_limit > 0.0 && reference[lane].latency_max > latency_limit)
        error("latency", $sformatf("lane %0d response latency %0.1f us above %0.1f us", lane,
                                   reference[lane].latency_max / 1000.0, latency_limit / 1000.0));
      note("summary", $sformatf("lane %0d: %0d frames delivered, %0d writes (%0d bytes), %0d flushes",
                                lane, reference[lane].frames_delivered,
                                reference[lane].writes_executed, reference[lane].bytes_executed,
                                reference[lane].flushes_executed));
      note("summary", $sformatf("lane %0d: %0d NAKs predicted, %0d responses matched, latency max %0.2f us",
                                lane, reference[lane].naks_predicted,
                                reference[lane].responses_matched,
                                reference[lane].latency_max / 1000.0));
    end
    void'(ordering.final_check());
    note("summary", $sformatf("ordering checker: %s", ordering.summary()));
    note("summary", $sformatf("SRAM: %0d/%0d write cycles, %0d/%0d read cycles, %0d/%0d commands in sleep",
                              sram0.write_cycles, sram1.write_cycles, sram0.read_cycles,
                              sram1.read_cycles, sram0.sleep_commands, sram1.sleep_commands));
    note("summary", $sformatf("wire: %0d/%0d frames to the FPGA, %0d/%0d from it, %0d SPI frames",
                              phy0.frames_sent, phy1.frames_sent, phy0.frames_received,
                              phy1.frames_received, spi.transfers));

    if (tb_gray_pkg::bound == 0)
      error("gray", "no Gray-coded register is bound to a step checker");
    note("summary", $sformatf("Gray checkers bound: %0d", tb_gray_pkg::bound));

    failures = error_count;
    if (failures > 0)
      note("summary", $sformatf("errors by source:%s", error_tally()));
    if (failures == 0)
      conclude("PASS");
    else
      conclude($sformatf("FAIL (%0d errors)", failures));
  endtask

  // --------------------------------------------------------------------------
  // Management paths
  // --------------------------------------------------------------------------
  localparam logic [19:0] REG_MDIO_COMMAND  = 20'h00020;
  localparam logic [19:0] REG_MDIO_DATA     = 20'h00024;
  localparam logic [19:0] REG_FLASH_DATA    = 20'h00030;

  localparam int  MDIO_BUSY        = 31;
  localparam real MDIO_FRAME_US    = 28.4;
  localparam int  FLASH_BUSY       = 31;
  localparam real FLASH_WRITE_US   = 500.0;

  localparam logic [7:0] FLASH_PROGRAM   = 8'h02;
  localparam logic [7:0] FLASH_READ      = 8'h03;
  localparam logic [7:0] FLASH_WRITE_OFF = 8'h04;
  localparam logic [7:0] FLASH_STATUS    = 8'h05;
  localparam logic [7:0] FLASH_WRITE_ON  = 8'h06;
  localparam logic [7:0] FLASH_ERASE     = 8'h20;
  localparam logic [7:0] FLASH_ID        = 8'h9F;

  task automatic check_register(logic [19:0] address, logic [31:0] expected, logic [31:0] mask,
                                string what);
    logic [31:0] value;
    bus_read(address, value);
    if ((value & mask) != (expected & mask))
      error("management", $sformatf("%s: %05h reads %08h, expected %08h under mask %08h", what,
                                    address, value, expected, mask));
    else
      debug("management", $sformatf("%s: %05h reads %08h", what, address, value));
  endtask

  // Bits 31, 30 and 19:17 are written as ones and must read as zero, since
  // busy is read-only and the others are not fields.
  function automatic logic [31:0] mdio_command(int phy, int register_index, bit read,
                                               logic [15:0] data);
    return {2'b11, 5'(phy), 5'(register_index), 3'b111, read, data};
  endfunction

  function automatic logic [31:0] mdio_fields(logic [31:0] command);
    return command & 32'h3FF1_FFFF;
  endfunction

  // A started frame must read busy with its own fields and end within one
  // frame time and one status poll.
  task automatic mdio_frame(logic [31:0] command, bit wait_end, string what);
    logic [31:0] value;
    realtime     start;

    bus_write(REG_MDIO_COMMAND, command);
    start = $realtime;
    bus_read(REG_MDIO_COMMAND, value);
    if (value != (mdio_fields(command) | 32'h8000_0000))
      error("mdio", $sformatf("%s: MDIO_COMMAND reads %08h after the write, expected %08h", what,
                              value, mdio_fields(command) | 32'h8000_0000));
    if (!wait_end)
      return;

    while (value[MDIO_BUSY] && $realtime - start < MDIO_FRAME_US * 1000.0 + 20000.0) begin
      #2000;
      bus_read(REG_MDIO_COMMAND, value);
    end
    if (value != mdio_fields(command))
      error("mdio", $sformatf("%s: MDIO_COMMAND reads %08h %0.1f us after the write, expected %08h",
                              what, value, ($realtime - start) / 1000.0, mdio_fields(command)));
  endtask

  // A write that meets a frame in progress must leave MDIO_COMMAND as it is
  task automatic mdio_ignored(logic [31:0] command, string what);
    logic [31:0] earlier;
    logic [31:0] later;

    bus_read(REG_MDIO_COMMAND, earlier);
    if (!earlier[MDIO_BUSY])
      error("mdio", $sformatf("%s: no frame in progress to collide with", what));
    bus_write(REG_MDIO_COMMAND, command);
    bus_read(REG_MDIO_COMMAND, later);
    if (later[30:0] != earlier[30:0])
      error("mdio", $sformatf("%s: write during a frame changed MDIO_COMMAND from %08h to %08h",
                              what, earlier, later));
    wait_mdio_idle(what);
  endtask

  task automatic wait_mdio_idle(string what);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    do begin
      bus_read(REG_MDIO_COMMAND, value);
      if (value[MDIO_BUSY] && $realtime - start > MDIO_FRAME_US * 1000.0 + 20000.0) begin
        error("mdio", $sformatf("%s: MDIO_COMMAND still busy after %0.1f us", what,
                                ($realtime - start) / 1000.0));
        return;
      end
    end while (value[MDIO_BUSY]);
  endtask

  task automatic mdio_write(int phy, int register_index, logic [15:0] data, bit wait_end,
                            bit ignored);
    string what = $sformatf("%s: MDIO write PHY %0d register %0d", command_where, phy,
                            register_index);
    if (ignored)
      mdio_ignored(mdio_command(phy, register_index, 0, data), what);
    else
      mdio_frame(mdio_command(phy, register_index, 0, data), wait_end, what);
  endtask

  // The write data field of a read frame is sent nowhere but reads back
  task automatic mdio_read(int phy, int register_index, logic [15:0] expected);
    string what = $sformatf("%s: MDIO read PHY %0d register %0d", command_where, phy,
                            register_index);
    mdio_frame(mdio_command(phy, register_index, 1, 16'hC35A ^ 16'(register_index)), 1, what);
    check_register(REG_MDIO_DATA, {16'd0, expected}, 32'hFFFF_FFFF, what);
  endtask

  // One byte each way. The exchange lasts under 1 us, so it has ended
  // before the read frame that follows the write.
  task automatic flash_byte(logic [7:0] value, bit keep_selected, output logic [7:0] received,
                            input string what);
    logic [31:0] data;
    bus_write(REG_FLASH_DATA, {23'd0, keep_selected, value});
    bus_read(REG_FLASH_DATA, data);
    if (data[FLASH_BUSY])
      error("flash", $sformatf("%s: FLASH_DATA still busy at the next read", what));
    if (data[30:9] != 0)
      error("flash", $sformatf("%s: FLASH_DATA reads %08h, bits 30:9 not zero", what, data));
    if (flash_cs_n != !keep_selected)
      error("flash", $sformatf("%s: flash_cs_n %b after a byte with keep %0d", what, flash_cs_n,
                               keep_selected));
    received = data[7:0];
  endtask

  task automatic flash_command(logic [7:0] command, logic [23:0] address, int address_bytes,
                               logic [7:0] out_bytes[$], int in_count, ref logic [7:0] in_bytes[$],
                               input string what);
    logic [7:0] sent[$];
    logic [7:0] received;
    sent.push_back(command);
    for (int i = address_bytes - 1; i >= 0; i--)
      sent.push_back(address[8 * i +: 8]);
    foreach (out_bytes[i])
      sent.push_back(out_bytes[i]);
    for (int i = 0; i < in_count; i++)
      sent.push_back(8'h00);
    in_bytes.delete();
    foreach (sent[i]) begin
      flash_byte(sent[i], i < sent.size() - 1, received, what);
      if (i >= sent.size() - in_count)
        in_bytes.push_back(received);
    end
  endtask

  task automatic flash_status(output logic [7:0] status, input string what);
    logic [7:0] none[$];
    logic [7:0] answer[$];
    flash_command(FLASH_STATUS, 0, 0, none, 1, answer, what);
    status = answer[0];
  endtask

  task automatic flash_wait_ready(string what);
    logic [7:0] status;
    realtime    start;
    start = $realtime;
    do begin
      flash_status(status, what);
      if (status[0] && $realtime - start > FLASH_WRITE_US * 1000.0) begin
        error("flash", $sformatf("%s: flash still busy after %0.0f us", what, FLASH_WRITE_US));
        return;
      end
    end while (status[0]);
  endtask

  function automatic string byte_text(logic [7:0] values[$]);
    string text = "";
    foreach (values[i])
      text = {text, $sformatf("%02h", values[i])};
    return text;
  endfunction

  task automatic compare_bytes(logic [7:0] received[$], logic [7:0] expected[$], string what);
    if (received != expected)
      error("flash", $sformatf("%s: read %s, expected %s", what, byte_text(received),
                               byte_text(expected)));
    else
      debug("flash", $sformatf("%s: read %s", what, byte_text(received)));
  endtask

  // Write enable, checked in the status register, then the program or
  // erase and a poll until the flash is ready again
  task automatic flash_modify(logic [7:0] command, logic [23:0] address, logic [7:0] data[$],
                              string what);
    logic [7:0] none[$];
    logic [7:0] ignored[$];
    logic [7:0] status;
    flash_command(FLASH_WRITE_ON, 0, 0, none, 0, ignored, what);
    flash_status(status, what);
    if (!status[1])
      error("flash", $sformatf("%s: write enable latch not set, status %02h", what, status));
    flash_command(command, address, 3, data, 0, ignored, what);
    flash_wait_ready(what);
  endtask

  task automatic phy_interrupt(int port, bit asserted);
    if (port == 0)
      phy0.int_n = !asserted;
    else
      phy1.int_n = !asserted;
  endtask

  function automatic logic [31:0] pin_value(string name, ref bit known);
    known = 1;
    case (name)
      "led":          return 32'(led);
      "flash_wp_n":   return 32'(flash_wp_n);
      "flash_cs_n":   return 32'(flash_cs_n);
      "mgmt_int_n":   return 32'(mgmt_int_n);
      "phy0_reset_n": return 32'(phy0_reset_n);
      "phy1_reset_n": return 32'(phy1_reset_n);
      "mdc":          return 32'(mdc);
      default: begin
        known = 0;
        return 0;
      end
    endcase
  endfunction

  `include "reset_checks.svh"

  // --------------------------------------------------------------------------
  // Scenario file
  // --------------------------------------------------------------------------
  // One command per line with key=value arguments, and '#' starts a comment
  function automatic void split_line(string line, ref string tokens[$]);
    string token = "";
    tokens.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        break;
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (token.len() > 0)
          tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(line[i])};
      end
    end
    if (token.len() > 0)
      tokens.push_back(token);
  endfunction

  function automatic longint to_integer(string text, ref bit good);
    longint value = 0;
    bit     negative = 0;
    int     first = 0;
    int     digit;
    good = text.len() > 0;
    if (text.len() > 0 && text[0] == "-") begin
      negative = 1;
      first = 1;
    end else if (text.len() > 0 && text[0] == "+") begin
      first = 1;
    end
    if (text.len() > first + 2 && text.substr(first, first + 1) == "0x") begin
      for (int i = first + 2; i < text.len(); i++) begin
        if (text[i] >= "0" && text[i] <= "9")
          digit = text[i] - "0";
        else if (text[i] >= "a" && text[i] <= "f")
          digit = text[i] - "a" + 10;
        else if (text[i] >= "A" && text[i] <= "F")
          digit = text[i] - "A" + 10;
        else if (text[i] == "_")
          continue;
        else begin
          good = 0;
          return 0;
        end
        value = value * 16 + digit;
      end
    end else begin
      if (text.len() == first)
        good = 0;
      for (int i = first; i < text.len(); i++) begin
        if (text[i] < "0" || text[i] > "9") begin
          good = 0;
          return 0;
        end
        value = value * 10 + (text[i] - "0");
      end
    end
    return negative ? -value : value;
  endfunction

  string arguments[string];
  string command_where;

  function automatic bit parse_arguments(string tokens[$], string allowed);
    string key;
    string allowed_keys[$];
    int    equals;
    bit    known;
    arguments.delete();
    split_line(allowed, allowed_keys);
    for (int i = 1; i < tokens.size(); i++) begin
      equals = -1;
      for (int c = 0; c < tokens[i].len(); c++)
        if (tokens[i][c] == "=" && equals < 0)
          equals = c;
      if (equals <= 0) begin
        error("scenario", $sformatf("%s: argument %s is not key=value", command_where, tokens[i]));
        return 0;
      end
      key = tokens[i].substr(0, equals - 1);
      known = 0;
      foreach (allowed_keys[k])
        if (allowed_keys[k] == key)
          known = 1;
      if (!known) begin
        error("scenario", $sformatf("%s: unknown argument %s", command_where, key));
        return 0;
      end
      arguments[key] = tokens[i].substr(equals + 1, tokens[i].len() - 1);
    end
    return 1;
  endfunction

  function automatic longint number(string key, longint fallback);
    bit     good;
    longint value;
    if (!arguments.exists(key))
      return fallback;
    value = to_integer(arguments[key], good);
    if (!good)
      error("scenario", $sformatf("%s: %s=%s is not a number", command_where, key, arguments[key]));
    return value;
  endfunction

  function automatic real real_number(string key, real fallback);
    if (!arguments.exists(key))
      return fallback;
    return arguments[key].atoreal();
  endfunction

  function automatic bit required(string key);
    if (arguments.exists(key))
      return 1;
    error("scenario", $sformatf("%s: %s= is required", command_where, key));
    return 0;
  endfunction

  // Bytes given in hexadecimal, first byte first (data=0xA55A01)
  function automatic void byte_list(string key, ref logic [7:0] values[$]);
    string text;
    bit    good;
    values.delete();
    text = arguments[key];
    if (text.len() < 4 || text.len() % 2 != 0 || text.substr(0, 1) != "0x") begin
      error("scenario", $sformatf("%s: %s=%s is not a whole number of hexadecimal bytes",
                                  command_where, key, text));
      return;
    end
    for (int i = 2; i < text.len(); i += 2) begin
      values.push_back(8'(to_integer({"0x", text.substr(i, i + 1)}, good)));
      if (!good)
        error("scenario", $sformatf("%s: %s=%s is not hexadecimal", command_where, key, text));
    end
  endfunction

  // mix=write:60,flush:10
  function automatic void parse_mix(traffic_settings settings, string text);
    string name  = "";
    string value = "";
    bit    in_value = 0;
    bit    good;
    settings.weights.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        settings.weights[name] = int'(to_integer(value, good));
        if (!good || !(name inside {"write", "multi", "flush", "zero", "dup", "gap", "fcs",
                                    "rxerr", "icrc", "oob", "rights", "noplace", "send", "arp",
                                    "arpother", "read", "zread", "cswap", "fadd", "awrite",
                                    "retry"}))
          error("scenario", $sformatf("%s: bad mix entry %s:%s", command_where, name, value));
        name = "";
        value = "";
        in_value = 0;
      end else if (text[i] == ":") begin
        in_value = 1;
      end else if (in_value) begin
        value = {value, string'(text[i])};
      end else begin
        name = {name, string'(text[i])};
      end
    end
  endfunction

  task automatic execute(string tokens[$]);
    string command;
    int    port;

    command = tokens[0];
    case (command)
      "name": begin
        if (tokens.size() == 2)
          scenario_name = tokens[1];
        else
          error("scenario", $sformatf("%s: name takes one word", command_where));
      end

      "seed": begin
        bit     good;
        longint value;
        if (tokens.size() == 2) begin
          // The seed is parsed first, because Verilator 5.046 passes 0 to the
          // constructor when its argument is a call with a ref argument
          value  = to_integer(tokens[1], good);
          seed_ports(value);
          if (!good)
            error("scenario", $sformatf("%s: bad seed", command_where));
        end else
          error("scenario", $sformatf("%s: seed takes one number", command_where));
      end

      "timeout_us": begin
        bit good;
        longint limit;
        limit = (tokens.size() == 2) ? to_integer(tokens[1], good) : 0;
        fork
          begin
            #(limit * 1000.0);
            error("bench", $sformatf("scenario still running after %0d us", limit));
            conclude("FAIL (time-out)");
          end
        join_none
      end

      "clock": begin
        if (parse_arguments(tokens, "port ppm drift period_us") && required("port")) begin
          port = number("port", 0);
          if (port == 0)
            phy0.set_clock(real_number("ppm", 0.0), real_number("drift", 0.0),
                           real_number("period_us", 0.0));
          else
            phy1.set_clock(real_number("ppm", 0.0), real_number("drift", 0.0),
                           real_number("period_us", 0.0));
        end
      end

      "setup": begin
        if (parse_arguments(tokens, "qps regions")) begin
          qp_count     = number("qps", 4);
          region_count = number("regions", 4);
          setup();
        end
      end

      "traffic": begin
        if (parse_arguments(tokens, "port count mix sizes window ackreq vlan gap_ns qps")
            && required("port")) begin
          traffic_settings settings = new;
          settings.port   = number("port", 0);
          settings.count  = number("count", 100);
          settings.window = number("window", 8192);
          settings.ackreq = number("ackreq", 30);
          settings.vlan   = number("vlan", 0);
          settings.gap_ns = real_number("gap_ns", 0.0);
          settings.weights["write"] = 1;
          if (arguments.exists("mix"))
            parse_mix(settings, arguments["mix"]);
          if (arguments.exists("sizes")) begin
            string pair[$];
            bit    good;
            string text = arguments["sizes"];
            for (int i = 0; i < text.len(); i++)
              if (text[i] == ":")
                text[i] = " ";
            split_line(text, pair);
            if (pair.size() == 2) begin
              settings.size_min = to_integer(pair[0], good);
              settings.size_max = to_integer(pair[1], good);
            end else
              error("scenario", $sformatf("%s: sizes=min:max", command_where));
          end
          if (arguments.exists("qps")) begin
            string pair[$];
            bit    good;
            string text = arguments["qps"];
            for (int i = 0; i < text.len(); i++)
              if (text[i] == ":")
                text[i] = " ";
            split_line(text, pair);
            if (pair.size() == 2) begin
              settings.qp_first = to_integer(pair[0], good);
              settings.qp_last  = to_integer(pair[1], good);
            end else
              error("scenario", $sformatf("%s: qps=first:last", command_where));
          end
          traffic_running++;
          fork
            begin
              automatic traffic_settings job = settings;
              run_traffic(job);
            end
          join_none
        end
      end

      "write": begin
        if (parse_arguments(tokens, "port qp region offset length ackreq")
            && required("port") && required("length")) begin
          port = number("port", 0);
          directed_write(port, number("qp", 0), number("region", 0), number("offset", 0),
                         number("length", 4), number("ackreq", 1));
        end
      end

      "flush": begin
        if (parse_arguments(tokens, "port qp region offset length placement select")
            && required("port") && required("placement")) begin
          port = number("port", 0);
          directed_flush(port, number("qp", 0), number("region", 0), number("offset", 0),
                         number("length", 0), number("placement", 2), number("select", 0));
        end
      end

      "read": begin
        if (parse_arguments(tokens, "port qp region offset length") && required("port")
            && required("length")) begin
          port = number("port", 0);
          directed_read(port, number("qp", 0), number("region", 0), number("offset", 0),
                        number("length", 0));
        end
      end

      "compare_swap": begin
        if (parse_arguments(tokens, "port qp region offset compare swap match")
            && required("port")) begin
          logic [63:0] compare;
          port = number("port", 0);
          compare = number("match", 0) ? pair_now(port, number("region", 0), number("offset", 0))
                                       : 64'(number("compare", 0));
          directed_atomic(port, number("qp", 0), number("region", 0), number("offset", 0),
                          8'h13, 64'(number("swap", 0)), compare);
        end
      end

      "fetch_add": begin
        if (parse_arguments(tokens, "port qp region offset add") && required("port")) begin
          port = number("port", 0);
          directed_atomic(port, number("qp", 0), number("region", 0), number("offset", 0),
                          8'h14, 64'(number("add", 1)), 0);
        end
      end

      "atomic_write": begin
        if (parse_arguments(tokens, "port qp region offset value") && required("port")) begin
          port = number("port", 0);
          directed_atomic(port, number("qp", 0), number("region", 0), number("offset", 0),
                          8'h1D, 64'(number("value", 0)), 0);
        end
      end

      "retry": begin
        if (parse_arguments(tokens, "port qp read") && required("port"))
          retry_request(number("port", 0), number("qp", 0), number("read", 0));
      end

      "spin": begin
        if (parse_arguments(tokens, "port qp region offset count") && required("port")) begin
          int     spin_qp;
          int     spin_region;
          longint spin_offset;
          int     spin_count;
          port        = number("port", 0);
          spin_qp     = number("qp", 0);
          spin_region = number("region", 0);
          spin_offset = number("offset", 0);
          spin_count  = number("count", 2100);
          traffic_running++;
          fork
            begin
              automatic int     job_port   = port;
              automatic int     job_qp     = spin_qp;
              automatic int     job_region = spin_region;
              automatic longint job_offset = spin_offset;
              automatic int     job_count  = spin_count;
              spin(job_port, job_qp, job_region, job_offset, job_count);
              traffic_running--;
            end
          join_none
        end
      end

      "arp": begin
        if (parse_arguments(tokens, "port") && required("port")) begin
          port = number("port", 0);
          enqueue(port, requesters[port].arp_request(port_ip(port)));
        end
      end

      "wait_traffic": wait (traffic_running == 0);

      "wait_us": begin
        bit good;
        if (tokens.size() == 2)
          #(to_integer(tokens[1], good) * 1000.0);
        else
          error("scenario", $sformatf("%s: wait_us takes one number", command_where));
      end

      "quiesce": begin
        if (parse_arguments(tokens, "us"))
          quiesce(real_number("us", 500.0));
      end

      "cable_pull": begin
        if (parse_arguments(tokens, "port us") && required("port"))
          cable_pull(number("port", 0), real_number("us", 50.0));
      end

      "lane_reset": begin
        if (parse_arguments(tokens, "port probe kept") && required("port"))
          lane_reset(number("port", 0), arguments.exists("probe"), 20'(number("probe", 0)),
                     32'(number("kept", 0)));
      end

      "board_reset": begin
        if (parse_arguments(tokens, "us"))
          board_reset(real_number("us", 2.0));
      end

      "pll_loss": begin
        if (parse_arguments(tokens, "pll us") && required("pll"))
          pll_loss(number("pll", 0), real_number("us", 5.0));
      end

      "power_fail": begin
        if (parse_arguments(tokens, "drain_us"))
          power_fail(real_number("drain_us", 40.0));
      end

      "expect_rate": begin
        if (parse_arguments(tokens, "port percent") && required("port"))
          rate_percent[number("port", 0)] = number("percent", 99);
      end

      "max_latency_us": begin
        bit good;
        if (tokens.size() == 2)
          latency_limit = to_integer(tokens[1], good) * 1000.0;
        else
          error("scenario", $sformatf("%s: max_latency_us takes one number", command_where));
      end

      "register_write": begin
        if (parse_arguments(tokens, "address data") && required("address") && required("data"))
          bus_write(20'(number("address", 0)), 32'(number("data", 0)));
      end

      "register_read": begin
        if (parse_arguments(tokens, "address expect mask") && required("address")
            && required("expect"))
          check_register(20'(number("address", 0)), 32'(number("expect", 0)),
                         32'(number("mask", 32'hFFFF_FFFF)), command_where);
      end

      "pin": begin
        if (parse_arguments(tokens, "name expect") && required("name") && required("expect")) begin
          bit          known;
          logic [31:0] value;
          value = pin_value(arguments["name"], known);
          if (!known)
            error("scenario", $sformatf("%s: no pin %s", command_where, arguments["name"]));
          else if (value != 32'(number("expect", 0)))
            error("management", $sformatf("%s: pin %s is %0h, expected %0h", command_where,
                                          arguments["name"], value, number("expect", 0)));
        end
      end

      "phy_interrupt": begin
        if (parse_arguments(tokens, "port asserted") && required("port") && required("asserted"))
          phy_interrupt(number("port", 0), number("asserted", 1));
      end

      "mdio_write": begin
        if (parse_arguments(tokens, "phy reg data wait ignored") && required("phy")
            && required("reg") && required("data"))
          mdio_write(number("phy", 0), number("reg", 0), 16'(number("data", 0)),
                     number("wait", 1), number("ignored", 0));
      end

      "mdio_read": begin
        if (parse_arguments(tokens, "phy reg expect") && required("phy") && required("reg")
            && required("expect"))
          mdio_read(number("phy", 0), number("reg", 0), 16'(number("expect", 0)));
      end

      "mdio_wait": wait_mdio_idle(command_where);

      "flash_id": begin
        if (parse_arguments(tokens, "expect") && required("expect")) begin
          logic [7:0] expected[$];
          logic [7:0] received[$];
          logic [7:0] none[$];
          byte_list("expect", expected);
          flash_command(FLASH_ID, 0, 0, none, expected.size(), received, command_where);
          compare_bytes(received, expected, {command_where, ": READ ID"});
        end
      end

      "flash_status": begin
        if (parse_arguments(tokens, "expect") && required("expect")) begin
          logic [7:0] status;
          flash_status(status, command_where);
          if (status != 8'(number("expect", 0)))
            error("flash", $sformatf("%s: status %02h, expected %02h", command_where, status,
                                     number("expect", 0)));
        end
      end

      "flash_write_enable": begin
        if (parse_arguments(tokens, "on") && required("on")) begin
          logic [7:0] none[$];
          logic [7:0] ignored[$];
          flash_command(number("on", 1) ? FLASH_WRITE_ON : FLASH_WRITE_OFF, 0, 0, none, 0,
                        ignored, command_where);
        end
      end

      "flash_write": begin
        if (parse_arguments(tokens, "address data") && required("address") && required("data"))
        begin
          logic [7:0] data[$];
          byte_list("data", data);
          flash_modify(FLASH_PROGRAM, 24'(number("address", 0)), data, command_where);
        end
      end

      "flash_erase": begin
        if (parse_arguments(tokens, "address") && required("address")) begin
          logic [7:0] none[$];
          flash_modify(FLASH_ERASE, 24'(number("address", 0)), none, command_where);
        end
      end

      "flash_read": begin
        if (parse_arguments(tokens, "address expect") && required("address")
            && required("expect")) begin
          logic [7:0] expected[$];
          logic [7:0] received[$];
          logic [7:0] none[$];
          byte_list("expect", expected);
          flash_command(FLASH_READ, 24'(number("address", 0)), 3, none, expected.size(), received,
                        command_where);
          compare_bytes(received, expected, $sformatf("%s: READ at %06h", command_where,
                                                      number("address", 0)));
        end
      end

      "first_receive": begin
        if (parse_arguments(tokens, "port us qp offset") && required("port") && required("qp"))
          first_receive(number("port", 0), real_number("us", 20.0), number("qp", 0),
                        number("offset", 0));
      end

      "pll_a_first": begin
        if (parse_arguments(tokens, "read_port arp_port us") && required("read_port")
            && required("arp_port"))
          pll_a_first(number("read_port", 0), number("arp_port", 1), real_number("us", 4.0));
      end

      "lane_first": begin
        if (parse_arguments(tokens, "port qp") && required("port") && required("qp"))
          lane_first(number("port", 0), number("qp", 0));
      end

      "power_fail_backlog": begin
        if (parse_arguments(tokens, "lane atomics drain_us limit_us") && required("atomics"))
          power_fail_backlog(number("lane", 0), number("atomics", 1),
                             real_number("drain_us", 40.0), real_number("limit_us", 1000.0));
      end

      "flush_statistics": begin
        if (parse_arguments(tokens, "port sweeps first last") && required("port")) begin
          int sweep_port;
          int sweep_count;
          int sweep_first;
          int sweep_last;
          sweep_port  = number("port", 0);
          sweep_count = number("sweeps", 1);
          sweep_first = number("first", 0);
          sweep_last  = number("last", 32);
          if (sweep_first < 0 || sweep_last > 32 || sweep_first > sweep_last)
            error("scenario", $sformatf("%s: words %0d to %0d, 0 to 32 allowed", command_where,
                                        sweep_first, sweep_last));
          traffic_running++;
          fork
            begin
              automatic int job_port  = sweep_port;
              automatic int job_count = sweep_count;
              automatic int job_first = sweep_first;
              automatic int job_last  = sweep_last;
              sweep_flush_figures(job_port, job_count, job_first, job_last);
              traffic_running--;
            end
          join_none
        end
      end

      "retry_flush": begin
        if (parse_arguments(tokens, "port qp") && required("port"))
          retry_flush(number("port", 0), number("qp", 0));
      end

      "expect_flush_word": begin
        if (parse_arguments(tokens, "port placement at_least") && required("port")
            && required("placement") && required("at_least"))
          least_top_word[number("port", 0)][number("placement", 2) != 1] = number("at_least", 0);
      end

      "answer_sweep": begin
        if (parse_arguments(tokens, "port read_qp qp length kinds points bound arp_bound")
            && required("port") && required("kinds")) begin
          string kind_list[$];
          string text;
          int    sweep_port;
          int    sweep_read_qp;
          int    sweep_qp;
          int    sweep_kinds;
          int    sweep_length;
          int    sweep_points;
          int    sweep_bound;
          int    sweep_arp_bound;
          text = arguments["kinds"];
          for (int i = 0; i < text.len(); i++)
            if (text[i] == ",")
              text[i] = " ";
          split_line(text, kind_list);
          sweep_kinds = 0;
          foreach (kind_list[i])
            case (kind_list[i])
              "write":     sweep_kinds |= 1 << PROBE_WRITE;
              "fetch_add": sweep_kinds |= 1 << PROBE_FETCH_ADD;
              "arp":       sweep_kinds |= 1 << PROBE_ARP;
              default: error("scenario", $sformatf("%s: unknown kind %s", command_where,
                                                   kind_list[i]));
            endcase
          sweep_port      = number("port", 0);
          sweep_read_qp   = number("read_qp", 0);
          sweep_qp        = number("qp", 1);
          sweep_length    = number("length", 32768);
          sweep_points    = number("points", 4);
          sweep_bound     = number("bound", 5);
          sweep_arp_bound = number("arp_bound", 4);
          traffic_running++;
          fork
            begin
              automatic int job_port      = sweep_port;
              automatic int job_read_qp   = sweep_read_qp;
              automatic int job_qp        = sweep_qp;
              automatic int job_kinds     = sweep_kinds;
              automatic int job_length    = sweep_length;
              automatic int job_points    = sweep_points;
              automatic int job_bound     = sweep_bound;
              automatic int job_arp_bound = sweep_arp_bound;
              answer_sweep(job_port, job_read_qp, job_qp, job_kinds, job_points, job_length,
                           job_bound, job_arp_bound);
              traffic_running--;
            end
          join_none
        end
      end

      "read_reset": begin
        if (parse_arguments(tokens, "port qp offset length at busy_us") && required("port")
            && required("at"))
          read_reset(number("port", 0), number("qp", 0), number("offset", 0),
                     number("length", 8192), arguments["at"], real_number("busy_us", 100.0));
      end

      "serve": begin
        if (parse_arguments(tokens, "port qp offset us") && required("port"))
          serve(number("port", 0), number("qp", 0), number("offset", 32'h3000),
                real_number("us", 200.0));
      end

      "power_fail_reads": begin
        if (parse_arguments(tokens, "low_ns reset_us busy_us read_packets"))
          power_fail_reads(real_number("low_ns", 30000.0), real_number("reset_us", 30.0),
                           real_number("busy_us", 100.0), number("read_packets", 1));
      end

      "finish": finish_scenario();

      default: error("scenario", $sformatf("%s: unknown command %s", command_where, command));
    endcase
  endtask

  task automatic run_scenario_file();
    string path;
    string line;
    string tokens[$];
    int    file;
    int    line_number;

    line_number = 0;
    seed_ports(1);
    if ($test$plusargs("verbose"))
      report_pkg::verbose = 1;
    if (!$value$plusargs("scenario=%s", path)) begin
      conclude("FAIL (no +scenario=FILE)");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      scenario_name = path;
      conclude("FAIL (cannot open the scenario file)");
      return;
    end
    scenario_name = path;
    note("bench", $sformatf("scenario %s", path));

    while (!concluded && $fgets(line, file) > 0) begin
      line_number++;
      split_line(line, tokens);
      if (tokens.size() == 0)
        continue;
      command_where = $sformatf("%s:%0d", path, line_number);
      debug("scenario", line);
      execute(tokens);
      if (error_count > 0 && $test$plusargs("stop_on_error"))
        conclude($sformatf("FAIL (stopped at %s)", command_where));
    end
    $fclose(file);
    if (!concluded) begin
      error("scenario", $sformatf("%s has no finish command", path));
      conclude("FAIL (no finish command)");
    end
  endtask

  initial run_scenario_file();

endmodule
