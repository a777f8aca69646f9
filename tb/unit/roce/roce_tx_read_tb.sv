// ============================================================================
// roce_tx_read_tb.sv : egress builder READ and ATOMIC frame testbench
// ============================================================================

`timescale 1ns / 1ps

module roce_tx_read_tb;
  import rnic_pkg::*;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        clear = 1'b0;

  response_t   response = '0;
  remote_t     remote = '0;
  logic        response_valid = 1'b0;
  logic        response_ready;
  logic        arp_valid = 1'b0;
  logic        arp_ready;
  logic [47:0] arp_mac = '0;
  logic [31:0] arp_ip = '0;
  logic        arp_vlan_present = 1'b0;
  logic [15:0] arp_vlan_tci = '0;
  frame_beat_t frame_beat;
  logic        frame_valid;
  logic        frame_ready = 1'b0;
  logic        frame_room  = 1'b1;
  logic [31:0] read_payload_data = '0;
  logic        payload_presented = 1'b0;
  logic        read_payload_valid;
  logic        read_payload_ready;
  logic [47:0] local_mac = 48'h02_00_5E_10_00_01;
  logic [31:0] local_ip  = 32'h0A_00_00_02;
  logic        count_tx_arp;

  always #5 clk = ~clk;

  // The read engine drops its valid in the cycle of a lane clear
  assign read_payload_valid = payload_presented && !clear;

  roce_tx dut (.*);

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 40) $display("%t FAIL %s", $realtime, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reference frames
  // --------------------------------------------------------------------------
  // Built byte by byte from the RoCEv2 and IPv4 rules, with a CRC-32 of its
  // own, so nothing is shared with the unit under test.
  typedef byte unsigned bytes_t [$];

  function automatic logic [31:0] crc32_bytes(bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ipv4_checksum(bytes_t header);
    int unsigned sum = 0;
    for (int i = 0; i < header.size(); i += 2) sum += {header[i], header[i + 1]};
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~16'(sum);
  endfunction

  function automatic void put(ref bytes_t data, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) data.push_back(value[8*i +: 8]);
  endfunction

  function automatic logic [7:0] opcode_of(response_t r);
    case (r.kind)
      RESPONSE_FLUSH:  return OP_READ_RESP_ONLY;
      RESPONSE_ATOMIC: return OP_ATOMIC_ACKNOWLEDGE;
      RESPONSE_READ:
        case (r.read_part)
          PART_FIRST:  return OP_READ_RESP_FIRST;
          PART_MIDDLE: return OP_READ_RESP_MIDDLE;
          PART_LAST:   return OP_READ_RESP_LAST;
          default:     return OP_READ_RESP_ONLY;
        endcase
      default:         return OP_ACKNOWLEDGE;
    endcase
  endfunction

  function automatic bytes_t response_frame(response_t r, remote_t a, bytes_t payload);
    bytes_t frame;
    bytes_t ip;
    bytes_t transport;
    bytes_t masked;
    logic [31:0] icrc;
    int pad = r.kind == RESPONSE_READ ? (4 - payload.size() % 4) % 4 : 0;

    // BTH, AETH, AtomicAckETH and payload
    put(transport, opcode_of(r), 1);
    put(transport, pad << 4, 1);
    put(transport, 16'hFFFF, 2);
    put(transport, 0, 1);
    put(transport, a.qpn, 3);
    put(transport, 0, 1);
    put(transport, r.psn, 3);
    if (!(r.kind == RESPONSE_READ && r.read_part == PART_MIDDLE)) begin
      put(transport, r.syndrome, 1);
      put(transport, r.msn, 3);
    end
    if (r.kind == RESPONSE_ATOMIC) put(transport, r.atomic_value, 8);
    if (r.kind == RESPONSE_READ) begin
      foreach (payload[i]) transport.push_back(payload[i]);
      repeat (pad) transport.push_back(8'h00);
    end

    // IPv4 and UDP
    put(ip, 16'h4500, 2);
    put(ip, 20 + 8 + transport.size() + 4, 2);
    put(ip, 32'h0000_4000, 4);
    put(ip, 16'h4011, 2);
    put(ip, 0, 2);
    put(ip, local_ip, 4);
    put(ip, a.ip, 4);
    begin
      automatic logic [15:0] sum = ipv4_checksum(ip);
      ip[10] = sum[15:8];
      ip[11] = sum[7:0];
    end
    put(ip, a.udp_source, 2);
    put(ip, 16'd4791, 2);
    put(ip, 8 + transport.size() + 4, 2);
    put(ip, 0, 2);
    foreach (transport[i]) ip.push_back(transport[i]);

    // ICRC over eight ones bytes and the packet with its variant fields masked
    repeat (8) masked.push_back(8'hFF);
    foreach (ip[i]) masked.push_back(ip[i]);
    masked[8 + 1]  = 8'hFF;
    masked[8 + 8]  = 8'hFF;
    masked[8 + 10] = 8'hFF;
    masked[8 + 11] = 8'hFF;
    masked[8 + 26] = 8'hFF;
    masked[8 + 27] = 8'hFF;
    masked[8 + 32] = 8'hFF;
    icrc = crc32_bytes(masked);

    put(frame, a.mac, 6);
    put(frame, local_mac, 6);
    if (r.vlan_present) begin
      put(frame, 16'h8100, 2);
      put(frame, r.vlan_tci, 2);
    end
    put(frame, 16'h0800, 2);
    foreach (ip[i]) frame.push_back(ip[i]);
    for (int i = 0; i < 4; i++) frame.push_back(icrc[8*i +: 8]);
    return frame;
  endfunction

  function automatic bytes_t arp_frame(logic [47:0] mac, logic [31:0] ip, logic vlan, logic [15:0] tci);
    bytes_t frame;
    put(frame, mac, 6);
    put(frame, local_mac, 6);
    if (vlan) begin
      put(frame, 16'h8100, 2);
      put(frame, tci, 2);
    end
    put(frame, 16'h0806, 2);
    put(frame, 64'h0001_0800_0604_0002, 8);
    put(frame, local_mac, 6);
    put(frame, local_ip, 4);
    put(frame, mac, 6);
    put(frame, ip, 4);
    repeat (20) frame.push_back(8'h00);
    return frame;
  endfunction

  // --------------------------------------------------------------------------
  // Expected frames, payload stream and the output monitor
  // --------------------------------------------------------------------------
  // A lane clear can leave a frame with its untaken payload words zeroed and
  // its ICRC inverted, and a late clear can leave it either way
  typedef enum {FRAME_INTACT, FRAME_SPOILED, FRAME_EITHER} outcome_t;

  typedef struct {
    string     name;
    bytes_t    frame;
    int        payload_words;
    response_t response;
    remote_t   remote;
    bytes_t    payload;
    outcome_t  outcome;
    bytes_t    spoiled;
    int        icrc_stage;
  } expected_t;

  expected_t   expected [$];
  expected_t   expected_arps [$];
  logic [31:0] payload_stream [$];
  int          payload_valid_percent = 100;
  int          frame_ready_percent   = 100;
  int          mac_hold              = 0;
  int          frames_seen           = 0;
  int          payload_words_taken   = 0;
  int          words_taken_frame     = 0;
  bytes_t      received;
  frame_beat_t held_beat;
  bit          held                  = 1'b0;
  int          dump_file             = 0;

  // ARP replies and responses are matched in their own order
  function automatic logic is_arp(bytes_t frame);
    return frame.size() > 17 && ({frame[12], frame[13]} == 16'h0806 ||
                                 ({frame[12], frame[13]} == 16'h8100 && {frame[16], frame[17]} == 16'h0806));
  endfunction

  // The read engine presents the head of its buffer and holds a word until
  // it is taken. A lane clear or reset empties it.
  int words_this_response = 0;

  always @(posedge clk) begin
    if (!rst && read_payload_valid && read_payload_ready) begin
      void'(payload_stream.pop_front());
      payload_words_taken++;
      words_taken_frame++;
      words_this_response++;
    end
    if (!rst && response_valid && response_ready)
      words_this_response = 0;
    if (!rst && clear)
      payload_stream.delete();
    if (rst || !(read_payload_valid && !read_payload_ready)) begin
      if (payload_stream.size() > 0 && $urandom_range(99) < payload_valid_percent) begin
        payload_presented <= 1'b1;
        read_payload_data <= payload_stream[0];
      end else begin
        payload_presented <= 1'b0;
      end
    end
    frame_ready <= $urandom_range(99) < frame_ready_percent && mac_hold == 0;
    if (mac_hold > 0) mac_hold--;
  end

  function automatic bit same_bytes(bytes_t a, bytes_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // Payload words from the given count on are zero, and the ICRC over the
  // frame as sent is inverted
  function automatic bytes_t spoiled_frame(expected_t e, int words);
    bytes_t payload = e.payload;
    bytes_t frame;
    for (int i = 4 * words; i < payload.size(); i++) payload[i] = 8'h00;
    frame = response_frame(e.response, e.remote, payload);
    for (int i = frame.size() - 4; i < frame.size(); i++) frame[i] = ~frame[i];
    return frame;
  endfunction

  // --------------------------------------------------------------------------
  // Lane clear tracking
  // --------------------------------------------------------------------------
  typedef enum {MET_NOTHING, MET_IDLE, MET_ARP, MET_TAKE, MET_BUILDING, MET_LATE} clear_met_t;

  int         responses_taken    = 0;
  int         responses_finished = 0;
  int         arps_taken         = 0;
  int         arps_finished      = 0;
  int         cycles_since_take  = 0;
  bit         arp_last           = 1'b0;
  bit         payload_closed     = 1'b0;
  clear_met_t clear_met          = MET_NOTHING;
  int         clear_words        = 0;
  int         late_spoiled       = 0;
  int         late_intact        = 0;
  int         late_outcomes [3][2];

  // The builder holds one frame at a time, so the clear applies to the last
  // input taken. A clear within eight cycles of the take is still in the
  // headers of every response frame.
  function automatic void classify_clear(bit taken_now);
    int        index = responses_taken - responses_finished - 1;
    expected_t e;

    if (taken_now) clear_met = MET_TAKE;
    else if (arp_last) clear_met = arps_taken > arps_finished ? MET_ARP : MET_IDLE;
    else if (index < 0) clear_met = MET_IDLE;
    else if (words_this_response < expected[index].payload_words || cycles_since_take <= 8)
      clear_met = MET_BUILDING;
    else clear_met = MET_LATE;
    clear_words = taken_now ? 0 : words_this_response;
    if (clear_met == MET_IDLE || clear_met == MET_ARP || index < 0 || index >= expected.size()) return;

    e = expected[index];
    if (e.outcome == FRAME_INTACT) begin
      e.outcome       = clear_met == MET_LATE ? FRAME_EITHER : FRAME_SPOILED;
      e.payload_words = clear_words;
      e.spoiled       = spoiled_frame(e, clear_words);
      // Internal state, kept only to report which outcome the builder chose:
      // 0 ICRC word staged, 1 staged at this edge, 2 still to come
      e.icrc_stage    = !dut.building ? 0 : dut.generator_load ? 1 : 2;
      expected[index] = e;
    end
    payload_closed = 1'b1;
  endfunction

  // Output frames, each matched against its reference
  always @(posedge clk) begin
    if (!rst && held && !(frame_valid && frame_beat == held_beat))
      check(1'b0, "beat changed or withdrawn before it was taken");
    held      = frame_valid && !frame_ready;
    held_beat = frame_beat;
    if (!rst && frame_valid && frame_ready) begin
      if (!frame_beat.last && frame_beat.bytes != 3'd4) check(1'b0, "short beat before the end of a frame");
      for (int i = 0; i < int'(frame_beat.bytes); i++) received.push_back(frame_beat.data[31 - 8*i -: 8]);
      if (frame_beat.last) begin
        frames_seen++;
        if (dump_file != 0) begin
          foreach (received[i]) $fwrite(dump_file, "%02h", received[i]);
          $fwrite(dump_file, "\n");
        end
        if ((is_arp(received) ? expected_arps.size() : expected.size()) == 0) begin
          check(1'b0, $sformatf("unexpected frame of %0d bytes", received.size()));
        end else begin
          automatic expected_t e = is_arp(received) ? expected_arps.pop_front() : expected.pop_front();
          automatic int first_difference = -1;
          automatic bit spoiled = e.outcome == FRAME_SPOILED
                               || (e.outcome == FRAME_EITHER && same_bytes(received, e.spoiled));
          automatic bytes_t reference = spoiled ? e.spoiled : e.frame;
          if (e.outcome == FRAME_EITHER) begin
            if (spoiled) late_spoiled++;
            else late_intact++;
            late_outcomes[e.icrc_stage][spoiled]++;
          end
          for (int i = 0; i < received.size() && i < reference.size(); i++)
            if (received[i] != reference[i] && first_difference < 0) first_difference = i;
          check(received.size() == reference.size() && first_difference < 0,
                first_difference >= 0
                  ? $sformatf("%s: byte %0d of the frame is %02h, expected %02h (%0d bytes, expected %0d)",
                              e.name, first_difference, received[first_difference], reference[first_difference],
                              received.size(), reference.size())
                  : $sformatf("%s: frame of %0d bytes, expected %0d", e.name, received.size(), reference.size()));
          check(words_taken_frame == e.payload_words,
                $sformatf("%s: %0d payload words taken for the frame, expected %0d", e.name,
                          words_taken_frame, e.payload_words));
        end
        if (is_arp(received)) arps_finished++;
        else responses_finished++;
        words_taken_frame = 0;
        received.delete();
      end
    end

    // Lane clear
    if (!rst && payload_closed && read_payload_ready) begin
      check(1'b0, "read_payload_ready asserted again after a lane clear");
      payload_closed = 1'b0;
    end
    if (!rst && response_valid && response_ready) begin
      responses_taken++;
      cycles_since_take = 0;
      arp_last          = 1'b0;
      payload_closed    = 1'b0;
    end else begin
      cycles_since_take++;
    end
    if (!rst && arp_valid && arp_ready) begin
      arps_taken++;
      arp_last = 1'b1;
    end
    if (!rst && clear) classify_clear(response_valid && response_ready);
  end

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------
  int     gap_percent = 0;
  int     sent        = 0;
  bit     send_stuck  = 1'b0;

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  function automatic remote_t random_remote();
    remote_t a;
    a.mac        = {$urandom, $urandom} & 48'hFEFF_FFFF_FFFF;
    a.ip         = $urandom;
    a.udp_source = 16'($urandom);
    a.qpn        = 24'($urandom);
    return a;
  endfunction

  // One response and its reference. The payload words of a READ join the
  // stream when the response is offered, as the read engine has them by then.
  // A non-negative present gives the words that ever arrive.
  task automatic send(string name, response_t r, remote_t a, int bytes, int present = -1,
                      int limit = 200000);
    bytes_t    payload;
    expected_t e;
    bit        taken;
    int        words = r.kind == RESPONSE_READ ? (bytes + 3) / 4 : 0;

    for (int i = 0; i < bytes; i++) payload.push_back(8'($urandom));
    e.name          = name;
    e.frame         = response_frame(r, a, payload);
    e.payload_words = words;
    e.response      = r;
    e.remote        = a;
    e.payload       = payload;
    e.outcome       = FRAME_INTACT;
    if (present >= 0 && present < words) words = present;
    for (int w = 0; w < words; w++) begin
      logic [31:0] word = '0;
      for (int k = 0; k < 4; k++) if (4 * w + k < bytes) word[31 - 8*k -: 8] = payload[4 * w + k];
      payload_stream.push_back(word);
    end

    while (gap_percent > 0 && $urandom_range(99) < gap_percent) step();
    response       = r;
    remote         = a;
    response_valid = 1'b1;
    expected.push_back(e);
    do begin
      @(posedge clk);
      taken = response_ready;
      #1;
      limit--;
    end while (!taken && limit > 0);
    response_valid = 1'b0;
    response       = '0;
    sent++;
    send_stuck = !taken;
    check(taken, $sformatf("%s: response not taken", name));
  endtask

  function automatic string part_name(read_part_t part);
    case (part)
      PART_FIRST:  return "FIRST";
      PART_MIDDLE: return "MIDDLE";
      PART_LAST:   return "LAST";
      default:     return "ONLY";
    endcase
  endfunction

  function automatic response_t read_response(read_part_t part, int bytes);
    response_t r = '0;
    r.kind         = RESPONSE_READ;
    r.qp           = 8'($urandom);
    r.psn          = 24'($urandom);
    r.syndrome     = AETH_ACK;
    r.msn          = 24'($urandom);
    r.vlan_present = $urandom_range(0, 2) == 0;
    r.vlan_tci     = 16'($urandom);
    r.atomic_value = {$urandom, $urandom};
    r.read_part    = part;
    r.read_bytes   = 11'(bytes);
    return r;
  endfunction

  task automatic send_arp(string name, logic [47:0] mac, logic [31:0] ip, logic vlan, logic [15:0] tci);
    expected_t e;
    bit        taken;
    e.name          = name;
    e.frame         = arp_frame(mac, ip, vlan, tci);
    e.payload_words = 0;
    arp_mac          = mac;
    arp_ip           = ip;
    arp_vlan_present = vlan;
    arp_vlan_tci     = tci;
    arp_valid        = 1'b1;
    expected_arps.push_back(e);
    do begin
      @(posedge clk);
      taken = arp_ready;
      #1;
    end while (!taken);
    arp_valid = 1'b0;
  endtask

  task automatic wait_quiet(string where, int limit = 200000);
    while ((expected.size() != 0 || expected_arps.size() != 0 || received.size() != 0) && limit > 0) begin
      step();
      limit--;
    end
    check(limit > 0, $sformatf("%s: %0d frames missing", where, expected.size()));
    check(payload_stream.size() == 0, $sformatf("%s: %0d payload words never taken", where, payload_stream.size()));
  endtask

  // --------------------------------------------------------------------------
  // Lane clear cases
  // --------------------------------------------------------------------------
  typedef enum {CLEAR_AT_TAKE, CLEAR_IN_HEADER, CLEAR_AT_WORD, CLEAR_STALLED, CLEAR_AFTER_PAYLOAD,
                CLEAR_IDLE, CLEAR_ARP} clear_point_t;

  int case_runs     [string];
  int case_failures [string];
  int late_delay_spoiled [16];
  int late_delay_intact  [16];
  int clears     = 0;
  int clear_arps = 0;

  // A frame of 1,024 bytes leaves within about 1,000 cycles with the MAC
  // ready 30% of the time
  localparam int FRAME_CYCLES = 4000;

  task automatic pulse_clear();
    clear = 1'b1;
    step();
    clear = 1'b0;
    clears++;
  endtask

  task automatic wait_words(string name, int count);
    int limit = 4000;
    while (words_this_response < count && limit > 0) begin
      step();
      limit--;
    end
    check(limit > 0, $sformatf("%s: %0d of %0d payload words taken", name, words_this_response, count));
  endtask

  // Confirms that the clear met the builder where the case meant it to. A
  // negative count accepts any.
  function automatic void expect_met(string name, clear_met_t met, int words);
    check(clear_met == met && (words < 0 || clear_words == words),
          $sformatf("%s: clear met %s after %0d words, meant %s after %0d", name, clear_met.name(),
                    clear_words, met.name(), words));
  endfunction

  // Resets the builder and the bench after a case that did not drain, so
  // every case is judged on its own
  task automatic recover();
    rst = 1'b1;
    repeat (4) step();
    expected.delete();
    expected_arps.delete();
    payload_stream.delete();
    received.delete();
    words_taken_frame  = 0;
    responses_finished = responses_taken;
    arps_finished      = arps_taken;
    payload_closed     = 1'b0;
    mac_hold           = 0;
    rst = 1'b0;
    step();
  endtask

  function automatic response_t follower_response();
    response_t r = read_response(read_part_t'($urandom_range(0, 3)),
                                 $urandom_range(0, 1) ? 1024 : $urandom_range(1, 1024));
    case ($urandom_range(0, 4))
      0: r.kind = RESPONSE_ACK;
      1: r.kind = RESPONSE_ATOMIC;
      default: ;
    endcase
    return r;
  endfunction

  // One frame with a clear at the given point, then back-to-back frames. The
  // count is the payload words taken before the clear, or for a stalled
  // frame the words that ever arrive.
  task automatic clear_case(string group, clear_point_t point, response_t r, int count, int delay,
                            int followers);
    remote_t a             = random_remote();
    int      bytes         = r.kind == RESPONSE_READ ? int'(r.read_bytes) : 0;
    int      words         = (bytes + 3) / 4;
    int      failed_before = failed;
    int      late_before   = late_spoiled;
    string   kind          = r.kind == RESPONSE_READ ? part_name(r.read_part) : r.kind.name();
    string   name          = $sformatf("clear %s, %s %0d bytes, count %0d, delay %0d", group, kind, bytes,
                                       count, delay);
    string   key           = {group, ", ", kind};

    send_stuck = 1'b0;
    case (point)
      CLEAR_AT_TAKE: begin
        fork
          send(name, r, a, bytes, -1, FRAME_CYCLES);
          pulse_clear();
        join
        expect_met(name, MET_TAKE, 0);
      end
      CLEAR_IN_HEADER: begin
        send(name, r, a, bytes, -1, FRAME_CYCLES);
        repeat (delay) step();
        pulse_clear();
        expect_met(name, MET_BUILDING, 0);
      end
      CLEAR_AT_WORD: begin
        send(name, r, a, bytes, -1, FRAME_CYCLES);
        wait_words(name, count);
        pulse_clear();
        expect_met(name, count < words ? MET_BUILDING : MET_LATE, count);
      end

      // The MAC is held past the clear, so the frame cannot have left and
      // the clear meets the last payload word or the ICRC word
      CLEAR_AFTER_PAYLOAD: begin
        send(name, r, a, bytes, -1, FRAME_CYCLES);
        wait_words(name, count);
        mac_hold = delay + $urandom_range(1, 4);
        repeat (delay) step();
        pulse_clear();
        expect_met(name, MET_LATE, count);
      end
      CLEAR_STALLED: begin
        send(name, r, a, bytes, count, FRAME_CYCLES);
        wait_words(name, count);
        repeat (delay) step();
        pulse_clear();
        expect_met(name, MET_BUILDING, count);
      end
      CLEAR_IDLE: begin
        pulse_clear();
        expect_met(name, MET_IDLE, -1);
        repeat (delay) step();
        send(name, r, a, bytes, -1, FRAME_CYCLES);
      end
      // A zero delay puts the clear in the cycle the ARP input is taken
      default: begin
        fork
          send_arp({name, ", ARP"}, {$urandom, $urandom} & 48'hFEFF_FFFF_FFFF, $urandom,
                   $urandom_range(0, 1), 16'($urandom));
          begin
            repeat (delay) step();
            pulse_clear();
          end
        join
        clear_arps++;
        expect_met(name, MET_ARP, -1);
        send(name, r, a, bytes, -1, FRAME_CYCLES);
      end
    endcase

    // Back-to-back frames after the clear
    for (int i = 0; i < followers && !send_stuck; i++) begin
      response_t next = follower_response();
      send($sformatf("%s, next %0d", name, i), next, random_remote(),
           next.kind == RESPONSE_READ ? int'(next.read_bytes) : 0, -1, FRAME_CYCLES);
    end

    if (!send_stuck) wait_quiet(name, FRAME_CYCLES * (followers + 1));
    if (expected.size() != 0 || expected_arps.size() != 0 || received.size() != 0 || payload_stream.size() != 0)
      recover();
    case_runs[key]     = case_runs.exists(key) ? case_runs[key] + 1 : 1;
    case_failures[key] = (case_failures.exists(key) ? case_failures[key] : 0) + failed - failed_before;
    if (point == CLEAR_AFTER_PAYLOAD && delay < 16) begin
      if (late_spoiled > late_before) late_delay_spoiled[delay]++;
      else late_delay_intact[delay]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    string     dump_path;
    response_t r;
    int        seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($value$plusargs("dump=%s", dump_path)) begin
      dump_file = $fopen(dump_path, "w");
      check(dump_file != 0, {"cannot write ", dump_path});
    end

    repeat (4) step();
    rst = 1'b0;
    step();

    // Every part and payload size with the MAC and the payload stream
    // stalled at random
    frame_ready_percent   = 70;
    payload_valid_percent = 60;
    gap_percent           = 20;
    for (int bytes = 1; bytes <= 1024; bytes++)
      for (int part = 0; part < 4; part++)
        send($sformatf("read %s %0d bytes", part_name(read_part_t'(part)), bytes),
             read_response(read_part_t'(part), bytes), random_remote(), bytes);
    wait_quiet("sizes");

    // ATOMIC ACKNOWLEDGE with its value, ATOMIC WRITE and FLUSH answered as
    // READ RESPONSE ONLY without payload, mixed with READs, ACKs and ARP replies
    payload_valid_percent = 30;
    for (int i = 0; i < 600; i++) begin
      r = read_response(PART_ONLY, 1);
      case (i % 6)
        0: begin r.kind = RESPONSE_ATOMIC; r.read_bytes = 11'($urandom_range(0, 2047)); end
        1: begin r.kind = RESPONSE_FLUSH; r.read_bytes = 11'($urandom_range(0, 2047)); end
        2: begin r.kind = RESPONSE_ACK; r.read_bytes = 11'($urandom_range(0, 2047)); end
        3: begin r.kind = RESPONSE_NAK; r.syndrome = 8'(8'h60 + $urandom_range(0, 3)); end
        4: begin
             r.read_part  = read_part_t'($urandom_range(0, 3));
             r.read_bytes = 11'($urandom_range(1, 1024));
           end
        default: r.read_bytes = 11'($urandom_range(1, 16));
      endcase
      if (i % 6 == 0 && i % 12 == 0) r.atomic_value = {$urandom, $urandom};
      if (i % 6 == 0 && i % 12 == 6) r.atomic_value = 64'h0123_4567_89AB_CDEF;
      fork
        send($sformatf("mix %0d kind %0d", i, r.kind), r, random_remote(),
             r.kind == RESPONSE_READ ? int'(r.read_bytes) : 0);
        if (i % 10 == 0)
          send_arp($sformatf("arp %0d", i), {$urandom, $urandom} & 48'hFEFF_FFFF_FFFF, $urandom,
                   $urandom_range(0, 1), 16'($urandom));
      join
      wait_quiet("mix");
    end

    // Throughput of full READ packets with nothing stalled
    frame_ready_percent   = 100;
    payload_valid_percent = 100;
    gap_percent           = 0;
    begin
      longint start;
      start = $time;
      for (int i = 0; i < 32; i++) send($sformatf("full %0d", i), read_response(PART_MIDDLE, 1024), random_remote(), 1024);
      wait_quiet("full rate");
      $display("full-size READ MIDDLE frames: %.1f cycles each for %0d beats",
               real'($time - start) / 10.0 / 32, (14 + 20 + 8 + 12 + 1024 + 4 + 3) / 4);
      check(($time - start) / 10 <= 32 * (270 + 8), "full-size READ frames below one beat per cycle");
    end

    check(frames_seen == sent + 60, $sformatf("%0d frames for %0d responses and 60 ARP replies", frames_seen, sent));

    // Lane clear at each point of READ ONLY and READ MIDDLE frames of 1,024
    // bytes, with the MAC stalled at random
    payload_valid_percent = 60;
    gap_percent           = 0;
    begin
      int         frames_before;
      int         sent_before;
      read_part_t part;
      response_t  r;
      int         bytes;
      int         words;
      int         next;

      frames_before = frames_seen;
      sent_before   = sent;
      for (int p = 0; p < 2; p++) begin
        part = p == 0 ? PART_ONLY : PART_MIDDLE;
        for (int round = 0; round < 4; round++) begin
          frame_ready_percent = round == 0 ? 100 : round == 2 ? 40 : 70;
          clear_case("at take", CLEAR_AT_TAKE, read_response(part, 1024), 0, 0, 2);
          for (int d = 0; d < 8; d++)
            clear_case("in header", CLEAR_IN_HEADER, read_response(part, 1024), 0, d, 1);
          clear_case("first word stalled", CLEAR_STALLED, read_response(part, 1024), 0, 1 + round, 1);
          clear_case("first word taken", CLEAR_AT_WORD, read_response(part, 1024), 1, 0, 1);
          for (int d = 1; d <= 25; d += 4)
            clear_case("mid payload stalled", CLEAR_STALLED, read_response(part, 1024),
                       $urandom_range(2, 254), d, 2);
          clear_case("mid payload", CLEAR_AT_WORD, read_response(part, 1024), $urandom_range(2, 254), 0, 1);
          clear_case("last word stalled", CLEAR_STALLED, read_response(part, 1024), 255, 1 + round, 1);
          clear_case("before last word", CLEAR_AT_WORD, read_response(part, 1024), 255, 0, 1);
          for (int d = 0; d < 16; d++)
            clear_case("after last word", CLEAR_AFTER_PAYLOAD, read_response(part, 1024), 256, d, 1);
          clear_case("idle", CLEAR_IDLE, read_response(part, 1024), 0, round, 1);
          clear_case("ARP", CLEAR_ARP, read_response(part, 1024), 0, 3 * round, 1);
        end
      end

      // Frames without payload and READs of one or two words
      frame_ready_percent = 70;
      for (int round = 0; round < 8; round++) begin
        r      = read_response(PART_ONLY, 1);
        r.kind = round % 2 == 0 ? RESPONSE_ACK : RESPONSE_ATOMIC;
        clear_case("at take", CLEAR_AT_TAKE, r, 0, 0, 1);
        clear_case("in header", CLEAR_IN_HEADER, r, 0, round, 1);
        clear_case("first word stalled", CLEAR_STALLED, read_response(PART_ONLY, 1 + round), 0, 1 + round, 1);
        clear_case("before last word", CLEAR_AT_WORD, read_response(PART_MIDDLE, 5 + round / 2), 1, 0, 1);
        clear_case("after last word", CLEAR_AFTER_PAYLOAD, read_response(PART_ONLY, 1 + round), (round + 4) / 4,
                   round, 1);
      end

      // Random points, parts, sizes and stalls
      for (int i = 0; i < 1200; i++) begin
        bytes                 = $urandom_range(0, 1) ? 1024 : $urandom_range(1, 1024);
        words                 = (bytes + 3) / 4;
        next                  = $urandom_range(0, 3);
        r                     = read_response(read_part_t'($urandom_range(0, 3)), bytes);
        frame_ready_percent   = $urandom_range(0, 2) == 0 ? 100 : $urandom_range(30, 90);
        payload_valid_percent = $urandom_range(0, 1) ? 100 : 60;
        case ($urandom_range(0, 6))
          0: clear_case("random at take", CLEAR_AT_TAKE, r, 0, 0, next);
          1: clear_case("random in header", CLEAR_IN_HEADER, r, 0, $urandom_range(0, 7), next);
          2: clear_case("random stalled", CLEAR_STALLED, r, $urandom_range(0, words - 1), $urandom_range(1, 20), next);
          3: if (words > 1) clear_case("random in payload", CLEAR_AT_WORD, r, $urandom_range(1, words - 1), 0, next);
             else clear_case("random stalled", CLEAR_STALLED, r, 0, $urandom_range(1, 20), next);
          4: clear_case("random after last word", CLEAR_AFTER_PAYLOAD, r, words, $urandom_range(0, 15), next);
          5: clear_case("random idle", CLEAR_IDLE, r, 0, $urandom_range(0, 3), next);
          default: clear_case("random ARP", CLEAR_ARP, r, 0, $urandom_range(0, 10), next);
        endcase
      end

      foreach (case_runs[key])
        $display("lane clear %-36s %5d cases %5d failed checks", key, case_runs[key], case_failures[key]);
      for (int d = 0; d < 16; d++)
        $display("lane clear %2d cycles after the last payload word: %3d spoiled, %3d intact",
                 d, late_delay_spoiled[d], late_delay_intact[d]);
      $display("lane clear late, ICRC word still to come:       %4d spoiled, %4d intact",
               late_outcomes[2][1], late_outcomes[2][0]);
      $display("lane clear late, ICRC word staged at the clear: %4d spoiled, %4d intact",
               late_outcomes[1][1], late_outcomes[1][0]);
      $display("lane clear late, ICRC word staged before:       %4d spoiled, %4d intact",
               late_outcomes[0][1], late_outcomes[0][0]);
      check(frames_seen - frames_before == sent - sent_before + clear_arps,
            $sformatf("%0d frames in the lane clear cases for %0d responses and %0d ARP replies",
                      frames_seen - frames_before, sent - sent_before, clear_arps));
      $display("%0d frames around %0d lane clears, %0d late clears left %0d spoiled and %0d intact",
               frames_seen - frames_before, clears, late_spoiled + late_intact, late_spoiled, late_intact);
    end
    if (dump_file != 0) $fclose(dump_file);
    $display("%0d frames, %0d payload words taken", frames_seen, payload_words_taken);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "roce_tx_read_tb failed");
    $finish;
  end

  initial begin
    #200ms;
    $display("time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
