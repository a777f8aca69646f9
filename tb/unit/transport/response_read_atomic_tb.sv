// ============================================================================
// response_read_atomic_tb.sv : READ, atomic and refusal cases of the transport
// ============================================================================

module response_read_atomic_tb;

  import rnic_pkg::*;

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------
  localparam int PRINT_LIMIT    = 20;
  localparam int COMMAND_LIMIT  = 400;     // cycles from a request to its checked command
  localparam int RESPONSE_LIMIT = 400;     // cycles from a sendable entry to the egress
  localparam int QUIET_CYCLES   = 120;     // cycles an entry that must wait is watched

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Transport
  // --------------------------------------------------------------------------
  request_t          request       = '0;
  logic              request_valid = 1'b0;
  logic              request_ready;
  command_t          transport_command;
  logic              transport_command_valid;
  logic              transport_command_ready;
  logic              check_done;
  logic              error_valid;
  logic [7:0]        error_qp;
  logic              lane_clear = 1'b0;
  logic              clear_busy;
  logic              connection_start;
  logic [7:0]        connection_qp;
  logic              remote_lookup;
  logic [7:0]        remote_qp;
  remote_t           remote;

  logic              qp_bus_valid   = 1'b0;
  logic              qp_bus_ready;
  register_request_t qp_bus_request = '0;
  logic [31:0]       qp_bus_read_data;
  logic              qp_bus_read_valid;

  transport transport (
    .clk                 (clk),
    .rst                 (rst),
    .request             (request),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .command             (transport_command),
    .command_valid       (transport_command_valid),
    .command_ready       (transport_command_ready),
    .check_done          (check_done),
    .error_valid         (error_valid),
    .error_qp            (error_qp),
    .lane_clear          (lane_clear),
    .clear_busy          (clear_busy),
    .connection_start    (connection_start),
    .connection_qp       (connection_qp),
    .register_valid      (qp_bus_valid),
    .register_ready      (qp_bus_ready),
    .register_request    (qp_bus_request),
    .register_read_data  (qp_bus_read_data),
    .register_read_valid (qp_bus_read_valid),
    .remote_lookup       (remote_lookup),
    .remote_qp           (remote_qp),
    .remote              (remote)
  );

  // --------------------------------------------------------------------------
  // Region table
  // --------------------------------------------------------------------------
  command_t          region_out;
  logic              region_out_valid;

  logic              region_bus_valid   = 1'b0;
  logic              region_bus_ready;
  register_request_t region_bus_request = '0;
  logic [31:0]       region_bus_read_data;
  logic              region_bus_read_valid;

  region_table regions (
    .clk                 (clk),
    .rst                 (rst),
    .command_in          (transport_command),
    .command_in_valid    (transport_command_valid),
    .command_in_ready    (transport_command_ready),
    .command_out         (region_out),
    .command_out_valid   (region_out_valid),
    .command_out_ready   (1'b1),
    .check_done          (check_done),
    .error_valid         (error_valid),
    .error_qp            (error_qp),
    .lane_clear          (lane_clear),
    .register_valid      (region_bus_valid),
    .register_ready      (region_bus_ready),
    .register_request    (region_bus_request),
    .register_read_data  (region_bus_read_data),
    .register_read_valid (region_bus_read_valid)
  );

  // --------------------------------------------------------------------------
  // Response queue
  // --------------------------------------------------------------------------
  response_t   push_response  = '0;
  logic        push_valid     = 1'b0;
  logic        push_ready;
  logic        push_pending   = 1'b0;
  logic        push_wait      = 1'b0;
  logic [4:0]  push_wait_slot = '0;
  logic [4:0]  response_slot;
  logic        flush_done_valid = 1'b0;
  logic [4:0]  flush_done_slot  = '0;
  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [4:0]  fill_slot  = '0;
  logic [63:0] fill_value = '0;
  logic        packet_valid = 1'b0;
  logic [4:0]  packet_slot  = '0;
  logic [23:0] packet_psn   = '0;
  read_part_t  packet_part  = PART_ONLY;
  logic [10:0] packet_bytes = '0;
  logic        packet_take;
  logic [RESPONSE_SLOTS-1:0] response_head;
  response_t   egress_response;
  remote_t     egress_remote;
  logic        egress_valid;
  logic        egress_ready;
  logic        egress_open        = 1'b1;
  logic        egress_empty;
  logic        power_fail_latched = 1'b0;
  logic        lane_stop          = 1'b0;

  response_queue responses (
    .clk                (clk),
    .rst                (rst),
    .response           (push_response),
    .response_valid     (push_valid),
    .response_ready     (push_ready),
    .response_pending   (push_pending),
    .response_wait      (push_wait),
    .response_wait_slot (push_wait_slot),
    .response_slot      (response_slot),
    .flush_done_valid   (flush_done_valid),
    .flush_done_slot    (flush_done_slot),
    .atomic_fill_valid  (fill_valid),
    .atomic_fill_ready  (fill_ready),
    .atomic_fill_slot   (fill_slot),
    .atomic_fill_value  (fill_value),
    .read_packet_valid  (packet_valid),
    .read_packet_slot   (packet_slot),
    .read_packet_psn    (packet_psn),
    .read_packet_part   (packet_part),
    .read_packet_bytes  (packet_bytes),
    .read_packet_take   (packet_take),
    .response_head      (response_head),
    .remote_lookup      (remote_lookup),
    .remote_qp          (remote_qp),
    .remote             (remote),
    .egress_response    (egress_response),
    .egress_remote      (egress_remote),
    .egress_valid       (egress_valid),
    .egress_ready       (egress_ready),
    .egress_empty       (egress_empty),
    .power_fail_latched (power_fail_latched),
    .lane_stop          (lane_stop),
    .lane_clear         (lane_clear)
  );

  // --------------------------------------------------------------------------
  // Egress stage stand-in
  // --------------------------------------------------------------------------
  // A take fills the stage, and the egress builder empties it when it starts
  // the frame, frame_cycles after the take unless held. A stopped egress
  // starts no frame, and the lane clear empties the stage.
  logic      stage_full   = 1'b0;
  longint    stage_due;
  int        frame_cycles = 0;
  bit        builder_hold = 1'b0;

  assign egress_ready = egress_open && !stage_full;
  assign egress_empty = !stage_full;

  always @(posedge clk) begin
    if (rst || lane_clear) begin
      stage_full <= 1'b0;
    end else if (egress_valid && egress_ready) begin
      stage_full <= 1'b1;
      stage_due   = cycle + 1 + frame_cycles;
    end else if (stage_full && !builder_hold && !power_fail_latched && !lane_stop && cycle >= stage_due) begin
      stage_full <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Case bookkeeping
  // --------------------------------------------------------------------------
  string case_name;
  int    case_errors;
  int    passed = 0;
  int    failed = 0;

  int unsigned random_state = 32'h2468_ACE1;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic void error(string message);
    case_errors++;
    if (case_errors <= PRINT_LIMIT)
      $display("  ERROR %s at cycle %0d: %s", case_name, cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) error(message);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Register ports
  // --------------------------------------------------------------------------
  // Every input is driven at the falling edge, and a handshake is judged
  // from the ready seen there, so no bench thread races a rising edge.
  task automatic qp_access(bit write, logic [15:0] offset, logic [31:0] data,
                           output logic [31:0] read_data);
    int waited;
    @(negedge clk);
    qp_bus_valid           <= 1'b1;
    qp_bus_request.write   <= write;
    qp_bus_request.address <= {4'd0, offset};
    qp_bus_request.data    <= data;
    #1;
    waited = 0;
    while (!qp_bus_ready && waited < 200) begin
      @(negedge clk);
      #1;
      waited++;
    end
    @(negedge clk);
    qp_bus_valid <= 1'b0;
    read_data = 32'hxxxx_xxxx;
    if (!write) begin
      #1;
      while (!qp_bus_read_valid && waited < 400) begin
        @(negedge clk);
        #1;
        waited++;
      end
      read_data = qp_bus_read_data;
    end
    if (waited >= 200)
      error($sformatf("QP register access at %04h never completed", offset));
  endtask

  task automatic region_access(bit write, logic [12:0] offset, logic [31:0] data,
                               output logic [31:0] read_data);
    int waited;
    @(negedge clk);
    region_bus_valid           <= 1'b1;
    region_bus_request.write   <= write;
    region_bus_request.address <= {7'd0, offset};
    region_bus_request.data    <= data;
    #1;
    waited = 0;
    while (!region_bus_ready && waited < 200) begin
      @(negedge clk);
      #1;
      waited++;
    end
    @(negedge clk);
    region_bus_valid <= 1'b0;
    read_data = 32'hxxxx_xxxx;
    if (!write) begin
      #1;
      while (!region_bus_read_valid && waited < 400) begin
        @(negedge clk);
        #1;
        waited++;
      end
      read_data = region_bus_read_data;
    end
    if (waited >= 200)
      error($sformatf("region register access at %04h never completed", offset));
  endtask

  // Register words
  localparam logic [5:0] QP_CONTROL  = 6'h00;
  localparam logic [5:0] QP_EXPECTED = 6'h04;
  localparam logic [5:0] QP_MSN      = 6'h1C;

  localparam logic [4:0] REGION_CONTROL = 5'h00;
  localparam logic [4:0] REGION_KEY     = 5'h04;
  localparam logic [4:0] REGION_VA_HIGH = 5'h08;
  localparam logic [4:0] REGION_VA_LOW  = 5'h0C;
  localparam logic [4:0] REGION_LENGTH  = 5'h10;
  localparam logic [4:0] REGION_BASE    = 5'h14;

  localparam logic [31:0] QP_VALID  = 32'h01;
  localparam logic [31:0] QP_ERROR  = 32'h02;
  localparam logic [31:0] QP_WRITE  = 32'h10;
  localparam logic [31:0] QP_READ   = 32'h20;
  localparam logic [31:0] QP_ATOMIC = 32'h40;
  localparam logic [31:0] QP_ALL    = 32'h70;

  localparam logic [31:0] MR_VALID      = 32'h01;
  localparam logic [31:0] MR_WRITE      = 32'h02;
  localparam logic [31:0] MR_READ       = 32'h04;
  localparam logic [31:0] MR_ATOMIC     = 32'h08;
  localparam logic [31:0] MR_GLOBAL     = 32'h10;
  localparam logic [31:0] MR_PERSISTENT = 32'h20;
  localparam logic [31:0] MR_PAST_END   = 32'h80;
  localparam logic [31:0] MR_ALL        = 32'h3E;

  task automatic qp_write(int q, logic [5:0] word, logic [31:0] data);
    logic [31:0] unused;
    qp_access(1'b1, 16'(q * 'h40) + 16'(word), data, unused);
  endtask

  task automatic qp_read(int q, logic [5:0] word, output logic [31:0] data);
    qp_access(1'b0, 16'(q * 'h40) + 16'(word), 32'd0, data);
  endtask

  task automatic region_write(int r, logic [4:0] word, logic [31:0] data);
    logic [31:0] unused;
    region_access(1'b1, 13'(r * 'h20) + 13'(word), data, unused);
  endtask

  task automatic region_read(int r, logic [4:0] word, output logic [31:0] data);
    region_access(1'b0, 13'(r * 'h20) + 13'(word), 32'd0, data);
  endtask

  // A new connection with the given rights, domain 0x5A
  localparam logic [7:0] DOMAIN = 8'h5A;

  task automatic provision(int q, logic [23:0] psn, logic [31:0] rights);
    qp_write(q, QP_CONTROL, 32'd0);
    qp_write(q, QP_EXPECTED, {8'd0, psn});
    qp_write(q, 6'h08, 32'h00_1000 + q);
    qp_write(q, 6'h0C, 32'h0000_0200 + q);
    qp_write(q, 6'h10, 32'h1122_3300 + q);
    qp_write(q, 6'h14, 32'h0A00_0000 + q);
    qp_write(q, 6'h18, 32'h0000_C000 + q);
    qp_write(q, QP_CONTROL, rights | QP_VALID | {16'd0, DOMAIN, 8'd0});
  endtask

  // Region words in the order software is told to use, valid bit last
  task automatic define_region(int r, logic [23:0] key, logic [63:0] va, logic [23:0] length,
                               logic [22:0] base, logic [31:0] rights);
    region_write(r, REGION_CONTROL, 32'd0);
    region_write(r, REGION_KEY, {8'd0, key});
    region_write(r, REGION_VA_HIGH, va[63:32]);
    region_write(r, REGION_VA_LOW, va[31:0]);
    region_write(r, REGION_LENGTH, {8'd0, length});
    region_write(r, REGION_BASE, {9'd0, base});
    region_write(r, REGION_CONTROL, rights | MR_VALID | {16'd0, DOMAIN, 8'd0});
  endtask

  function automatic logic [31:0] rkey_of(int r, logic [23:0] key);
    return {key, 8'(r)};
  endfunction

  // --------------------------------------------------------------------------
  // Requests and commands
  // --------------------------------------------------------------------------
  function automatic request_t make_request(logic [7:0] opcode, int q, logic [23:0] psn);
    request_t r;
    r        = '0;
    r.opcode = opcode;
    r.qp     = 8'(q);
    r.psn    = psn;
    return r;
  endfunction

  function automatic request_t make_read(int q, logic [23:0] psn, logic [63:0] va,
                                         logic [31:0] rkey, logic [31:0] length);
    request_t r;
    r            = make_request(OP_READ_REQUEST, q, psn);
    r.va         = va;
    r.rkey       = rkey;
    r.dma_length = length;
    return r;
  endfunction

  function automatic request_t make_atomic(logic [7:0] opcode, int q, logic [23:0] psn,
                                           logic [63:0] va, logic [31:0] rkey);
    request_t r;
    r          = make_request(opcode, q, psn);
    r.va       = va;
    r.rkey     = rkey;
    r.swap_add = 64'h0102_0304_0506_0708;
    r.compare  = 64'h1112_1314_1516_1718;
    if (opcode == OP_ATOMIC_WRITE) begin
      r.dma_length    = 32'd8;
      r.payload_bytes = 11'd8;
      r.payload_end   = 12'd2;
    end
    return r;
  endfunction

  function automatic request_t make_write_only(int q, logic [23:0] psn, logic [63:0] va,
                                               logic [31:0] rkey, int length);
    request_t r;
    r               = make_request(OP_WRITE_ONLY, q, psn);
    r.va            = va;
    r.rkey          = rkey;
    r.dma_length    = length;
    r.payload_bytes = 11'(length);
    r.payload_end   = 12'((length + 3) / 4);
    r.ack_request   = 1'b1;
    return r;
  endfunction

  function automatic request_t make_flush(int q, logic [23:0] psn, logic [63:0] va,
                                          logic [31:0] rkey, logic [31:0] length,
                                          logic [1:0] selectivity);
    request_t r;
    r             = make_request(OP_FLUSH, q, psn);
    r.va          = va;
    r.rkey        = rkey;
    r.dma_length  = length;
    r.placement   = PLACEMENT_PERSISTENT;
    r.selectivity = selectivity;
    return r;
  endfunction

  command_t checked[$];

  always @(posedge clk)
    if (rst) checked.delete();
    else if (region_out_valid) checked.push_back(region_out);

  task automatic send(request_t r);
    int waited;
    @(negedge clk);
    request       <= r;
    request_valid <= 1'b1;
    #1;
    waited = 0;
    while (!request_ready && waited < COMMAND_LIMIT) begin
      @(negedge clk);
      #1;
      waited++;
    end
    @(negedge clk);
    request_valid <= 1'b0;
    if (waited >= COMMAND_LIMIT) error($sformatf("request PSN %06h never taken", r.psn));
  endtask

  // The checked command of the request sent last
  task automatic next_command(output command_t c, output bit seen);
    int waited;
    waited = 0;
    while (checked.size() == 0 && waited < COMMAND_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    seen = checked.size() != 0;
    c    = seen ? checked.pop_front() : '0;
    if (!seen) error("no command left the region table");
  endtask

  // Send a request and compare its checked command with the rule
  task automatic expect_command(request_t r, request_kind_t kind, action_t action,
                                logic [7:0] syndrome, string what, output command_t c);
    bit seen;
    send(r);
    next_command(c, seen);
    if (!seen) return;
    check(c.kind == kind, $sformatf("%s: kind %0d, expected %0d", what, c.kind, kind));
    check(c.action == action, $sformatf("%s: action %0d, expected %0d", what, c.action, action));
    if (action == ACTION_NAK)
      check(c.nak_syndrome == syndrome,
            $sformatf("%s: syndrome %02h, expected %02h", what, c.nak_syndrome, syndrome));
  endtask

  // The kind of a refused or dropped packet is left open by the rules
  task automatic expect_action(request_t r, action_t action, logic [7:0] syndrome, string what,
                               output command_t c);
    bit seen;
    send(r);
    next_command(c, seen);
    if (!seen) return;
    check(c.action == action, $sformatf("%s: action %0d, expected %0d", what, c.action, action));
    if (action == ACTION_NAK)
      check(c.nak_syndrome == syndrome,
            $sformatf("%s: syndrome %02h, expected %02h", what, c.nak_syndrome, syndrome));
  endtask

  task automatic expect_translation(command_t c, logic [20:0] first_word, logic [20:0] last_word,
                                    logic [1:0] first_offset, string what);
    check(c.first_word == first_word,
          $sformatf("%s: first_word %06h, expected %06h", what, c.first_word, first_word));
    check(c.last_word == last_word,
          $sformatf("%s: last_word %06h, expected %06h", what, c.last_word, last_word));
    check(c.first_offset == first_offset,
          $sformatf("%s: first_offset %0d, expected %0d", what, c.first_offset, first_offset));
  endtask

  task automatic expect_register(logic [31:0] seen, logic [31:0] mask, logic [31:0] value,
                                 string what);
    check((seen & mask) == value,
          $sformatf("%s: read %08h under mask %08h, expected %08h", what, seen, mask, value));
  endtask

  task automatic expect_expected_psn(int q, logic [23:0] psn, string what);
    logic [31:0] value;
    qp_read(q, QP_EXPECTED, value);
    expect_register(value, 32'h00FF_FFFF, {8'd0, psn}, {what, ", EXPECTED_PSN"});
  endtask

  task automatic expect_error_bit(int q, bit error_state, string what);
    logic [31:0] value;
    qp_read(q, QP_CONTROL, value);
    expect_register(value, QP_ERROR, error_state ? QP_ERROR : 32'd0, {what, ", CONTROL error bit"});
  endtask

  // --------------------------------------------------------------------------
  // Response queue push and egress
  // --------------------------------------------------------------------------
  function automatic response_t make_response(response_kind_t kind, int q, logic [23:0] psn);
    response_t r;
    r              = '0;
    r.kind         = kind;
    r.qp           = 8'(q);
    r.psn          = psn;
    r.msn          = psn + 24'h10_0000;
    r.syndrome     = kind == RESPONSE_NAK ? AETH_NAK_ACCESS : AETH_ACK;
    r.vlan_present = psn[0];
    r.vlan_tci     = 16'h0A00 | 16'(psn[7:0]);
    if (kind == RESPONSE_ATOMIC) r.atomic_value = 64'hDEAD_0000_0000_0000 | 64'(psn);
    return r;
  endfunction

  // Push one entry, returning the slot it was given
  task automatic push(response_t r, bit pending, bit wait_result, logic [4:0] wait_slot,
                      bit wait_own, output logic [4:0] slot);
    int waited;
    @(negedge clk);
    push_response  <= r;
    push_valid     <= 1'b1;
    push_pending   <= pending;
    push_wait      <= wait_result;
    push_wait_slot <= wait_own ? response_slot : wait_slot;
    waited = 0;
    #1;
    while (!push_ready && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      push_wait_slot <= wait_own ? response_slot : wait_slot;
      #1;
      waited++;
    end
    slot = response_slot;
    @(negedge clk);
    push_valid   <= 1'b0;
    push_pending <= 1'b0;
    push_wait    <= 1'b0;
    if (waited >= RESPONSE_LIMIT) error($sformatf("push of PSN %06h never taken", r.psn));
  endtask

  task automatic push_plain(response_t r, output logic [4:0] slot);
    push(r, 1'b0, 1'b0, 5'd0, 1'b0, slot);
  endtask

  typedef struct {
    response_t response;
    remote_t   remote;
    longint    cycle;
    bit        read_take;
  } sent_t;

  sent_t sent[$];

  // Independent of the cases, a READ take pulses exactly with the egress
  // handshake of a READ response, and nothing leaves while stopped
  always @(posedge clk) begin
    if (rst) begin
      sent.delete();
    end else begin
      if (egress_valid && egress_ready) begin
        sent_t s;
        s.response  = egress_response;
        s.remote    = egress_remote;
        s.cycle     = cycle;
        s.read_take = packet_take;
        sent.push_back(s);
      end
      if (packet_take !== (egress_valid && egress_ready && egress_response.kind == RESPONSE_READ))
        error($sformatf("read_packet_take %0d with egress %0d/%0d kind %0d", packet_take,
                        egress_valid, egress_ready, egress_response.kind));
      if ((power_fail_latched || lane_stop) && egress_valid)
        error("egress_valid high while the lane is stopped");
      if (egress_valid && stage_full)
        error("entry presented while the egress stage holds an entry");
      if (packet_take && !packet_valid)
        error("read_packet_take with no packet presented");
    end
  end

  // Wait for the next response at the egress
  task automatic next_sent(output sent_t s, output bit seen, input int limit = RESPONSE_LIMIT);
    int waited;
    waited = 0;
    while (sent.size() == 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    seen = sent.size() != 0;
    if (seen) s = sent.pop_front();
  endtask

  // The next response must be this one
  task automatic expect_sent(response_kind_t kind, int q, logic [23:0] psn, string what,
                             output sent_t s);
    bit seen;
    next_sent(s, seen);
    if (!seen) begin
      error($sformatf("%s: nothing sent, expected kind %0d QP %0d PSN %06h", what, kind, q, psn));
      return;
    end
    check(s.response.kind == kind && s.response.qp == 8'(q) && s.response.psn == psn,
          $sformatf("%s: sent kind %0d QP %0d PSN %06h, expected kind %0d QP %0d PSN %06h", what,
                    s.response.kind, s.response.qp, s.response.psn, kind, q, psn));
  endtask

  // Nothing may leave for a while
  task automatic expect_quiet(int count, string what);
    sent_t s;
    bit    seen;
    next_sent(s, seen, count);
    if (seen)
      error($sformatf("%s: kind %0d QP %0d PSN %06h sent, expected nothing", what,
                      s.response.kind, s.response.qp, s.response.psn));
  endtask

  task automatic complete_flush(logic [4:0] slot);
    @(negedge clk);
    flush_done_valid <= 1'b1;
    flush_done_slot  <= slot;
    @(negedge clk);
    flush_done_valid <= 1'b0;
  endtask

  task automatic offer_fill(logic [4:0] slot, logic [63:0] value);
    int waited;
    @(negedge clk);
    fill_valid <= 1'b1;
    fill_slot  <= slot;
    fill_value <= value;
    #1;
    waited = 0;
    while (!fill_ready && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      #1;
      waited++;
    end
    @(negedge clk);
    fill_valid <= 1'b0;
    if (waited >= RESPONSE_LIMIT) error($sformatf("result for slot %0d never taken", slot));
  endtask

  // --------------------------------------------------------------------------
  // Read engine model
  // --------------------------------------------------------------------------
  // One packet is presented at a time and held until its take, and the
  // next one follows in the cycle after, as the read engine does.
  task automatic present(logic [4:0] slot, logic [23:0] psn, read_part_t part, logic [10:0] bytes,
                         output bit taken, input int limit = RESPONSE_LIMIT);
    int waited;
    @(negedge clk);
    packet_valid <= 1'b1;
    packet_slot  <= slot;
    packet_psn   <= psn;
    packet_part  <= part;
    packet_bytes <= bytes;
    #1;
    waited = 0;
    while (!packet_take && waited < limit) begin
      @(negedge clk);
      #1;
      waited++;
    end
    taken = packet_take;
    @(negedge clk);
    packet_valid <= 1'b0;
  endtask

  function automatic read_part_t part_of(int index, int count);
    if (count == 1) return PART_ONLY;
    if (index == 0) return PART_FIRST;
    if (index == count - 1) return PART_LAST;
    return PART_MIDDLE;
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  `include "response_queue_cases.svh"
  `include "transport_read_atomic_cases.svh"

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  task automatic reset_bench();
    @(negedge clk);
    rst                <= 1'b1;
    request_valid      <= 1'b0;
    qp_bus_valid       <= 1'b0;
    region_bus_valid   <= 1'b0;
    lane_clear         <= 1'b0;
    push_valid         <= 1'b0;
    push_pending       <= 1'b0;
    push_wait          <= 1'b0;
    flush_done_valid   <= 1'b0;
    fill_valid         <= 1'b0;
    packet_valid       <= 1'b0;
    egress_open        <= 1'b1;
    frame_cycles        = 0;
    builder_hold        = 1'b0;
    power_fail_latched <= 1'b0;
    lane_stop          <= 1'b0;
    repeat (3) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
  endtask

  string selected;
  bit    run_all;

  function automatic bit wanted(string name);
    return run_all || selected == name;
  endfunction

  task automatic start_case(string name);
    case_name   = name;
    case_errors = 0;
    $display("---- %s", name);
    reset_bench();
  endtask

  task automatic finish_case();
    wait_cycles(20);
    if (checked.size() != 0)
      error($sformatf("%0d commands were not expected", checked.size()));
    if (sent.size() != 0)
      error($sformatf("%0d responses were not expected, first kind %0d QP %0d PSN %06h",
                      sent.size(), sent[0].response.kind, sent[0].response.qp, sent[0].response.psn));
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s", case_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", case_name, case_errors);
    end
  endtask

  initial begin
    run_all = !$value$plusargs("case=%s", selected);
    if (!$value$plusargs("seed=%d", random_state)) random_state = 32'h2468_ACE1;
    if (random_state == 0) random_state = 1;
    run_queue_cases();
    run_transport_cases();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "response_read_atomic_tb: %0d cases failed", failed);
    $finish;
  end

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("cycles=%d", limit)) limit = 64'd5_000_000;
    wait (cycle > limit);
    $display("  watchdog in case %s", case_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "response_read_atomic_tb: watchdog after %0d cycles", limit);
  end

endmodule
