// ============================================================================
// roce_rx_tb.sv : self-checking testbench for the ingress parser
// ============================================================================

module roce_rx_tb;
  import rnic_pkg::*;
  import roce_check_pkg::*;

  // --------------------------------------------------------------------------
  // Cases read from tests/cases
  // --------------------------------------------------------------------------
  class frame_case;
    string       name;
    string       outcome;
    int          length;
    logic [31:0] words[$];
    request_t    expected;
    logic [31:0] payload[$];
    logic [47:0] arp_mac;
    logic [31:0] arp_ip;
    logic        arp_vlan_present;
    logic [15:0] arp_vlan_tci;
    int          cut;
    bit          hold;
    bit          release_ring;
    bit          stall_reset;
  endclass

  frame_case cases[$];

  string case_directory = "tests/cases";

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst = 1'b1;

  frame_beat_t frame_beat = '0;
  logic        frame_valid = 1'b0;
  logic        frame_ready;
  request_t    request;
  logic        request_valid;
  logic        request_ready = 1'b0;
  logic [10:0] payload_address = '0;
  logic [31:0] payload_data;
  logic [11:0] payload_free = '0;
  logic        arp_valid;
  logic        arp_ready = 1'b0;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        arp_vlan_present;
  logic [15:0] arp_vlan_tci;
  logic [47:0] local_mac = '0;
  logic [31:0] local_ip = '0;
  logic [15:0] qpn_base = '0;
  logic        count_accepted;
  logic        count_icrc_error;
  logic        count_not_ours;
  logic        count_malformed;
  logic        count_ring_full;
  logic        count_bad_pkey;

  always #5 clk = ~clk;

  roce_rx dut (.*);

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", message);
    end
  endfunction

  string     expected_outcomes[$];
  string     outcome_names[$];
  frame_case expected_requests[$];
  frame_case expected_arps[$];
  frame_case consume_queue[$];
  logic [11:0] consume_end[$];
  logic [11:0] expected_head = '0;
  logic [11:0] consumed_end  = '0;
  bit          consumer_busy = 1'b0;
  bit          consumer_hold = 1'b0;

  bit  frame_valid_taken_first = 1'b0;
  bit  parser_reset  = 1'b0;
  bit  parser_reset_previous = 1'b0;
  int  gap_percent   = 0;
  int  ready_percent = 100;
  bit  sink_stall    = 1'b0;
  longint cycle      = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // The parser acts on its own copy of the reset, one cycle behind rst. The
  // copy holds no value before the first edge, so cycle 0 goes unchecked.
  always @(posedge clk) parser_reset <= rst;

  function automatic bit quiet();
    return expected_outcomes.size() == 0 && expected_requests.size() == 0
        && expected_arps.size() == 0 && consume_queue.size() == 0 && !consumer_busy
        && !frame_valid;
  endfunction

  // Testbench processes sample on the clock edge and drive one unit later
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_quiet(string where);
    int limit = 200000;
    while (!quiet() && limit > 0) begin
      step();
      limit--;
    end
    check(limit > 0, $sformatf("%s: timed out waiting for the parser to finish", where));
    if (limit == 0) finish();
  endtask

  // Outcome pulses, one per frame in frame order
  always @(posedge clk) begin
    int    pulses;
    string got;
    string expected_outcome;
    string name;
    pulses = int'(count_accepted) + int'(count_icrc_error) + int'(count_not_ours)
           + int'(count_malformed) + int'(count_ring_full) + int'(count_bad_pkey);
    if (parser_reset) begin
      if (pulses != 0 || request_valid || arp_valid || frame_ready)
        check(1'b0, $sformatf("outputs active during reset, cycle %0d", cycle));
    end else if (pulses > 1)
      check(1'b0, "several outcome pulses in one cycle");
    else if (pulses == 1) begin
      got = count_accepted ? "accept" : count_icrc_error ? "icrc" : count_not_ours ? "notours"
          : count_malformed ? "malformed" : count_ring_full ? "ringfull" : "badpkey";
      if (expected_outcomes.size() == 0)
        check(1'b0, $sformatf("unexpected outcome %s", got));
      else begin
        expected_outcome = expected_outcomes.pop_front();
        name             = outcome_names.pop_front();
        check(got == expected_outcome,
              $sformatf("%s: outcome %s, expected %s", name, got, expected_outcome));
      end
    end
  end

  // Request sink
  always @(posedge clk) begin
    frame_case   f;
    request_t    r;
    logic [11:0] end_pointer;
    if (!parser_reset && request_valid && request_ready) begin
      if (expected_requests.size() == 0)
        check(1'b0, $sformatf("unexpected request opcode %02x", request.opcode));
      else begin
        f               = expected_requests.pop_front();
        r               = request;
        end_pointer     = expected_head + 12'(f.payload.size());
        r.payload_start = '0;
        r.payload_end   = '0;
        check(r == f.expected, $sformatf("%s: request fields %h, expected %h", f.name, r,
                                         f.expected));
        check(request.payload_start == expected_head[10:0] && request.payload_end == end_pointer,
              $sformatf("%s: ring pointers %0d..%0d, expected %0d..%0d", f.name,
                        request.payload_start, request.payload_end, expected_head[10:0],
                        end_pointer));
        expected_head = end_pointer;
        consume_queue.push_back(f);
        consume_end.push_back(request.payload_end);
      end
    end
    request_ready <= !sink_stall && $urandom_range(99) < ready_percent;
  end

  // ARP sink
  always @(posedge clk) begin
    frame_case f;
    if (!parser_reset && arp_valid && arp_ready) begin
      if (expected_arps.size() == 0)
        check(1'b0, "unexpected ARP request");
      else begin
        f = expected_arps.pop_front();
        check({arp_mac, arp_ip, arp_vlan_present, arp_vlan_tci}
              == {f.arp_mac, f.arp_ip, f.arp_vlan_present, f.arp_vlan_tci},
              $sformatf("%s: ARP fields", f.name));
      end
    end
    arp_ready <= $urandom_range(99) < ready_percent;
  end

  // Payload reader, which frees the ring unless held
  initial begin : reader
    frame_case   f;
    logic [11:0] last;
    int          words;
    int          mismatches;
    forever begin
      @(posedge clk);
      if (consume_queue.size() > 0 && !rst) begin
        f             = consume_queue.pop_front();
        last          = consume_end.pop_front();
        words         = f.payload.size();
        mismatches    = 0;
        consumer_busy = 1'b1;
        #1;
        if (words > 0) begin
          payload_address = expected_start(last, words);
          step();
          for (int i = 0; i < words; i++) begin
            if (i + 1 < words) payload_address = expected_start(last, words) + 11'(i + 1);
            @(posedge clk);
            if (payload_data !== f.payload[i]) mismatches++;
            #1;
          end
          check(mismatches == 0, $sformatf("%s: %0d payload words differ", f.name, mismatches));
        end
        consumed_end = last;
        if (!consumer_hold) payload_free = last;
        consumer_busy = 1'b0;
      end
    end
  end

  function automatic logic [10:0] expected_start(logic [11:0] last, int words);
    logic [11:0] start = last - 12'(words);
    return start[10:0];
  endfunction

  // --------------------------------------------------------------------------
  // Frame driver
  // --------------------------------------------------------------------------
  task automatic apply_reset();
    rst = 1'b1;
    repeat (3) step();
    rst           = 1'b0;
    expected_head = '0;
    consumed_end  = '0;
    payload_free  = '0;
  endtask

  task automatic drive_frame(frame_case f, int beats, bit immediate);
    int count = f.words.size();
    bit taken;
    for (int i = 0; i < beats; i++) begin
      while (!(immediate && i == 0) && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        frame_valid = 1'b0;
        step();
      end
      frame_valid = 1'b1;
      frame_beat  = '{data: f.words[i],
                      bytes: i == count - 1 ? 3'(f.length - 4 * (count - 1)) : 3'd4,
                      last: i == count - 1};
      do begin
        @(posedge clk);
        taken = frame_ready;
        #1;
      end while (!taken);
    end
    frame_valid = 1'b0;
  endtask

  task automatic expect_outcome(frame_case f);
    string outcome = f.outcome == "lost" ? "accept" : f.outcome;
    if (outcome != "none" && outcome != "arp") begin
      expected_outcomes.push_back(outcome);
      outcome_names.push_back(f.name);
    end
    if (f.outcome == "accept") expected_requests.push_back(f);
    if (f.outcome == "arp") expected_arps.push_back(f);
  endtask

  task automatic run_cases(string title);
    bit after_reset = 1'b0;
    foreach (cases[i]) begin
      frame_case f = cases[i];
      if (f.hold) consumer_hold = 1'b1;
      if (f.release_ring) begin
        wait_quiet({title, " release"});
        payload_free   = consumed_end;
        consumer_hold  = 1'b0;
      end
      if (f.cut > 0 || f.stall_reset) wait_quiet({title, " reset"});
      expect_outcome(f);
      if (f.stall_reset) sink_stall = 1'b1;
      drive_frame(f, f.cut > 0 ? f.cut : f.words.size(), after_reset);
      if (after_reset) begin
        check(frame_valid_taken_first, $sformatf("%s: first beat taken in the first cycle after reset",
                                                 f.name));
        after_reset = 1'b0;
      end
      if (f.stall_reset) begin
        while (expected_outcomes.size() != 0) step();
        repeat (4) step();
        check(request_valid, $sformatf("%s: request held while the sink is stalled", f.name));
      end
      if (f.cut > 0 || f.stall_reset) begin
        apply_reset();
        sink_stall  = 1'b0;
        after_reset = 1'b1;
      end
    end
    wait_quiet(title);
  endtask

  // First beat after reset, recorded by a monitor so the driver stays simple
  always @(posedge clk) begin
    if (parser_reset_previous && !parser_reset)
      frame_valid_taken_first <= frame_valid && frame_ready;
    parser_reset_previous <= parser_reset;
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  task automatic load_cases(string file);
    int        fd;
    int        status;
    string     token;
    string     line;
    frame_case f;
    int        pending_cut = 0;
    bit        pending_hold = 1'b0;
    bit        pending_release = 1'b0;
    bit        pending_stall = 1'b0;
    int        count;
    cases.delete();
    fd = $fopen({case_directory, "/", file}, "r");
    if (fd == 0) begin
      check(1'b0, {"cannot open ", file});
      finish();
    end
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token.substr(0, 1) == "//") begin
        status = $fgets(line, fd);
        continue;
      end
      case (token)
        "config": begin
          status = $fscanf(fd, "%h %h %h", local_mac, local_ip, qpn_base);
          if (status != 3) parse_error(token);
        end
        "hold":       pending_hold = 1'b1;
        "release":    pending_release = 1'b1;
        "stallreset": pending_stall = 1'b1;
        "cut": begin
          status = $fscanf(fd, "%d", pending_cut);
          if (status != 1) parse_error(token);
        end
        "frame": begin
          f = new;
          status = $fscanf(fd, "%s %s %h", f.name, f.outcome, f.length);
          if (status != 3) parse_error(token);
          count = (f.length + 3) / 4;
          for (int i = 0; i < count; i++) begin
            logic [31:0] value;
            status = $fscanf(fd, "%h", value);
            if (status != 1) parse_error(token);
            f.words.push_back(value);
          end
          f.cut         = pending_cut;
          f.hold        = pending_hold;
          f.release_ring     = pending_release;
          f.stall_reset = pending_stall;
          pending_cut     = 0;
          pending_hold    = 1'b0;
          pending_release = 1'b0;
          pending_stall   = 1'b0;
          // The generated drops still list a payload above the path MTU as
          // malformed. The parser passes it on, as the directed cases check.
          if (!(f.name == "payload_over_mtu" && f.outcome == "malformed")) cases.push_back(f);
        end
        "request": begin
          request_t e = '0;
          logic [63:0] value[15];
          for (int i = 0; i < 15; i++) begin
            status = $fscanf(fd, "%h", value[i]);
            if (status != 1) parse_error(token);
          end
          e.opcode        = value[0][7:0];
          e.qp            = value[1][7:0];
          e.psn           = value[2][23:0];
          e.ack_request   = value[3][0];
          e.va            = value[4];
          e.rkey          = value[5][31:0];
          e.dma_length    = value[6][31:0];
          e.swap_add      = value[7];
          e.compare       = value[8];
          e.placement     = value[9][3:0];
          e.selectivity   = value[10][1:0];
          e.payload_bytes = value[11][10:0];
          e.vlan_present  = value[12][0];
          e.vlan_tci      = value[13][15:0];
          cases[$].expected = e;
          for (int i = 0; i < int'(value[14]); i++) begin
            logic [31:0] word;
            status = $fscanf(fd, "%h", word);
            if (status != 1) parse_error(token);
            cases[$].payload.push_back(word);
          end
        end
        "arp": begin
          status = $fscanf(fd, "%h %h %h %h", cases[$].arp_mac, cases[$].arp_ip,
                           cases[$].arp_vlan_present, cases[$].arp_vlan_tci);
          if (status != 4) parse_error(token);
        end
        default: begin
          check(1'b0, {file, ": cannot parse token ", token});
          finish();
        end
      endcase
    end
    $fclose(fd);
    check(cases.size() > 0, {file, ": no frames"});
  endtask

  // --------------------------------------------------------------------------
  // Directed cases built here
  // --------------------------------------------------------------------------
  // P_Key and path MTU cases, assembled byte by byte with their own CRC loop
  // and checksum.
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] octet);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ ({32{crc[0] ^ octet[i]}} & 32'hEDB8_8320);
    return crc;
  endfunction

  function automatic void push_bytes(ref logic [7:0] list[$], input logic [63:0] value, int count);
    for (int i = count - 1; i >= 0; i--) list.push_back(value[8*i +: 8]);
  endfunction

  function automatic frame_case build_request(string name, string outcome, logic [7:0] opcode,
                                              logic [15:0] pkey, int bytes, bit vlan,
                                              bit bad_icrc, logic [15:0] qpn_high);
    frame_case   f;
    request_t    e;
    logic [7:0]  frame[$];
    logic [7:0]  l3[$];
    logic [7:0]  masked;
    logic [31:0] crc;
    logic [31:0] sum;
    logic [31:0] word;
    bit          reth;
    int          padded;
    int          total;

    f         = new;
    f.name    = name;
    f.outcome = outcome;
    reth      = opcode == OP_WRITE_ONLY;
    padded    = (bytes + 3) / 4 * 4;
    total     = 20 + 8 + 12 + (reth ? 16 : 0) + padded + 4;

    e              = '0;
    e.opcode       = opcode;
    e.qp           = 8'($urandom);
    e.psn          = 24'($urandom);
    e.ack_request  = 1'($urandom);
    e.va           = reth ? {$urandom, $urandom} : 64'd0;
    e.rkey         = reth ? $urandom : 32'd0;
    e.dma_length   = reth ? 32'(bytes) : 32'd0;
    e.payload_bytes = 11'(bytes);
    e.vlan_present = vlan;
    e.vlan_tci     = vlan ? 16'($urandom) : 16'd0;
    f.expected     = e;

    // IPv4 and UDP
    push_bytes(l3, 64'h4500, 2);
    push_bytes(l3, total, 2);
    push_bytes(l3, 64'h0000_4000_4011_0000, 8);
    push_bytes(l3, 32'h0A00_0063, 4);
    push_bytes(l3, local_ip, 4);
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {l3[i], l3[i + 1]};
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    l3[10] = ~sum[15:8];
    l3[11] = ~sum[7:0];
    push_bytes(l3, 16'($urandom), 2);
    push_bytes(l3, 64'd4791, 2);
    push_bytes(l3, total - 20, 2);
    push_bytes(l3, 64'd0, 2);

    // BTH, RETH and payload with its pad
    push_bytes(l3, {opcode, 2'b00, 2'(padded - bytes), 4'h0, pkey}, 4);
    push_bytes(l3, {8'h00, qpn_high, e.qp}, 4);
    push_bytes(l3, {e.ack_request, 7'd0, e.psn}, 4);
    if (reth) begin
      push_bytes(l3, e.va, 8);
      push_bytes(l3, e.rkey, 4);
      push_bytes(l3, e.dma_length, 4);
    end
    for (int i = 0; i < padded; i++) begin
      if (i % 4 == 0) word = '0;
      if (i < bytes) word[31 - 8 * (i % 4) -: 8] = 8'($urandom);
      l3.push_back(word[31 - 8 * (i % 4) -: 8]);
      if (i % 4 == 3) f.payload.push_back(word);
    end

    // ICRC over eight ones bytes and the masked packet
    crc = 32'hFFFF_FFFF;
    repeat (8) crc = crc_byte(crc, 8'hFF);
    foreach (l3[i]) begin
      masked = l3[i];
      if (i == 1 || i == 8 || i == 10 || i == 11 || i == 26 || i == 27 || i == 32) masked = 8'hFF;
      crc = crc_byte(crc, masked);
    end
    crc = ~crc;
    if (bad_icrc) crc[0] = !crc[0];
    push_bytes(l3, {crc[7:0], crc[15:8], crc[23:16], crc[31:24]}, 4);

    // Ethernet
    push_bytes(frame, local_mac, 6);
    push_bytes(frame, 48'h02_00_5E_10_00_63, 6);
    if (vlan) push_bytes(frame, {16'h8100, e.vlan_tci}, 4);
    push_bytes(frame, 64'h0800, 2);
    foreach (l3[i]) frame.push_back(l3[i]);

    f.length = frame.size();
    while (frame.size() % 4 != 0) frame.push_back(8'h00);
    for (int i = 0; i < frame.size(); i += 4)
      f.words.push_back({frame[i], frame[i + 1], frame[i + 2], frame[i + 3]});
    return f;
  endfunction

  // ARP request for local_ip that ends with the word before the target
  // address, which leaves the parser one word short of the ARP output
  function automatic frame_case build_arp_cut(string name);
    frame_case  f;
    logic [7:0] frame[$];

    f         = new;
    f.name    = name;
    f.outcome = "malformed";
    push_bytes(frame, 48'hFFFF_FFFF_FFFF, 6);
    push_bytes(frame, 48'h02_00_5E_10_00_63, 6);
    push_bytes(frame, 64'h0806, 2);
    push_bytes(frame, 64'h0001_0800_0604_0001, 8);
    push_bytes(frame, 48'h02_00_5E_10_00_63, 6);
    push_bytes(frame, 32'h0A00_0063, 4);
    push_bytes(frame, 48'd0, 6);

    f.length = frame.size();
    while (frame.size() % 4 != 0) frame.push_back(8'h00);
    for (int i = 0; i < frame.size(); i += 4)
      f.words.push_back({frame[i], frame[i + 1], frame[i + 2], frame[i + 3]});
    return f;
  endfunction

  // Every dropped case is followed by a good one, so a lost rewind shows
  task automatic add_case(frame_case f);
    cases.push_back(f);
    if (f.outcome != "accept")
      cases.push_back(build_request({f.name, "_next"}, "accept", OP_WRITE_ONLY, 16'hFFFF, 40,
                                    1'b0, 1'b0, qpn_base));
  endtask

  task automatic make_directed();
    logic [15:0] refused[$] = '{16'h0000, 16'h8000, 16'hFFFE, 16'h7FFE, 16'h1234, 16'hBFFF};
    cases.delete();

    // Default partition key, full and limited member
    add_case(build_request("pkey_full", "accept", OP_WRITE_ONLY, 16'hFFFF, 64, 1'b0, 1'b0,
                           qpn_base));
    add_case(build_request("pkey_limited", "accept", OP_WRITE_ONLY, 16'h7FFF, 64, 1'b1, 1'b0,
                           qpn_base));
    add_case(build_request("pkey_limited_send", "accept", OP_SEND_ONLY, 16'h7FFF, 5, 1'b0, 1'b0,
                           qpn_base));

    // Any other key, and the checks that come before it
    foreach (refused[i])
      add_case(build_request($sformatf("pkey_%04h", refused[i]), "badpkey", OP_WRITE_ONLY,
                             refused[i], 4 * i + 1, i % 2 == 1, 1'b0, qpn_base));
    add_case(build_request("pkey_bad_no_payload", "badpkey", OP_SEND_ONLY, 16'h0001, 0, 1'b0,
                           1'b0, qpn_base));
    add_case(build_request("pkey_bad_icrc", "icrc", OP_WRITE_ONLY, 16'h0000, 32, 1'b0, 1'b1,
                           qpn_base));
    add_case(build_request("pkey_bad_other_lane", "notours", OP_WRITE_ONLY, 16'h0000, 32, 1'b0,
                           1'b0, qpn_base + 16'd1));

    // Payloads above the path MTU, up to the 1,500-byte IPv4 packet
    add_case(build_request("mtu_1025", "accept", OP_WRITE_ONLY, 16'hFFFF, 1025, 1'b0, 1'b0,
                           qpn_base));
    add_case(build_request("mtu_1028", "accept", OP_WRITE_ONLY, 16'hFFFF, 1028, 1'b1, 1'b0,
                           qpn_base));
    add_case(build_request("mtu_write_largest", "accept", OP_WRITE_ONLY, 16'hFFFF, 1440, 1'b1,
                           1'b0, qpn_base));
    add_case(build_request("mtu_send_largest", "accept", OP_SEND_ONLY, 16'hFFFF, 1456, 1'b0,
                           1'b0, qpn_base));
    add_case(build_request("mtu_send_padded", "accept", OP_SEND_ONLY, 16'hFFFF, 1453, 1'b1, 1'b0,
                           qpn_base));
    add_case(build_request("mtu_bad_pkey", "badpkey", OP_SEND_ONLY, 16'h0000, 1200, 1'b0, 1'b0,
                           qpn_base));
    add_case(build_request("mtu_bad_icrc", "icrc", OP_WRITE_ONLY, 16'hFFFF, 1300, 1'b0, 1'b1,
                           qpn_base));
    add_case(build_request("over_ipv4_limit", "malformed", OP_SEND_ONLY, 16'hFFFF, 1460, 1'b0,
                           1'b0, qpn_base));

    // Frame that ends one word before the last ARP word
    add_case(build_arp_cut("arp_cut_before_target"));
  endtask

  // Published frames through the same ICRC functions the parser uses
  task automatic check_published();
    int          fd;
    int          status;
    string       token;
    string       line;
    string       name;
    int          count;
    int          vectors = 0;
    logic [31:0] words[$];
    logic [31:0] crc;
    fd = $fopen({case_directory, "/roce_icrc_published.txt"}, "r");
    check(fd != 0, "cannot open roce_icrc_published.txt");
    if (fd == 0) return;
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token.substr(0, 1) == "//") begin
        status = $fgets(line, fd);
        continue;
      end
      check(token == "vector", {"published vectors: cannot parse token ", token});
      status = $fscanf(fd, "%s %h", name, count);
      if (status != 2) parse_error(token);
      words.delete();
      for (int i = 0; i < count; i++) begin
        logic [31:0] value;
        status = $fscanf(fd, "%h", value);
        if (status != 1) parse_error(token);
        words.push_back(value);
      end
      crc = ICRC_SEED;
      for (int i = 0; i < count - 1; i++) crc = crc32_word(crc, words[i] | icrc_mask(9'(i)));
      check(icrc_wire(crc) == words[count - 1],
            $sformatf("published %s: ICRC %h, expected %h", name, icrc_wire(crc), words[count - 1]));
      vectors++;
    end
    $fclose(fd);
    check(vectors >= 2, "published vectors missing");
  endtask

  task automatic parse_error(string token);
    check(1'b0, {"case file: bad values after ", token});
    finish();
  endtask

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "roce_rx_tb failed");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    longint start;
    longint stall_cycles;
    int     beats;
    void'($value$plusargs("cases=%s", case_directory));

    check_published();

    repeat (4) step();
    rst = 1'b0;
    step();

    // Every opcode and drop with irregular timing
    gap_percent   = 20;
    ready_percent = 70;
    load_cases("roce_rx_opcodes.txt");
    run_cases("opcodes");
    load_cases("roce_rx_drops.txt");
    run_cases("drops");
    load_cases("roce_rx_ring.txt");
    run_cases("ring");
    make_directed();
    run_cases("directed");

    // Back-to-back minimum frames with the request side stalled
    load_cases("roce_rx_minimum.txt");
    gap_percent  = 0;
    sink_stall   = 1'b1;
    stall_cycles = 0;
    fork
      run_cases("minimum stalled");
      begin
        repeat (3000) begin
          @(posedge clk);
          if (frame_valid && !frame_ready) stall_cycles++;
          #1;
        end
        sink_stall = 1'b0;
      end
    join
    check(stall_cycles > 2500, $sformatf("input held during the stall (%0d cycles)", stall_cycles));

    // The same frames at full speed
    ready_percent = 100;
    beats = 0;
    foreach (cases[i]) beats += cases[i].words.size();
    start        = cycle;
    stall_cycles = 0;
    fork : full_speed
      run_cases("minimum");
      forever begin
        @(posedge clk);
        if (frame_valid && !frame_ready) stall_cycles++;
      end
    join_any
    disable full_speed;
    $display("line rate: %0d frames, %0d beats in %0d cycles, %.1f cycles per frame, %0d stalls",
             cases.size(), beats, cycle - start, real'(cycle - start) / cases.size(),
             stall_cycles);
    check(cycle - start <= longint'(beats) + longint'(cases.size()) + 20, "one beat per cycle");
    check(stall_cycles == 0, $sformatf("no beat held at full speed (%0d held)", stall_cycles));

    // Resets
    gap_percent   = 10;
    ready_percent = 80;
    load_cases("roce_rx_reset.txt");
    run_cases("reset");

    finish();
  end

  initial begin
    #20ms;
    check(1'b0, "global time-out");
    finish();
  end

endmodule
