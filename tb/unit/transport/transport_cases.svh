// ============================================================================
// transport_cases.svh : directed and random cases of the transport bench
// ============================================================================

  // --------------------------------------------------------------------------
  // Common setup
  // --------------------------------------------------------------------------
  localparam logic [7:0]  DOMAIN      = 8'h05;
  localparam logic [63:0] VA3         = 64'h0000_1234_0000_0000;
  localparam logic [31:0] KEY3        = 32'h0ABC_DE03;
  localparam logic [31:0] KEY4        = 32'h0000_0104;
  localparam logic [31:0] KEY5        = 32'h0000_0505;
  localparam logic [31:0] KEY6        = 32'h0000_0606;
  localparam logic [31:0] KEY7        = 32'h0000_0707;
  localparam logic [31:0] KEY8        = 32'h0000_0808;
  localparam logic [31:0] KEY9        = 32'h0000_0909;
  localparam logic [31:0] KEY10       = 32'h0000_0A0A;

  typedef struct {
    int          index;
    logic [23:0] key;
    logic [63:0] va;
    logic [23:0] length;
    logic [22:0] base;
    logic [31:0] control;
    logic [7:0]  domain;
  } region_setup_t;

  region_setup_t standard_regions[8] = '{
    '{3,  24'h0ABCDE, VA3,                   24'h01_0000, 23'h02_0000, REGION_ALL,  DOMAIN},
    '{4,  24'h000001, 64'h8000,              24'h00_0100, 23'h7F_FF00, REGION_ALL,  DOMAIN},
    '{5,  24'h000005, 64'h4000,              24'h00_1000, 23'h00_1000, REGION_ALL,  8'h06},
    '{6,  24'h000006, 64'h0,                 24'h00_0200, 23'h7F_FF00, REGION_ALL,  DOMAIN},
    '{7,  24'h000007, 64'h1_0000,            24'h00_1000, 23'h00_3000,
      REGION_VALID | REGION_READ | REGION_GLOBAL, DOMAIN},
    '{8,  24'h000008, 64'h2_0000,            24'h00_1000, 23'h00_5000,
      REGION_VALID | REGION_WRITE | REGION_PERSISTENT, DOMAIN},
    '{9,  24'h000009, 64'h3_0000,            24'h00_1000, 23'h00_6000, 32'h0,       DOMAIN},
    '{10, 24'h00000A, 64'hFFFF_FFFF_FF80_0000, 24'h80_0000, 23'h00_0000, REGION_ALL, DOMAIN}
  };

  task automatic setup_regions();
    foreach (standard_regions[i])
      define_region(standard_regions[i].index, standard_regions[i].key, standard_regions[i].va,
                    standard_regions[i].length, standard_regions[i].base, standard_regions[i].control,
                    standard_regions[i].domain);
  endtask

  // Expected PSN of QP q in the reference, for building the next new packet
  function automatic logic [23:0] next_psn(int q);
    return reference.qp[q].expected;
  endfunction

  task automatic write_only(int q, logic [23:0] psn, logic [63:0] va, int bytes, bit ack = 1'b1,
                            logic [31:0] rkey = KEY3);
    send(make_write(OP_WRITE_ONLY, q, psn, va, rkey, 32'(bytes), bytes, ack));
  endtask

  task automatic check_qp_error(int q, bit error_expected, string what);
    register_check(qp_address(q, 16'h00), what);
    if (expected_read_known && expected_read[1] !== error_expected)
      error($sformatf("%s: the reference has QP %0d error %0d, expected %0d", what, q,
                      expected_read[1], error_expected));
  endtask

  // Leave the error state through a new connection
  task automatic restart(int q, logic [31:0] control = CONTROL_ALL);
    provision(q, next_psn(q), control, DOMAIN);
  endtask

  task automatic expect_no_response(int q, logic [23:0] psn, string what);
    foreach (sent[i])
      if (sent[i].qp == 8'(q) && sent[i].psn == psn)
        error($sformatf("%s: a response left for QP %0d PSN %06h", what, q, psn));
  endtask

  task automatic hold_region(bit hold);
    @(negedge clk);
    region_stall_percent = hold ? 100 : 0;
  endtask

  task automatic pulse_clear();
    @(negedge clk);
    lane_clear <= 1'b1;
    @(negedge clk);
    lane_clear <= 1'b0;
  endtask

  // Context history written straight into the state memory
  task automatic backdoor_history(int q, logic [23:0] history);
    transport_pkg::context_t record;
    record = {transport.state_ram.memory[2*q+1], transport.state_ram.memory[2*q]};
    record.history = history;
    transport.state_ram.memory[2*q]   = record[transport_pkg::STATE_WORD_BITS-1:0];
    transport.state_ram.memory[2*q+1] = record[2*transport_pkg::STATE_WORD_BITS-1:transport_pkg::STATE_WORD_BITS];
    reference.qp[q].history = history;
  endtask

  // --------------------------------------------------------------------------
  // Reset and acceptance
  // --------------------------------------------------------------------------
  task automatic case_reset_first_cycle();
    command_t c;
    push_driver_enabled = 1'b0;
    @(negedge clk);
    rst           <= 1'b1;
    repeat (3) @(negedge clk);
    rst           <= 1'b0;
    request       <= make_write(OP_WRITE_ONLY, 1, 24'h100, VA3, KEY3, 4, 4, 1'b1);
    request_valid <= 1'b1;
    bus_valid     <= 1'b1;
    bus_request   <= '{write: 1'b0, address: 20'h4_000C, data: 32'h0};
    push_response <= response_of(RESPONSE_ACK, 8'd9, 24'h55);
    push_pending  <= 1'b0;
    push_valid    <= 1'b1;
    @(posedge clk);
    check(request_ready === 1'b1, "transport refused a request in the first cycle after reset");
    check(bus_ready === 1'b1, "lane registers refused a request in the first cycle after reset");
    check(push_ready === 1'b1, "response queue refused a push in the first cycle after reset");
    @(negedge clk);
    request_valid <= 1'b0;
    bus_valid     <= 1'b0;
    push_valid    <= 1'b0;
    while (!bus_read_valid) @(posedge clk);
    check(bus_read_data === 32'h0000_0001, $sformatf("QPN_BASE read %08h after reset", bus_read_data));
    take_command(c);
    check(c.action === ACTION_DROP, "request for an invalid record after reset was not dropped");
    wait_cycles(20);
    check(sent.size() == 1 && sent[0].psn == 24'h55, "push in the first cycle after reset was lost");
  endtask

  // Reset in the middle of traffic, whose next request then meets the first
  // cycle after reset
  task automatic case_reset_mid_traffic();
    bit refused_in_reset;
    bit traffic_done;
    int drops;
    setup_regions();
    register_write(18'h0_000C, 32'h0000_0042);
    provision(1, 24'h100, CONTROL_ALL, DOMAIN);
    provision(2, 24'h200, CONTROL_ALL, DOMAIN);
    egress_stall_percent = 50;
    traffic_done = 1'b0;
    fork
      begin
        for (int i = 0; i < 60; i++) write_only(1 + i % 2, next_psn(1 + i % 2), VA3, 8);
        traffic_done = 1'b1;
      end
    join_none
    wait_cycles(300);
    @(negedge clk);
    rst <= 1'b1;
    refused_in_reset = 1'b1;
    repeat (3) begin
      @(posedge clk);
      if (request_ready || bus_ready || push_ready || region_in_ready)
        refused_in_reset = 1'b0;
    end
    check(refused_in_reset, "a port took a transfer during reset");
    @(negedge clk);
    rst <= 1'b0;
    @(posedge clk);
    check(request_valid === 1'b1, "no request waiting at the end of reset");
    check(request_ready === 1'b1, "transport refused a request in the first cycle after reset");
    observed.delete();
    wait (traffic_done);
    drain();
    drops = 0;
    foreach (observed[i]) if (observed[i].action == ACTION_DROP) drops++;
    check(observed.size() > 0 && drops == observed.size(),
          $sformatf("%0d of %0d commands after reset dropped", drops, observed.size()));
    observed.delete();
    egress_stall_percent = 0;
    drain();
    sent.delete();
    register_expect(18'h0_000C, 32'h0000_0001, "QPN_BASE after reset");
    register_check(qp_address(1, 16'h00), "QP CONTROL after reset");
    check(expected_read[1:0] == 2'b00, "QP still valid or in error after reset");
    register_expect(region_address(3, 16'h04), 32'h000A_BCDE, "region key kept through reset");
    restart(1);
    write_only(1, next_psn(1), VA3, 8);
    expect_action(ACTION_EXECUTE, "provisioned again after reset");
    drain();
    check(sent.size() == 1, $sformatf("%0d responses after reset, expected 1", sent.size()));
  endtask

  task automatic case_invalid_context();
    setup_regions();
    write_only(7, 24'h0, VA3, 8);
    expect_command(KIND_WRITE, ACTION_DROP, 8'h00, 1'b0, "never provisioned");
    provision(7, 24'h10, CONTROL_ALL, DOMAIN);
    register_write(qp_address(7, 0), 32'h0000_0570);
    write_only(7, 24'h10, VA3, 8);
    expect_command(KIND_WRITE, ACTION_DROP, 8'h00, 1'b0, "valid bit cleared");
    register_write(qp_address(7, 0), 32'h0000_0571);
    write_only(7, 24'h10, VA3, 8);
    expect_command(KIND_WRITE, ACTION_EXECUTE, 8'h00, 1'b1, "valid again");
    drain();
    check(sent.size() == 1, $sformatf("%0d responses, expected 1", sent.size()));
  endtask

  // --------------------------------------------------------------------------
  // PSN rules
  // --------------------------------------------------------------------------
  task automatic case_psn_new();
    command_t c;
    setup_regions();
    provision(1, 24'h000100, CONTROL_ALL, DOMAIN);
    for (int i = 0; i < 6; i++) begin
      write_only(1, 24'h100 + 24'(i), VA3 + 64'(8 * i), 8, i[0]);
      take_command(c);
      check(c.action === ACTION_EXECUTE && c.msn === 24'(i + 1) && c.respond === i[0],
            $sformatf("new packet %0d: %s", i, describe(c)));
    end
    register_check(qp_address(1, 16'h04), "EXPECTED_PSN");
    check(expected_read === 32'h0000_0106, "reference EXPECTED_PSN");
    register_check(qp_address(1, 16'h1C), "MSN");
    check(expected_read === 32'h0000_0006, "reference MSN");
  endtask

  task automatic case_psn_duplicate();
    command_t c;
    setup_regions();
    provision(1, 24'h000200, CONTROL_ALL, DOMAIN);
    for (int i = 0; i < 3; i++) write_only(1, 24'h200 + 24'(i), VA3, 8, 1'b1);
    repeat (3) take_command(c);

    write_only(1, 24'h202, VA3, 8, 1'b1);
    take_command(c);
    check(c.action === ACTION_DUPLICATE && c.respond && c.request.psn === 24'h202 && c.msn === 24'd3,
          $sformatf("duplicate with AckReq: %s", describe(c)));
    write_only(1, 24'h200, VA3, 8, 1'b0);
    take_command(c);
    check(c.action === ACTION_DUPLICATE && !c.respond, $sformatf("duplicate without AckReq: %s", describe(c)));

    // One behind the three accepted PSNs is outside the window
    write_only(1, 24'h1FF, VA3, 8, 1'b1);
    take_command(c);
    check(c.action === ACTION_DROP && !c.respond, $sformatf("behind the window: %s", describe(c)));

    // Duplicate parts of a multi-packet message carry no saved address
    send(make_write(OP_WRITE_MIDDLE, 1, 24'h201, 64'h0, 32'h0, 32'h0, 1024, 1'b1));
    take_command(c);
    check(c.action === ACTION_DUPLICATE && c.respond, $sformatf("duplicate MIDDLE: %s", describe(c)));
    write_only(1, 24'h203, VA3, 8, 1'b1);
    expect_command(KIND_WRITE, ACTION_EXECUTE, 8'h00, 1'b1, "new after duplicates");
    drain();
    check(sent.size() == 6, $sformatf("%0d responses, expected 6", sent.size()));
    if (sent.size() == 6)
      check(sent[3].psn == 24'h202 && sent[3].msn == 24'd3 && sent[4].psn == 24'h201,
            "duplicate ACKs carry their own PSN and the current MSN");
  endtask

  task automatic case_psn_out_of_sequence();
    command_t c;
    setup_regions();
    provision(1, 24'h000300, CONTROL_ALL, DOMAIN);
    write_only(1, 24'h305, VA3, 8);
    take_command(c);
    check(c.action === ACTION_NAK && c.nak_syndrome === AETH_NAK_PSN_SEQ && c.respond
          && c.request.psn === 24'h300, $sformatf("first out of sequence: %s", describe(c)));
    write_only(1, 24'h306, VA3, 8);
    expect_action(ACTION_DROP, "second out of sequence");
    write_only(1, 24'h305, VA3, 8);
    expect_action(ACTION_DROP, "third out of sequence");
    write_only(1, 24'h300, VA3, 8);
    expect_action(ACTION_EXECUTE, "expected PSN clears the flag");
    write_only(1, 24'h303, VA3, 8);
    take_command(c);
    check(c.action === ACTION_NAK && c.request.psn === 24'h301, $sformatf("NAK again: %s", describe(c)));

    // 2^23 - 1 ahead is out of sequence, 2^23 ahead is behind by 2^23
    write_only(1, 24'h301, VA3, 8);
    expect_action(ACTION_EXECUTE, "back in sequence");
    write_only(1, 24'h302 + 24'h7F_FFFF, VA3, 8);
    take_command(c);
    check(c.action === ACTION_NAK && c.request.psn === 24'h302, $sformatf("2^23 - 1 ahead: %s", describe(c)));
    write_only(1, 24'h302, VA3, 8);
    expect_action(ACTION_EXECUTE, "in sequence");
    write_only(1, 24'h303 + 24'h80_0000, VA3, 8);
    expect_action(ACTION_DROP, "2^23 ahead, behind the window");
    check_qp_error(1, 1'b0, "no error from PSN rules");
  endtask

  task automatic case_psn_wrap();
    command_t c;
    setup_regions();
    provision(2, 24'hFF_FFFE, CONTROL_ALL, DOMAIN);
    for (int i = 0; i < 4; i++) begin
      write_only(2, 24'hFF_FFFE + 24'(i), VA3, 8);
      expect_action(ACTION_EXECUTE, $sformatf("new packet %0d across the wrap", i));
    end
    write_only(2, 24'hFF_FFFF, VA3, 8);
    expect_action(ACTION_DUPLICATE, "duplicate before the wrap");
    write_only(2, 24'hFF_FFFE, VA3, 8);
    expect_action(ACTION_DUPLICATE, "oldest accepted PSN");
    write_only(2, 24'hFF_FFFD, VA3, 8);
    expect_action(ACTION_DROP, "before the connection's first PSN");
    write_only(2, 24'h00_0005, VA3, 8);
    take_command(c);
    check(c.action === ACTION_NAK && c.request.psn === 24'h00_0002, $sformatf("ahead after the wrap: %s", describe(c)));
  endtask

  task automatic case_psn_window_limit();
    setup_regions();
    provision(1, 24'h00_0010, CONTROL_ALL, DOMAIN);
    drain();
    backdoor_history(1, 24'h80_0000);
    write_only(1, 24'h00_0010 - 24'h80_0000, VA3, 8);
    expect_action(ACTION_DUPLICATE, "2^23 behind with a full history");
    write_only(1, 24'h00_000F - 24'h80_0000, VA3, 8);
    expect_action(ACTION_NAK, "2^23 + 1 behind is ahead");
    write_only(1, 24'h00_0010, VA3, 8);
    expect_action(ACTION_EXECUTE, "history stays at 2^23");
    write_only(1, 24'h00_0011 - 24'h80_0000, VA3, 8);
    expect_action(ACTION_DUPLICATE, "2^23 behind after saturation");
    drain();
    backdoor_history(1, 24'h7F_FFFF);
    write_only(1, 24'h00_0011 - 24'h80_0000, VA3, 8);
    expect_action(ACTION_DROP, "2^23 behind with a history of 2^23 - 1");
    write_only(1, 24'h00_0011, VA3, 8);
    expect_action(ACTION_EXECUTE, "history reaches 2^23");
    write_only(1, 24'h00_0012 - 24'h80_0000, VA3, 8);
    expect_action(ACTION_DUPLICATE, "window full again");
  endtask

  // --------------------------------------------------------------------------
  // Message-model counterexamples
  // --------------------------------------------------------------------------
  task automatic case_model_old_connection_write();
    setup_regions();
    provision(0, 24'h0, CONTROL_ALL, DOMAIN);
    hold_region(1'b1);
    write_only(0, 24'h0, VA3, 8);
    wait_cycles(20);
    pulse_clear();
    hold_region(1'b0);
    expect_command(KIND_WRITE, ACTION_DROP, 8'h00, 1'b0, "WRITE accepted before the clear");
    provision(0, 24'h1, CONTROL_ALL, DOMAIN);
    write_only(0, 24'h0, VA3, 8);
    expect_command(KIND_WRITE, ACTION_DROP, 8'h00, 1'b0, "retry of the old connection");
    drain();
    expect_no_response(0, 24'h0, "old connection WRITE");
    check(sent.size() == 0, $sformatf("%0d responses, expected none", sent.size()));
  endtask

  task automatic case_model_old_connection_flush();
    setup_regions();
    provision(0, 24'h0, CONTROL_ALL, DOMAIN);
    hold_region(1'b1);
    write_only(0, 24'h0, VA3, 8);
    wait_cycles(20);
    pulse_clear();
    hold_region(1'b0);
    expect_command(KIND_WRITE, ACTION_DROP, 8'h00, 1'b0, "WRITE accepted before the clear");
    provision(0, 24'h2, CONTROL_ALL, DOMAIN);
    write_only(0, 24'h0, VA3, 8);
    expect_action(ACTION_DROP, "retried WRITE of the old connection");
    send(make_flush(0, 24'h1, VA3, KEY3, 32'd8, PLACEMENT_GLOBAL, SELECT_RANGE));
    expect_command(KIND_FLUSH, ACTION_DROP, 8'h00, 1'b0, "retried FLUSH of the old connection");
    drain();
    expect_no_response(0, 24'h1, "old connection FLUSH");
    check(sent.size() == 0, $sformatf("%0d responses, expected none", sent.size()));
  endtask

  task automatic case_model_old_connection_atomic();
    setup_regions();
    provision(0, 24'h0, CONTROL_ALL, DOMAIN);
    hold_region(1'b1);
    send(make_atomic(OP_COMPARE_SWAP, 0, 24'h0, VA3, KEY3));
    wait_cycles(20);
    pulse_clear();
    hold_region(1'b0);
    expect_command(KIND_ATOMIC, ACTION_DROP, 8'h00, 1'b0, "atomic accepted before the clear");
    provision(0, 24'h2, CONTROL_ALL, DOMAIN);
    send(make_atomic(OP_COMPARE_SWAP, 0, 24'h0, VA3, KEY3));
    expect_command(KIND_ATOMIC, ACTION_DROP, 8'h00, 1'b0, "retried atomic of the old connection");
    drain();
    expect_no_response(0, 24'h0, "old connection atomic");
    check(sent.size() == 0, $sformatf("%0d responses, expected none", sent.size()));
  endtask

  // A duplicate atomic's entry keeps its own value while a newer one replaces the cache
  task automatic case_model_value_by_reference();
    sequencer_enabled = 1'b0;
    egress_hold       = 1'b1;
    push_queue.push_back(queued(response_of(RESPONSE_FLUSH, 8'd0, 24'd0), 1'b0));
    push_queue.push_back(queued('{kind: RESPONSE_ATOMIC, qp: 8'd0, psn: 24'd1, msn: 24'd2,
                                  atomic_value: 64'h1111_2222_3333_4444, read_part: PART_FIRST, default: '0},
                                1'b0));
    push_queue.push_back(queued('{kind: RESPONSE_ATOMIC, qp: 8'd0, psn: 24'd2, msn: 24'd3,
                                  atomic_value: 64'h5555_6666_7777_8888, read_part: PART_FIRST, default: '0},
                                1'b0));
    wait_cycles(40);
    egress_hold = 1'b0;
    drain();
    check(sent.size() == 3, $sformatf("%0d responses, expected 3", sent.size()));
    if (sent.size() == 3) begin
      check(sent[1].psn == 24'd1 && sent[1].atomic_value == 64'h1111_2222_3333_4444,
            "duplicate atomic lost its own result");
      check(sent[2].psn == 24'd2 && sent[2].atomic_value == 64'h5555_6666_7777_8888,
            "newer atomic result");
    end
  endtask

  // --------------------------------------------------------------------------
  // Opcode rules
  // --------------------------------------------------------------------------
  task automatic case_write_multi_packet();
    command_t c;
    setup_regions();
    provision(1, 24'h400, CONTROL_ALL, DOMAIN);
    send(make_write(OP_WRITE_FIRST, 1, 24'h400, VA3 + 64'h102, KEY3, 32'd2500, 1024, 1'b0));
    take_command(c);
    check(c.action === ACTION_EXECUTE && !c.respond && c.msn === 24'd0 && c.request.va === VA3 + 64'h102,
          $sformatf("FIRST: %s", describe(c)));
    send(make_write(OP_WRITE_MIDDLE, 1, 24'h401, 64'h0, 32'h0, 32'h0, 1024, 1'b1));
    take_command(c);
    check(c.action === ACTION_EXECUTE && c.respond && c.msn === 24'd0 && c.request.va === VA3 + 64'h502
          && c.request.rkey === KEY3, $sformatf("MIDDLE: %s", describe(c)));
    check(c.first_word === 21'((23'h02_0000 + 23'h502) >> 2) && c.first_offset === 2'd2,
          $sformatf("MIDDLE translation: %s", describe(c)));
    send(make_write(OP_WRITE_LAST, 1, 24'h402, 64'h0, 32'h0, 32'h0, 452, 1'b1));
    take_command(c);
    check(c.action === ACTION_EXECUTE && c.respond && c.msn === 24'd1 && c.request.va === VA3 + 64'h902,
          $sformatf("LAST: %s", describe(c)));
    check(c.last_word === 21'((23'h02_0000 + 23'h902 + 23'd451) >> 2), $sformatf("LAST words: %s", describe(c)));
    write_only(1, 24'h403, VA3, 16);
    expect_action(ACTION_EXECUTE, "ONLY after the message");
  endtask

  task automatic refused_after(request_t first, request_t second, logic [7:0] syndrome, string what);
    command_t c;
    restart(1);
    if (first.opcode != 8'hFF) begin
      first.psn = next_psn(1);
      send(first);
      expect_action(ACTION_EXECUTE, {what, ", first packet"});
    end
    second.psn = next_psn(1);
    send(second);
    take_command(c);
    check(c.action === ACTION_NAK && c.nak_syndrome === syndrome && c.respond && c.request.psn === second.psn,
          $sformatf("%s: %s", what, describe(c)));
    write_only(1, next_psn(1), VA3, 8);
    expect_action(ACTION_DROP, {what, ", QP in the error state"});
    check_qp_error(1, 1'b1, what);
  endtask

  task automatic case_write_sequence_errors();
    request_t none;
    request_t first;
    none        = '0;
    none.opcode = 8'hFF;
    first       = make_write(OP_WRITE_FIRST, 1, 0, VA3, KEY3, 32'd2500, 1024, 1'b0);
    setup_regions();
    provision(1, 24'h500, CONTROL_ALL, DOMAIN);
    refused_after(none,  make_write(OP_WRITE_MIDDLE, 1, 0, 0, 0, 0, 1024, 1'b1), AETH_NAK_INVALID, "MIDDLE alone");
    refused_after(none,  make_write(OP_WRITE_LAST, 1, 0, 0, 0, 0, 100, 1'b1), AETH_NAK_INVALID, "LAST alone");
    refused_after(first, make_write(OP_WRITE_FIRST, 1, 0, VA3, KEY3, 32'd2500, 1024, 1'b0), AETH_NAK_INVALID,
                  "FIRST in progress");
    refused_after(first, make_write(OP_WRITE_ONLY, 1, 0, VA3, KEY3, 32'd8, 8, 1'b0), AETH_NAK_INVALID,
                  "ONLY in progress");
    refused_after(first, make_flush(1, 0, VA3, KEY3, 32'd8, PLACEMENT_GLOBAL, SELECT_RANGE), AETH_NAK_INVALID,
                  "FLUSH in progress");
    refused_after(first, make_read(1, 0, VA3, KEY3, 32'd8), AETH_NAK_INVALID, "READ in progress");
    refused_after(none,  make_write(OP_WRITE_FIRST, 1, 0, VA3, KEY3, 32'd2500, 1000, 1'b0), AETH_NAK_INVALID,
                  "FIRST of 1,000 bytes");
    refused_after(none,  make_write(OP_WRITE_FIRST, 1, 0, VA3, KEY3, 32'd1024, 1024, 1'b0), AETH_NAK_INVALID,
                  "FIRST of a 1,024-byte message");
    refused_after(make_write(OP_WRITE_FIRST, 1, 0, VA3, KEY3, 32'd2048, 1024, 1'b0),
                  make_write(OP_WRITE_MIDDLE, 1, 0, 0, 0, 0, 1024, 1'b0), AETH_NAK_INVALID,
                  "MIDDLE that leaves no LAST");
    refused_after(first, make_write(OP_WRITE_MIDDLE, 1, 0, 0, 0, 0, 1000, 1'b0), AETH_NAK_INVALID,
                  "MIDDLE of 1,000 bytes");
    refused_after(first, make_write(OP_WRITE_LAST, 1, 0, 0, 0, 0, 1000, 1'b0), AETH_NAK_INVALID,
                  "LAST short of the remainder");
    refused_after(none,  make_write(OP_WRITE_ONLY, 1, 0, VA3, KEY3, 32'd200, 100, 1'b0), AETH_NAK_INVALID,
                  "ONLY shorter than its DMA length");
  endtask

  task automatic case_error_state();
    command_t c;
    setup_regions();
    provision(1, 24'h600, CONTROL_ALL, DOMAIN);
    send(make_write(OP_WRITE_MIDDLE, 1, 24'h600, 0, 0, 0, 1024, 1'b0));
    expect_action(ACTION_NAK, "MIDDLE alone");
    for (int i = 0; i < 4; i++) begin
      write_only(1, 24'h600 + 24'(i), VA3, 8);
      expect_action(ACTION_DROP, "QP in the error state");
    end
    register_write(qp_address(1, 0), CONTROL_ALL | {16'd0, DOMAIN, 8'd0});
    write_only(1, 24'h600, VA3, 8);
    expect_action(ACTION_DROP, "CONTROL written with the QP still valid");
    check_qp_error(1, 1'b1, "error kept while valid");
    register_write(qp_address(1, 0), 32'h0);
    check_qp_error(1, 1'b0, "error reads zero while not valid");
    register_write(qp_address(1, 0), CONTROL_ALL | {16'd0, DOMAIN, 8'd0});
    check_qp_error(1, 1'b0, "new connection clears the error");
    register_check(qp_address(1, 16'h1C), "MSN after a new connection");
    write_only(1, 24'h600, VA3, 8);
    take_command(c);
    check(c.action === ACTION_EXECUTE && c.msn === 24'd1, $sformatf("new connection: %s", describe(c)));
  endtask

  task automatic case_flush_feth();
    command_t   c;
    logic [3:0] placements[4];
    placements = '{4'd0, 4'd4, 4'd8, 4'd15};
    setup_regions();
    provision(1, 24'h700, CONTROL_ALL, DOMAIN);
    for (int placement = 1; placement <= 3; placement++)
      for (int selectivity = 0; selectivity <= 1; selectivity++) begin
        send(make_flush(1, next_psn(1), VA3, KEY3, 32'd64, 4'(placement), 2'(selectivity)));
        take_command(c);
        check(c.kind === KIND_FLUSH && c.action === ACTION_EXECUTE && c.respond,
              $sformatf("placement %0d selectivity %0d: %s", placement, selectivity, describe(c)));
      end
    foreach (placements[i]) begin
      restart(1);
      send(make_flush(1, next_psn(1), VA3, KEY3, 32'd64, placements[i], SELECT_RANGE));
      expect_command(KIND_FLUSH, ACTION_NAK, AETH_NAK_INVALID, 1'b1, $sformatf("placement %0d", placements[i]));
    end
    for (int selectivity = 2; selectivity <= 3; selectivity++) begin
      restart(1);
      send(make_flush(1, next_psn(1), VA3, KEY3, 32'd64, PLACEMENT_PERSISTENT, 2'(selectivity)));
      expect_command(KIND_FLUSH, ACTION_NAK, AETH_NAK_INVALID, 1'b1, $sformatf("selectivity %0d", selectivity));
    end
  endtask

  task automatic case_unserved_opcodes();
    logic [7:0] opcodes[10];
    opcodes = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h09, 8'h0B, 8'h16, 8'h17};
    setup_regions();
    provision(1, 24'h800, CONTROL_ALL, DOMAIN);
    foreach (opcodes[i]) begin
      request_t r;
      restart(1);
      r = make_request(opcodes[i], 1, next_psn(1));
      r.payload_bytes = 11'd16;
      r.payload_end   = ring + 12'd4;
      send(r);
      expect_command(KIND_OTHER, ACTION_NAK, AETH_NAK_INVALID, 1'b1, $sformatf("opcode %02h", opcodes[i]));
      check_qp_error(1, 1'b1, $sformatf("opcode %02h", opcodes[i]));
    end
  endtask

  task automatic case_qp_rights();
    setup_regions();
    provision(1, 24'h900, CONTROL_READ | CONTROL_ATOMIC, DOMAIN);
    write_only(1, next_psn(1), VA3, 8);
    expect_command(KIND_WRITE, ACTION_NAK, AETH_NAK_ACCESS, 1'b1, "WRITE without the write right");
    restart(1, CONTROL_READ | CONTROL_ATOMIC);
    send(make_atomic(OP_ATOMIC_WRITE, 1, next_psn(1), VA3, KEY3));
    expect_command(KIND_ATOMIC, ACTION_NAK, AETH_NAK_ACCESS, 1'b1, "ATOMIC WRITE without the write right");
    restart(1, CONTROL_WRITE | CONTROL_ATOMIC);
    send(make_read(1, next_psn(1), VA3, KEY3, 32'd64));
    expect_command(KIND_READ, ACTION_NAK, AETH_NAK_ACCESS, 1'b1, "READ without the read right");
    restart(1, CONTROL_WRITE | CONTROL_READ);
    send(make_atomic(OP_COMPARE_SWAP, 1, next_psn(1), VA3, KEY3));
    expect_command(KIND_ATOMIC, ACTION_NAK, AETH_NAK_ACCESS, 1'b1, "COMPARE SWAP without the atomic right");
    restart(1, CONTROL_WRITE | CONTROL_READ);
    send(make_atomic(OP_FETCH_ADD, 1, next_psn(1), VA3, KEY3));
    expect_command(KIND_ATOMIC, ACTION_NAK, AETH_NAK_ACCESS, 1'b1, "FETCH ADD without the atomic right");
    restart(1, 32'h0);
    send(make_flush(1, next_psn(1), VA3, KEY3, 32'd64, PLACEMENT_PERSISTENT, SELECT_RANGE));
    expect_command(KIND_FLUSH, ACTION_EXECUTE, 8'h00, 1'b1, "FLUSH needs no QP right");
    restart(1, CONTROL_READ);
    send(make_read(1, next_psn(1), VA3, KEY3, 32'd64));
    expect_command(KIND_READ, ACTION_EXECUTE, 8'h00, 1'b1, "READ with the read right");
    restart(1, CONTROL_ATOMIC);
    send(make_atomic(OP_FETCH_ADD, 1, next_psn(1), VA3, KEY3));
    expect_command(KIND_ATOMIC, ACTION_EXECUTE, 8'h00, 1'b1, "FETCH ADD with the atomic right");
    restart(1, CONTROL_WRITE);
    send(make_atomic(OP_ATOMIC_WRITE, 1, next_psn(1), VA3, KEY3));
    expect_command(KIND_ATOMIC, ACTION_EXECUTE, 8'h00, 1'b1, "ATOMIC WRITE with the write right");
  endtask

  // --------------------------------------------------------------------------
  // Region checks and translation
  // --------------------------------------------------------------------------
  task automatic region_refused(request_t r, string what);
    command_t c;
    restart(1);
    r.psn = next_psn(1);
    send(r);
    take_command(c);
    check(c.action === ACTION_NAK && c.nak_syndrome === AETH_NAK_ACCESS && c.respond,
          $sformatf("%s: %s", what, describe(c)));
    write_only(1, next_psn(1), VA3, 8);
    expect_action(ACTION_DROP, {what, ", QP in the error state"});
  endtask

  task automatic region_passed(request_t r, string what);
    command_t c;
    restart(1);
    r.psn = next_psn(1);
    send(r);
    take_command(c);
    check(c.action === ACTION_EXECUTE, $sformatf("%s: %s", what, describe(c)));
  endtask

  task automatic case_region_checks();
    command_t c;
    setup_regions();
    provision(1, 24'hA00, CONTROL_ALL, DOMAIN);
    region_refused(make_write(OP_WRITE_ONLY, 1, 0, VA3, KEY3 ^ 32'h100, 8, 8, 1'b1), "wrong key");
    region_refused(make_write(OP_WRITE_ONLY, 1, 0, 64'h3_0000, KEY9, 8, 8, 1'b1), "region not valid");
    region_refused(make_write(OP_WRITE_ONLY, 1, 0, 64'h4000, KEY5, 8, 8, 1'b1), "other protection domain");
    region_refused(make_write(OP_WRITE_ONLY, 1, 0, VA3 - 64'd1, KEY3, 8, 8, 1'b1), "below the base");
    region_refused(make_write(OP_WRITE_ONLY, 1, 0, VA3 + 64'hFFF9, KEY3, 8, 8, 1'b1), "past the end");
    region_passed (make_write(OP_WRITE_ONLY, 1, 0, VA3 + 64'hFFF8, KEY3, 8, 8, 1'b1), "up to the end");
    region_passed (make_write(OP_WRITE_ONLY, 1, 0, 64'h8000, KEY4, 256, 256, 1'b1), "last channel byte");
    region_refused(make_write(OP_WRITE_ONLY, 1, 0, 64'h100, KEY6, 4, 4, 1'b1), "region past the channel end");
    region_refused(make_write(OP_WRITE_ONLY, 1, 0, 64'h1_0000, KEY7, 8, 8, 1'b1), "no region write right");
    region_refused(make_flush(1, 0, 64'h1_0000, KEY7, 8, PLACEMENT_PERSISTENT, SELECT_RANGE),
                   "no persistence right");
    region_passed (make_flush(1, 0, 64'h1_0000, KEY7, 8, PLACEMENT_GLOBAL, SELECT_RANGE), "global right");
    region_refused(make_flush(1, 0, 64'h2_0000, KEY8, 8, PLACEMENT_GLOBAL, SELECT_RANGE),
                   "no global right");
    region_refused(make_flush(1, 0, 64'h2_0000, KEY8, 8, 4'd3, SELECT_RANGE), "type 3 needs both");
    region_passed (make_flush(1, 0, VA3, KEY3, 8, 4'd3, SELECT_RANGE), "type 3 with both");
    region_passed (make_flush(1, 0, 64'h0, KEY3, 32'hFFFF_FFFF, PLACEMENT_PERSISTENT, SELECT_REGION),
                   "region selectivity skips the bounds");
    region_refused(make_flush(1, 0, VA3 + 64'h1_0000, KEY3, 1, PLACEMENT_GLOBAL, SELECT_RANGE),
                   "FLUSH past the end");
    region_passed (make_flush(1, 0, VA3 + 64'h1_0000, KEY3, 0, PLACEMENT_GLOBAL, SELECT_RANGE),
                   "empty FLUSH at the end");
    region_refused(make_write(OP_WRITE_FIRST, 1, 0, VA3 + 64'hF000, KEY3, 32'h1001, 1024, 1'b0),
                   "FIRST checked for its whole DMA length");
    region_refused(make_write(OP_WRITE_ONLY, 1, 0, 64'hFFFF_FFFF_FFFF_FFFC, KEY10, 8, 8, 1'b1),
                   "address sum wraps");
    region_passed (make_write(OP_WRITE_ONLY, 1, 0, 64'hFFFF_FFFF_FFFF_FFF8, KEY10, 8, 8, 1'b1),
                   "last bytes of the address space");

    // The NAK of a refused message does not count it
    restart(1);
    write_only(1, next_psn(1), VA3, 8);
    take_command(c);
    send(make_write(OP_WRITE_ONLY, 1, next_psn(1), VA3, KEY3 ^ 32'h100, 8, 8, 1'b1));
    take_command(c);
    check(c.action === ACTION_NAK && c.msn === 24'd1, $sformatf("MSN of a refused message: %s", describe(c)));

    // A later packet is checked again for its own bytes
    restart(1);
    send(make_write(OP_WRITE_FIRST, 1, next_psn(1), VA3 + 64'hE000, KEY3, 32'h1100, 1024, 1'b0));
    expect_action(ACTION_EXECUTE, "FIRST inside the region");
    register_write(region_address(3, 16'h10), 32'h00_E200);
    send(make_write(OP_WRITE_MIDDLE, 1, next_psn(1), 0, 0, 0, 1024, 1'b0));
    expect_command(KIND_WRITE, ACTION_NAK, AETH_NAK_ACCESS, 1'b1, "MIDDLE past the shortened region");
    register_write(region_address(3, 16'h10), 32'h01_0000);
  endtask

  // READ and atomic checks, fed straight into the region table
  task automatic direct_check(command_t c);
    @(negedge clk);
    direct_command <= c;
    direct_valid   <= 1'b1;
    do @(posedge clk); while (!region_in_ready);
    @(negedge clk);
    direct_valid   <= 1'b0;
  endtask

  function automatic command_t direct_of(request_t r, request_kind_t kind);
    command_t c;
    c                   = '0;
    c.request           = r;
    c.kind              = kind;
    c.action            = ACTION_EXECUTE;
    c.respond           = 1'b1;
    c.msn               = 24'd7;
    c.protection_domain = DOMAIN;
    return c;
  endfunction

  task automatic case_region_direct();
    command_t c;
    setup_regions();
    drain();
    @(negedge clk);
    direct_mode = 1'b1;
    direct_check(direct_of(make_read(1, 24'h1, VA3 + 64'h10, KEY3, 32'h100), KIND_READ));
    expect_action(ACTION_EXECUTE, "READ inside");
    direct_check(direct_of(make_read(1, 24'h1, VA3 + 64'hFF01, KEY3, 32'h100), KIND_READ));
    expect_action(ACTION_NAK, "READ past the end");
    direct_check(direct_of(make_read(1, 24'h1, 64'h2_0000, KEY8, 32'h10), KIND_READ));
    expect_action(ACTION_NAK, "READ without the region read right");
    direct_check(direct_of(make_read(1, 24'h1, 64'h1_0000, KEY7, 32'h10), KIND_READ));
    expect_action(ACTION_EXECUTE, "READ of a read-only region");
    direct_check(direct_of(make_atomic(OP_COMPARE_SWAP, 1, 24'h1, VA3 + 64'h8, KEY3), KIND_ATOMIC));
    take_command(c);
    check(c.action === ACTION_EXECUTE && c.last_word === c.first_word + 21'd1, $sformatf("aligned atomic: %s", describe(c)));
    direct_check(direct_of(make_atomic(OP_FETCH_ADD, 1, 24'h1, VA3 + 64'h4, KEY3), KIND_ATOMIC));
    take_command(c);
    check(c.action === ACTION_NAK && c.msn === 24'd6, $sformatf("misaligned atomic: %s", describe(c)));
    direct_check(direct_of(make_atomic(OP_COMPARE_SWAP, 1, 24'h1, 64'h2_0000, KEY8), KIND_ATOMIC));
    expect_action(ACTION_NAK, "atomic without the region atomic right");
    direct_check(direct_of(make_atomic(OP_ATOMIC_WRITE, 1, 24'h1, 64'h2_0000, KEY8), KIND_ATOMIC));
    expect_action(ACTION_EXECUTE, "ATOMIC WRITE needs the write right");
    direct_check(direct_of(make_atomic(OP_ATOMIC_WRITE, 1, 24'h1, 64'h1_0000, KEY7), KIND_ATOMIC));
    expect_action(ACTION_NAK, "ATOMIC WRITE without the write right");
    c = direct_of(make_read(1, 24'h1, VA3, KEY3 ^ 32'h100, 32'h10), KIND_READ);
    c.action = ACTION_DUPLICATE;
    direct_check(c);
    expect_command(KIND_READ, ACTION_DROP, 8'h00, 1'b0, "duplicate READ refused by its region");
    c = direct_of(make_read(1, 24'h1, VA3 + 64'h21, KEY3, 32'h10), KIND_READ);
    c.action = ACTION_DUPLICATE;
    direct_check(c);
    take_command(c);
    check(c.action === ACTION_DUPLICATE && c.respond && c.first_word === 21'((32'h2_0021) >> 2)
          && c.first_offset === 2'd1 && c.last_word === 21'((32'h2_0030) >> 2),
          $sformatf("duplicate READ translated: %s", describe(c)));
    c = direct_of(make_atomic(OP_FETCH_ADD, 1, 24'h1, VA3 + 64'h4, KEY3 ^ 32'h100), KIND_ATOMIC);
    c.action = ACTION_DUPLICATE;
    direct_check(c);
    expect_command(KIND_ATOMIC, ACTION_DUPLICATE, 8'h00, 1'b1, "duplicate atomic is not checked");
    drain();
    direct_mode = 1'b0;
  endtask

  task automatic case_region_translation();
    command_t c;
    int offsets[5];
    int lengths[5];
    offsets = '{0, 1, 2, 3, 1021};
    lengths = '{1, 6, 1024, 4, 3};
    setup_regions();
    provision(1, 24'hB00, CONTROL_ALL, DOMAIN);
    foreach (offsets[i]) begin
      write_only(1, next_psn(1), VA3 + 64'(offsets[i]), lengths[i]);
      take_command(c);
      check(c.action === ACTION_EXECUTE && c.first_word === 21'((32'h2_0000 + offsets[i]) >> 2)
            && c.first_offset === 2'(offsets[i])
            && c.last_word === 21'((32'h2_0000 + offsets[i] + lengths[i] - 1) >> 2),
            $sformatf("offset %0d length %0d: %s", offsets[i], lengths[i], describe(c)));
    end
    send(make_flush(1, next_psn(1), VA3 + 64'h44, KEY3, 32'd0, PLACEMENT_GLOBAL, SELECT_RANGE));
    take_command(c);
    check(c.action === ACTION_EXECUTE && c.request.dma_length === 32'd0 && c.first_word === c.last_word,
          $sformatf("empty range FLUSH: %s", describe(c)));
    send(make_flush(1, next_psn(1), 64'h0, KEY3, 32'd0, PLACEMENT_PERSISTENT, SELECT_REGION));
    take_command(c);
    check(c.first_word === 21'(32'h2_0000 >> 2) && c.last_word === 21'((32'h3_0000 - 1) >> 2),
          $sformatf("region FLUSH: %s", describe(c)));
    send(make_flush(1, next_psn(1), 64'h8010, KEY4, 32'd16, PLACEMENT_GLOBAL, SELECT_RANGE));
    take_command(c);
    check(c.first_word === 21'(32'h7F_FF10 >> 2) && c.last_word === 21'(32'h7F_FF1F >> 2),
          $sformatf("range FLUSH: %s", describe(c)));
  endtask

  task automatic case_zero_length();
    command_t c;
    setup_regions();
    provision(1, 24'hC00, CONTROL_ALL, DOMAIN);
    send(make_write(OP_WRITE_ONLY, 1, 24'hC00, 64'h0, 32'h0, 32'd0, 0, 1'b1));
    take_command(c);
    check(c.kind === KIND_WRITE && c.action === ACTION_ZERO && c.respond && c.msn === 24'd1,
          $sformatf("zero WRITE: %s", describe(c)));
    send(make_write(OP_WRITE_ONLY, 1, 24'hC01, 64'h0, 32'h0, 32'd0, 0, 1'b0));
    expect_command(KIND_WRITE, ACTION_ZERO, 8'h00, 1'b0, "zero WRITE without AckReq");
    send(make_read(1, 24'hC02, 64'h0, 32'h0, 32'd0));
    take_command(c);
    check(c.kind === KIND_READ && c.action === ACTION_ZERO && c.respond && c.msn === 24'd3,
          $sformatf("zero READ: %s", describe(c)));
    send(make_flush(1, 24'hC03, VA3, KEY3, 32'd0, PLACEMENT_GLOBAL, SELECT_RANGE));
    expect_command(KIND_FLUSH, ACTION_EXECUTE, 8'h00, 1'b1, "empty FLUSH keeps its checks");
    send(make_flush(1, 24'hC04, 64'h0, 32'h0, 32'd0, PLACEMENT_GLOBAL, SELECT_RANGE));
    expect_command(KIND_FLUSH, ACTION_NAK, AETH_NAK_ACCESS, 1'b1, "empty FLUSH of no region");
    register_check(qp_address(1, 16'h04), "EXPECTED_PSN after zero-length requests");
  endtask

  task automatic case_read_atomic();
    command_t    c;
    logic [7:0]  opcodes[3];
    logic [31:0] lengths[7];
    logic [23:0] psn;
    opcodes = '{OP_COMPARE_SWAP, OP_FETCH_ADD, OP_ATOMIC_WRITE};
    lengths = '{32'd1, 32'd1024, 32'd1025, 32'd3000, 32'h0001_0000, 32'h0010_0000, 32'hFFFF_FFFF};
    setup_regions();
    provision(1, 24'hD00, CONTROL_ALL, DOMAIN);

    // The expected PSN moves by the response packets, also for a READ the region refuses
    foreach (lengths[i]) begin
      restart(1);
      psn = next_psn(1);
      send(make_read(1, psn, VA3, KEY3, lengths[i]));
      take_command(c);
      if (lengths[i] <= 32'h0001_0000)
        check(c.kind === KIND_READ && c.action === ACTION_EXECUTE && c.respond && c.msn === 24'd1
              && c.first_word === 21'(32'h2_0000 >> 2)
              && c.last_word === 21'((32'h2_0000 + lengths[i] - 1) >> 2),
              $sformatf("READ of %0d bytes: %s", lengths[i], describe(c)));
      else
        check(c.kind === KIND_READ && c.action === ACTION_NAK && c.nak_syndrome === AETH_NAK_ACCESS
              && c.msn === 24'd0, $sformatf("READ of %0d bytes: %s", lengths[i], describe(c)));
      register_check(qp_address(1, 16'h04), $sformatf("EXPECTED_PSN after a READ of %0d bytes", lengths[i]));
      check(reference.qp[1].expected === psn + 24'((longint'(lengths[i]) + 1023) / 1024),
            $sformatf("reference PSN step of a READ of %0d bytes", lengths[i]));
    end
    restart(1);
    foreach (opcodes[i]) begin
      send(make_atomic(opcodes[i], 1, next_psn(1), VA3 + 64'h8, KEY3));
      take_command(c);
      check(c.kind === KIND_ATOMIC && c.action === ACTION_EXECUTE && c.respond && c.msn === 24'(i + 1)
            && c.first_word === 21'(32'h2_0008 >> 2) && c.last_word === 21'(32'h2_000F >> 2),
            $sformatf("atomic %02h: %s", opcodes[i], describe(c)));
    end
    register_check(qp_address(1, 16'h04), "EXPECTED_PSN after three atomics");
    send(make_atomic(OP_COMPARE_SWAP, 1, next_psn(1), VA3 + 64'h4, KEY3));
    expect_command(KIND_ATOMIC, ACTION_NAK, AETH_NAK_ACCESS, 1'b1, "misaligned atomic");
    check_qp_error(1, 1'b1, "misaligned atomic");

    // Duplicates run again or come from the cache, and change no context
    restart(1);
    psn = next_psn(1);
    send(make_read(1, psn, VA3, KEY3, 32'd3000));
    expect_action(ACTION_EXECUTE, "READ of three packets");
    send(make_atomic(OP_FETCH_ADD, 1, psn + 24'd3, VA3, KEY3));
    expect_action(ACTION_EXECUTE, "atomic after the READ");
    send(make_read(1, psn + 24'd1, VA3 + 64'h400, KEY3, 32'd2000));
    take_command(c);
    check(c.kind === KIND_READ && c.action === ACTION_DUPLICATE && c.respond && c.msn === 24'd2
          && c.request.psn === psn + 24'd1 && c.first_word === 21'(32'h2_0400 >> 2),
          $sformatf("duplicate READ from its second packet: %s", describe(c)));
    send(make_atomic(OP_FETCH_ADD, 1, psn + 24'd3, VA3 + 64'h4, KEY3 ^ 32'h100));
    expect_command(KIND_ATOMIC, ACTION_DUPLICATE, 8'h00, 1'b1, "duplicate atomic, no region check");
    send(make_read(1, psn, VA3, KEY3 ^ 32'h100, 32'd8));
    expect_command(KIND_READ, ACTION_DROP, 8'h00, 1'b0, "duplicate READ refused by its region");
    send(make_read(1, psn, 64'h0, 32'h0, 32'd0));
    expect_command(KIND_READ, ACTION_ZERO, 8'h00, 1'b1, "duplicate READ of length 0");
    check_qp_error(1, 1'b0, "duplicates raise no error");
    register_check(qp_address(1, 16'h04), "EXPECTED_PSN after the duplicates");
    register_check(qp_address(1, 16'h1C), "MSN after the duplicates");
    check(expected_read === 32'd2, "two messages");
  endtask

  // A payload above the path MTU is an invalid request for every opcode
  task automatic case_payload_oversize();
    command_t   c;
    request_t   r;
    logic [7:0] opcodes[9];
    int         sizes[3];
    opcodes = '{OP_WRITE_FIRST, OP_WRITE_MIDDLE, OP_WRITE_LAST, OP_WRITE_ONLY, OP_FLUSH, OP_READ_REQUEST,
                OP_COMPARE_SWAP, OP_ATOMIC_WRITE, OP_SEND_ONLY};
    sizes   = '{1025, 1028, 2047};
    setup_regions();
    provision(1, 24'h1900, CONTROL_ALL, DOMAIN);
    foreach (opcodes[i]) begin
      restart(1);
      if (opcodes[i] inside {OP_WRITE_MIDDLE, OP_WRITE_LAST}) begin
        send(make_write(OP_WRITE_FIRST, 1, next_psn(1), VA3, KEY3, 32'd4096, 1024, 1'b0));
        expect_action(ACTION_EXECUTE, "FIRST before an oversized packet");
      end
      r = make_write(opcodes[i], 1, next_psn(1), VA3, KEY3, 32'd2048, sizes[i % 3], 1'b1);
      if (opcodes[i] inside {OP_FLUSH, OP_READ_REQUEST, OP_COMPARE_SWAP, OP_ATOMIC_WRITE}) begin
        r.va          = VA3;
        r.rkey        = KEY3;
        r.dma_length  = 32'd8;
        r.placement   = PLACEMENT_GLOBAL;
      end
      send(r);
      take_command(c);
      check(c.action === ACTION_NAK && c.nak_syndrome === AETH_NAK_INVALID && c.respond
            && c.request.psn === r.psn && c.msn === reference.qp[1].msn,
            $sformatf("opcode %02h with %0d bytes: %s", opcodes[i], sizes[i % 3], describe(c)));
      check_qp_error(1, 1'b1, $sformatf("opcode %02h oversized", opcodes[i]));
    end

    // An oversized duplicate is dropped and leaves the QP serving
    restart(1);
    write_only(1, next_psn(1), VA3, 8);
    expect_action(ACTION_EXECUTE, "WRITE before its oversized retry");
    send(make_write(OP_WRITE_ONLY, 1, next_psn(1) - 24'd1, VA3, KEY3, 32'd1025, 1025, 1'b1));
    expect_command(KIND_WRITE, ACTION_DROP, 8'h00, 1'b0, "oversized duplicate");
    check_qp_error(1, 1'b0, "oversized duplicate");
    write_only(1, next_psn(1), VA3, 1024);
    expect_action(ACTION_EXECUTE, "1,024 bytes pass");
  endtask

  // A region that would run past the channel end is never made valid
  task automatic case_region_channel_end();
    command_t c;
    setup_regions();
    provision(1, 24'h1A00, CONTROL_ALL, DOMAIN);
    register_expect(region_address(6, 16'h00), 32'h0000_05BE, "region 6 runs past the channel end");
    define_region(11, 24'h00000B, 64'h5_0000, 24'h00_0100, 23'h7F_FF00, REGION_ALL, DOMAIN);
    register_expect(region_address(11, 16'h00), 32'h0000_053F, "region 11 ends at the channel end");
    region_passed(make_write(OP_WRITE_ONLY, 1, 0, 64'h5_00F8, 32'h0000_0B0B, 8, 8, 1'b1), "last channel bytes");

    // A longer length takes the valid bit away, and it cannot be set again
    register_write(region_address(11, 16'h10), 32'h0000_0108);
    register_expect(region_address(11, 16'h00), 32'h0000_05BE, "LENGTH past the channel end");
    register_expect(region_address(11, 16'h10), 32'h0000_0108, "LENGTH is kept");
    region_refused(make_write(OP_WRITE_ONLY, 1, 0, 64'h5_0000, 32'h0000_0B0B, 8, 8, 1'b1), "region made invalid");
    register_write(region_address(11, 16'h00), REGION_ALL | {16'd0, DOMAIN, 8'd0});
    register_expect(region_address(11, 16'h00), 32'h0000_05BE, "valid bit refused");
    region_refused(make_write(OP_WRITE_ONLY, 1, 0, 64'h5_0000, 32'h0000_0B0B, 8, 8, 1'b1), "valid bit refused");

    // A moved base makes it fit again, and then the valid bit is taken
    register_write(region_address(11, 16'h14), 32'h007F_FEF8);
    register_expect(region_address(11, 16'h00), 32'h0000_053E, "region fits, still not valid");
    register_write(region_address(11, 16'h00), REGION_ALL | {16'd0, DOMAIN, 8'd0});
    register_expect(region_address(11, 16'h00), 32'h0000_053F, "region valid again");
    region_passed(make_write(OP_WRITE_ONLY, 1, 0, 64'h5_0100, 32'h0000_0B0B, 8, 8, 1'b1), "last channel bytes");
    send(make_flush(1, next_psn(1), 64'h0, 32'h0000_0B0B, 32'd0, PLACEMENT_PERSISTENT, SELECT_REGION));
    take_command(c);
    check(c.action === ACTION_EXECUTE && c.first_word === 21'(32'h7F_FEF8 >> 2) && c.last_word === 21'h1F_FFFF,
          $sformatf("region FLUSH up to the channel end: %s", describe(c)));

    // Base and length written in either order
    register_write(region_address(11, 16'h14), 32'h0000_0000);
    register_write(region_address(11, 16'h10), 32'h0080_0000);
    register_expect(region_address(11, 16'h00), 32'h0000_053F, "whole channel");
    register_write(region_address(11, 16'h10), 32'h0080_0001);
    register_expect(region_address(11, 16'h00), 32'h0000_05BE, "one byte too long");
  endtask

  task automatic case_duplicate_flush();
    command_t c;
    setup_regions();
    provision(1, 24'hE00, CONTROL_ALL, DOMAIN);
    send(make_flush(1, 24'hE00, VA3, KEY3, 32'd64, PLACEMENT_PERSISTENT, SELECT_RANGE));
    expect_action(ACTION_EXECUTE, "new FLUSH");
    write_only(1, 24'hE01, VA3, 8);
    expect_action(ACTION_EXECUTE, "WRITE after it");
    send(make_flush(1, 24'hE00, VA3, KEY3, 32'd64, PLACEMENT_PERSISTENT, SELECT_RANGE));
    take_command(c);
    check(c.kind === KIND_FLUSH && c.action === ACTION_DUPLICATE && c.respond && c.msn === 24'd2
          && c.first_word === 21'(32'h2_0000 >> 2), $sformatf("duplicate FLUSH: %s", describe(c)));
    send(make_flush(1, 24'hE00, VA3, KEY3, 32'd64, 4'd0, SELECT_RANGE));
    expect_command(KIND_FLUSH, ACTION_DROP, 8'h00, 1'b0, "duplicate FLUSH with a bad placement");
    send(make_flush(1, 24'hE00, VA3, KEY3, 32'd64, PLACEMENT_GLOBAL, 2'd2));
    expect_command(KIND_FLUSH, ACTION_DROP, 8'h00, 1'b0, "duplicate FLUSH with a bad selectivity");
    send(make_flush(1, 24'hE00, VA3, KEY3 ^ 32'h100, 32'd64, PLACEMENT_PERSISTENT, SELECT_RANGE));
    expect_command(KIND_FLUSH, ACTION_DROP, 8'h00, 1'b0, "duplicate FLUSH refused by its region");
    check_qp_error(1, 1'b0, "a refused duplicate raises no error");
    write_only(1, 24'hE02, VA3, 8);
    expect_action(ACTION_EXECUTE, "QP still serves");
  endtask

  task automatic case_duplicate_other();
    request_t r;
    setup_regions();
    provision(1, 24'hF00, CONTROL_ALL, DOMAIN);
    write_only(1, 24'hF00, VA3, 8);
    expect_action(ACTION_EXECUTE, "ONLY");
    r = make_request(OP_SEND_ONLY, 1, 24'hF00);
    send(r);
    expect_command(KIND_OTHER, ACTION_DROP, 8'h00, 1'b0, "duplicate SEND");
    send(make_write(OP_WRITE_FIRST, 1, 24'hF01, VA3, KEY3, 32'd3000, 1024, 1'b0));
    expect_action(ACTION_EXECUTE, "FIRST");
    write_only(1, 24'hF00, VA3, 8);
    expect_action(ACTION_DUPLICATE, "duplicate ONLY during a message");
    send(make_flush(1, 24'hF00, VA3, KEY3, 32'd8, PLACEMENT_GLOBAL, SELECT_RANGE));
    expect_action(ACTION_DUPLICATE, "duplicate FLUSH during a message");
    send(make_write(OP_WRITE_MIDDLE, 1, 24'hF02, 0, 0, 0, 1024, 1'b0));
    expect_action(ACTION_EXECUTE, "MIDDLE");
    send(make_write(OP_WRITE_LAST, 1, 24'hF03, 0, 0, 0, 952, 1'b1));
    expect_action(ACTION_EXECUTE, "LAST");
  endtask

  task automatic case_vlan();
    request_t r;
    setup_regions();
    provision(1, 24'h1000, CONTROL_ALL, DOMAIN);
    r = make_write(OP_WRITE_ONLY, 1, 24'h1000, VA3, KEY3, 8, 8, 1'b1);
    r.vlan_present = 1'b1;
    r.vlan_tci     = 16'hA123;
    send(r);
    write_only(1, 24'h1001, VA3, 8);
    r = make_write(OP_WRITE_ONLY, 1, 24'h1007, VA3, KEY3, 8, 8, 1'b1);
    r.vlan_present = 1'b1;
    r.vlan_tci     = 16'h0FFF;
    send(r);
    drain();
    check(sent.size() == 3, $sformatf("%0d responses, expected 3", sent.size()));
    if (sent.size() == 3) begin
      check(sent[0].vlan_present && sent[0].vlan_tci == 16'hA123, "tag of the first response");
      check(!sent[1].vlan_present, "untagged response");
      check(sent[2].kind == RESPONSE_NAK && sent[2].vlan_present && sent[2].vlan_tci == 16'h0FFF
            && sent[2].psn == 24'h1002, "tag of the sequence NAK");
      check(sent[0].syndrome == AETH_ACK && sent[2].syndrome == AETH_NAK_PSN_SEQ, "syndromes");
    end
  endtask

  task automatic case_msn();
    command_t    c;
    logic [23:0] expected[12];
    expected = '{24'd0, 24'd0, 24'd1, 24'd2, 24'd3, 24'd4, 24'd5, 24'd6, 24'd7, 24'd8, 24'd8, 24'd8};
    setup_regions();
    provision(1, 24'h1100, CONTROL_ALL, DOMAIN);
    send(make_write(OP_WRITE_FIRST, 1, 24'h1100, VA3, KEY3, 32'd2049, 1024, 1'b0));
    send(make_write(OP_WRITE_MIDDLE, 1, 24'h1101, 0, 0, 0, 1024, 1'b0));
    send(make_write(OP_WRITE_LAST, 1, 24'h1102, 0, 0, 0, 1, 1'b1));
    write_only(1, 24'h1103, VA3, 8);
    send(make_flush(1, 24'h1104, VA3, KEY3, 32'd8, PLACEMENT_GLOBAL, SELECT_RANGE));
    send(make_write(OP_WRITE_ONLY, 1, 24'h1105, 0, 0, 0, 0, 1'b1));
    send(make_read(1, 24'h1106, 0, 0, 0));
    send(make_read(1, 24'h1107, VA3, KEY3, 32'd2048));
    send(make_atomic(OP_COMPARE_SWAP, 1, 24'h1109, VA3, KEY3));
    send(make_atomic(OP_ATOMIC_WRITE, 1, 24'h110A, VA3 + 64'h8, KEY3));
    send(make_read(1, 24'h1107, VA3, KEY3, 32'd2048));
    write_only(1, 24'h1103, VA3, 8);
    foreach (expected[i]) begin
      take_command(c);
      check(c.msn === expected[i], $sformatf("packet %0d MSN: %s", i, describe(c)));
    end
    register_check(qp_address(1, 16'h1C), "MSN register");
    check(expected_read === 32'd8, "reference MSN");
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  task automatic case_register_map();
    int starts;
    register_expect(18'h0_0000, 32'h0, "LOCAL_MAC_HIGH reset");
    register_expect(18'h0_0004, 32'h0, "LOCAL_MAC_LOW reset");
    register_expect(18'h0_0008, 32'h0, "LOCAL_IP reset");
    register_expect(18'h0_000C, 32'h1, "QPN_BASE reset");
    credits     = 12'h5A5;
    visible_seq = 24'h12_3456;
    retired_seq = 24'h65_4321;
    next_seq    = 24'hAB_CDEF;
    register_expect(18'h0_0010, 32'h5A5,     "CREDITS");
    register_expect(18'h0_0014, 32'h12_3456, "VISIBLE_SEQ");
    register_expect(18'h0_0018, 32'h65_4321, "RETIRED_SEQ");
    register_expect(18'h0_001C, 32'hAB_CDEF, "NEXT_SEQ");
    register_write(18'h0_0000, 32'hFFFF_0A0B);
    register_write(18'h0_0004, 32'h0C0D_0E0F);
    register_write(18'h0_0008, 32'hC0A8_0107);
    register_write(18'h0_000C, 32'h1234_5678);
    register_write(18'h0_0010, 32'h0);
    register_expect(18'h0_0000, 32'h0000_0A0B, "LOCAL_MAC_HIGH");
    register_expect(18'h0_0004, 32'h0C0D_0E0F, "LOCAL_MAC_LOW");
    register_expect(18'h0_0008, 32'hC0A8_0107, "LOCAL_IP");
    register_expect(18'h0_000C, 32'h0000_5678, "QPN_BASE");
    register_expect(18'h0_0010, 32'h5A5,       "CREDITS is read-only");
    check(local_mac === 48'h0A0B_0C0D_0E0F && local_ip === 32'hC0A8_0107 && qpn_base === 16'h5678,
          "lane address outputs");
    register_expect(18'h0_0020, 32'hDEAD_BEEF, "unmapped lane word");
    register_expect(18'h0_FFFC, 32'hDEAD_BEEF, "unmapped end of the lane window");
    register_expect(18'h1_4000, 32'hDEAD_BEEF, "QP window past 256 contexts");
    register_expect(18'h1_FFFC, 32'hDEAD_BEEF, "end of the QP window");
    register_expect(18'h2_2000, 32'hDEAD_BEEF, "region window past 256 regions");
    register_expect(18'h3_0000, 32'hDEAD_BEEF, "unmapped quarter");
    register_write(18'h3_0000, 32'h1);

    // Contexts
    starts = 0;
    provision(9, 24'hAB_CDEF, CONTROL_ALL, 8'h77);
    for (int word = 0; word < 16'h40; word += 4)
      register_check(qp_address(9, word), $sformatf("QP word %02h", word));
    register_write(qp_address(9, 16'h1C), 32'h0000_1234);
    register_check(qp_address(9, 16'h1C), "MSN is read-only");
    register_write(qp_address(9, 16'h00), 32'hFFFF_FFFF);
    register_check(qp_address(9, 16'h00), "CONTROL with every bit written");
    register_write(qp_address(9, 16'h0C), 32'hFFFF_FFFF);
    register_write(qp_address(9, 16'h18), 32'hFFFF_FFFF);
    register_write(qp_address(9, 16'h08), 32'hFFFF_FFFF);
    register_check(qp_address(9, 16'h0C), "REMOTE_MAC_HIGH width");
    register_check(qp_address(9, 16'h18), "UDP_SOURCE width");
    register_check(qp_address(9, 16'h08), "REMOTE_QPN width");
    register_check(qp_address(255, 16'h04), "last record");

    // Regions
    define_region(255, 24'hFE_DCBA, 64'h89AB_CDEF_7654_3217, 24'h80_0000, 23'h7F_FFFF, 32'hFFFF, 8'h3C);
    for (int word = 0; word < 16'h20; word += 4)
      register_check(region_address(255, word), $sformatf("region word %02h", word));
    register_expect(region_address(255, 16'h0C), 32'h7654_3210, "VA_LOW bits 2:0");
    register_expect(region_address(255, 16'h14), 32'h007F_FFF8, "CHANNEL_BASE bits 2:0");
    register_expect(region_address(255, 16'h00), 32'h0000_FFBE, "region past the channel end");
    register_write(region_address(255, 16'h10), 32'h0000_0008);
    register_write(region_address(255, 16'h00), 32'hFFFF_FFFF);
    register_expect(region_address(255, 16'h00), 32'h0000_FF3F, "region CONTROL bits");
  endtask

  // connection_start pulses only when the valid bit rises
  int connection_starts;
  always @(posedge clk) if (connection_start) connection_starts++;

  task automatic case_connection_start();
    connection_starts = 0;
    provision(12, 24'h0, CONTROL_ALL, DOMAIN);
    wait_cycles(10);
    check(connection_starts == 1, $sformatf("%0d starts after provisioning", connection_starts));
    register_write(qp_address(12, 0), CONTROL_ALL | {16'd0, DOMAIN, 8'd0});
    wait_cycles(10);
    check(connection_starts == 1, "a CONTROL write to a valid QP started a connection");
    register_write(qp_address(12, 0), 32'h0);
    register_write(qp_address(12, 0), CONTROL_VALID);
    wait_cycles(10);
    check(connection_starts == 2, $sformatf("%0d starts after a restart", connection_starts));
  endtask

  // A CONTROL write between a decision and its verdict wins over the verdict
  task automatic case_control_during_verdict();
    setup_regions();
    provision(1, 24'h1200, CONTROL_ALL, DOMAIN);
    provision(2, 24'h2200, CONTROL_ALL, DOMAIN);
    hold_region(1'b1);
    write_only(2, 24'h2200, VA3, 8);
    wait_cycles(12);
    fork
      send(make_write(OP_WRITE_ONLY, 1, 24'h1200, VA3, KEY3 ^ 32'h100, 8, 8, 1'b1));
    join_none
    wait_cycles(12);
    provision(1, 24'h1300, CONTROL_ALL, DOMAIN);
    hold_region(1'b0);
    expect_action(ACTION_EXECUTE, "QP 2 WRITE");
    expect_command(KIND_WRITE, ACTION_NAK, AETH_NAK_ACCESS, 1'b1, "refusal of the old connection");
    write_only(1, 24'h1300, VA3, 8);
    expect_action(ACTION_EXECUTE, "the new connection is not in the error state");
    check_qp_error(1, 1'b0, "new connection after a late refusal");
  endtask

  // --------------------------------------------------------------------------
  // Lane clear
  // --------------------------------------------------------------------------
  task automatic case_lane_clear();
    command_t c;
    int       busy_cycles;
    setup_regions();
    provision(1, 24'h1400, CONTROL_ALL, DOMAIN);
    provision(2, 24'h2400, CONTROL_ALL, DOMAIN);
    hold_region(1'b1);
    write_only(1, 24'h1400, VA3, 8);
    write_only(2, 24'h2400, VA3, 8);
    fork
      write_only(1, 24'h1401, VA3, 8);
    join_none
    wait_cycles(20);
    pulse_clear();
    busy_cycles = 0;
    while (clear_busy) begin
      @(posedge clk);
      busy_cycles++;
      if (busy_cycles > 100) break;
    end
    hold_region(1'b0);
    for (int i = 0; i < 3; i++) begin
      take_command(c);
      check(c.action === ACTION_DROP && !c.respond, $sformatf("command %0d across the clear: %s", i, describe(c)));
    end

    // A request in the first cycle after clear_busy falls
    hold_region(1'b1);
    write_only(2, 24'h2401, VA3, 8);
    @(negedge clk);
    request       <= make_write(OP_WRITE_ONLY, 2, 24'h2401, VA3, KEY3, 8, 8, 1'b1);
    request_valid <= 1'b1;
    @(negedge clk);
    lane_clear    <= 1'b1;
    @(negedge clk);
    lane_clear    <= 1'b0;
    hold_region(1'b0);
    do @(posedge clk); while (clear_busy);
    check(request_ready === 1'b1, "request not taken in the first cycle after clear_busy");
    @(negedge clk);
    request_valid <= 1'b0;
    repeat (2) begin
      take_command(c);
      check(c.action === ACTION_DROP, $sformatf("around the second clear: %s", describe(c)));
    end

    // A clear early in the pipeline
    provision(1, 24'h1500, CONTROL_ALL, DOMAIN);
    @(negedge clk);
    request       <= make_write(OP_WRITE_ONLY, 1, 24'h1500, VA3, KEY3, 8, 8, 1'b1);
    request_valid <= 1'b1;
    do @(posedge clk); while (!request_ready);
    @(negedge clk);
    request_valid <= 1'b0;
    lane_clear    <= 1'b1;
    @(negedge clk);
    lane_clear    <= 1'b0;
    take_command(c);
    check(c.action === ACTION_DROP, $sformatf("clear one cycle after acceptance: %s", describe(c)));

    provision(1, 24'h1600, CONTROL_ALL, DOMAIN);
    write_only(1, 24'h1600, VA3, 8);
    expect_action(ACTION_EXECUTE, "provisioned again after the clear");
    drain();
    check(sent.size() == 1, $sformatf("%0d responses, expected 1", sent.size()));
  endtask

  // --------------------------------------------------------------------------
  // Response queue
  // --------------------------------------------------------------------------
  function automatic int slot_of(int q, logic [23:0] psn);
    foreach (slot_model[i])
      if (slot_model[i].valid && slot_model[i].response.qp == q && slot_model[i].response.psn == psn)
        return i;
    return -1;
  endfunction

  task automatic case_queue_pending_flush();
    int slot;
    setup_regions();
    provision(1, 24'h1700, CONTROL_ALL, DOMAIN);
    provision(2, 24'h2700, CONTROL_ALL, DOMAIN);
    manual_flush = 1'b1;
    write_only(1, 24'h1700, VA3, 8);
    send(make_flush(1, 24'h1701, VA3, KEY3, 32'd8, PLACEMENT_PERSISTENT, SELECT_RANGE));
    write_only(1, 24'h1702, VA3, 8);
    for (int i = 0; i < 10; i++) write_only(2, 24'h2700 + 24'(i), VA3, 8);
    drain();
    check(sent.size() == 11, $sformatf("%0d responses before the FLUSH completes, expected 11", sent.size()));
    foreach (sent[i])
      if (sent[i].qp == 1 && sent[i].psn != 24'h1700)
        error($sformatf("QP 1 PSN %06h left before its FLUSH", sent[i].psn));
    slot = slot_of(1, 24'h1701);
    check(slot >= 0, "FLUSH entry missing");
    if (slot >= 0) complete_flush(slot);
    drain();
    check(sent.size() == 13, $sformatf("%0d responses, expected 13", sent.size()));
    if (sent.size() == 13)
      check(sent[11].psn == 24'h1701 && sent[11].kind == RESPONSE_FLUSH && sent[12].psn == 24'h1702,
            "QP 1 order after the FLUSH");
  endtask

  task automatic case_queue_full();
    int          slots_seen[$];
    logic [4:0]  slot_before;
    sequencer_enabled = 1'b0;
    egress_hold       = 1'b1;
    manual_flush      = 1'b1;
    for (int i = 0; i < 34; i++)
      push_queue.push_back(queued(response_of(RESPONSE_ACK, 8'(i % 3), 24'(i)), (i == 0)));
    wait_cycles(300);
    check(occupancy() == 32, $sformatf("%0d entries held, expected 32", occupancy()));
    check(push_valid && !push_ready, "push taken into a full queue");
    check(sent.size() == 0, "a response left while the egress was held");

    // The only QP 0 entries wait behind the pending head
    slot_before = response_slot;
    egress_hold = 1'b0;
    wait_cycles(300);
    check(sent.size() == 22, $sformatf("%0d responses with QP 0 held, expected 22", sent.size()));
    foreach (sent[i]) if (sent[i].qp == 0) error("QP 0 response passed its pending FLUSH");
    check(occupancy() == 12, $sformatf("%0d entries left, expected 12", occupancy()));
    complete_flush(0);
    drain();
    check(sent.size() == 34, $sformatf("%0d responses in all, expected 34", sent.size()));
    for (int i = 0, last = -1; i < sent.size(); i++)
      if (sent[i].qp == 0) begin
        if (int'(sent[i].psn) <= last) error("QP 0 order");
        last = sent[i].psn;
      end
  endtask

  task automatic case_queue_slot_stable();
    logic [4:0] slot;
    sequencer_enabled = 1'b0;
    egress_hold       = 1'b1;
    for (int i = 0; i < 6; i++)
      push_queue.push_back(queued(response_of(RESPONSE_ACK, 8'(i), 24'(i)), 1'b0));
    wait_cycles(60);
    slot = response_slot;
    check(slot == 5'd6, $sformatf("next slot %0d after six pushes, expected 6", slot));
    egress_hold = 1'b1;
    @(negedge clk);
    egress_hold = 1'b0;
    wait_cycles(12);
    egress_hold = 1'b1;
    wait_cycles(40);
    check(sent.size() >= 1, "no entry left");
    check(response_slot == slot, "response_slot moved without a push");
    push_queue.push_back(queued(response_of(RESPONSE_ACK, 8'd9, 24'd9), 1'b0));
    wait_cycles(10);
    check(response_slot != slot, "response_slot did not move after a push");
    egress_hold = 1'b0;
  endtask

  // Entries of every kind, with READ packets and atomic results arriving
  // at random times
  task automatic case_queue_random();
    int          expected;
    logic [31:0] atomics[$];
    sequencer_enabled    = 1'b0;
    egress_stall_percent = 40;
    flush_wait           = 0;
    fill_delay           = 300;
    packet_stall_percent = 60;
    stage_hold_limit     = 30;
    gated_choices        = 0;
    order_checks         = 0;
    expected             = 0;
    for (int round = 0; round < 3000; round++) begin
      int    pick;
      push_t entry;
      pick  = random_below(100);
      entry = queued('{kind: pick < 25 ? RESPONSE_FLUSH : RESPONSE_ACK,
                       qp: 8'(random_below(6)), psn: 24'(round),
                       msn: 24'(random_next()), syndrome: 8'(random_next()),
                       vlan_present: random_below(2) == 1, vlan_tci: 16'(random_next()),
                       atomic_value: {random_next(), random_next()}, read_part: PART_FIRST, default: '0},
                     pick < 25);
      if (pick < 25) begin
        flush_wait = random_below(400);
      end else if (pick < 40) begin
        entry.response.kind = RESPONSE_READ;
        entry.read_length   = 1 + random_below(random_below(4) == 0 ? 5000 : 1024);
      end else if (pick < 50) begin
        entry.response.kind = RESPONSE_ATOMIC;
        entry.atomic_new    = 1'b1;
        atomics.push_back({entry.response.qp, entry.response.psn});
      end else if (pick < 55 && atomics.size() > 0) begin
        logic [31:0] key;
        key                    = atomics[random_below(atomics.size())];
        entry.response.kind    = RESPONSE_ATOMIC;
        entry.response.qp      = key[31:24];
        entry.response.psn     = key[23:0];
        entry.atomic_duplicate = 1'b1;
      end
      expected += entry.response.kind == RESPONSE_READ ? packets_of(entry.read_length) : 1;
      push_queue.push_back(entry);
      wait_cycles(random_below(12));
      if (round % 500 == 250) begin
        egress_stall_percent = 95;
        wait_cycles(400);
        egress_stall_percent = 40;
      end
    end
    drain(600);
    check(sent.size() == expected, $sformatf("%0d responses, expected %0d", sent.size(), expected));
    $display("  queue: %0d responses, %0d READ entries, %0d atomics", sent.size(),
             entries_sent(RESPONSE_READ), atomics.size());
    $display("  queue: %0d cycles with an eligible entry held by a full egress stage, %0d order pairs checked",
             gated_choices, order_checks);
  endtask

  function automatic int entries_sent(response_kind_t kind);
    int count;
    count = 0;
    foreach (sent[i])
      if (sent[i].kind == kind && (kind != RESPONSE_READ || sent[i].read_part inside {PART_LAST, PART_ONLY}))
        count++;
    return count;
  endfunction

  task automatic case_queue_stop();
    sequencer_enabled = 1'b0;
    egress_hold       = 1'b1;
    for (int i = 0; i < 4; i++)
      push_queue.push_back(queued(response_of(RESPONSE_ACK, 8'(i), 24'(i)), 1'b0));
    wait_cycles(40);
    check(egress_valid, "no entry presented");
    power_fail_latched <= 1'b1;
    wait_cycles(2);
    check(!egress_valid, "presented entry not withdrawn at power fail");
    egress_hold = 1'b0;
    wait_cycles(100);
    check(sent.size() == 0, "a response left after the power-fail latch");
    power_fail_latched <= 1'b0;
    lane_stop          <= 1'b1;
    wait_cycles(100);
    check(sent.size() == 0, "a response left during the lane stop");
    lane_stop          <= 1'b0;
    wait_cycles(100);
    check(sent.size() == 4, $sformatf("%0d responses after the stop, expected 4", sent.size()));
  endtask

  task automatic case_queue_clear();
    sequencer_enabled = 1'b0;
    egress_hold       = 1'b1;
    manual_flush      = 1'b1;
    for (int i = 0; i < 8; i++)
      push_queue.push_back(queued(response_of(RESPONSE_FLUSH, 8'(i % 2), 24'(i)), i[0]));
    wait_cycles(80);
    @(negedge clk);
    lane_clear <= 1'b1;
    @(posedge clk);
    check(!push_ready, "push taken in the cycle of the clear");
    @(negedge clk);
    lane_clear <= 1'b0;
    @(posedge clk);
    check(push_ready && !egress_valid, "queue not empty and ready in the cycle after the clear");
    push_queue.push_back(queued(response_of(RESPONSE_ACK, 8'd1, 24'h77), 1'b0));
    egress_hold = 1'b0;
    drain();
    check(sent.size() == 1 && sent[0].psn == 24'h77, $sformatf("%0d responses after the clear, expected 1", sent.size()));
  endtask

  function automatic push_t queued_read(int q, logic [23:0] psn, int length);
    push_t entry;
    entry             = queued('{kind: RESPONSE_READ, qp: 8'(q), psn: psn, msn: 24'h33,
                                 read_part: PART_FIRST, default: '0}, 1'b0);
    entry.read_length = length;
    return entry;
  endfunction

  function automatic push_t queued_atomic(int q, logic [23:0] psn, bit duplicate);
    push_t entry;
    entry                  = queued('{kind: RESPONSE_ATOMIC, qp: 8'(q), psn: psn, msn: 24'h44,
                                      read_part: PART_FIRST, default: '0}, 1'b0);
    entry.atomic_new       = !duplicate;
    entry.atomic_duplicate = duplicate;
    return entry;
  endfunction

  function automatic int sent_index(int q, logic [23:0] psn);
    foreach (sent[i])
      if (sent[i].qp == 8'(q) && sent[i].psn == psn) return i;
    return -1;
  endfunction

  // A READ leaves one packet at a time and holds back only its own QP
  task automatic case_queue_read_packets();
    read_part_t parts[3];
    int         bytes[3];
    parts = '{PART_FIRST, PART_MIDDLE, PART_LAST};
    bytes = '{1024, 1024, 452};
    sequencer_enabled    = 1'b0;
    packet_stall_percent = 100;
    push_queue.push_back(queued_read(0, 24'd10, 2500));
    push_queue.push_back(queued(response_of(RESPONSE_ACK, 8'd0, 24'd13), 1'b0));
    push_queue.push_back(queued(response_of(RESPONSE_ACK, 8'd1, 24'd50), 1'b0));
    push_queue.push_back(queued_read(2, 24'd70, 100));
    push_queue.push_back(queued(response_of(RESPONSE_ACK, 8'd2, 24'd71), 1'b0));
    wait_cycles(100);
    check(sent.size() == 1 && sent[0].qp == 8'd1, $sformatf("%0d responses with no packet presented, expected 1",
                                                           sent.size()));
    packet_stall_percent = 0;
    egress_stall_percent = 50;
    drain();
    check(sent.size() == 7, $sformatf("%0d responses, expected 7", sent.size()));
    foreach (parts[k]) begin
      int i;
      i = sent_index(0, 24'd10 + 24'(k));
      check(i >= 0 && sent[i].kind == RESPONSE_READ && sent[i].read_part == parts[k]
            && sent[i].read_bytes == 11'(bytes[k]) && sent[i].msn == 24'h33,
            $sformatf("packet %0d of the long READ", k));
      check(i < sent_index(0, 24'd13), $sformatf("ACK passed packet %0d of its READ", k));
    end
    check(sent_index(2, 24'd70) >= 0 && sent[sent_index(2, 24'd70)].read_part == PART_ONLY
          && sent[sent_index(2, 24'd70)].read_bytes == 11'd100, "READ ONLY");
    check(sent_index(2, 24'd70) < sent_index(2, 24'd71), "QP 2 order");
    check(occupancy() == 0, $sformatf("%0d entries left", occupancy()));
  endtask

  // A result reaches the original and the duplicate waiting on its slot
  task automatic case_queue_atomic_fill();
    int filled;
    int low_cycles;
    sequencer_enabled = 1'b0;
    fill_hold         = 1'b1;
    push_queue.push_back(queued_atomic(0, 24'd20, 1'b0));
    push_queue.push_back(queued(response_of(RESPONSE_ACK, 8'd0, 24'd21), 1'b0));
    push_queue.push_back(queued_atomic(0, 24'd20, 1'b1));
    push_queue.push_back(queued(response_of(RESPONSE_ACK, 8'd1, 24'd60), 1'b0));
    push_queue.push_back(queued_atomic(1, 24'd61, 1'b0));
    wait_cycles(100);
    check(sent.size() == 1 && sent[0].qp == 8'd1 && sent[0].psn == 24'd60,
          $sformatf("%0d responses before the results, expected 1", sent.size()));

    // The copy into two entries holds the port for several cycles
    fill_hold  = 1'b0;
    low_cycles = 0;
    filled     = 0;
    repeat (200) begin
      @(posedge clk);
      if (fill_valid && fill_ready) filled++;
      if (filled > 0 && !fill_ready) low_cycles++;
    end
    drain();
    check(filled == 2, $sformatf("%0d results taken, expected 2", filled));
    check(low_cycles >= 4, $sformatf("atomic_fill_ready low for %0d cycles", low_cycles));
    check(sent.size() == 5, $sformatf("%0d responses, expected 5", sent.size()));
    if (sent.size() == 5) begin
      check(sent[sent_index(0, 24'd20)].atomic_value == atomic_result(8'd0, 24'd20), "original's result");
      check(sent[sent_index(1, 24'd61)].atomic_value == atomic_result(8'd1, 24'd61), "QP 1 result");
      check(sent_index(0, 24'd21) > sent_index(0, 24'd20), "ACK after the atomic");
      foreach (sent[i])
        if (sent[i].qp == 8'd0 && sent[i].psn == 24'd20)
          check(sent[i].atomic_value == atomic_result(8'd0, 24'd20), "duplicate's result");
    end

    // A duplicate after the result takes the cached value at once
    push_queue.push_back(queued_atomic(0, 24'd20, 1'b1));
    drain();
    check(sent.size() == 6 && sent[5].atomic_value == atomic_result(8'd0, 24'd20), "duplicate from the cache");
  endtask

  task automatic case_remote_lookup();
    setup_regions();
    provision(1, 24'h1800, CONTROL_ALL, DOMAIN);
    register_write(qp_address(1, 16'h18), 32'h0000_ABCD);
    register_write(qp_address(1, 16'h10), 32'h5566_7788);
    wait_cycles(REMOTE_SETTLE + 2);
    write_only(1, 24'h1800, VA3, 8);
    drain();
    check(sent.size() == 1, "response missing");
    check(egress_remote_last.udp_source == 16'hABCD && egress_remote_last.mac == 48'h0201_5566_7788
          && egress_remote_last.qpn == 24'h00_1001 && egress_remote_last.ip == 32'h0A00_0001,
          $sformatf("remote %p", egress_remote_last));
  endtask

  remote_t egress_remote_last;
  always @(posedge clk) if (egress_valid && egress_ready) egress_remote_last <= egress_remote;

  // --------------------------------------------------------------------------
  // Random traffic with register writes racing it
  // --------------------------------------------------------------------------
  task automatic random_register_write();
    int q;
    int choice;
    q      = 1 + random_below(4);
    choice = random_below(12);
    case (choice)
      0: register_write(qp_address(q, 16'h00), {16'd0, DOMAIN, 1'b0, 3'(random_next() | 1), 3'b000, 1'b1});
      1: register_write(qp_address(q, 16'h00), 32'h0);
      2: register_write(qp_address(q, 16'h00), CONTROL_ALL | {16'd0, DOMAIN, 8'd0});
      3: register_write(qp_address(q, 16'h04), {8'd0, next_psn(q) + 24'(random_below(3)) - 24'd1});
      4: register_write(qp_address(q, 16'h08), random_next());
      5: register_write(qp_address(q, 16'h0C), random_next());
      6: register_write(qp_address(q, 16'h10), random_next());
      7: register_write(qp_address(q, 16'h14), random_next());
      8: register_write(qp_address(q, 16'h18), random_next());
      9: register_write(region_address(3, 16'h00), (random_below(4) == 0 ? REGION_ALL & random_next() : REGION_ALL)
                        | 32'h1 | {16'd0, DOMAIN, 8'd0});
      10: register_write(region_address(3, 16'h10), {8'd0, 24'h00_7000 + 24'(random_below(32'h9000))});
      default: register_check(qp_address(q, 4 * random_below(8)), "random register read");
    endcase
  endtask

  // Mostly well-formed traffic, so that multi-packet state is under way when
  // the registers change, with some of every kind of fault
  function automatic request_t random_request(int q);
    request_t    r;
    logic [23:0] psn;
    int          pick;
    logic [63:0] va;
    int          bytes;
    logic [23:0] remainder;
    psn  = next_psn(q);
    pick = random_below(100);
    if (pick < 6)       psn = psn - 24'(random_below(4));
    else if (pick < 9)  psn = psn + 24'(1 + random_below(3));
    va        = VA3 + 64'(random_below(32'h7000));
    bytes     = 1 + random_below(64);
    remainder = reference.qp[q].remainder;
    pick      = random_below(100);
    if (reference.qp[q].in_progress && pick < 85) begin
      if (remainder > 24'd1024)
        r = make_write(OP_WRITE_MIDDLE, q, psn, 0, 0, 0, 1024, random_below(2) == 1);
      else
        r = make_write(OP_WRITE_LAST, q, psn, 0, 0, 0, int'(remainder), 1'b1);
    end else if (pick < 40) r = make_write(OP_WRITE_ONLY, q, psn, va, KEY3, 32'(bytes), bytes, random_below(2) == 1);
    else if (pick < 55) r = make_write(OP_WRITE_FIRST, q, psn, VA3 + 64'(random_below(32'h8000)), KEY3,
                                       32'd1025 + 32'(random_below(4000)), 1024, 1'b0);
    else if (pick < 70) r = make_flush(q, psn, va, KEY3, 32'(random_below(4096)), 4'(1 + random_below(3)),
                                       2'(random_below(2)));
    else if (pick < 75) r = make_write(OP_WRITE_ONLY, q, psn, 0, 0, 0, 0, 1'b1);
    else if (pick < 80) r = make_write(OP_WRITE_MIDDLE, q, psn, 0, 0, 0, 1024, 1'b1);
    else if (pick < 83) r = make_read(q, psn, va, KEY3, 32'(random_below(5000)));
    else if (pick < 86) r = make_atomic(OP_FETCH_ADD, q, psn, va & ~64'h7, KEY3);
    else if (pick < 90) r = make_write(OP_WRITE_ONLY, q, psn, va, KEY3 ^ 32'(random_below(2) << 8), 32'(bytes),
                                       bytes, 1'b1);
    else if (pick < 93) r = make_flush(q, psn, va, KEY3, 32'd8, 4'(random_below(16)), 2'(random_below(4)));
    else                r = make_request(8'(random_below(2) == 0 ? OP_SEND_ONLY : OP_WRITE_LAST), q, psn);
    r.vlan_present = random_below(4) == 0;
    r.vlan_tci     = 16'(random_next());
    return r;
  endfunction

  task automatic case_register_race();
    setup_regions();
    for (int q = 1; q <= 4; q++) provision(q, 24'(q * 24'h10_0000), CONTROL_ALL, DOMAIN);
    region_stall_percent = 30;
    egress_stall_percent = 30;
    flush_wait           = 50;
    fork
      begin
        for (int i = 0; i < 4000; i++) begin
          int q;
          q = 1 + random_below(4);
          if (reference.qp[q].error || !reference.qp[q].valid) restart(q);
          send(random_request(q));
          if (random_below(8) == 0) wait_cycles(random_below(30));
        end
      end
      begin
        for (int i = 0; i < 1500; i++) begin
          wait_cycles(random_below(40));
          random_register_write();
        end
      end
    join
    region_stall_percent = 0;
    egress_stall_percent = 0;
    drain(400);
    for (int q = 1; q <= 4; q++)
      for (int word = 0; word < 16'h20; word += 4)
        register_check(qp_address(q, word), $sformatf("QP %0d word %02h after the race", q, word));
    begin
      int actions[5];
      int syndromes[4];
      foreach (observed[i]) begin
        actions[int'(observed[i].action)]++;
        if (observed[i].action == ACTION_NAK) syndromes[observed[i].nak_syndrome[1:0]]++;
      end
      $display("  race: NAK 0x60 %0d, 0x61 %0d, 0x62 %0d", syndromes[0], syndromes[1], syndromes[2]);
      $display("  race: %0d commands, %0d EXECUTE, %0d DUPLICATE, %0d NAK, %0d DROP, %0d ZERO, %0d responses",
               commands_seen, actions[0], actions[1], actions[2], actions[3], actions[4], sent.size());
    end
    check(commands_seen >= 4000, $sformatf("%0d commands seen", commands_seen));
  endtask

  // --------------------------------------------------------------------------
  // Rate
  // --------------------------------------------------------------------------
  // Requests held back to back, with refusals, NAKs, duplicates and drops
  task automatic case_line_rate();
    int actions[5];
    setup_regions();
    for (int q = 1; q <= 4; q++) provision(q, 24'h0, CONTROL_ALL, DOMAIN);
    drain();
    accept_count   = 0;
    accept_gap_max = 0;
    for (int i = 0; i < 2000; i++) begin
      int       q;
      request_t r;
      q = 1 + i % 4;
      case (i % 20)
        3:       r = make_write(OP_WRITE_ONLY, q, next_psn(q), VA3, KEY3 ^ 32'h100, 4, 4, 1'b1);
        5, 15:   r = make_flush(q, next_psn(q), VA3, KEY3, 32'd64, PLACEMENT_GLOBAL, SELECT_RANGE);
        6, 10:   r = make_write(OP_WRITE_ONLY, q, next_psn(q) - 24'd1, VA3, KEY3, 4, 4, 1'b1);
        9:       r = make_write(OP_WRITE_ONLY, q, next_psn(q) + 24'd9, VA3, KEY3, 4, 4, 1'b1);
        default: r = make_write(OP_WRITE_ONLY, q, next_psn(q), VA3 + 64'(4 * i), KEY3, 4, 4, 1'b1);
      endcase
      @(negedge clk);
      request       <= r;
      request_valid <= 1'b1;
      do @(posedge clk); while (!request_ready);
      if (i % 200 == 199) begin
        @(negedge clk);
        request_valid <= 1'b0;
        for (int k = 1; k <= 4; k++) restart(k);
        drain();
        last_accept = cycle + 64'd1_000_000;
      end
    end
    @(negedge clk);
    request_valid <= 1'b0;
    drain();
    foreach (observed[i]) actions[int'(observed[i].action)]++;
    $display("  line rate: %0d requests back to back, longest gap %0d cycles", accept_count, accept_gap_max);
    $display("  commands: %0d EXECUTE, %0d DUPLICATE, %0d NAK, %0d DROP", actions[0], actions[1],
             actions[2], actions[3]);
    check(accept_gap_max <= RATE_LIMIT, $sformatf("a request every %0d cycles, the limit is %0d",
                                                  accept_gap_max, RATE_LIMIT));
  endtask

  task automatic case_back_to_back();
    longint first;
    longint gap;
    setup_regions();
    provision(1, 24'h0, CONTROL_ALL, DOMAIN);
    drain();
    accept_count   = 0;
    accept_gap_max = 0;
    for (int i = 0; i < 500; i++) begin
      @(negedge clk);
      request       <= make_write(OP_WRITE_ONLY, 1, 24'(i), VA3 + 64'(4 * i), KEY3, 4, 4, 1'b1);
      request_valid <= 1'b1;
      do @(posedge clk); while (!request_ready);
    end
    @(negedge clk);
    request_valid <= 1'b0;
    drain();
    $display("  back to back: %0d requests, longest gap %0d cycles", accept_count, accept_gap_max);
    check(accept_gap_max <= RATE_LIMIT, $sformatf("a request every %0d cycles, the limit is %0d",
                                                  accept_gap_max, RATE_LIMIT));
  endtask

  // --------------------------------------------------------------------------
  // Case list
  // --------------------------------------------------------------------------
  string case_list[] = '{
    "reset_first_cycle", "reset_mid_traffic", "invalid_context", "psn_new", "psn_duplicate", "psn_out_of_sequence",
    "psn_wrap", "psn_window_limit", "model_old_connection_write", "model_old_connection_flush",
    "model_old_connection_atomic", "model_value_by_reference", "write_multi_packet",
    "write_sequence_errors", "error_state", "flush_feth", "unserved_opcodes", "qp_rights",
    "region_checks", "region_direct", "region_translation", "zero_length", "read_atomic",
    "duplicate_flush", "duplicate_other", "vlan", "msn", "register_map", "connection_start",
    "control_during_verdict", "lane_clear", "queue_pending_flush", "queue_full",
    "queue_slot_stable", "queue_random", "queue_stop", "queue_clear", "remote_lookup",
    "register_race", "line_rate", "back_to_back", "payload_oversize", "region_channel_end",
    "queue_read_packets", "queue_atomic_fill"
  };

  // Each case runs in its own process, which keeps every compiled
  // function of the bench small
  int case_request = -1;

  `define CASE_PROCESS(number, body) \
    initial forever begin \
      wait (case_request == number); \
      body(); \
      case_request = -1; \
    end

  `CASE_PROCESS(0, case_reset_first_cycle)
  `CASE_PROCESS(1, case_reset_mid_traffic)
  `CASE_PROCESS(2, case_invalid_context)
  `CASE_PROCESS(3, case_psn_new)
  `CASE_PROCESS(4, case_psn_duplicate)
  `CASE_PROCESS(5, case_psn_out_of_sequence)
  `CASE_PROCESS(6, case_psn_wrap)
  `CASE_PROCESS(7, case_psn_window_limit)
  `CASE_PROCESS(8, case_model_old_connection_write)
  `CASE_PROCESS(9, case_model_old_connection_flush)
  `CASE_PROCESS(10, case_model_old_connection_atomic)
  `CASE_PROCESS(11, case_model_value_by_reference)
  `CASE_PROCESS(12, case_write_multi_packet)
  `CASE_PROCESS(13, case_write_sequence_errors)
  `CASE_PROCESS(14, case_error_state)
  `CASE_PROCESS(15, case_flush_feth)
  `CASE_PROCESS(16, case_unserved_opcodes)
  `CASE_PROCESS(17, case_qp_rights)
  `CASE_PROCESS(18, case_region_checks)
  `CASE_PROCESS(19, case_region_direct)
  `CASE_PROCESS(20, case_region_translation)
  `CASE_PROCESS(21, case_zero_length)
  `CASE_PROCESS(22, case_read_atomic)
  `CASE_PROCESS(23, case_duplicate_flush)
  `CASE_PROCESS(24, case_duplicate_other)
  `CASE_PROCESS(25, case_vlan)
  `CASE_PROCESS(26, case_msn)
  `CASE_PROCESS(27, case_register_map)
  `CASE_PROCESS(28, case_connection_start)
  `CASE_PROCESS(29, case_control_during_verdict)
  `CASE_PROCESS(30, case_lane_clear)
  `CASE_PROCESS(31, case_queue_pending_flush)
  `CASE_PROCESS(32, case_queue_full)
  `CASE_PROCESS(33, case_queue_slot_stable)
  `CASE_PROCESS(34, case_queue_random)
  `CASE_PROCESS(35, case_queue_stop)
  `CASE_PROCESS(36, case_queue_clear)
  `CASE_PROCESS(37, case_remote_lookup)
  `CASE_PROCESS(38, case_register_race)
  `CASE_PROCESS(39, case_line_rate)
  `CASE_PROCESS(40, case_back_to_back)
  `CASE_PROCESS(41, case_payload_oversize)
  `CASE_PROCESS(42, case_region_channel_end)
  `CASE_PROCESS(43, case_queue_read_packets)
  `CASE_PROCESS(44, case_queue_atomic_fill)

  task automatic run_one(int number);
    if (!wanted(case_list[number])) return;
    start_case(case_list[number]);
    reset_bench();
    case_request = number;
    wait (case_request == -1);
    finish_case();
  endtask

  task automatic run_cases();
    bit known;
    known = run_all;
    foreach (case_list[i]) begin
      if (case_list[i] == selected) known = 1'b1;
      run_one(i);
    end
    if (!known) begin
      $display("unknown case %s", selected);
      failed++;
    end
  endtask
