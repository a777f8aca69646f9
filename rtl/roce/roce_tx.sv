// ============================================================================
// roce_tx.sv : RoCEv2 response and ARP reply frame builder
// ============================================================================

module roce_tx
  import rnic_pkg::*;
  import roce_check_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  // The QP index has already selected the remote record
  /* verilator lint_off UNUSEDSIGNAL */
  input  response_t    response,
  /* verilator lint_on UNUSEDSIGNAL */
  input  remote_t      remote,
  input  logic         response_valid,
  output logic         response_ready,

  input  logic         arp_valid,
  output logic         arp_ready,
  input  logic [47:0]  arp_mac,
  input  logic [31:0]  arp_ip,
  input  logic         arp_vlan_present,
  input  logic [15:0]  arp_vlan_tci,

  output frame_beat_t  frame_beat,
  output logic         frame_valid,
  input  logic         frame_ready,
  input  logic         frame_room,

  input  logic [31:0]  read_payload_data,
  input  logic         read_payload_valid,
  output logic         read_payload_ready,

  input  logic [47:0]  local_mac,
  input  logic [31:0]  local_ip,

  output logic         count_tx_arp
);

  // --------------------------------------------------------------------------
  // Frame fields
  // --------------------------------------------------------------------------
  localparam logic [15:0] ETHERTYPE_IPV4   = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP    = 16'h0806;
  localparam logic [15:0] ETHERTYPE_VLAN   = 16'h8100;

  // IPv4 constant fields
  localparam logic [15:0] IP_FLAGS_DF      = 16'h4000;
  localparam logic [7:0]  IP_TTL           = 8'd64;
  localparam logic [7:0]  IP_UDP           = 8'd17;

  // Last header word after the Ethernet header. The payload, if any, and the
  // ICRC follow it. An ARP reply carries five zero words after its 28 bytes,
  // which brings the frame to 62 bytes, above the 60-byte minimum.
  localparam logic [3:0]  LAST_MIDDLE_WORD = 4'd9;
  localparam logic [3:0]  LAST_ACK_WORD    = 4'd10;
  localparam logic [3:0]  LAST_ATOMIC_WORD = 4'd12;
  localparam logic [3:0]  LAST_ARP_WORD    = 4'd11;

  // IPv4, UDP, BTH, AETH and ICRC of a response without payload
  localparam logic [15:0] ACK_LENGTH       = 16'd48;

  logic         frame_arp;
  logic [7:0]   opcode;
  logic [1:0]   pad;
  logic [47:0]  destination_mac;
  logic [31:0]  destination_ip;
  logic         vlan_present;
  logic [15:0]  vlan_tci;
  logic [15:0]  udp_source;
  logic [23:0]  qpn;
  logic [23:0]  psn;
  logic [7:0]   syndrome;
  logic [23:0]  msn;
  logic [63:0]  atomic_value;
  logic [3:0]   last_word;
  logic [9:0]   payload_words;

  logic [15:0]  total_length;
  logic [15:0]  udp_length;
  logic [19:0]  checksum_sum;
  logic [15:0]  ip_checksum;

  // Settles within two cycles of a new frame, long before IPv4 word 2
  always_ff @(posedge clk) begin
    checksum_sum <= {4'd0, 8'h45, 8'h00} + {4'd0, total_length} + {4'd0, IP_FLAGS_DF}
                  + {4'd0, IP_TTL, IP_UDP}
                  + {4'd0, local_ip[31:16]} + {4'd0, local_ip[15:0]}
                  + {4'd0, destination_ip[31:16]} + {4'd0, destination_ip[15:0]};
    ip_checksum  <= ~checksum_fold(checksum_sum);
  end

  // --------------------------------------------------------------------------
  // Response decode
  // --------------------------------------------------------------------------
  logic         response_read;
  logic         response_atomic;
  logic         response_middle;
  logic [7:0]   response_opcode;
  logic [9:0]   response_words;
  logic [1:0]   response_pad;
  logic [15:0]  response_length;

  assign response_read   = response.kind == RESPONSE_READ;
  assign response_atomic = response.kind == RESPONSE_ATOMIC;
  assign response_middle = response_read && response.read_part == PART_MIDDLE;
  assign response_words  = response_read ? 10'((12'(response.read_bytes) + 12'd3) >> 2) : 10'd0;
  assign response_pad    = response_read ? 2'(3'd4 - 3'(response.read_bytes[1:0])) : 2'd0;

  always_comb begin
    response_opcode = OP_ACKNOWLEDGE;
    case (response.kind)
      RESPONSE_FLUSH:  response_opcode = OP_READ_RESP_ONLY;
      RESPONSE_ATOMIC: response_opcode = OP_ATOMIC_ACKNOWLEDGE;
      RESPONSE_READ:
        case (response.read_part)
          PART_FIRST:  response_opcode = OP_READ_RESP_FIRST;
          PART_MIDDLE: response_opcode = OP_READ_RESP_MIDDLE;
          PART_LAST:   response_opcode = OP_READ_RESP_LAST;
          default:     response_opcode = OP_READ_RESP_ONLY;
        endcase
      default: ;
    endcase
  end

  // The payload counts in whole words, pad bytes included
  assign response_length = ACK_LENGTH + (response_atomic ? 16'd8 : 16'd0)
                         + {4'd0, response_words, 2'b00} - (response_middle ? 16'd4 : 16'd0);

  // --------------------------------------------------------------------------
  // Source selection
  // --------------------------------------------------------------------------
  logic idle;
  logic prefer_arp;
  logic response_take;
  logic arp_take;
  logic buildable;

  // ARP and responses take turns when both wait. A frame starts only while
  // the MAC's transmit FIFO has room for a whole frame, so no frame is built
  // far ahead of the wire in front of one that turns ready later.
  assign response_ready = idle && frame_room && !rst && !(arp_valid && prefer_arp);
  assign arp_ready      = idle && frame_room && !rst && !(response_valid && !prefer_arp);
  assign response_take  = response_valid && response_ready;
  assign arp_take       = arp_valid && arp_ready;

  // An ARP entry on the response input carries no addresses and is discarded
  assign buildable = response.kind != RESPONSE_ARP;

  // --------------------------------------------------------------------------
  // Word generator
  // --------------------------------------------------------------------------
  // Source word 0 carries only the first two bytes of the frame in its low
  // half, so every header after the Ethernet header starts on a word
  // boundary. Each output beat joins the low half of one source word to the
  // high half of the next.
  logic         building;
  logic         in_body;
  logic         in_payload;
  logic         in_icrc;
  logic [2:0]   header_index;
  logic [3:0]   body_index;
  logic [9:0]   payload_left;
  logic [31:0]  source_word;
  logic         source_icrc;
  logic         source_stalled;
  logic         abandoned;

  // A lane clear empties the read engine and its return FIFO, so a frame in
  // progress gets zero words for the rest of its payload and a wrong ICRC,
  // which makes the requester drop it.
  assign source_icrc    = in_body && in_icrc;
  assign source_stalled = in_body && in_payload && !read_payload_valid && !abandoned;

  always_comb begin
    source_word = 32'd0;
    if (!in_body)
      case (header_index)
        3'd0: source_word = {16'd0, destination_mac[47:32]};
        3'd1: source_word = destination_mac[31:0];
        3'd2: source_word = local_mac[47:16];
        3'd3: source_word = {local_mac[15:0], vlan_present ? ETHERTYPE_VLAN
                                            : frame_arp ? ETHERTYPE_ARP : ETHERTYPE_IPV4};
        default: source_word = {vlan_tci, frame_arp ? ETHERTYPE_ARP : ETHERTYPE_IPV4};
      endcase
    else if (in_payload)
      source_word = abandoned ? 32'd0 : read_payload_data;
    else if (frame_arp)
      case (body_index)
        4'd0: source_word = 32'h0001_0800;
        4'd1: source_word = 32'h0604_0002;
        4'd2: source_word = local_mac[47:16];
        4'd3: source_word = {local_mac[15:0], local_ip[31:16]};
        4'd4: source_word = {local_ip[15:0], destination_mac[47:32]};
        4'd5: source_word = destination_mac[31:0];
        4'd6: source_word = destination_ip;
        default: ;
      endcase
    else if (!in_icrc)
      case (body_index)
        4'd0:  source_word = {8'h45, 8'h00, total_length};
        4'd1:  source_word = {16'd0, IP_FLAGS_DF};
        4'd2:  source_word = {IP_TTL, IP_UDP, ip_checksum};
        4'd3:  source_word = local_ip;
        4'd4:  source_word = destination_ip;
        4'd5:  source_word = {udp_source, ROCE_UDP_PORT};
        4'd6:  source_word = {udp_length, 16'd0};
        4'd7:  source_word = {opcode, 2'b00, pad, 4'h0, 16'hFFFF};
        4'd8:  source_word = {8'h00, qpn};
        4'd9:  source_word = {8'h00, psn};
        4'd10: source_word = {syndrome, msn};
        4'd11: source_word = atomic_value[63:32];
        default: source_word = atomic_value[31:0];
      endcase
  end

  // --------------------------------------------------------------------------
  // Staging and realignment
  // --------------------------------------------------------------------------
  logic         staged_valid;
  logic [31:0]  staged_word;
  logic         staged_first;
  logic         staged_crc;
  logic         staged_icrc;
  logic         staged_spoil;
  logic         staged_last;
  logic [31:0]  staged_mask;
  logic [31:0]  staged_value;
  logic [31:0]  crc;
  logic [15:0]  low_half;
  logic         tail_pending;
  logic         out_free;
  logic         staged_consume;
  logic         generator_load;
  logic         frame_full;

  // The beat register empties on the first reset edge, so mask it until then
  assign frame_valid    = frame_full && !rst;

  assign idle           = !building && !staged_valid && !tail_pending;
  assign out_free       = !frame_full || frame_ready;
  assign staged_consume = staged_valid && (staged_first || out_free);
  assign generator_load = building && (!staged_valid || staged_consume) && !source_stalled;

  // Payload words wait in the read engine's buffer and leave one per beat
  assign read_payload_ready = generator_load && in_body && in_payload && !abandoned && !rst;

  // The ICRC word is filled in here, after the word before it has entered
  // the CRC on its way out
  assign staged_value   = staged_icrc ? icrc_wire(crc) ^ {32{staged_spoil}} : staged_word;

  always_ff @(posedge clk) begin
    // Accept
    if (response_take) begin
      building        <= buildable;
      in_body         <= 1'b0;
      in_payload      <= 1'b0;
      in_icrc         <= 1'b0;
      header_index    <= 3'd0;
      frame_arp       <= 1'b0;
      opcode          <= response_opcode;
      pad             <= response_pad;
      last_word       <= response_atomic ? LAST_ATOMIC_WORD
                       : response_middle ? LAST_MIDDLE_WORD : LAST_ACK_WORD;
      payload_words   <= response_words;
      total_length    <= response_length;
      udp_length      <= response_length - 16'd20;
      destination_mac <= remote.mac;
      destination_ip  <= remote.ip;
      vlan_present    <= response.vlan_present;
      vlan_tci        <= response.vlan_tci;
      udp_source      <= remote.udp_source;
      qpn             <= remote.qpn;
      psn             <= response.psn;
      syndrome        <= response_read ? AETH_ACK : response.syndrome;
      msn             <= response.msn;
      atomic_value    <= response.atomic_value;
      crc             <= ICRC_SEED;
      prefer_arp      <= 1'b1;
    end
    if (arp_take) begin
      building        <= 1'b1;
      in_body         <= 1'b0;
      in_payload      <= 1'b0;
      in_icrc         <= 1'b0;
      header_index    <= 3'd0;
      frame_arp       <= 1'b1;
      last_word       <= LAST_ARP_WORD;
      payload_words   <= 10'd0;
      destination_mac <= arp_mac;
      destination_ip  <= arp_ip;
      vlan_present    <= arp_vlan_present;
      vlan_tci        <= arp_vlan_tci;
      prefer_arp      <= 1'b0;
    end
    count_tx_arp <= arp_take;

    // Abandon
    if (response_take)
      abandoned <= clear;
    else if (arp_take)
      abandoned <= 1'b0;
    else if (clear && building && !frame_arp)
      abandoned <= 1'b1;

    // Generate
    if (generator_load) begin
      staged_valid <= 1'b1;
      staged_word  <= source_word;
      staged_first <= !in_body && header_index == 3'd0;
      staged_crc   <= in_body && !frame_arp && !source_icrc;
      staged_icrc  <= source_icrc;
      staged_spoil <= abandoned;
      staged_last  <= in_body && (frame_arp ? body_index == last_word : in_icrc);
      staged_mask  <= in_body && !in_payload ? icrc_mask({5'd0, body_index}) : 32'd0;
      if (!in_body) begin
        header_index <= header_index + 3'd1;
        if (header_index == (vlan_present ? 3'd4 : 3'd3)) begin
          in_body    <= 1'b1;
          body_index <= 4'd0;
        end
      end else if (in_payload) begin
        payload_left <= payload_left - 10'd1;
        if (payload_left == 10'd1) begin
          in_payload <= 1'b0;
          in_icrc    <= 1'b1;
        end
      end else if (in_icrc || (frame_arp && body_index == last_word)) begin
        building <= 1'b0;
      end else begin
        body_index <= body_index + 4'd1;
        if (!frame_arp && body_index == last_word) begin
          in_payload   <= payload_words != 10'd0;
          in_icrc      <= payload_words == 10'd0;
          payload_left <= payload_words;
        end
      end
    end else if (staged_consume) begin
      staged_valid <= 1'b0;
    end

    // Emit
    if (frame_full && frame_ready)
      frame_full <= 1'b0;
    if (staged_consume) begin
      low_half <= staged_value[15:0];
      if (staged_crc)
        crc <= crc32_step(crc, staged_word | staged_mask);
      if (staged_last)
        tail_pending <= 1'b1;
      if (!staged_first) begin
        frame_beat.data  <= {low_half, staged_value[31:16]};
        frame_beat.bytes <= 3'd4;
        frame_beat.last  <= 1'b0;
        frame_full       <= 1'b1;
      end
    end else if (tail_pending && out_free) begin
      frame_beat.data  <= {low_half, 16'd0};
      frame_beat.bytes <= 3'd2;
      frame_beat.last  <= 1'b1;
      frame_full       <= 1'b1;
      tail_pending     <= 1'b0;
    end

    if (rst) begin
      building     <= 1'b0;
      staged_valid <= 1'b0;
      tail_pending <= 1'b0;
      frame_full   <= 1'b0;
      prefer_arp   <= 1'b0;
      count_tx_arp <= 1'b0;
      abandoned    <= 1'b0;
    end
  end

endmodule
