// ============================================================================
// roce_tx_tb.sv : self-checking testbench for the egress builder
// ============================================================================

module roce_tx_tb;
  import rnic_pkg::*;

  // --------------------------------------------------------------------------
  // Cases read from tests/cases
  // --------------------------------------------------------------------------
  class tx_case;
    string       name;
    bit          is_arp;
    response_t   response;
    remote_t     remote;
    logic [47:0] arp_mac;
    logic [31:0] arp_ip;
    logic        arp_vlan_present;
    logic [15:0] arp_vlan_tci;
    int          length;
    logic [31:0] words[$];
    logic [31:0] payload[$];
  endclass

  tx_case responses[$];
  tx_case arps[$];

  string case_directory = "tests/cases";
  string dump_path      = "build/roce/tx_frames.txt";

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
  logic        read_payload_valid = 1'b0;
  logic        read_payload_ready;
  logic [47:0] local_mac = '0;
  logic [31:0] local_ip = '0;
  logic        count_tx_arp;

  always #5 clk = ~clk;

  roce_tx dut (.*);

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

  tx_case expected_responses[$];
  tx_case expected_arps[$];
  string  grants[$];
  int     ready_percent = 100;
  int     room_percent  = 100;
  int     gap_percent   = 0;
  bit     dumping       = 1'b0;
  int     dump_file     = 0;
  int     frames_seen   = 0;
  int     arp_pulses    = 0;
  int     arp_grants    = 0;
  longint cycle         = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Output frames, matched against the reference frame of their stream
  logic [31:0] beats[$];
  frame_beat_t held_beat;
  bit          held = 1'b0;

  always @(posedge clk) begin
    tx_case f;
    int     length;
    bit     arp_frame;
    if (count_tx_arp && !rst) arp_pulses++;
    if (rst) begin
      if (frame_valid || response_ready || arp_ready) check(1'b0, "ports active during reset");
      beats.delete();
      held = 1'b0;
    end else begin
      if (held && !(frame_valid && frame_beat == held_beat))
        check(1'b0, "beat changed or withdrawn before it was taken");
      if (((response_valid && response_ready) || (arp_valid && arp_ready)) && !frame_room)
        check(1'b0, "frame started without room in the transmit FIFO");
      held      = frame_valid && !frame_ready;
      held_beat = frame_beat;
      if (frame_valid && frame_ready) begin
        if (!frame_beat.last && frame_beat.bytes != 3'd4)
          check(1'b0, "short beat before the end of a frame");
        beats.push_back(frame_beat.data);
        if (frame_beat.last) begin
          length    = 4 * (beats.size() - 1) + int'(frame_beat.bytes);
          arp_frame = beats[3][31:16] == 16'h0806
                   || (beats[3][31:16] == 16'h8100 && beats[4][31:16] == 16'h0806);
          frames_seen++;
          if (dumping) begin
            $fwrite(dump_file, "frame %0h\n", length);
            foreach (beats[i]) $fwrite(dump_file, "%08h%s", beats[i], i % 8 == 7 ? "\n" : " ");
            $fwrite(dump_file, "\n");
          end
          if (arp_frame ? expected_arps.size() == 0 : expected_responses.size() == 0)
            check(1'b0, $sformatf("unexpected %s frame", arp_frame ? "ARP" : "response"));
          else begin
            f = arp_frame ? expected_arps.pop_front() : expected_responses.pop_front();
            check(length == f.length && beats == f.words,
                  $sformatf("%s: frame differs from the reference (%0d bytes, expected %0d)",
                            f.name, length, f.length));
          end
          beats.delete();
        end
      end
    end
    frame_ready <= $urandom_range(99) < ready_percent;
    frame_room  <= $urandom_range(99) < room_percent;
  end

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------
  task automatic drive_responses(bit framed_only, bit immediate);
    bit taken;
    foreach (responses[i]) begin
      tx_case f = responses[i];
      if (framed_only && f.length == 0) continue;
      while (!immediate && gap_percent > 0 && $urandom_range(99) < gap_percent) step();
      immediate      = 1'b0;
      response       = f.response;
      remote         = f.remote;
      response_valid = 1'b1;
      if (f.length > 0) expected_responses.push_back(f);
      do begin
        @(posedge clk);
        taken = response_ready;
        #1;
      end while (!taken);
      grants.push_back("response");
      response_valid = 1'b0;
    end
  endtask

  task automatic drive_arps();
    bit taken;
    foreach (arps[i]) begin
      tx_case f = arps[i];
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) step();
      arp_mac          = f.arp_mac;
      arp_ip           = f.arp_ip;
      arp_vlan_present = f.arp_vlan_present;
      arp_vlan_tci     = f.arp_vlan_tci;
      arp_valid        = 1'b1;
      expected_arps.push_back(f);
      do begin
        @(posedge clk);
        taken = arp_ready;
        #1;
      end while (!taken);
      grants.push_back("arp");
      arp_grants++;
      arp_valid = 1'b0;
    end
  endtask

  task automatic wait_quiet(string where);
    int limit = 100000;
    while ((expected_responses.size() != 0 || expected_arps.size() != 0 || beats.size() != 0)
           && limit > 0) begin
      step();
      limit--;
    end
    check(limit > 0, {where, ": frames missing at the end"});
  endtask

  // --------------------------------------------------------------------------
  // READ responses
  // --------------------------------------------------------------------------
  // The reference frame is assembled byte by byte with its own CRC loop and
  // checksum, apart from the builder's functions.
  tx_case      reads[$];
  tx_case      mixed[$];
  logic [31:0] payload_queue[$];
  int          payload_percent = 100;
  int          payload_taken   = 0;

  // A word once offered stays until it is taken, as from a FIFO
  always @(posedge clk) begin
    bit taken;
    taken = read_payload_valid && read_payload_ready && !rst;
    if (taken) begin
      void'(payload_queue.pop_front());
      payload_taken++;
    end
    if (read_payload_valid && !taken && !rst)
      ;
    else if (payload_queue.size() > 0 && $urandom_range(99) < payload_percent) begin
      read_payload_valid <= 1'b1;
      read_payload_data  <= payload_queue[0];
    end else
      read_payload_valid <= 1'b0;
  end

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] octet);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ ({32{crc[0] ^ octet[i]}} & 32'hEDB8_8320);
    return crc;
  endfunction

  function automatic void push_bytes(ref logic [7:0] list[$], input logic [63:0] value, int count);
    for (int i = count - 1; i >= 0; i--) list.push_back(value[8*i +: 8]);
  endfunction

  function automatic void build_read_frame(tx_case f, logic [7:0] payload[$]);
    logic [7:0]  frame[$];
    logic [7:0]  l3[$];
    logic [7:0]  masked;
    logic [7:0]  opcode;
    logic [31:0] crc;
    logic [31:0] sum;
    logic [31:0] word;
    bit          aeth;
    int          padded;
    int          total;

    aeth   = f.response.read_part != PART_MIDDLE;
    padded = (payload.size() + 3) / 4 * 4;
    total  = 20 + 8 + 12 + (aeth ? 4 : 0) + padded + 4;
    case (f.response.read_part)
      PART_FIRST:  opcode = 8'h0D;
      PART_MIDDLE: opcode = 8'h0E;
      PART_LAST:   opcode = 8'h0F;
      default:     opcode = 8'h10;
    endcase

    // IPv4 and UDP
    push_bytes(l3, 64'h4500, 2);
    push_bytes(l3, total, 2);
    push_bytes(l3, 64'h0000_4000_4011_0000, 8);
    push_bytes(l3, local_ip, 4);
    push_bytes(l3, f.remote.ip, 4);
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {l3[i], l3[i + 1]};
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    l3[10] = ~sum[15:8];
    l3[11] = ~sum[7:0];
    push_bytes(l3, f.remote.udp_source, 2);
    push_bytes(l3, 64'd4791, 2);
    push_bytes(l3, total - 20, 2);
    push_bytes(l3, 64'd0, 2);

    // BTH, AETH and payload with its pad
    push_bytes(l3, {opcode, 2'b00, 2'(padded - payload.size()), 4'h0, 16'hFFFF}, 4);
    push_bytes(l3, f.remote.qpn, 4);
    push_bytes(l3, f.response.psn, 4);
    if (aeth) push_bytes(l3, {8'h1F, f.response.msn}, 4);
    foreach (payload[i]) l3.push_back(payload[i]);
    while (l3.size() < total - 4) l3.push_back(8'h00);

    // ICRC over eight ones bytes and the masked packet
    crc = 32'hFFFF_FFFF;
    repeat (8) crc = crc_byte(crc, 8'hFF);
    foreach (l3[i]) begin
      masked = l3[i];
      if (i == 1 || i == 8 || i == 10 || i == 11 || i == 26 || i == 27 || i == 32) masked = 8'hFF;
      crc = crc_byte(crc, masked);
    end
    crc = ~crc;
    push_bytes(l3, {crc[7:0], crc[15:8], crc[23:16], crc[31:24]}, 4);

    // Ethernet
    push_bytes(frame, f.remote.mac, 6);
    push_bytes(frame, local_mac, 6);
    if (f.response.vlan_present) push_bytes(frame, {16'h8100, f.response.vlan_tci}, 4);
    push_bytes(frame, 64'h0800, 2);
    foreach (l3[i]) frame.push_back(l3[i]);

    f.length = frame.size();
    while (frame.size() % 4 != 0) frame.push_back(8'h00);
    for (int i = 0; i < frame.size(); i += 4)
      f.words.push_back({frame[i], frame[i + 1], frame[i + 2], frame[i + 3]});
    for (int i = 0; i < padded; i += 4) begin
      word = '0;
      for (int k = 0; k < 4; k++)
        if (i + k < payload.size()) word[31 - 8*k -: 8] = payload[i + k];
      f.payload.push_back(word);
    end
  endfunction

  function automatic tx_case random_read(string name, read_part_t part, int bytes);
    tx_case     f;
    logic [7:0] payload[$];
    f = new;
    f.name                    = name;
    f.response                = '0;
    f.response.kind           = RESPONSE_READ;
    f.response.qp             = 8'($urandom);
    f.response.psn            = 24'($urandom);
    f.response.syndrome       = 8'($urandom);
    f.response.msn            = 24'($urandom);
    f.response.vlan_present   = $urandom_range(2) == 0;
    f.response.vlan_tci       = f.response.vlan_present ? 16'($urandom) : 16'd0;
    f.response.atomic_value   = {$urandom, $urandom};
    f.response.read_part      = part;
    f.response.read_bytes     = 11'(bytes);
    f.remote.mac              = {$urandom, $urandom} & 48'hFEFF_FFFF_FFFF;
    f.remote.ip               = $urandom;
    f.remote.udp_source       = 16'($urandom);
    f.remote.qpn              = 24'($urandom);
    repeat (bytes) payload.push_back(8'($urandom));
    build_read_frame(f, payload);
    return f;
  endfunction

  task automatic make_reads();
    int         sizes[$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 61, 62, 63, 64, 1021, 1022, 1023, 1024};
    read_part_t part;
    int         bytes;
    for (int i = 0; i < 60; i++) begin
      part  = read_part_t'($urandom_range(3));
      bytes = i < sizes.size() ? sizes[i] : $urandom_range(1, 1024);
      if (part == PART_MIDDLE || part == PART_FIRST) bytes = 1024;
      reads.push_back(random_read($sformatf("read%0d", i), part, bytes));
    end
    foreach (sizes[i])
      reads.push_back(random_read($sformatf("read_only%0d", i), PART_ONLY, sizes[i]));
  endtask

  task automatic drive_list(tx_case list[$]);
    bit taken;
    foreach (list[i]) begin
      tx_case f = list[i];
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) step();
      foreach (f.payload[j]) payload_queue.push_back(f.payload[j]);
      response       = f.response;
      remote         = f.remote;
      response_valid = 1'b1;
      expected_responses.push_back(f);
      do begin
        @(posedge clk);
        taken = response_ready;
        #1;
      end while (!taken);
      response_valid = 1'b0;
    end
  endtask

  task automatic run_reads();
    longint start;
    int     words;
    int     beats;

    make_reads();

    // READ frames among the other kinds, with every stall
    mixed = reads;
    foreach (responses[i]) mixed.push_back(responses[i]);
    mixed.shuffle();
    words = 0;
    foreach (mixed[i]) words += mixed[i].payload.size();
    payload_taken   = 0;
    gap_percent     = 30;
    ready_percent   = 70;
    room_percent    = 70;
    payload_percent = 50;
    drive_list(mixed);
    wait_quiet("reads irregular");
    check(payload_queue.size() == 0 && payload_taken == words,
          $sformatf("reads irregular: %0d payload words taken of %0d", payload_taken, words));

    // Payload always present and the MAC always ready, one word per cycle
    mixed.delete();
    repeat (20) mixed.push_back(random_read("read_rate", PART_ONLY, 1024));
    beats = 0;
    foreach (mixed[i]) beats += (mixed[i].length + 3) / 4;
    gap_percent     = 0;
    ready_percent   = 100;
    room_percent    = 100;
    payload_percent = 100;
    repeat (4) step();
    start = cycle;
    drive_list(mixed);
    wait_quiet("reads rate");
    $display("READ rate: %0d frames, %0d beats in %0d cycles", mixed.size(), beats, cycle - start);
    check(cycle - start <= longint'(beats + 4 * mixed.size()),
          "READ frames leave at one beat per cycle");
  endtask

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------
  task automatic load_cases();
    int     fd;
    int     status;
    string  token;
    string  line;
    tx_case f;
    fd = $fopen({case_directory, "/roce_tx_cases.txt"}, "r");
    if (fd == 0) begin
      check(1'b0, "cannot open roce_tx_cases.txt");
      finish();
    end
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token.substr(0, 1) == "//") begin
        status = $fgets(line, fd);
        continue;
      end
      case (token)
        "config": begin
          status = $fscanf(fd, "%h %h", local_mac, local_ip);
          if (status != 2) parse_error(token);
        end
        "response": begin
          logic [63:0] value[12];
          f = new;
          status = $fscanf(fd, "%s", f.name);
          if (status != 1) parse_error(token);
          for (int i = 0; i < 12; i++) begin
            status = $fscanf(fd, "%h", value[i]);
            if (status != 1) parse_error(token);
          end
          f.response.kind         = response_kind_t'(value[0][2:0]);
          f.response.qp           = value[1][7:0];
          f.response.psn          = value[2][23:0];
          f.response.syndrome     = value[3][7:0];
          f.response.msn          = value[4][23:0];
          f.response.vlan_present = value[5][0];
          f.response.vlan_tci     = value[6][15:0];
          f.response.atomic_value = value[7];
          f.remote.mac            = value[8][47:0];
          f.remote.ip             = value[9][31:0];
          f.remote.udp_source     = value[10][15:0];
          f.remote.qpn            = value[11][23:0];
          // READ entries carry no part or length here, and the READ section
          // builds its own
          if (f.response.kind != RESPONSE_READ) responses.push_back(f);
        end
        "arp": begin
          f = new;
          f.is_arp = 1'b1;
          status = $fscanf(fd, "%s %h %h %h %h", f.name, f.arp_mac, f.arp_ip,
                           f.arp_vlan_present, f.arp_vlan_tci);
          if (status != 5) parse_error(token);
          if (status != 5) parse_error(token);
          arps.push_back(f);
        end
        "expect": begin
          if (f == null) parse_error(token);
          status = $fscanf(fd, "%h", f.length);
          if (status != 1) parse_error(token);
          for (int i = 0; i < (f.length + 3) / 4; i++) begin
            logic [31:0] word;
            status = $fscanf(fd, "%h", word);
            if (status != 1) parse_error(token);
            f.words.push_back(word);
          end
        end
        default: begin
          check(1'b0, {"roce_tx_cases.txt: cannot parse token ", token});
          finish();
        end
      endcase
    end
    $fclose(fd);
    check(responses.size() > 0 && arps.size() > 0, "roce_tx_cases.txt: no cases");
  endtask

  task automatic parse_error(string token);
    check(1'b0, {"case file: bad values after ", token});
    finish();
  endtask

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "roce_tx_tb failed");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    longint start;
    int     frames;
    int     alternations;
    int     pairs;
    bit     first_taken;
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("dump=%s", dump_path));
    load_cases();

    repeat (4) step();
    rst = 1'b0;
    step();

    // Every case with irregular timing, captured for packet.py
    dump_file = $fopen(dump_path, "w");
    if (dump_file == 0) begin
      check(1'b0, {"cannot write ", dump_path});
      finish();
    end
    dumping       = 1'b1;
    gap_percent   = 30;
    ready_percent = 70;
    room_percent  = 70;
    fork
      drive_responses(1'b0, 1'b0);
      drive_arps();
    join
    wait_quiet("irregular");
    dumping = 1'b0;
    $fclose(dump_file);
    check(frames_seen == responses.size() + arps.size(),
          $sformatf("irregular: %0d frames", frames_seen));

    // Both sources waiting all the time take turns
    gap_percent   = 0;
    ready_percent = 100;
    room_percent  = 100;
    grants.delete();
    fork
      drive_responses(1'b1, 1'b0);
      drive_arps();
    join
    wait_quiet("fairness");
    pairs        = 2 * arps.size();
    alternations = 0;
    for (int i = 1; i < pairs; i++) if (grants[i] != grants[i - 1]) alternations++;
    check(alternations == pairs - 1,
          $sformatf("fairness: %0d alternations in the first %0d grants", alternations, pairs));

    // Throughput with the MAC always ready
    frames = 0;
    foreach (responses[i]) if (responses[i].length > 0) frames++;
    start = cycle;
    drive_responses(1'b1, 1'b0);
    wait_quiet("throughput");
    $display("egress rate: %0d frames in %0d cycles, %.1f cycles per frame",
             frames, cycle - start, real'(cycle - start) / frames);
    check(cycle - start <= longint'(20 * frames), "egress keeps up with minimum frames");

    // READ responses with payload
    run_reads();

    // Reset in mid-frame, then a response in the first cycle after it
    response       = responses[0].response;
    remote         = responses[0].remote;
    response_valid = 1'b1;
    do step(); while (!(frame_valid && beats.size() >= 5));
    response_valid = 1'b0;
    rst            = 1'b1;
    repeat (3) step();
    expected_responses.delete();
    rst = 1'b0;
    first_taken = 1'b0;
    fork
      drive_responses(1'b1, 1'b1);
      begin
        @(posedge clk);
        first_taken = response_ready;
      end
    join
    check(first_taken, "response taken in the first cycle after reset");
    drive_arps();
    wait_quiet("reset");

    check(arp_pulses == arp_grants, $sformatf("%0d ARP count pulses for %0d replies",
                                              arp_pulses, arp_grants));
    finish();
  end

  initial begin
    #20ms;
    check(1'b0, "global time-out");
    finish();
  end

endmodule
