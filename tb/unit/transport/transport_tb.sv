// ============================================================================
// transport_tb.sv : unit testbench for the transport units
// ============================================================================

module transport_tb;

  import rnic_pkg::*;
  import transport_reference_pkg::*;

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------
  localparam int REGISTER_LIMIT = 64;      // the management block gives up after this
  localparam int RATE_LIMIT     = 20;      // cycles per request at line rate
  localparam int PRINT_LIMIT    = 30;
  localparam int REMOTE_SETTLE  = 16;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------
  logic              bus_valid = 1'b0;
  logic              bus_ready;
  register_request_t bus_request = '0;
  logic [31:0]       bus_read_data;
  logic              bus_read_valid;

  logic              qp_register_valid;
  logic              qp_register_ready;
  register_request_t qp_register_request;
  logic [31:0]       qp_register_read_data;
  logic              qp_register_read_valid;

  logic              region_register_valid;
  logic              region_register_ready;
  register_request_t region_register_request;
  logic [31:0]       region_register_read_data;
  logic              region_register_read_valid;

  logic [47:0]       local_mac;
  logic [31:0]       local_ip;
  logic [15:0]       qpn_base;
  logic [11:0]       credits     = 12'h800;
  logic [23:0]       visible_seq = 24'hFF_FFFF;
  logic [23:0]       retired_seq = 24'hFF_FFFF;
  logic [23:0]       next_seq    = 24'h00_0000;

  lane_registers registers (
    .clk                        (clk),
    .rst                        (rst),
    .register_valid             (bus_valid),
    .register_ready             (bus_ready),
    .register_request           (bus_request),
    .register_read_data         (bus_read_data),
    .register_read_valid        (bus_read_valid),
    .qp_register_valid          (qp_register_valid),
    .qp_register_ready          (qp_register_ready),
    .qp_register_request        (qp_register_request),
    .qp_register_read_data      (qp_register_read_data),
    .qp_register_read_valid     (qp_register_read_valid),
    .region_register_valid      (region_register_valid),
    .region_register_ready      (region_register_ready),
    .region_register_request    (region_register_request),
    .region_register_read_data  (region_register_read_data),
    .region_register_read_valid (region_register_read_valid),
    .local_mac                  (local_mac),
    .local_ip                   (local_ip),
    .qpn_base                   (qpn_base),
    .credits                    (credits),
    .visible_seq                (visible_seq),
    .retired_seq                (retired_seq),
    .next_seq                   (next_seq)
  );

  // --------------------------------------------------------------------------
  // Transport
  // --------------------------------------------------------------------------
  request_t     request       = '0;
  logic         request_valid = 1'b0;
  logic         request_ready;
  command_t     transport_command;
  logic         transport_command_valid;
  logic         transport_command_ready;
  logic         check_done;
  logic         error_valid;
  logic [7:0]   error_qp;
  logic         lane_clear = 1'b0;
  logic         clear_busy;
  logic         connection_start;
  logic [7:0]   connection_qp;
  logic         remote_lookup;
  logic [7:0]   remote_qp;
  remote_t      remote;

  // Commands can also be fed straight into the region table
  logic         direct_mode    = 1'b0;
  command_t     direct_command = '0;
  logic         direct_valid   = 1'b0;

  transport transport (
    .clk                 (clk),
    .rst                 (rst),
    .request             (request),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .command             (transport_command),
    .command_valid       (transport_command_valid),
    .command_ready       (transport_command_ready),
    .check_done          (check_done && !direct_mode),
    .error_valid         (error_valid),
    .error_qp            (error_qp),
    .lane_clear          (lane_clear),
    .clear_busy          (clear_busy),
    .connection_start    (connection_start),
    .connection_qp       (connection_qp),
    .register_valid      (qp_register_valid),
    .register_ready      (qp_register_ready),
    .register_request    (qp_register_request),
    .register_read_data  (qp_register_read_data),
    .register_read_valid (qp_register_read_valid),
    .remote_lookup       (remote_lookup),
    .remote_qp           (remote_qp),
    .remote              (remote)
  );

  // --------------------------------------------------------------------------
  // Region table
  // --------------------------------------------------------------------------
  command_t     region_in;
  logic         region_in_valid;
  logic         region_in_ready;
  command_t     region_out;
  logic         region_out_valid;
  logic         region_out_ready = 1'b1;

  assign region_in               = direct_mode ? direct_command : transport_command;
  assign region_in_valid         = direct_mode ? direct_valid   : transport_command_valid;
  assign transport_command_ready = !direct_mode && region_in_ready;

  region_table regions (
    .clk                 (clk),
    .rst                 (rst),
    .command_in          (region_in),
    .command_in_valid    (region_in_valid),
    .command_in_ready    (region_in_ready),
    .command_out         (region_out),
    .command_out_valid   (region_out_valid),
    .command_out_ready   (region_out_ready),
    .check_done          (check_done),
    .error_valid         (error_valid),
    .error_qp            (error_qp),
    .lane_clear          (lane_clear),
    .register_valid      (region_register_valid),
    .register_ready      (region_register_ready),
    .register_request    (region_register_request),
    .register_read_data  (region_register_read_data),
    .register_read_valid (region_register_read_valid)
  );

  // --------------------------------------------------------------------------
  // Response queue
  // --------------------------------------------------------------------------
  response_t    push_response = '0;
  logic         push_valid    = 1'b0;
  logic         push_ready;
  logic         push_pending  = 1'b0;
  logic [4:0]   response_slot;
  logic         flush_done_valid = 1'b0;
  logic [4:0]   flush_done_slot  = '0;
  response_t    egress_response;
  remote_t      egress_remote;
  logic         egress_valid;
  logic         egress_ready;
  logic         egress_open  = 1'b1;
  logic         egress_empty;
  logic         power_fail_latched = 1'b0;
  logic         lane_stop          = 1'b0;

  // A new atomic waits on the slot it is pushed into
  logic         push_wait       = 1'b0;
  logic         push_wait_self  = 1'b0;
  logic [4:0]   push_wait_other = '0;
  logic [4:0]   push_wait_slot;

  assign push_wait_slot = push_wait_self ? response_slot : push_wait_other;

  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [4:0]   fill_slot  = '0;
  logic [63:0]  fill_value = '0;

  logic         packet_valid = 1'b0;
  logic [4:0]   packet_slot  = '0;
  logic [23:0]  packet_psn   = '0;
  read_part_t   packet_part  = PART_ONLY;
  logic [10:0]  packet_bytes = '0;
  logic         packet_take;
  logic [RESPONSE_SLOTS-1:0] response_head;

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
  // the frame, up to stage_hold_limit cycles later. A stopped egress starts
  // no frame, and the lane clear empties the stage.
  logic   stage_full = 1'b0;
  longint stage_due;
  int     stage_hold_limit = 3;

  assign egress_ready = egress_open && !stage_full;
  assign egress_empty = !stage_full;

  always @(posedge clk) begin
    if (rst || lane_clear) begin
      stage_full <= 1'b0;
    end else if (egress_valid && egress_ready) begin
      stage_full <= 1'b1;
      stage_due   = cycle + 1 + random_below(stage_hold_limit + 1);
    end else if (stage_full && !power_fail_latched && !lane_stop && cycle >= stage_due) begin
      stage_full <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  transport_reference reference = new();

  string  case_name;
  int     case_errors;
  int     passed = 0;
  int     failed = 0;

  // Knobs set by the cases
  int     region_stall_percent = 0;
  int     egress_stall_percent = 0;
  bit     egress_hold          = 1'b0;
  int     flush_wait           = 0;      // cycles a FLUSH response stays pending, 0 ready
  bit     manual_flush         = 1'b0;   // pending FLUSHes complete only by complete_flush
  bit     sequencer_enabled    = 1'b1;
  bit     monitor_enabled      = 1'b1;

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  task automatic error(string message);
    case_errors++;
    if (case_errors <= PRINT_LIMIT)
      $display("  ERROR %s at cycle %0d: %s", case_name, cycle, message);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) error(message);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  localparam logic [17:0] QP_BASE     = 18'h1_0000;
  localparam logic [17:0] REGION_BASE = 18'h2_0000;

  // Reads compare with the value the reference holds when the unit takes the read
  logic [31:0] expected_read;
  bit          expected_read_known;

  // Several bench threads share the bus, one access at a time
  bit bus_owned = 1'b0;

  task automatic bus_access(bit write, logic [17:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    while (bus_owned) @(negedge clk);
    bus_owned = 1'b1;
    @(negedge clk);
    bus_valid           <= 1'b1;
    bus_request.write   <= write;
    bus_request.address <= {2'b01, address};
    bus_request.data    <= data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!bus_ready);
    @(negedge clk);
    bus_valid <= 1'b0;
    read_data = 32'hxxxx_xxxx;
    if (!write) begin
      while (!bus_read_valid) begin
        @(posedge clk);
        waited++;
        if (waited > 4 * REGISTER_LIMIT) break;
      end
      read_data = bus_read_data;
      @(negedge clk);
    end
    bus_owned = 1'b0;
    if (waited > REGISTER_LIMIT)
      error($sformatf("register %s of %05h took %0d cycles", write ? "write" : "read", address, waited));
  endtask

  task automatic register_write(logic [17:0] address, logic [31:0] data);
    logic [31:0] unused;
    bus_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(logic [17:0] address, output logic [31:0] data);
    bus_access(1'b0, address, data, data);
  endtask


  task automatic register_check(logic [17:0] address, string what);
    logic [31:0] value;
    while (bus_owned) @(negedge clk);
    expected_read_known = 1'b0;
    register_read(address, value);
    if (!expected_read_known)
      error($sformatf("%s read of %05h was never taken by a unit", what, address));
    else if (value !== expected_read)
      error($sformatf("%s read of %05h gave %08h, expected %08h", what, address, value, expected_read));
  endtask

  task automatic register_expect(logic [17:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== value)
      error($sformatf("%s read of %05h gave %08h, expected %08h", what, address, data, value));
  endtask

  // --------------------------------------------------------------------------
  // Provisioning
  // --------------------------------------------------------------------------
  localparam logic [31:0] CONTROL_VALID  = 32'h01;
  localparam logic [31:0] CONTROL_WRITE  = 32'h10;
  localparam logic [31:0] CONTROL_READ   = 32'h20;
  localparam logic [31:0] CONTROL_ATOMIC = 32'h40;
  localparam logic [31:0] CONTROL_ALL    = 32'h71;

  localparam logic [31:0] REGION_VALID      = 32'h01;
  localparam logic [31:0] REGION_WRITE      = 32'h02;
  localparam logic [31:0] REGION_READ       = 32'h04;
  localparam logic [31:0] REGION_ATOMIC     = 32'h08;
  localparam logic [31:0] REGION_GLOBAL     = 32'h10;
  localparam logic [31:0] REGION_PERSISTENT = 32'h20;
  localparam logic [31:0] REGION_ALL        = 32'h3F;

  function automatic logic [17:0] qp_address(int q, int word);
    return QP_BASE + 18'(q * 32'h40 + word);
  endfunction

  function automatic logic [17:0] region_address(int r, int word);
    return REGION_BASE + 18'(r * 32'h20 + word);
  endfunction

  // The simulator copies each task into every caller, so the setup writes
  // go through one loop each to keep the compiled bench small
  task automatic provision(int q, logic [23:0] psn, logic [31:0] control, logic [7:0] domain);
    logic [31:0] words[8];
    logic [7:0]  offsets[8];
    offsets = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h00};
    words   = '{32'h0, {8'd0, psn}, 32'h00_1000 + q, 32'h0000_0200 + q, 32'h1122_3300 + q,
                32'h0A00_0000 + q, 32'h0000_C000 + q, (control | CONTROL_VALID) | {16'd0, domain, 8'd0}};
    foreach (words[i])
      register_write(qp_address(q, offsets[i]), words[i]);
  endtask

  task automatic define_region(int r, logic [23:0] key, logic [63:0] va, logic [23:0] length,
                               logic [22:0] base, logic [31:0] control, logic [7:0] domain);
    logic [31:0] words[7];
    logic [7:0]  offsets[7];
    offsets = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h00};
    words   = '{32'h0, {8'd0, key}, va[63:32], va[31:0], {8'd0, length}, {9'd0, base},
                control | {16'd0, domain, 8'd0}};
    foreach (words[i])
      register_write(region_address(r, offsets[i]), words[i]);
  endtask

  function automatic logic [31:0] rkey_of(int r, logic [23:0] key);
    return {key, 8'(r)};
  endfunction

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  logic [PAYLOAD_PTR_BITS:0] ring = '0;

  function automatic request_t make_request(logic [7:0] opcode, int q, logic [23:0] psn);
    request_t r;
    r               = '0;
    r.opcode        = opcode;
    r.qp            = 8'(q);
    r.psn           = psn;
    r.payload_start = ring[PAYLOAD_PTR_BITS-1:0];
    r.payload_end   = ring;
    return r;
  endfunction

  function automatic request_t make_write(logic [7:0] opcode, int q, logic [23:0] psn,
                                          logic [63:0] va, logic [31:0] rkey, logic [31:0] dma_length,
                                          int payload, bit ack);
    request_t r;
    r               = make_request(opcode, q, psn);
    r.ack_request   = ack;
    r.payload_bytes = 11'(payload);
    r.payload_end   = ring + 12'((payload + 3) / 4);
    if (opcode inside {OP_WRITE_FIRST, OP_WRITE_ONLY}) begin
      r.va         = va;
      r.rkey       = rkey;
      r.dma_length = dma_length;
    end
    return r;
  endfunction

  function automatic request_t make_flush(int q, logic [23:0] psn, logic [63:0] va, logic [31:0] rkey,
                                          logic [31:0] dma_length, logic [3:0] placement,
                                          logic [1:0] selectivity);
    request_t r;
    r             = make_request(OP_FLUSH, q, psn);
    r.va          = va;
    r.rkey        = rkey;
    r.dma_length  = dma_length;
    r.placement   = placement;
    r.selectivity = selectivity;
    return r;
  endfunction

  function automatic request_t make_read(int q, logic [23:0] psn, logic [63:0] va, logic [31:0] rkey,
                                         logic [31:0] dma_length);
    request_t r;
    r            = make_request(OP_READ_REQUEST, q, psn);
    r.va         = va;
    r.rkey       = rkey;
    r.dma_length = dma_length;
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
    if (opcode == OP_ATOMIC_WRITE) r.dma_length = 32'd8;
    return r;
  endfunction

  task automatic send(request_t r);
    @(negedge clk);
    request       <= r;
    request_valid <= 1'b1;
    do @(posedge clk); while (!request_ready);
    @(negedge clk);
    request_valid <= 1'b0;
    if (r.payload_end != ring) ring = r.payload_end;
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard of the transport and the region table
  // --------------------------------------------------------------------------
  typedef struct {
    command_t command;
    bit       cleared;
  } expected_t;

  typedef struct {
    command_t command;
    bit       refused;
    bit       translated;
    bit       cleared;
  } expected_region_t;

  expected_t        transport_expected[$];
  expected_region_t region_expected[$];
  logic [7:0]       starts_expected[$];
  command_t         observed[$];          // region table outputs, for the cases
  int               commands_seen;

  // Timing of request acceptance, for the rate case
  longint           last_accept;
  longint           accept_gap_max;
  longint           accept_count;

  always @(posedge clk) begin
    if (rst) begin
      transport_expected.delete();
      region_expected.delete();
      starts_expected.delete();
      reference.invalidate_all();
    end else if (monitor_enabled) begin

      // Register requests reach the reference when the unit takes them
      if (qp_register_valid && qp_register_ready) begin
        bit started;
        expected_read_known = !qp_register_request.write;
        if (qp_register_request.write) begin
          reference.qp_write(qp_register_request.address[15:0], qp_register_request.data, started);
          if (started) starts_expected.push_back(qp_register_request.address[13:6]);
        end
        else
          expected_read = reference.qp_read(qp_register_request.address[15:0]);
      end
      if (region_register_valid && region_register_ready) begin
        expected_read_known = !region_register_request.write;
        if (region_register_request.write)
          reference.region_write(region_register_request.address[12:0], region_register_request.data);
        else
          expected_read = reference.region_read(region_register_request.address[12:0]);
      end

      // Transport decision
      if (request_valid && request_ready) begin
        expected_t entry;
        entry.command = reference.decide(request);
        entry.cleared = 1'b0;
        transport_expected.push_back(entry);
        if (accept_count > 0 && cycle > last_accept && cycle - last_accept > accept_gap_max)
          accept_gap_max = cycle - last_accept;
        last_accept = cycle;
        accept_count++;
      end

      // Verdict of the one command the region table holds
      if (check_done) begin
        if (region_expected.size() != 1) begin
          error($sformatf("check_done with %0d commands in the region table", region_expected.size()));
        end else begin
          bit refused;
          refused = region_expected[0].refused && !region_expected[0].cleared;
          if (error_valid !== refused)
            error($sformatf("error_valid %0d, expected %0d", error_valid, refused));
          else if (refused && error_qp !== region_expected[0].command.request.qp)
            error($sformatf("error_qp %0d, expected %0d", error_qp, region_expected[0].command.request.qp));
          if (!direct_mode)
            reference.verdict(refused);
        end
      end else if (error_valid) begin
        error("error_valid without check_done");
      end

      // Region table output
      if (region_out_valid && region_out_ready) begin
        if (region_expected.size() == 0) begin
          error($sformatf("region command with no input: %s", describe(region_out)));
        end else begin
          expected_region_t expected;
          string            difference;
          expected = region_expected.pop_front();
          if (expected.cleared)
            expected.command = reference.cleared(expected.command);
          difference = region_difference(region_out, expected.command,
                                         expected.translated && !expected.cleared);
          if (difference != "")
            error($sformatf("region %s differs\n    got      %s\n    expected %s", difference,
                            describe(region_out), describe(expected.command)));
        end
        observed.push_back(region_out);
        commands_seen++;
      end

      // Transport output, which the region table takes
      if (region_in_valid && region_in_ready) begin
        expected_region_t entry;
        command_t         taken;
        taken = region_in;
        if (!direct_mode) begin
          if (transport_expected.size() == 0) begin
            error($sformatf("transport command with no request: %s", describe(taken)));
          end else begin
            expected_t expected;
            string     difference;
            expected = transport_expected.pop_front();
            if (expected.cleared)
              expected.command = reference.cleared(expected.command);
            difference = transport_difference(taken, expected.command);
            if (difference != "")
              error($sformatf("transport %s differs\n    got      %s\n    expected %s", difference,
                              describe(taken), describe(expected.command)));
          end
        end
        entry.command = reference.check(taken, entry.refused, entry.translated);
        entry.cleared = 1'b0;
        region_expected.push_back(entry);
      end

      // A clear drops everything that has not left the region table
      if (lane_clear) begin
        foreach (transport_expected[i]) transport_expected[i].cleared = 1'b1;
        foreach (region_expected[i])    region_expected[i].cleared    = 1'b1;
        reference.invalidate_all();
      end

      if (connection_start) begin
        if (starts_expected.size() == 0)
          error($sformatf("connection_start for QP %0d without a new connection", connection_qp));
        else if (starts_expected.pop_front() != connection_qp)
          error($sformatf("connection_start for QP %0d out of order", connection_qp));
      end
    end
  end

  // Outstanding verdicts are tracked by index, so keep the region queue aligned
  task automatic take_command(output command_t c, input int limit = 400);
    int waited;
    waited = 0;
    while (observed.size() == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (observed.size() == 0) begin
      error("no command came out of the region table");
      c = '0;
    end else begin
      c = observed.pop_front();
    end
  endtask

  task automatic expect_command(request_kind_t kind, action_t action, logic [7:0] syndrome,
                                bit respond, string what);
    command_t c;
    take_command(c);
    if (c.kind !== kind || c.action !== action || (action == ACTION_NAK && c.nak_syndrome !== syndrome)
        || c.respond !== respond)
      error($sformatf("%s: got %s %s syn %02h respond %0d, expected %s %s syn %02h respond %0d", what,
                      kind_name(c.kind), action_name(c.action), c.nak_syndrome, c.respond,
                      kind_name(kind), action_name(action), syndrome, respond));
  endtask

  task automatic expect_action(action_t action, string what);
    command_t c;
    take_command(c);
    if (c.action !== action)
      error($sformatf("%s: got %s, expected %s (%s)", what, action_name(c.action), action_name(action),
                      describe(c)));
  endtask

  task automatic drain(int idle = 40);
    int quiet;
    quiet = 0;
    while (quiet < idle) begin
      @(posedge clk);
      if (request_valid || transport_command_valid || region_out_valid || push_valid
          || egress_valid || (stage_full && !power_fail_latched && !lane_stop)
          || transport_expected.size() > 0 || region_expected.size() > 0
          || fill_valid || fills.size() > 0 || packet_valid || read_jobs.size() > 0)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Region output and sequencer stand-in
  // --------------------------------------------------------------------------
  typedef struct {
    response_t response;
    bit        pending;
    bit        atomic_new;         // waits on its own slot for the result
    bit        atomic_duplicate;   // answered from the result cache
    int        read_length;        // bytes of a READ entry
  } push_t;

  function automatic push_t queued(response_t response, bit pending);
    push_t entry;
    entry                  = '{default: 0};
    entry.response         = response;
    entry.pending          = pending;
    return entry;
  endfunction

  function automatic response_t response_of(response_kind_t kind, logic [7:0] q, logic [23:0] psn);
    response_t response;
    response      = '0;
    response.kind = kind;
    response.qp   = q;
    response.psn  = psn;
    return response;
  endfunction

  push_t push_queue[$];

  // Results are a function of the QP and PSN, so a value copied into the
  // wrong entry is seen at the egress
  function automatic logic [63:0] atomic_result(logic [7:0] q, logic [23:0] psn);
    return {8'hA5, q, psn, psn ^ 24'h5A_C3F0};
  endfunction

  always @(negedge clk) begin
    if (egress_hold)
      egress_open <= 1'b0;
    else
      egress_open <= random_below(100) >= egress_stall_percent;
    region_out_ready <= random_below(100) >= region_stall_percent;
  end

  always @(posedge clk) begin
    if (!rst && sequencer_enabled && region_out_valid && region_out_ready && region_out.respond) begin
      push_t entry;
      entry                       = queued('0, 1'b0);
      entry.response.qp           = region_out.request.qp;
      entry.response.psn          = region_out.request.psn;
      entry.response.msn          = region_out.msn;
      entry.response.vlan_present = region_out.request.vlan_present;
      entry.response.vlan_tci     = region_out.request.vlan_tci;
      entry.response.syndrome     = AETH_ACK;
      case (region_out.action)
        ACTION_NAK: begin
          entry.response.kind     = RESPONSE_NAK;
          entry.response.syndrome = region_out.nak_syndrome;
        end
        ACTION_ZERO:
          entry.response.kind = region_out.kind == KIND_READ ? RESPONSE_FLUSH : RESPONSE_ACK;
        default:
          case (region_out.kind)
            KIND_FLUSH: begin
              entry.response.kind = RESPONSE_FLUSH;
              entry.pending       = manual_flush || flush_wait > 0;
            end
            KIND_READ: begin
              entry.response.kind = RESPONSE_READ;
              entry.read_length   = int'(region_out.request.dma_length);
            end
            KIND_ATOMIC: begin
              entry.response.kind   = region_out.request.opcode == OP_ATOMIC_WRITE ? RESPONSE_FLUSH
                                                                                  : RESPONSE_ATOMIC;
              entry.atomic_new       = region_out.action == ACTION_EXECUTE;
              entry.atomic_duplicate = region_out.action == ACTION_DUPLICATE;
            end
            default:
              entry.response.kind = RESPONSE_ACK;
          endcase
      endcase
      push_queue.push_back(entry);
    end
    if (lane_clear) push_queue.delete();
  end

  // --------------------------------------------------------------------------
  // Push driver and result cache stand-in
  // --------------------------------------------------------------------------
  typedef struct {
    bit          pending;
    int          slot;
    logic [63:0] value;
  } cached_t;

  typedef struct {
    int          slot;
    logic [31:0] key;
    longint      due;
  } fill_t;

  logic     push_taken = 1'b0;
  push_t    push_current;
  int       done_queue[$];
  cached_t  cache[logic [31:0]];
  fill_t    fills[$];
  int       fill_delay = 60;
  bit       fill_hold  = 1'b0;

  typedef struct {
    int     slot;
    longint due;
  } flush_wait_t;

  flush_wait_t pending_flushes[$];

  always @(posedge clk) push_taken <= push_valid && push_ready;

  bit push_driver_enabled = 1'b1;

  // A duplicate that finds its original pending waits on the original's
  // slot. A result is offered only while no push waiting on its slot is
  // offered, so every waiting entry is taken before its result.
  always @(negedge clk) begin
    if (!push_driver_enabled) begin
    end else if (rst || lane_clear) begin
      push_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      if (!push_valid || push_taken) begin
        push_valid <= 1'b0;
        while (push_queue.size() > 0) begin
          push_t       entry;
          logic [31:0] key;
          bit          wait_other;
          entry      = push_queue.pop_front();
          key        = {entry.response.qp, entry.response.psn};
          wait_other = 1'b0;
          if (entry.atomic_duplicate) begin
            if (!cache.exists(key)) continue;
            if (cache[key].pending) begin
              wait_other       = 1'b1;
              push_wait_other <= 5'(cache[key].slot);
            end else begin
              entry.response.atomic_value = cache[key].value;
            end
          end
          push_current   = entry;
          push_response  <= entry.response;
          push_pending   <= entry.pending;
          push_wait      <= entry.atomic_new || wait_other;
          push_wait_self <= entry.atomic_new;
          push_valid     <= 1'b1;
          break;
        end
      end

      if (fill_valid && fill_ready_taken) begin
        fill_valid <= 1'b0;
      end else if (!fill_valid && !fill_hold && fills.size() > 0 && fills[0].due <= cycle
                   && !(push_valid && !push_taken && push_wait && !push_wait_self
                        && push_wait_other == 5'(fills[0].slot))) begin
        fill_t next;
        next = fills.pop_front();
        cache[next.key].pending = 1'b0;
        fill_valid <= 1'b1;
        fill_slot  <= 5'(next.slot);
        fill_value <= cache[next.key].value;
      end
    end
  end

  logic fill_ready_taken = 1'b0;
  always @(posedge clk) fill_ready_taken <= fill_valid && fill_ready;

  always @(posedge clk) begin
    if (!rst && push_valid && push_ready) begin
      if (push_pending && !manual_flush) begin
        flush_wait_t waiting;
        waiting.slot = response_slot;
        waiting.due  = cycle + flush_wait;
        pending_flushes.push_back(waiting);
      end
      if (push_current.atomic_new) begin
        fill_t       fill;
        logic [31:0] key;
        key        = {push_response.qp, push_response.psn};
        fill.slot  = response_slot;
        fill.key   = key;
        fill.due   = cycle + random_below(fill_delay);
        cache[key] = '{pending: 1'b1, slot: response_slot, value: atomic_result(push_response.qp, push_response.psn)};
        fills.push_back(fill);
      end
    end
    if (!rst && pending_flushes.size() > 0 && pending_flushes[0].due <= cycle) begin
      done_queue.push_back(pending_flushes[0].slot);
      void'(pending_flushes.pop_front());
    end
    if (lane_clear || rst) begin
      pending_flushes.delete();
      done_queue.delete();
      fills.delete();
      cache.delete();
    end
  end

  // Completions leave one per cycle
  always @(negedge clk) begin
    flush_done_valid <= 1'b0;
    if (!rst && done_queue.size() > 0) begin
      flush_done_valid <= 1'b1;
      flush_done_slot  <= 5'(done_queue.pop_front());
    end
  end

  task automatic complete_flush(int slot);
    done_queue.push_back(slot);
    wait_cycles(2);
  endtask

  // --------------------------------------------------------------------------
  // Read engine stand-in
  // --------------------------------------------------------------------------
  // Jobs of different QPs take turns one packet at a time, and a job waits
  // for the older jobs of its own QP and until response_head names its
  // entry, as the read engine fetches only then.
  typedef struct {
    int          slot;
    logic [7:0]  qp;
    logic [23:0] psn;
    int          length;
    int          sent;
  } read_job_model_t;

  read_job_model_t read_jobs[$];
  int              read_turn;
  int              read_job_index = -1;
  int              packet_stall_percent = 20;
  bit              packet_taken = 1'b0;

  function automatic int packets_of(int length);
    return length <= 1024 ? 1 : (length + 1023) / 1024;
  endfunction

  always @(posedge clk) begin
    packet_taken <= packet_take;
    if (!rst && push_valid && push_ready && push_response.kind == RESPONSE_READ)
      read_jobs.push_back('{slot: response_slot, qp: push_response.qp, psn: push_response.psn,
                            length: push_current.read_length, sent: 0});
    if (rst || lane_clear) read_jobs.delete();
  end

  always @(negedge clk) begin
    if (rst || lane_clear) begin
      packet_valid   <= 1'b0;
      read_job_index  = -1;
    end else begin
      if (packet_valid && packet_taken) begin
        packet_valid <= 1'b0;
        read_jobs[read_job_index].sent++;
        if (read_jobs[read_job_index].sent == packets_of(read_jobs[read_job_index].length))
          read_jobs.delete(read_job_index);
        read_job_index = -1;
      end else if (!packet_valid && read_jobs.size() > 0 && random_below(100) >= packet_stall_percent) begin
        read_turn++;
        for (int k = 0; k < read_jobs.size() && read_job_index < 0; k++) begin
          int  index;
          bit  blocked;
          index   = (read_turn + k) % read_jobs.size();
          blocked = 1'b0;
          for (int m = 0; m < index; m++)
            if (read_jobs[m].qp == read_jobs[index].qp) blocked = 1'b1;
          if (!response_head[read_jobs[index].slot]) blocked = 1'b1;
          if (!blocked) read_job_index = index;
        end
        if (read_job_index >= 0) begin
          read_job_model_t job;
          int              count;
          int              bytes;
          job   = read_jobs[read_job_index];
          count = packets_of(job.length);
          bytes = job.sent == count - 1 ? job.length - 1024 * job.sent : 1024;
          packet_valid <= 1'b1;
          packet_slot  <= 5'(job.slot);
          packet_psn   <= job.psn + 24'(job.sent);
          packet_bytes <= 11'(bytes);
          packet_part  <= count == 1 ? PART_ONLY : job.sent == 0 ? PART_FIRST
                        : job.sent == count - 1 ? PART_LAST : PART_MIDDLE;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response queue model
  // --------------------------------------------------------------------------
  // An entry waiting for a result becomes ready some cycles after the
  // result is taken, and a READ entry is eligible in the cycle after its
  // packet is presented. The model follows the queue's own view for both
  // and checks that view against the stand-ins. The chain of a QP follows
  // arrival, and the choice follows the send order: every entry that is not
  // a READ before every READ entry, and a READ entry behind the other READs
  // once a packet other than its last is taken.
  typedef struct {
    bit        valid;
    bit        ready;
    bit        is_read;
    bit        waiting;
    int        wait_slot;
    bit        filled;
    longint    filled_at;
    response_t response;
    longint    order;          // arrival
    longint    arrived;        // cycle it last arrived in the queue's order
    longint    linked_at;      // first cycle in which it can be chosen
    longint    moved_at;       // cycle of its last move in the send order
  } slot_model_t;

  localparam int FILL_LIMIT  = 120;      // cycles from a result to its entries being ready
  localparam int LINK_CYCLES = 3;        // from a push to the first cycle it can be chosen
  localparam int HEAD_WINDOW = 4;        // cycles of model history that response_head may show

  slot_model_t slot_model[RESPONSE_SLOTS];
  longint      push_order;
  int          picked_slot = -1;
  remote_t     remote_at_lookup;
  remote_t     remote_before_lookup;
  bit          remote_settled;
  longint      remote_changed[QP_COUNT];
  remote_t     remote_previous[QP_COUNT];
  response_t   sent[$];
  logic [4:0]  packet_slot_before;
  bit          packet_valid_before;
  logic [RESPONSE_SLOTS-1:0] head_history[HEAD_WINDOW];
  bit          others_history[HEAD_WINDOW];
  longint      gated_choices;
  longint      order_checks;

  function automatic bit sendable(int i);
    if (slot_model[i].ready) return 1'b1;
    if (slot_model[i].waiting) return slot_model[i].filled && responses.ready[i];
    if (slot_model[i].is_read) return responses.read_named[i];
    return 1'b0;
  endfunction

  function automatic bit heads_chain(int i);
    if (!slot_model[i].valid) return 1'b0;
    foreach (slot_model[j])
      if (slot_model[j].valid && slot_model[j].response.qp == slot_model[i].response.qp
          && slot_model[j].order < slot_model[i].order)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit eligible(int i);
    return heads_chain(i) && sendable(i) && cycle >= slot_model[i].linked_at;
  endfunction

  // Arrival order, a READ entry arriving again after each packet but its
  // last. Entries that arrive in the same cycle are ordered by slot.
  function automatic bit goes_before(int i, int j);
    if (slot_model[i].arrived != slot_model[j].arrived) return slot_model[i].arrived < slot_model[j].arrived;
    return i < j;
  endfunction

  // A READ entry is held back while another kind was sendable in the cycle
  // before, which the queue registers. The choice is checked against the
  // queue's own flag, and the flag against the model's history.
  function automatic bit choosable(int i);
    return eligible(i) && !(slot_model[i].is_read && responses.others_sendable);
  endfunction

  function automatic logic [RESPONSE_SLOTS-1:0] eligible_slots();
    logic [RESPONSE_SLOTS-1:0] found;
    foreach (slot_model[i]) found[i] = eligible(i);
    return found;
  endfunction

  // The bit of a slot may show the model's head flag of any of the last
  // HEAD_WINDOW cycles, which covers the link two cycles after a push or the
  // release a cycle after a take, and then the one register. Any other
  // value is an error.
  task automatic check_heads();
    foreach (slot_model[i]) begin
      bit allowed;
      allowed = 1'b0;
      for (int k = 0; k < HEAD_WINDOW; k++)
        if (response_head[i] === head_history[k][i]) allowed = 1'b1;
      if (!allowed)
        error($sformatf("response_head[%0d] is %b, the model had %b %b %b %b in the last four cycles", i,
                        response_head[i], head_history[0][i], head_history[1][i], head_history[2][i],
                        head_history[3][i]));
    end
  endtask

  // The order matrix, checked for every pair of linked entries that has not
  // moved in the last two cycles, because the queue updates it a cycle late
  task automatic check_order();
    for (int i = 0; i < RESPONSE_SLOTS; i++)
      for (int j = i + 1; j < RESPONSE_SLOTS; j++)
        if (slot_model[i].valid && slot_model[j].valid && cycle >= slot_model[i].linked_at
            && cycle >= slot_model[j].linked_at && cycle >= slot_model[i].moved_at + 2
            && cycle >= slot_model[j].moved_at + 2) begin
          order_checks++;
          if (responses.arrived_first[RESPONSE_SLOTS * i + j] !== goes_before(i, j))
            error($sformatf("order of slots %0d and %0d is %b, the send order puts %0d first", i, j,
                            responses.arrived_first[RESPONSE_SLOTS * i + j], goes_before(i, j) ? i : j));
        end
  endtask

  always @(posedge clk) begin
    if (!rst) check_heads();

    if (rst || lane_clear) begin
      foreach (slot_model[i]) slot_model[i].valid = 1'b0;
      picked_slot = -1;
    end else begin

      // Views of the stand-ins
      foreach (slot_model[i]) begin
        if (slot_model[i].valid && slot_model[i].waiting && !slot_model[i].filled && responses.ready[i])
          error($sformatf("slot %0d ready before its atomic result", i));
        if (slot_model[i].valid && slot_model[i].waiting && slot_model[i].filled && !responses.ready[i]
            && cycle - slot_model[i].filled_at > FILL_LIMIT)
          error($sformatf("slot %0d not ready %0d cycles after its result", i, FILL_LIMIT));
        if (responses.read_named[i] && !(packet_valid_before && packet_slot_before == 5'(i)))
          error($sformatf("slot %0d named by no presented packet", i));
      end
      packet_valid_before = packet_valid && !packet_take;
      packet_slot_before  = packet_slot;

      // Choice
      if (responses.pick_valid) begin
        int best;
        int chosen;
        chosen = -1;
        foreach (responses.oldest[i])
          if (responses.oldest[i]) begin
            if (chosen >= 0) error("two response slots chosen at once");
            chosen = i;
          end
        best = -1;
        foreach (slot_model[i])
          if (choosable(i) && (best < 0 || goes_before(i, best)))
            best = i;
        if (best < 0)
          error($sformatf("response slot %0d chosen with no entry eligible", chosen));
        else if (chosen != best)
          error($sformatf("response slot %0d chosen, the first eligible in send order is %0d", chosen, best));
        if (!egress_empty)
          error($sformatf("response slot %0d chosen while the egress stage holds an entry", chosen));
        if (power_fail_latched)
          error("response chosen while the power-fail latch is set");
        picked_slot = chosen;
      end

      // Remote lookup, settled when no register write reached the QP just before
      if (remote_lookup) begin
        remote_at_lookup     = reference.remote_of(remote_qp);
        remote_before_lookup = remote_previous[remote_qp];
        remote_settled       = cycle - remote_changed[remote_qp] > REMOTE_SETTLE;
      end

      // Egress
      if (egress_valid && !egress_empty)
        error("response presented while the egress stage holds an entry");
      if (!egress_empty && !power_fail_latched && !lane_stop && |eligible_slots())
        gated_choices++;
      if (egress_valid && egress_ready) begin
        if (power_fail_latched)
          error("response presented while the power-fail latch is set");
        if (picked_slot < 0 || !slot_model[picked_slot].valid) begin
          error("egress took a response that was never chosen");
        end else begin
          response_t expected;
          bit        last;
          expected = slot_model[picked_slot].response;
          last     = 1'b1;
          if (slot_model[picked_slot].is_read) begin
            if (!packet_valid || packet_slot != 5'(picked_slot))
              error($sformatf("READ slot %0d sent without its packet presented", picked_slot));
            expected.psn        = packet_psn;
            expected.read_part  = packet_part;
            expected.read_bytes = packet_bytes;
            last                = packet_part == PART_LAST || packet_part == PART_ONLY;
          end
          if (packet_take !== slot_model[picked_slot].is_read)
            error($sformatf("read_packet_take %0d for slot %0d", packet_take, picked_slot));
          if (egress_response !== expected)
            error($sformatf("egress response of slot %0d differs: got %p expected %p", picked_slot,
                            egress_response, expected));
          if (egress_remote !== remote_at_lookup && !(!remote_settled && egress_remote === remote_before_lookup))
            error($sformatf("egress remote of QP %0d differs", egress_response.qp));
          if (last) begin
            slot_model[picked_slot].valid = 1'b0;
          end else begin
            slot_model[picked_slot].arrived  = cycle + 1;
            slot_model[picked_slot].moved_at = cycle;
          end
          sent.push_back(egress_response);
        end
        picked_slot = -1;
      end else if (packet_take) begin
        error("read_packet_take without a response taken");
      end

      // Completion
      if (flush_done_valid) begin
        if (!slot_model[flush_done_slot].valid || slot_model[flush_done_slot].ready)
          error($sformatf("flush_done for slot %0d, which holds no pending entry", flush_done_slot));
        slot_model[flush_done_slot].ready = 1'b1;
      end

      // Push
      if (push_valid && push_ready) begin
        if (slot_model[response_slot].valid)
          error($sformatf("push into slot %0d, which is in use", response_slot));
        slot_model[response_slot].valid     = 1'b1;
        slot_model[response_slot].ready     = !push_pending && !push_wait && push_response.kind != RESPONSE_READ;
        slot_model[response_slot].is_read   = push_response.kind == RESPONSE_READ;
        slot_model[response_slot].waiting   = push_wait;
        slot_model[response_slot].wait_slot = push_wait_slot;
        slot_model[response_slot].filled    = 1'b0;
        slot_model[response_slot].response  = push_response;
        slot_model[response_slot].order     = push_order;
        slot_model[response_slot].arrived   = cycle + 2;
        slot_model[response_slot].linked_at = cycle + LINK_CYCLES;
        slot_model[response_slot].moved_at  = cycle;
        push_order++;
      end

      // Result, copied into every entry that waits on its slot
      if (fill_valid && fill_ready) begin
        bit found;
        found = 1'b0;
        foreach (slot_model[i])
          if (slot_model[i].valid && slot_model[i].waiting && !slot_model[i].filled
              && slot_model[i].wait_slot == int'(fill_slot)) begin
            slot_model[i].filled                = 1'b1;
            slot_model[i].filled_at             = cycle;
            slot_model[i].response.atomic_value = fill_value;
            found = 1'b1;
          end
        if (!found) error($sformatf("atomic result for slot %0d with no entry waiting", fill_slot));
      end

      check_order();
    end

    // Heads of the chains and sendable entries of other kinds than READ
    // after this cycle's changes
    if (!rst) begin
      bit allowed;
      allowed = 1'b0;
      for (int k = 0; k < HEAD_WINDOW; k++)
        if (responses.others_sendable === others_history[k]) allowed = 1'b1;
      if (!allowed)
        error($sformatf("others_sendable is %b, the model had %b %b %b %b in the last four cycles",
                        responses.others_sendable, others_history[0], others_history[1], others_history[2],
                        others_history[3]));
    end
    for (int k = HEAD_WINDOW - 1; k > 0; k--) begin
      head_history[k]   = head_history[k - 1];
      others_history[k] = others_history[k - 1];
    end
    others_history[0] = 1'b0;
    foreach (slot_model[i]) begin
      head_history[0][i] = !rst && heads_chain(i);
      if (!rst && eligible(i) && !slot_model[i].is_read) others_history[0] = 1'b1;
    end

    // Remote changes for the settle rule
    if (!rst && qp_register_valid && qp_register_ready && qp_register_request.write
        && qp_register_request.address[5:0] inside {6'h08, 6'h0C, 6'h10, 6'h14, 6'h18}) begin
      int q;
      q = qp_register_request.address[13:6];
      remote_previous[q] = reference.remote_of(q);
      remote_changed[q]  = cycle;
    end
  end

  function automatic int occupancy();
    int count;
    count = 0;
    foreach (slot_model[i]) if (slot_model[i].valid) count++;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  `include "transport_cases.svh"

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  task automatic reset_bench();
    @(negedge clk);
    rst                  <= 1'b1;
    request_valid        <= 1'b0;
    bus_valid            <= 1'b0;
    direct_mode          <= 1'b0;
    direct_valid         <= 1'b0;
    lane_clear           <= 1'b0;
    power_fail_latched   <= 1'b0;
    lane_stop            <= 1'b0;
    region_stall_percent  = 0;
    egress_stall_percent  = 0;
    stage_hold_limit      = 3;
    egress_hold           = 1'b0;
    flush_wait            = 0;
    manual_flush          = 1'b0;
    sequencer_enabled     = 1'b1;
    monitor_enabled       = 1'b1;
    push_driver_enabled   = 1'b1;
    bus_owned             = 1'b0;
    fill_delay            = 60;
    fill_hold             = 1'b0;
    packet_stall_percent  = 20;
    push_wait            <= 1'b0;
    push_wait_self       <= 1'b0;
    push_queue.delete();
    observed.delete();
    sent.delete();
    repeat (3) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
  endtask

  task automatic finish_case();
    drain();
    if (transport_expected.size() != 0)
      error($sformatf("%0d transport commands never came out", transport_expected.size()));
    if (region_expected.size() != 0)
      error($sformatf("%0d region commands never came out", region_expected.size()));
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s", case_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", case_name, case_errors);
    end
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
  endtask

  initial begin
    run_all = !$value$plusargs("case=%s", selected);
    if (!$value$plusargs("seed=%d", random_state)) random_state = 32'h1234_5678;
    if (random_state == 0) random_state = 1;
    run_cases();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "transport_tb: %0d cases failed", failed);
    $finish;
  end

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("cycles=%d", limit)) limit = 64'd20_000_000;
    wait (cycle > limit);
    $display("  transport step %0d awaiting %0d command %0d mark %0d clear_busy %0d request %0d/%0d",
             transport.step, transport.awaiting_verdict, transport.command_valid, transport.mark_pending,
             clear_busy, request_valid, request_ready);
    $display("  region step %0d out %0d/%0d in %0d/%0d, bus %0d/%0d owned %0d, push %0d/%0d",
             regions.step, region_out_valid, region_out_ready, region_in_valid, region_in_ready,
             bus_valid, bus_ready, bus_owned, push_valid, push_ready);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "transport_tb: watchdog after %0d cycles in case %s", limit, case_name);
  end

endmodule
