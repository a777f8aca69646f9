// ============================================================================
// ordering_checker_test.sv : ordering checker against synthetic traces
// ============================================================================

module ordering_checker_test;

  import report_pkg::*;
  import packet_pkg::*;

  localparam real CORE_PERIOD    = 11.111;
  localparam real CHANNEL_PERIOD = 6.667;

  // --------------------------------------------------------------------------
  // Checker and its inputs
  // --------------------------------------------------------------------------
  logic [1:0]       txc          = '0;
  logic [1:0]       tx_ctl       = '0;
  logic [1:0][3:0]  txd          = '0;
  logic [1:0][20:0] sram_a       = '0;
  logic [1:0][35:0] sram_dq      = '0;
  logic [1:0][3:0]  sram_bw_n    = '1;
  logic [1:0]       sram_ce_n    = '1;
  logic [1:0]       sram_we_n    = '1;
  logic [1:0]       sram_adv     = '0;
  logic [1:0]       sram_cen_n   = '0;
  logic [1:0]       sram_zz      = '0;
  logic             power_fail_n = 1'b1;
  logic             core_clk     = 1'b0;
  logic             channel_clk  = 1'b0;
  logic [1:0]       append_valid = '0;
  logic [1:0][20:0] append_word_addr = '0;
  logic [1:0][31:0] append_data  = '0;
  logic [1:0][3:0]  append_enable = '0;
  logic [1:0]       dispatch_valid = '0;
  logic             atomic_probe_bound = 1'b1;
  logic [1:0]       dispatch_atomic = '0;
  logic [1:0][7:0]  dispatch_qp  = '0;
  logic [1:0][23:0] dispatch_psn = '0;

  always #(CORE_PERIOD / 2.0)    core_clk    = ~core_clk;
  always #(CHANNEL_PERIOD / 2.0) channel_clk = ~channel_clk;

  ordering_checker ordering (
    .txc, .tx_ctl, .txd,
    .sram_clk ({channel_clk, channel_clk}),
    .sram_a, .sram_dq, .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_adv, .sram_cen_n, .sram_zz,
    .power_fail_n,
    .probes_bound (1'b1),
    .core_clk, .channel_clk,
    .append_valid, .append_word_addr, .append_data, .append_enable,
    .dispatch_valid, .dispatch_atomic_bound (atomic_probe_bound), .dispatch_atomic, .dispatch_qp,
    .dispatch_psn
  );

  // A checker whose probes were never bound must fail on its own
  ordering_checker unbound_checker (
    .txc ('0), .tx_ctl ('0), .txd ('0),
    .sram_clk ({channel_clk, channel_clk}),
    .sram_a ('0), .sram_dq ('0), .sram_bw_n ('1), .sram_ce_n ('1), .sram_we_n ('1),
    .sram_adv ('0), .sram_cen_n ('0), .sram_zz ('0),
    .power_fail_n (1'b1),
    .probes_bound (1'b0),
    .core_clk, .channel_clk,
    .append_valid ('0), .append_word_addr ('0), .append_data ('0), .append_enable ('0),
    .dispatch_valid ('0), .dispatch_atomic_bound (1'b1), .dispatch_atomic ('0), .dispatch_qp ('0),
    .dispatch_psn ('0)
  );

  // Gray counters that step, jump and clear in reset
  logic [7:0] gray_count   = '0;
  logic [7:0] binary_count = '0;
  logic [7:0] reset_count  = '0;
  logic [7:0] reset_value  = '0;
  logic       count_reset  = 1'b0;

  gray_step_checker #(.WIDTH(8)) gray_stepping (.clk(core_clk), .rst(1'b0), .value(gray_count));
  gray_step_checker #(.WIDTH(8)) gray_jumping  (.clk(core_clk), .rst(1'b0), .value(binary_count));
  gray_step_checker #(.WIDTH(8)) gray_cleared  (.clk(core_clk), .rst(count_reset), .value(reset_count));

  // --------------------------------------------------------------------------
  // Trace drivers
  // --------------------------------------------------------------------------
  task automatic dispatch(int lane, int qp, logic [23:0] psn, bit atomic = 0);
    @(negedge core_clk);
    dispatch_valid[lane]  = 1'b1;
    dispatch_atomic[lane] = atomic;
    dispatch_qp[lane]     = 8'(qp);
    dispatch_psn[lane]    = psn;
    @(negedge core_clk);
    dispatch_valid[lane]  = 1'b0;
    dispatch_atomic[lane] = 1'b0;
  endtask

  // Empty entry of a failed compare, two words without enables
  task automatic append_empty(int lane, int unsigned first);
    for (int word = 0; word < 2; word++) begin
      @(negedge channel_clk);
      append_valid[lane]     = 1'b1;
      append_word_addr[lane] = 21'(first / 4 + word);
      append_data[lane]      = '0;
      append_enable[lane]    = '0;
    end
    @(negedge channel_clk);
    append_valid[lane] = 1'b0;
  endtask

  // Word at a byte address holding data[i] at byte address first + i
  function automatic logic [31:0] word_of(int unsigned word, int unsigned first,
                                          byte_queue_t data, output logic [3:0] enable);
    logic [31:0] value = '0;
    int unsigned address;
    enable = '0;
    for (int offset = 0; offset < 4; offset++) begin
      address = word * 4 + offset;
      if (address >= first && address < first + data.size()) begin
        value[8*(3-offset) +: 8] = data[address - first];
        enable[3-offset] = 1'b1;
      end
    end
    return value;
  endfunction

  task automatic append(int lane, int unsigned first, byte_queue_t data);
    logic [3:0] enable;
    for (int unsigned word = first / 4; word <= (first + data.size() - 1) / 4; word++) begin
      @(negedge channel_clk);
      append_valid[lane]     = 1'b1;
      append_word_addr[lane] = 21'(word);
      append_data[lane]      = word_of(word, first, data, enable);
      append_enable[lane]    = enable;
    end
    @(negedge channel_clk);
    append_valid[lane] = 1'b0;
  endtask

  // ZBT write with data two edges after the command
  task automatic sram_write(int channel, int unsigned first, byte_queue_t data);
    logic [3:0]  enable;
    logic [31:0] value;
    logic [35:0] bus;
    for (int unsigned word = first / 4; word <= (first + data.size() - 1) / 4; word++) begin
      value = word_of(word, first, data, enable);
      for (int b = 0; b < 4; b++)
        bus[9*b +: 9] = {^value[8*b +: 8], value[8*b +: 8]};
      @(negedge channel_clk);
      sram_ce_n[channel] = 1'b0;
      sram_we_n[channel] = 1'b0;
      sram_a[channel]    = 21'(word);
      sram_bw_n[channel] = ~enable;
      @(negedge channel_clk);
      sram_ce_n[channel] = 1'b1;
      sram_we_n[channel] = 1'b1;
      @(negedge channel_clk);
      sram_dq[channel] = bus;
      @(negedge channel_clk);
      sram_dq[channel] = '0;
    end
  endtask

  // Both words of an aligned pair read, as the atomic engine does
  task automatic sram_read_pair(int channel, int unsigned first);
    for (int unsigned word = first / 4; word < first / 4 + 2; word++) begin
      @(negedge channel_clk);
      sram_ce_n[channel] = 1'b0;
      sram_we_n[channel] = 1'b1;
      sram_a[channel]    = 21'(word);
      sram_bw_n[channel] = '1;
    end
    @(negedge channel_clk);
    sram_ce_n[channel] = 1'b1;
  endtask

  task automatic send_frame(int port, frame_fields fields);
    byte_queue_t frame;
    byte_queue_t line;
    frame = encode_frame(fields);
    repeat (7) line.push_back(8'h55);
    line.push_back(8'hD5);
    foreach (frame[i])
      line.push_back(frame[i]);
    put_le32(line, crc32(frame, 0, frame.size()));
    foreach (line[i]) begin
      txd[port] = line[i][3:0];
      tx_ctl[port] = 1'b1;
      #2 txc[port] = 1'b1;
      #2 txd[port] = line[i][7:4];
      #2 txc[port] = 1'b0;
      #2;
    end
    tx_ctl[port] = 1'b0;
    repeat (4) begin
      #2 txc[port] = 1'b1;
      #4 txc[port] = 1'b0;
      #2;
    end
  endtask

  function automatic frame_fields flush_response(logic [23:0] qpn, logic [23:0] psn);
    frame_fields fields = new;
    fields.eth_destination = 48'h02_00_00_00_00_01;
    fields.eth_source      = 48'h02_00_00_00_00_02;
    fields.ip_source       = 32'h0A00_0001;
    fields.ip_destination  = 32'h0A00_0002;
    fields.udp_source      = 16'hC000;
    fields.opcode          = 8'h10;
    fields.destination_qpn = qpn;
    fields.psn             = psn;
    fields.has_aeth        = 1;
    fields.syndrome        = 8'h1F;
    fields.msn             = 24'd1;
    return fields;
  endfunction

  function automatic byte_queue_t test_data(int seed, int count);
    byte_queue_t data;
    for (int i = 0; i < count; i++)
      data.push_back(data_byte(0, seed, 24'(seed), i));
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;
  int counts_before[1:4];

  function automatic void start_case();
    for (int rule = 1; rule <= 3; rule++)
      counts_before[rule] = ordering.rule_violations[rule];
    counts_before[4] = ordering.other_errors;
  endfunction

  function automatic void gray_result(string name, bit good, int failures);
    passed += good;
    failed += !good;
    $display("%s %-34s failures %0d", pick(good, "PASS", "FAIL"), name, failures);
  endfunction

  // expected_rule 0 means the trace must be accepted, 4 a report outside the
  // rules, 5 rule 2 together with such a report
  function automatic void end_case(string name, int expected_rule);
    int  found[1:4];
    bit  good;
    for (int rule = 1; rule <= 3; rule++)
      found[rule] = ordering.rule_violations[rule] - counts_before[rule];
    found[4] = ordering.other_errors - counts_before[4];
    if (expected_rule == 0)
      good = found[1] == 0 && found[2] == 0 && found[3] == 0 && found[4] == 0;
    else if (expected_rule == 4)
      good = found[1] == 0 && found[2] == 0 && found[3] == 0 && found[4] > 0;
    else if (expected_rule == 5)
      good = found[2] > 0 && found[4] > 0;
    else
      good = found[expected_rule] > 0 && found[4] == 0;
    if (good)
      passed++;
    else
      failed++;
    $display("%s %-34s rule 1: %0d, rule 2: %0d, rule 3: %0d, other: %0d",
             pick(good, "PASS", "FAIL"), name, found[1], found[2], found[3], found[4]);
  endfunction

  // WRITE then FLUSH on lane 0, with the response after dispatch
  // (response_step 0), append (1) or SRAM write (2)
  task automatic flush_case(string name, int qp, int placement, int response_step,
                            int expected_rule);
    byte_queue_t data;
    int unsigned first;
    logic [23:0] qpn;
    first = 32'h1000 * qp + 3;
    data  = test_data(qp, 13);
    qpn   = 24'h00C000 + 24'(qp);

    start_case();
    ordering.note_write(0, qp, 24'd100, first, data);
    ordering.note_flush(0, qp, 24'd101, qpn, placement, 1, first - 3, first + 60);
    dispatch(0, qp, 24'd100);
    if (response_step == 0)
      send_frame(0, flush_response(qpn, 24'd101));
    append(0, first, data);
    if (response_step == 1)
      send_frame(0, flush_response(qpn, 24'd101));
    sram_write(0, first, data);
    if (response_step == 2)
      send_frame(0, flush_response(qpn, 24'd101));
    #200;
    end_case(name, expected_rule);
  endtask

  initial begin
    byte_queue_t first_data;
    byte_queue_t second_data;
    byte_queue_t outside;

    #100;

    // rule 1
    flush_case("persistence after SRAM write",   1, 2, 2, 0);
    flush_case("persistence before SRAM write",  2, 2, 1, 1);
    flush_case("global after append",             3, 1, 1, 0);
    flush_case("global before append",            4, 1, 0, 1);

    // a later write of the same bytes places the earlier one
    start_case();
    first_data  = test_data(5, 8);
    second_data = test_data(6, 8);
    foreach (second_data[i])
      if (second_data[i] == first_data[i])
        second_data[i] ^= 8'h5A;
    ordering.note_write(0, 5, 24'd200, 32'h5000, first_data);
    ordering.note_write(0, 5, 24'd201, 32'h5000, second_data);
    ordering.note_flush(0, 5, 24'd202, 24'h00C005, 2, 1, 32'h5000, 32'h5007);
    dispatch(0, 5, 24'd200);
    dispatch(0, 5, 24'd201);
    append(0, 32'h5000, second_data);
    sram_write(0, 32'h5000, second_data);
    send_frame(0, flush_response(24'h00C005, 24'd202));
    #200;
    end_case("later write of the same bytes", 0);

    // a write outside the range does not hold the flush
    start_case();
    outside = test_data(7, 16);
    ordering.note_write(0, 7, 24'd300, 32'h7100, outside);
    ordering.note_flush(0, 7, 24'd301, 24'h00C007, 2, 1, 32'h7000, 32'h70FF);
    dispatch(0, 7, 24'd300);
    send_frame(0, flush_response(24'h00C007, 24'd301));
    append(0, 32'h7100, outside);
    sram_write(0, 32'h7100, outside);
    #200;
    end_case("write outside the flush range", 0);

    // rule 2, the atomic's append waits for the earlier flush to hold
    start_case();
    first_data = test_data(8, 12);
    ordering.note_write(0, 8, 24'd400, 32'h8000, first_data);
    ordering.note_flush(0, 8, 24'd401, 24'h00C008, 2, 1, 32'h8000, 32'h80FF);
    ordering.note_atomic(0, 9, 24'd500, 32'h9000, test_data(9, 8), 1, 1);
    dispatch(0, 8, 24'd400);
    dispatch(0, 9, 24'd500, 1);
    append(0, 32'h8000, first_data);
    sram_write(0, 32'h8000, first_data);
    append(0, 32'h9000, test_data(9, 8));
    sram_write(0, 32'h9000, test_data(9, 8));
    send_frame(0, flush_response(24'h00C008, 24'd401));
    #200;
    end_case("atomic after the flush holds", 0);

    start_case();
    first_data = test_data(10, 12);
    ordering.note_write(0, 10, 24'd600, 32'hA000, first_data);
    ordering.note_flush(0, 10, 24'd601, 24'h00C00A, 2, 1, 32'hA000, 32'hA0FF);
    ordering.note_atomic(0, 11, 24'd700, 32'hB000, test_data(11, 8), 1, 1);
    dispatch(0, 10, 24'd600);
    dispatch(0, 11, 24'd700, 1);
    append(0, 32'hA000, first_data);
    append(0, 32'hB000, test_data(11, 8));
    sram_write(0, 32'hA000, first_data);
    sram_write(0, 32'hB000, test_data(11, 8));
    send_frame(0, flush_response(24'h00C00A, 24'd601));
    #200;
    end_case("atomic ahead of a pending flush", 2);

    // an atomic that stores a wrong value still breaks rule 2 by running ahead
    start_case();
    first_data = test_data(23, 12);
    ordering.note_write(0, 23, 24'd800, 32'hE600, first_data);
    ordering.note_flush(0, 23, 24'd801, 24'h00C017, 2, 1, 32'hE600, 32'hE6FF);
    ordering.note_atomic(0, 24, 24'd810, 32'hE700, test_data(24, 8), 1, 1);
    dispatch(0, 23, 24'd800);
    dispatch(0, 24, 24'd810, 1);
    append(0, 32'hE600, first_data);
    append(0, 32'hE700, test_data(25, 8));
    sram_write(0, 32'hE600, first_data);
    send_frame(0, flush_response(24'h00C017, 24'd801));
    #200;
    end_case("wrong-valued atomic ahead of a flush", 5);
    ordering.forget_outstanding(0);

    // a failed compare runs ahead through its empty entry
    start_case();
    first_data = test_data(16, 12);
    ordering.note_write(0, 16, 24'd720, 32'hE000, first_data);
    ordering.note_flush(0, 16, 24'd721, 24'h00C010, 1, 1, 32'hE000, 32'hE0FF);
    ordering.note_atomic(0, 17, 24'd730, 32'hE100, test_data(17, 8), 0, 1);
    dispatch(0, 16, 24'd720);
    dispatch(0, 17, 24'd730, 1);
    append_empty(0, 32'hE100);
    append(0, 32'hE000, first_data);
    sram_write(0, 32'hE000, first_data);
    send_frame(0, flush_response(24'h00C010, 24'd721));
    #200;
    end_case("empty entry ahead of a pending flush", 2);

    start_case();
    ordering.note_atomic(0, 18, 24'd740, 32'hE200, test_data(18, 8), 0, 1);
    dispatch(0, 18, 24'd740, 1);
    append_empty(0, 32'hE200);
    #200;
    end_case("empty entry of a failed compare", 0);

    start_case();
    ordering.note_atomic(0, 19, 24'd750, 32'hE300, test_data(19, 8), 1, 1);
    dispatch(0, 19, 24'd750, 1);
    append_empty(0, 32'hE300);
    #200;
    end_case("empty entry of a successful compare", 4);

    // an ATOMIC WRITE answer is not a flush response
    start_case();
    ordering.note_plain_response(0, 24'h00C014, 24'd760);
    send_frame(0, flush_response(24'h00C014, 24'd760));
    #200;
    end_case("ATOMIC WRITE response", 0);

    start_case();
    send_frame(0, flush_response(24'h00C015, 24'd770));
    #200;
    end_case("empty response answering nothing", 4);

    // three outstanding writes of one byte, the first and third alike
    start_case();
    first_data  = test_data(20, 4);
    second_data = test_data(21, 4);
    foreach (second_data[i])
      if (second_data[i] == first_data[i])
        second_data[i] ^= 8'h5A;
    ordering.note_write(0, 20, 24'd780, 32'hE400, first_data);
    ordering.note_write(0, 20, 24'd781, 32'hE400, second_data);
    ordering.note_write(0, 20, 24'd782, 32'hE400, first_data);
    dispatch(0, 20, 24'd780);
    dispatch(0, 20, 24'd781);
    dispatch(0, 20, 24'd782);
    append(0, 32'hE400, first_data);
    append(0, 32'hE400, second_data);
    append(0, 32'hE400, first_data);
    sram_write(0, 32'hE400, first_data);
    sram_write(0, 32'hE400, second_data);
    sram_write(0, 32'hE400, first_data);
    #200;
    end_case("byte identity ambiguous", 4);

    // a write whose probe claims an atomic
    start_case();
    first_data = test_data(22, 4);
    ordering.note_write(0, 22, 24'd790, 32'hE500, first_data);
    dispatch(0, 22, 24'd790, 1);
    append(0, 32'hE500, first_data);
    sram_write(0, 32'hE500, first_data);
    #200;
    end_case("write dispatched as an atomic", 4);

    // rule 2 and the atomic itself at the SRAM pins, without the probe's
    // atomic flag, as in the netlist
    atomic_probe_bound = 1'b0;

    start_case();
    first_data = test_data(26, 12);
    ordering.note_write(0, 26, 24'd820, 32'hE800, first_data);
    ordering.note_flush(0, 26, 24'd821, 24'h00C01A, 2, 1, 32'hE800, 32'hE8FF);
    ordering.note_atomic(0, 27, 24'd830, 32'hE900, test_data(27, 8), 1, 1);
    dispatch(0, 26, 24'd820);
    dispatch(0, 27, 24'd830);
    append(0, 32'hE800, first_data);
    sram_write(0, 32'hE800, first_data);
    sram_read_pair(0, 32'hE900);
    append(0, 32'hE900, test_data(27, 8));
    sram_write(0, 32'hE900, test_data(27, 8));
    send_frame(0, flush_response(24'h00C01A, 24'd821));
    #200;
    end_case("pin read after the flush holds", 0);

    start_case();
    first_data = test_data(28, 12);
    ordering.note_write(0, 28, 24'd840, 32'hEA00, first_data);
    ordering.note_flush(0, 28, 24'd841, 24'h00C01C, 2, 1, 32'hEA00, 32'hEAFF);
    ordering.note_atomic(0, 29, 24'd850, 32'hEB00, test_data(29, 8), 1, 1);
    dispatch(0, 28, 24'd840);
    dispatch(0, 29, 24'd850);
    append(0, 32'hEA00, first_data);
    sram_read_pair(0, 32'hEB00);
    sram_write(0, 32'hEA00, first_data);
    append(0, 32'hEB00, test_data(29, 8));
    sram_write(0, 32'hEB00, test_data(29, 8));
    send_frame(0, flush_response(24'h00C01C, 24'd841));
    #200;
    end_case("pin read ahead of a pending flush", 2);

    start_case();
    ordering.note_atomic(0, 30, 24'd860, 32'hEC00, test_data(30, 8), 1, 1);
    dispatch(0, 30, 24'd860);
    append(0, 32'hEC00, test_data(30, 8));
    sram_write(0, 32'hEC00, test_data(30, 8));
    #200;
    end_case("atomic without a pin read", 4);

    start_case();
    first_data  = test_data(31, 8);
    second_data = test_data(32, 8);
    foreach (second_data[i])
      if (second_data[i] == first_data[i])
        second_data[i] ^= 8'h5A;
    ordering.note_write(0, 31, 24'd870, 32'hED00, first_data);
    ordering.note_atomic(0, 31, 24'd871, 32'hED00, second_data, 1, 1);
    dispatch(0, 31, 24'd870);
    dispatch(0, 31, 24'd871);
    append(0, 32'hED00, first_data);
    append(0, 32'hED00, second_data);
    sram_write(0, 32'hED00, first_data);
    sram_write(0, 32'hED00, second_data);
    #200;
    end_case("atomic forwarded from the queue", 0);

    atomic_probe_bound = 1'b1;

    // rule 3, drain within 20 us of the pin and no frame after the latch
    start_case();
    first_data = test_data(12, 40);
    ordering.note_write(1, 12, 24'd800, 32'hC000, first_data);
    dispatch(1, 12, 24'd800);
    power_fail_n = 1'b0;
    #5000;
    append(1, 32'hC000, first_data);
    sram_write(1, 32'hC000, first_data);
    #20000;
    end_case("drain within the bound", 0);
    power_fail_n = 1'b1;
    ordering.power_restored();
    #1000;

    start_case();
    first_data = test_data(13, 40);
    ordering.note_write(1, 13, 24'd900, 32'hD000, first_data);
    dispatch(1, 13, 24'd900);
    power_fail_n = 1'b0;
    #25000;
    append(1, 32'hD000, first_data);
    sram_write(1, 32'hD000, first_data);
    #1000;
    end_case("drain past the bound", 3);
    power_fail_n = 1'b1;
    ordering.power_restored();
    #1000;

    start_case();
    ordering.note_flush(1, 14, 24'd950, 24'h00C00E, 1, 0, 0, 0);
    power_fail_n = 1'b0;
    #3000;
    send_frame(1, flush_response(24'h00C00E, 24'd950));
    #21000;
    end_case("frame after the latch", 3);
    power_fail_n = 1'b1;
    ordering.power_restored();
    #1000;

    start_case();
    first_data = test_data(15, 4);
    ordering.note_write(1, 15, 24'd990, 32'hF000, first_data);
    power_fail_n = 1'b0;
    #4000;
    dispatch(1, 15, 24'd990);
    append(1, 32'hF000, first_data);
    sram_write(1, 32'hF000, first_data);
    #20000;
    end_case("dispatch after the latch", 3);
    power_fail_n = 1'b1;
    ordering.power_restored();
    #1000;

    // probes never bound
    if (unbound_checker.other_errors == 1) begin
      passed++;
      $display("PASS %-34s checker reports it", "unbound probes");
    end else begin
      failed++;
      $display("FAIL %-34s other: %0d", "unbound probes", unbound_checker.other_errors);
    end

    // Gray counters
    for (int i = 0; i < 300; i++) begin
      @(negedge core_clk);
      binary_count = binary_count + 1;
      gray_count   = 8'(binary_count ^ (binary_count >> 1));
      if (i == 100) begin
        count_reset = 1'b1;
        reset_value = '0;
      end else begin
        count_reset = 1'b0;
        if (i % 3 == 0)
          reset_value = reset_value + 1;
      end
      reset_count = 8'(reset_value ^ (reset_value >> 1));
    end
    gray_result("Gray counter stepping", gray_stepping.failures == 0 && gray_stepping.steps > 0,
                gray_stepping.failures);
    gray_result("binary counter rejected", gray_jumping.failures > 0, gray_jumping.failures);
    gray_result("Gray counter cleared in reset", gray_cleared.failures == 0 && gray_cleared.steps > 0,
                gray_cleared.failures);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
