// ============================================================================
// roce_rx.sv : RoCEv2 ingress parser with ICRC check
// ============================================================================

module roce_rx
  import rnic_pkg::*;
  import roce_check_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  frame_beat_t                 frame_beat,
  input  logic                        frame_valid,
  output logic                        frame_ready,

  output request_t                    request,
  output logic                        request_valid,
  input  logic                        request_ready,

  input  logic [PAYLOAD_PTR_BITS-1:0] payload_address,
  output logic [31:0]                 payload_data,
  input  logic [PAYLOAD_PTR_BITS:0]   payload_free,

  output logic                        arp_valid,
  input  logic                        arp_ready,
  output logic [47:0]                 arp_mac,
  output logic [31:0]                 arp_ip,
  output logic                        arp_vlan_present,
  output logic [15:0]                 arp_vlan_tci,

  input  logic [47:0]                 local_mac,
  input  logic [31:0]                 local_ip,
  input  logic [15:0]                 qpn_base,

  output logic                        count_accepted,
  output logic                        count_icrc_error,
  output logic                        count_not_ours,
  output logic                        count_malformed,
  output logic                        count_ring_full,
  output logic                        count_bad_pkey
);

  // --------------------------------------------------------------------------
  // Types and opcode table
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_ETHERNET,
    STATE_VLAN,
    STATE_IPV4,
    STATE_ARP,
    STATE_DISCARD
  } state_t;

  typedef enum logic [1:0] {
    PAYLOAD_ANY,
    PAYLOAD_NONE,
    PAYLOAD_QUADWORD
  } payload_rule_t;

  typedef struct packed {
    logic          known;
    logic [2:0]    header_words;
    logic          reth;
    logic          atomic;
    logic          flush;
    payload_rule_t rule;
  } opcode_info_t;

  function automatic opcode_info_t opcode_info(logic [7:0] opcode);
    opcode_info_t info;
    info.known        = 1'b1;
    info.header_words = 3'd0;
    info.reth         = 1'b0;
    info.atomic       = 1'b0;
    info.flush        = 1'b0;
    info.rule         = PAYLOAD_ANY;
    case (opcode)
      OP_SEND_FIRST, OP_SEND_MIDDLE, OP_SEND_LAST, OP_SEND_ONLY,
      OP_WRITE_MIDDLE, OP_WRITE_LAST: ;
      OP_SEND_LAST_IMM, OP_SEND_ONLY_IMM, OP_WRITE_LAST_IMM,
      OP_SEND_LAST_INV, OP_SEND_ONLY_INV:
        info.header_words = 3'd1;
      OP_WRITE_FIRST, OP_WRITE_ONLY: begin
        info.header_words = 3'd4;
        info.reth         = 1'b1;
      end
      OP_WRITE_ONLY_IMM: begin
        info.header_words = 3'd5;
        info.reth         = 1'b1;
      end
      OP_READ_REQUEST: begin
        info.header_words = 3'd4;
        info.reth         = 1'b1;
        info.rule         = PAYLOAD_NONE;
      end
      OP_COMPARE_SWAP, OP_FETCH_ADD: begin
        info.header_words = 3'd7;
        info.atomic       = 1'b1;
        info.rule         = PAYLOAD_NONE;
      end
      OP_FLUSH: begin
        info.header_words = 3'd5;
        info.reth         = 1'b1;
        info.flush        = 1'b1;
        info.rule         = PAYLOAD_NONE;
      end
      OP_ATOMIC_WRITE: begin
        info.header_words = 3'd4;
        info.reth         = 1'b1;
        info.rule         = PAYLOAD_QUADWORD;
      end
      default:
        info.known = 1'b0;
    endcase
    return info;
  endfunction

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;

  localparam logic [8:0]  FIRST_HEADER_WORD = 9'd10;
  localparam int          LAST_ARP_WORD     = 6;

  // --------------------------------------------------------------------------
  // Reset copy
  // --------------------------------------------------------------------------
  // The parser acts on a copy of the reset one cycle later, so that the long
  // route of the lane reset ends at this flop and stays out of the take
  // decision. The keep stops synthesis from merging it with other copies.
  logic parser_rst;

  (* keep *)
  always_ff @(posedge clk) parser_rst <= rst;

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------
  state_t                    state;
  logic [1:0]                beat_index;
  logic [8:0]                word_index;
  logic [9:0]                position;
  logic [15:0]               hold;
  logic                      final_word;
  logic                      final_word_next;
  logic                      in_payload;
  logic                      mac_high_local;
  logic                      mac_high_broadcast;
  logic                      mac_local;
  logic                      mac_broadcast;

  // IPv4 and BTH
  logic [8:0]                last_word;
  logic [8:0]                word_before_last;
  logic [15:0]               udp_length;
  logic [19:0]               checksum_sum;
  logic                      checksum_good;
  logic [31:0]               crc;
  logic [31:0]               crc_mask;
  logic                      has_reth;
  logic                      has_atomic;
  logic                      has_feth;
  payload_rule_t             rule;
  logic [1:0]                pad;
  logic signed [9:0]         payload_words;
  logic [8:0]                ring_words;
  logic [8:0]                payload_begin;
  logic                      length_bad;
  logic                      room_short;
  logic                      pkey_good;

  // Ring pointers
  logic [PAYLOAD_PTR_BITS:0] head;
  logic [PAYLOAD_PTR_BITS:0] write_pointer;
  logic [PAYLOAD_PTR_BITS:0] ring_used;

  request_t                  pending;
  logic                      request_full;
  logic                      release_request;
  logic                      release_arp;
  logic                      rewind;
  logic                      frame_decided;
  logic                      arp_full;
  logic [47:0]               sender_mac;
  logic [31:0]               sender_ip;

  logic [31:0]               word;
  logic                      take;
  logic                      walk;
  logic                      word_whole;
  logic                      ends_early;
  logic                      arp_final;
  logic                      arp_final_next;
  logic                      stall;
  logic                      ring_write;
  logic                      payload_open;

  // Compares on the held half, made one beat early
  opcode_info_t              decoded;
  logic                      held_version;
  logic                      held_protocol;
  logic                      held_ip;
  logic                      held_udp_length;
  logic                      held_tver;
  logic                      held_qpn;
  logic                      held_arp_type;
  logic                      held_arp_sizes;

  // The IPv4 header starts two bytes into a beat, with or without a VLAN
  // tag. Each beat then completes one word of the IPv4 packet from the low
  // half held from the previous beat and its own high half.
  assign word       = {hold, frame_beat.data[31:16]};
  assign take       = frame_valid && !parser_rst && !stall;
  assign walk       = frame_valid && !parser_rst && !stall && !frame_decided;
  assign word_whole = !frame_beat.last || frame_beat.bytes >= 3'd2;

  // Both outputs are quiet from the first cycle of the reset copy
  assign request_valid = request_full && !parser_rst;
  assign arp_valid     = arp_full && !parser_rst;

  // A finished packet waits here while its output is still occupied, so a
  // stalled consumer holds the frame stream rather than losing requests.
  // The stall is registered to keep the take one LUT deep. It counts an
  // output as full until the cycle after it is taken, which costs one cycle
  // of a stall and never lets a beat through early.
  assign frame_ready = !parser_rst && !stall;

  always_comb begin
    case (state)
      STATE_IPV4: ends_early = frame_beat.last && (!word_whole || !final_word);
      STATE_ARP:  ends_early = frame_beat.last && (!word_whole || !arp_final);
      default:    ends_early = frame_beat.last;
    endcase
  end

  // --------------------------------------------------------------------------
  // Outcome of the current beat
  // --------------------------------------------------------------------------
  // Word positions count from the start of the IPv4 header. Checks run in
  // header order and the first one that fails picks the counter. The outcome
  // is worked out whether or not the beat is taken, then registered with the
  // take and acted on in the next cycle, so no compare reaches the ring
  // pointers or the state. A beat taken in that cycle is ignored when the
  // outcome closed its frame.
  logic not_ours;
  logic malformed;
  logic ring_full;
  logic icrc_error;
  logic bad_pkey;
  logic accepted;
  logic arp_accepted;
  logic drop;

  function automatic logic ethertype_refused(logic [15:0] ethertype, logic vlan_allowed);
    case (ethertype)
      ETHERTYPE_VLAN: return !vlan_allowed;
      ETHERTYPE_IPV4: return !mac_local;
      ETHERTYPE_ARP:  return !mac_local && !mac_broadcast;
      default:        return 1'b1;
    endcase
  endfunction

  always_comb begin
    not_ours     = 1'b0;
    malformed    = 1'b0;
    ring_full    = 1'b0;
    icrc_error   = 1'b0;
    bad_pkey     = 1'b0;
    accepted     = 1'b0;
    arp_accepted = 1'b0;
    case (state)
      STATE_ETHERNET: begin
        malformed = frame_beat.last;
        not_ours  = !frame_beat.last && beat_index == 2'd3
                 && ethertype_refused(frame_beat.data[31:16], 1'b1);
      end

      STATE_VLAN: begin
        malformed = frame_beat.last;
        not_ours  = !frame_beat.last && ethertype_refused(frame_beat.data[31:16], 1'b0);
      end

      STATE_IPV4: begin
        malformed  = ends_early
                  || (position[0] && (!held_version || word[1:0] != 2'd0
                                      || word[15:0] < 16'd44 || word[15:0] > 16'd1500))
                  || (position[1] && word[13:0] != 14'd0)
                  || (position[6] && (!checksum_good || !held_udp_length))
                  || (position[7] && (!decoded.known || !held_tver))
                  || (position[9] && length_bad);
        not_ours   = !ends_early
                  && ((position[2] && !held_protocol)
                   || (position[4] && !(held_ip && word[15:0] == local_ip[15:0]))
                   || (position[5] && word[15:0] != ROCE_UDP_PORT)
                   || (position[8] && !(held_qpn && word[15:8] == qpn_base[7:0])));
        ring_full  = !ends_early && position[9] && !length_bad && room_short;
        accepted   = !ends_early && final_word && word == icrc_wire(crc) && pkey_good;
        icrc_error = !ends_early && final_word && word != icrc_wire(crc);
        bad_pkey   = !ends_early && final_word && word == icrc_wire(crc) && !pkey_good;
      end

      STATE_ARP: begin
        malformed    = ends_early;
        not_ours     = !ends_early
                    && ((position[0] && !(held_arp_type && word[15:0] == 16'h0800))
                     || (position[1] && !(held_arp_sizes && word[15:0] == 16'h0001))
                     || (position[LAST_ARP_WORD] && !(held_ip && word[15:0] == local_ip[15:0])));
        arp_accepted = !ends_early && position[LAST_ARP_WORD] && held_ip
                    && word[15:0] == local_ip[15:0];
      end

      default: ;
    endcase
  end

  assign drop       = not_ours || malformed || ring_full || icrc_error || bad_pkey;
  // Inside the payload a frame can only end early, and the stall is clear
  // because neither last-word flag is set
  assign payload_open = state == STATE_IPV4 && in_payload && !final_word && rule == PAYLOAD_ANY;
  assign ring_write   = frame_valid && !parser_rst && !frame_decided && !frame_beat.last
                     && payload_open;

  // Flags of the last word, cleared whenever their state is left, so that
  // the stall can leave the state out
  always_comb begin
    final_word_next = final_word;
    arp_final_next  = arp_final;
    if (walk && state == STATE_ETHERNET && beat_index == 2'd3) begin
      final_word_next = 1'b0;
      arp_final_next  = 1'b0;
    end
    if (walk && state == STATE_IPV4)
      final_word_next = !position[0] && word_index == word_before_last;
    if (walk && state == STATE_ARP)
      arp_final_next = position[LAST_ARP_WORD-1];
    if (frame_decided || (take && frame_beat.last)) begin
      final_word_next = 1'b0;
      arp_final_next  = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Frame walk
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    ring_used     <= head - payload_free;
    checksum_good <= checksum_fold(checksum_sum) == 16'hFFFF;

    // Length rules, ready for the PSN word. A payload above the path MTU
    // passes, because the transport refuses it with a NAK.
    length_bad <= payload_words < 0
               || (payload_words == 0 && pad != 2'd0)
               || (rule == PAYLOAD_NONE && payload_words != 0)
               || (rule == PAYLOAD_QUADWORD && (payload_words != 10'sd2 || pad != 2'd0));
    room_short <= {4'd0, ring_used} + {7'd0, ring_words} > 16'(PAYLOAD_WORDS);

    if (take) begin
      hold            <= frame_beat.data[15:0];
      decoded         <= opcode_info(frame_beat.data[15:8]);
      held_version    <= frame_beat.data[15:8] == 8'h45;
      held_protocol   <= frame_beat.data[7:0] == 8'd17;
      held_ip         <= frame_beat.data[15:0] == local_ip[31:16];
      held_udp_length <= frame_beat.data[15:0] == udp_length;
      held_tver       <= frame_beat.data[3:0] == 4'd0;
      held_qpn        <= frame_beat.data[7:0] == qpn_base[15:8];
      held_arp_type   <= frame_beat.data[15:0] == 16'h0001;
      held_arp_sizes  <= frame_beat.data[15:0] == 16'h0604;
    end

    if (walk) begin
      case (state)
        STATE_ETHERNET: begin
          beat_index <= beat_index + 2'd1;
          case (beat_index)
            2'd0: begin
              mac_high_local       <= frame_beat.data == local_mac[47:16];
              mac_high_broadcast   <= frame_beat.data == 32'hFFFF_FFFF;
              pending.vlan_present <= 1'b0;
              pending.vlan_tci     <= 16'd0;
            end
            2'd1: begin
              mac_local     <= mac_high_local && frame_beat.data[31:16] == local_mac[15:0];
              mac_broadcast <= mac_high_broadcast && frame_beat.data[31:16] == 16'hFFFF;
            end
            2'd3: begin
              word_index <= 9'd0;
              position   <= 10'd1;
              in_payload <= 1'b0;
              crc        <= ICRC_SEED;
              crc_mask   <= icrc_mask(9'd0);
              case (frame_beat.data[31:16])
                ETHERTYPE_VLAN: begin
                  state                <= STATE_VLAN;
                  pending.vlan_present <= 1'b1;
                  pending.vlan_tci     <= frame_beat.data[15:0];
                end
                ETHERTYPE_ARP:  state <= STATE_ARP;
                default:        state <= STATE_IPV4;
              endcase
            end
            default: ;
          endcase
        end

        STATE_VLAN:
          if (frame_beat.data[31:16] == ETHERTYPE_ARP) state <= STATE_ARP;
          else                                         state <= STATE_IPV4;

        STATE_IPV4: begin
          word_index <= word_index + 9'd1;
          position   <= position << 1;
          in_payload <= word_index + 9'd1 >= FIRST_HEADER_WORD && word_index + 9'd1 >= payload_begin;

          // Every masked word lies within the first ten, so the position
          // flags name the next word and keep the index adder off the mask
          crc_mask <= '0;
          for (int i = 0; i < 9; i++)
            if (position[i]) crc_mask <= icrc_mask(9'(i + 1));

          if (!final_word)
            crc <= crc32_step(crc, word | crc_mask);

          if (word_index <= 9'd4)
            checksum_sum <= (position[0] ? 20'd0 : checksum_sum)
                          + {4'd0, word[31:16]} + {4'd0, word[15:0]};

          if (position[0]) begin
            last_word        <= word[10:2] - 9'd1;
            word_before_last <= word[10:2] - 9'd2;
            udp_length       <= word[15:0] - 16'd20;
          end
          if (position[7]) begin
            has_reth            <= decoded.reth;
            has_atomic          <= decoded.atomic;
            has_feth            <= decoded.flush;
            rule                <= decoded.rule;
            pad                 <= word[21:20];
            pkey_good           <= word[14:0] == 15'h7FFF;
            payload_words       <= $signed({1'b0, last_word}) - 10'sd10
                                 - $signed({7'd0, decoded.header_words});
            ring_words          <= decoded.rule == PAYLOAD_ANY
                                 ? last_word - 9'd10 - {6'd0, decoded.header_words} : 9'd0;
            payload_begin       <= FIRST_HEADER_WORD + {6'd0, decoded.header_words};
            pending.opcode      <= word[31:24];
            pending.va          <= 64'd0;
            pending.rkey        <= 32'd0;
            pending.dma_length  <= 32'd0;
            pending.swap_add    <= 64'd0;
            pending.compare     <= 64'd0;
            pending.placement   <= 4'd0;
            pending.selectivity <= 2'd0;
          end
          if (position[8]) begin
            pending.qp            <= word[7:0];
            pending.payload_bytes <= rule == PAYLOAD_ANY
                                   ? {payload_words[8:0], 2'b00} - {9'd0, pad} : 11'd0;
            pending.payload_start <= head[PAYLOAD_PTR_BITS-1:0];
            pending.payload_end   <= head + {3'd0, ring_words};
          end
          if (position[9]) begin
            pending.ack_request <= word[31];
            pending.psn         <= word[23:0];
          end

          // Extended headers, with the RETH one word later behind a FETH
          if (has_feth && word_index == FIRST_HEADER_WORD) begin
            pending.placement   <= word[3:0];
            pending.selectivity <= word[5:4];
          end
          if (has_reth || has_atomic) begin
            if (word_index == (has_feth ? 9'd11 : 9'd10)) pending.va[63:32] <= word;
            if (word_index == (has_feth ? 9'd12 : 9'd11)) pending.va[31:0]  <= word;
            if (word_index == (has_feth ? 9'd13 : 9'd12)) pending.rkey      <= word;
          end
          if (has_reth && word_index == (has_feth ? 9'd14 : 9'd13))
            pending.dma_length <= word;
          if (has_atomic) begin
            if (word_index == 9'd13) pending.swap_add[63:32] <= word;
            if (word_index == 9'd14) pending.swap_add[31:0]  <= word;
            if (word_index == 9'd15) pending.compare[63:32]  <= word;
            if (word_index == 9'd16) pending.compare[31:0]   <= word;
          end

          // ATOMIC WRITE data follows its RETH and stays out of the ring
          if (rule == PAYLOAD_QUADWORD) begin
            if (word_index == 9'd14) pending.swap_add[63:32] <= word;
            if (word_index == 9'd15) pending.swap_add[31:0]  <= word;
          end
        end

        STATE_ARP: begin
          position <= position << 1;
          if (position[2]) sender_mac[47:16] <= word;
          if (position[3]) {sender_mac[15:0], sender_ip[31:16]} <= word;
          if (position[4]) sender_ip[15:0] <= word[31:16];
        end

        default: ;
      endcase
    end

    final_word <= final_word_next;
    arp_final  <= arp_final_next;
    stall      <= (final_word_next && (request_full || release_request))
               || (arp_final_next && (arp_full || release_arp));

    // Frame end, after an outcome that closed the frame
    if (frame_decided)
      state <= STATE_DISCARD;
    if (take && frame_beat.last) begin
      state      <= STATE_ETHERNET;
      beat_index <= 2'd0;
    end

    // Registered outcomes
    frame_decided   <= walk && (drop || accepted || arp_accepted) && !frame_beat.last;
    rewind          <= walk && drop;
    release_request <= walk && accepted;
    release_arp     <= walk && arp_accepted;

    if (ring_write)
      write_pointer <= write_pointer + 1'b1;
    if (rewind)
      write_pointer <= head;

    // Outputs
    // Pending fields change no earlier than the end of the next beat, so the
    // copy still sees this packet.
    if (request_valid && request_ready)
      request_full <= 1'b0;
    if (release_request) begin
      head         <= pending.payload_end;
      request      <= pending;
      request_full <= 1'b1;
    end

    if (arp_valid && arp_ready)
      arp_full <= 1'b0;
    if (release_arp) begin
      arp_full         <= 1'b1;
      arp_mac          <= sender_mac;
      arp_ip           <= sender_ip;
      arp_vlan_present <= pending.vlan_present;
      arp_vlan_tci     <= pending.vlan_tci;
    end

    count_accepted   <= walk && accepted;
    count_icrc_error <= walk && icrc_error;
    count_not_ours   <= walk && not_ours;
    count_malformed  <= walk && malformed;
    count_ring_full  <= walk && ring_full;
    count_bad_pkey   <= walk && bad_pkey;

    if (parser_rst) begin
      state            <= STATE_ETHERNET;
      beat_index       <= 2'd0;
      final_word       <= 1'b0;
      arp_final        <= 1'b0;
      stall            <= 1'b0;
      head             <= '0;
      write_pointer    <= '0;
      request_full     <= 1'b0;
      release_request  <= 1'b0;
      release_arp      <= 1'b0;
      rewind           <= 1'b0;
      frame_decided    <= 1'b0;
      arp_full         <= 1'b0;
      count_accepted   <= 1'b0;
      count_icrc_error <= 1'b0;
      count_not_ours   <= 1'b0;
      count_malformed  <= 1'b0;
      count_ring_full  <= 1'b0;
      count_bad_pkey   <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Payload ring
  // --------------------------------------------------------------------------
  logic [31:0] ring [PAYLOAD_WORDS];

  always_ff @(posedge clk) begin
    if (ring_write)
      ring[write_pointer[PAYLOAD_PTR_BITS-1:0]] <= word;
    payload_data <= ring[payload_address];
  end

`ifdef VERILATOR
  // --------------------------------------------------------------------------
  // Registered outcomes
  // --------------------------------------------------------------------------
  // A rewind would lose a word written in the same cycle, and a beat taken
  // behind an outcome that closed its frame is ignored, so it must not be the
  // start of the next frame.
  rewind_without_write: assert property (
    @(posedge clk) disable iff (parser_rst) rewind |-> !ring_write
  ) else $error("%m: payload word written while the ring rewinds");

  closed_frame_continues: assert property (
    @(posedge clk) disable iff (parser_rst) frame_decided && take |-> state != STATE_ETHERNET
  ) else $error("%m: beat of a new frame ignored after an outcome");

  // Registered stall
  stall_covers_outputs: assert property (
    @(posedge clk) disable iff (parser_rst)
      (final_word && request_full) || (arp_final && arp_full) |-> stall
  ) else $error("%m: beat open while its finished packet has no room");

  stall_on_last_word: assert property (
    @(posedge clk) disable iff (parser_rst) stall |-> final_word || arp_final
  ) else $error("%m: stall without a last word ahead");

  mask_follows_index: assert property (
    @(posedge clk) disable iff (parser_rst) state == STATE_IPV4 |-> crc_mask == icrc_mask(word_index)
  ) else $error("%m: ICRC mask out of step with the word index");

  final_word_in_ipv4: assert property (
    @(posedge clk) disable iff (parser_rst) final_word |-> state == STATE_IPV4
  ) else $error("%m: final_word set outside an IPv4 packet");

  arp_final_in_arp: assert property (
    @(posedge clk) disable iff (parser_rst) arp_final |-> state == STATE_ARP
  ) else $error("%m: arp_final set outside an ARP frame");
`endif

endmodule
