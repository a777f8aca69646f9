// ============================================================================
// response_queue_cases.svh : READ packets, atomic results and order cases
// ============================================================================

  // --------------------------------------------------------------------------
  // Field checks
  // --------------------------------------------------------------------------
  task automatic expect_read_packet(sent_t s, response_t entry, logic [23:0] psn, read_part_t part,
                                    logic [10:0] bytes, string what);
    check(s.response.kind == RESPONSE_READ && s.response.qp == entry.qp,
          $sformatf("%s: kind %0d QP %0d, expected READ of QP %0d", what, s.response.kind,
                    s.response.qp, entry.qp));
    check(s.response.psn == psn,
          $sformatf("%s: PSN %06h, expected the packet's %06h", what, s.response.psn, psn));
    check(s.response.read_part == part,
          $sformatf("%s: part %0d, expected %0d", what, s.response.read_part, part));
    check(s.response.read_bytes == bytes,
          $sformatf("%s: bytes %0d, expected %0d", what, s.response.read_bytes, bytes));
    check(s.response.msn == entry.msn,
          $sformatf("%s: MSN %06h, expected the entry's %06h", what, s.response.msn, entry.msn));
    check(s.response.vlan_present == entry.vlan_present && s.response.vlan_tci == entry.vlan_tci,
          $sformatf("%s: VLAN %0d/%04h, expected %0d/%04h", what, s.response.vlan_present,
                    s.response.vlan_tci, entry.vlan_present, entry.vlan_tci));
    check(s.read_take, $sformatf("%s: read_packet_take did not pulse with the take", what));
  endtask

  task automatic expect_value(sent_t s, logic [63:0] value, string what);
    check(s.response.atomic_value == value,
          $sformatf("%s: atomic value %016h, expected %016h", what, s.response.atomic_value, value));
  endtask

  // Present a packet and require that it is taken
  task automatic present_taken(logic [4:0] slot, logic [23:0] psn, read_part_t part,
                               logic [10:0] bytes, string what);
    bit taken;
    present(slot, psn, part, bytes, taken);
    check(taken, $sformatf("%s: packet PSN %06h of slot %0d was never taken", what, psn, slot));
  endtask

  // Present a packet that must not be taken
  task automatic present_refused(logic [4:0] slot, logic [23:0] psn, string what);
    bit taken;
    present(slot, psn, PART_ONLY, 11'd64, taken, QUIET_CYCLES);
    check(!taken, $sformatf("%s: packet PSN %06h of slot %0d was taken", what, psn, slot));
  endtask

  // --------------------------------------------------------------------------
  // A READ entry is ready only while its slot is presented
  // --------------------------------------------------------------------------
  task automatic case_queue_read_named();
    response_t entry, ack;
    logic [4:0] slot, ack_slot;
    sent_t      s;

    entry = make_response(RESPONSE_READ, 1, 24'h00_0101);
    push_plain(entry, slot);
    expect_quiet(QUIET_CYCLES, "READ entry with no packet presented");

    // An entry that is not ready does not stand in the way of another QP
    push_plain(make_response(RESPONSE_ACK, 2, 24'h00_0201), ack_slot);
    expect_sent(RESPONSE_ACK, 2, 24'h00_0201, "ACK of another QP behind an unpresented READ", s);

    present_refused(slot + 5'd1, 24'h00_0101, "packet naming another slot");
    expect_quiet(20, "READ entry with another slot presented");

    present_taken(slot, 24'h00_0555, PART_ONLY, 11'd700, "only packet");
    expect_sent(RESPONSE_READ, 1, 24'h00_0555, "only packet", s);
    expect_read_packet(s, entry, 24'h00_0555, PART_ONLY, 11'd700, "only packet");

    // The entry has left with its only part
    present_refused(slot, 24'h00_0556, "packet of a freed READ entry");

    // Other responses carry no READ fields
    ack = make_response(RESPONSE_ACK, 1, 24'h00_0102);
    push_plain(ack, ack_slot);
    expect_sent(RESPONSE_ACK, 1, 24'h00_0102, "ACK after the READ", s);
    check(s.response.read_part == PART_FIRST && s.response.read_bytes == 11'd0,
          $sformatf("ACK: part %0d bytes %0d, expected 0 and 0", s.response.read_part,
                    s.response.read_bytes));
    check(!s.read_take, "ACK: read_packet_take pulsed");
  endtask

  // --------------------------------------------------------------------------
  // A READ entry leaves with its last part and holds its QP until then
  // --------------------------------------------------------------------------
  task automatic case_queue_read_parts();
    response_t  entry, ack, other;
    logic [4:0] slot, ack_slot, other_slot;
    sent_t      s;

    // The entry's own PSN differs from the packets', so a copy is seen
    entry = make_response(RESPONSE_READ, 2, 24'h00_7777);
    ack   = make_response(RESPONSE_ACK, 2, 24'h00_0203);
    other = make_response(RESPONSE_ACK, 3, 24'h00_0300);
    push_plain(entry, slot);
    push_plain(ack, ack_slot);

    present_taken(slot, 24'h00_0200, PART_FIRST, 11'd1024, "first part");
    expect_sent(RESPONSE_READ, 2, 24'h00_0200, "first part", s);
    expect_read_packet(s, entry, 24'h00_0200, PART_FIRST, 11'd1024, "first part");
    expect_quiet(QUIET_CYCLES, "ACK behind a READ after its first part");

    // Another QP passes the unfinished READ
    push_plain(other, other_slot);
    expect_sent(RESPONSE_ACK, 3, 24'h00_0300, "ACK of another QP", s);

    present_taken(slot, 24'h00_0201, PART_MIDDLE, 11'd1024, "middle part");
    expect_sent(RESPONSE_READ, 2, 24'h00_0201, "middle part", s);
    expect_read_packet(s, entry, 24'h00_0201, PART_MIDDLE, 11'd1024, "middle part");
    expect_quiet(QUIET_CYCLES, "ACK behind a READ after its middle part");

    present_taken(slot, 24'h00_0202, PART_LAST, 11'd5, "last part");
    expect_sent(RESPONSE_READ, 2, 24'h00_0202, "last part", s);
    expect_read_packet(s, entry, 24'h00_0202, PART_LAST, 11'd5, "last part");
    expect_sent(RESPONSE_ACK, 2, 24'h00_0203, "ACK after the last part", s);
    present_refused(slot, 24'h00_0203, "packet of a READ entry freed by its last part");
  endtask

  // --------------------------------------------------------------------------
  // Two QPs' READs interleave at packet boundaries
  // --------------------------------------------------------------------------
  task automatic case_queue_read_interleave();
    response_t  first, second, other, behind;
    logic [4:0] first_slot, second_slot, other_slot, behind_slot;
    sent_t      s;

    first  = make_response(RESPONSE_READ, 4, 24'h00_0400);
    second = make_response(RESPONSE_READ, 5, 24'h00_0500);
    other  = make_response(RESPONSE_ACK, 6, 24'h00_0600);
    behind = make_response(RESPONSE_ACK, 4, 24'h00_0403);
    push_plain(first, first_slot);
    push_plain(second, second_slot);
    push_plain(behind, behind_slot);

    present_taken(first_slot, 24'h00_0400, PART_FIRST, 11'd1024, "QP 4 packet 0");
    expect_sent(RESPONSE_READ, 4, 24'h00_0400, "QP 4 packet 0", s);
    present_taken(second_slot, 24'h00_0500, PART_FIRST, 11'd1024, "QP 5 packet 0");
    expect_sent(RESPONSE_READ, 5, 24'h00_0500, "QP 5 packet 0", s);

    // An ACK of a third QP is not held behind either READ
    push_plain(other, other_slot);
    expect_sent(RESPONSE_ACK, 6, 24'h00_0600, "ACK of QP 6 between READ packets", s);

    present_taken(first_slot, 24'h00_0401, PART_MIDDLE, 11'd1024, "QP 4 packet 1");
    expect_sent(RESPONSE_READ, 4, 24'h00_0401, "QP 4 packet 1", s);
    present_taken(second_slot, 24'h00_0501, PART_MIDDLE, 11'd1024, "QP 5 packet 1");
    expect_sent(RESPONSE_READ, 5, 24'h00_0501, "QP 5 packet 1", s);
    present_taken(first_slot, 24'h00_0402, PART_LAST, 11'd12, "QP 4 packet 2");
    expect_sent(RESPONSE_READ, 4, 24'h00_0402, "QP 4 packet 2", s);
    expect_read_packet(s, first, 24'h00_0402, PART_LAST, 11'd12, "QP 4 packet 2");
    expect_sent(RESPONSE_ACK, 4, 24'h00_0403, "ACK of QP 4 after its READ", s);
    present_taken(second_slot, 24'h00_0502, PART_LAST, 11'd1, "QP 5 packet 2");
    expect_sent(RESPONSE_READ, 5, 24'h00_0502, "QP 5 packet 2", s);
    expect_read_packet(s, second, 24'h00_0502, PART_LAST, 11'd1, "QP 5 packet 2");
  endtask

  // --------------------------------------------------------------------------
  // An entry waiting on a slot is not sent before that slot's result
  // --------------------------------------------------------------------------
  task automatic case_queue_wait_fill();
    response_t  atomic, behind, other;
    logic [4:0] atomic_slot, behind_slot, other_slot;
    sent_t      s;

    atomic = make_response(RESPONSE_ATOMIC, 7, 24'h00_0700);
    behind = make_response(RESPONSE_ACK, 7, 24'h00_0701);
    other  = make_response(RESPONSE_ACK, 8, 24'h00_0800);
    push(atomic, 1'b0, 1'b1, 5'd0, 1'b1, atomic_slot);
    push_plain(behind, behind_slot);
    push_plain(other, other_slot);

    expect_sent(RESPONSE_ACK, 8, 24'h00_0800, "ACK of another QP passes a waiting atomic", s);
    expect_quiet(QUIET_CYCLES, "atomic waiting for its result");

    // A result for another slot releases nothing
    offer_fill(behind_slot, 64'h1111_2222_3333_4444);
    expect_quiet(QUIET_CYCLES, "atomic after a result for another slot");

    offer_fill(atomic_slot, 64'hFEDC_BA98_7654_3210);
    expect_sent(RESPONSE_ATOMIC, 7, 24'h00_0700, "atomic after its result", s);
    expect_value(s, 64'hFEDC_BA98_7654_3210, "atomic after its result");
    expect_sent(RESPONSE_ACK, 7, 24'h00_0701, "ACK behind the atomic", s);
    check(s.response.msn == behind.msn, "ACK behind the atomic: MSN changed");
  endtask

  // --------------------------------------------------------------------------
  // A result reaches every waiting entry, each keeping its own copy
  // --------------------------------------------------------------------------
  // The original leaves, its slot is taken by a newer atomic whose result
  // differs, and the retry still queued must carry the first value.
  task automatic case_queue_fill_copies();
    response_t  flush_first, original, flush_second, retry, late_retry, newer, filler;
    logic [4:0] flush_first_slot, original_slot, flush_second_slot, retry_slot, late_slot;
    logic [4:0] newer_slot, filler_slot;
    logic [63:0] first_value, second_value;
    sent_t      s;
    int         tries;
    bit         reused;

    first_value  = 64'h0123_4567_89AB_CDEF;
    second_value = 64'h5555_AAAA_5555_AAAA;

    flush_first  = make_response(RESPONSE_FLUSH, 9, 24'h00_0900);
    original     = make_response(RESPONSE_ATOMIC, 9, 24'h00_0901);
    flush_second = make_response(RESPONSE_FLUSH, 9, 24'h00_0902);
    retry        = make_response(RESPONSE_ATOMIC, 9, 24'h00_0901);
    late_retry   = make_response(RESPONSE_ATOMIC, 9, 24'h00_0901);
    retry.atomic_value      = 64'h0;
    late_retry.atomic_value = first_value;

    push(flush_first, 1'b1, 1'b0, 5'd0, 1'b0, flush_first_slot);
    push(original, 1'b0, 1'b1, 5'd0, 1'b1, original_slot);
    push(flush_second, 1'b1, 1'b0, 5'd0, 1'b0, flush_second_slot);
    push(retry, 1'b0, 1'b1, original_slot, 1'b0, retry_slot);
    expect_quiet(QUIET_CYCLES, "entries behind a pending FLUSH");

    offer_fill(original_slot, first_value);
    expect_quiet(QUIET_CYCLES, "filled entries behind a pending FLUSH");

    // A retry that finds the cache filled carries the value itself
    push(late_retry, 1'b0, 1'b0, 5'd0, 1'b0, late_slot);

    complete_flush(flush_first_slot);
    expect_sent(RESPONSE_FLUSH, 9, 24'h00_0900, "first FLUSH", s);
    expect_sent(RESPONSE_ATOMIC, 9, 24'h00_0901, "original atomic", s);
    expect_value(s, first_value, "original atomic");
    expect_quiet(QUIET_CYCLES, "retries behind the second FLUSH");

    // Reuse the original's slot for a newer atomic of another QP
    reused = 1'b0;
    for (tries = 0; tries < 40 && !reused; tries++) begin
      #1;
      if (response_slot == original_slot) begin
        newer = make_response(RESPONSE_ATOMIC, 10, 24'h00_0A00);
        push(newer, 1'b0, 1'b1, 5'd0, 1'b1, newer_slot);
        reused = 1'b1;
      end else begin
        filler = make_response(RESPONSE_ACK, 11, 24'h00_0B00 + 24'(tries));
        push_plain(filler, filler_slot);
        expect_sent(RESPONSE_ACK, 11, 24'h00_0B00 + 24'(tries), "filler ACK", s);
      end
    end
    check(reused, $sformatf("slot %0d was never offered again", original_slot));
    if (reused) begin
      check(newer_slot == original_slot, "newer atomic did not take the original's slot");
      expect_quiet(QUIET_CYCLES, "newer atomic before its result");
      offer_fill(original_slot, second_value);
      expect_sent(RESPONSE_ATOMIC, 10, 24'h00_0A00, "newer atomic", s);
      expect_value(s, second_value, "newer atomic");
    end

    complete_flush(flush_second_slot);
    expect_sent(RESPONSE_FLUSH, 9, 24'h00_0902, "second FLUSH", s);
    expect_sent(RESPONSE_ATOMIC, 9, 24'h00_0901, "retry filled with the original", s);
    expect_value(s, first_value, "retry filled with the original");
    expect_sent(RESPONSE_ATOMIC, 9, 24'h00_0901, "retry pushed with the value", s);
    expect_value(s, first_value, "retry pushed with the value");
  endtask

  // --------------------------------------------------------------------------
  // A waiting entry pushed in the cycle its result is taken
  // --------------------------------------------------------------------------
  task automatic case_queue_fill_same_cycle();
    response_t   original, retry;
    logic [4:0]  original_slot;
    logic [63:0] value;
    sent_t       s;
    int          waited;

    value    = 64'h8765_4321_0FED_CBA9;
    original = make_response(RESPONSE_ATOMIC, 40, 24'h00_4000);
    retry    = make_response(RESPONSE_ATOMIC, 40, 24'h00_4000);
    push(original, 1'b0, 1'b1, 5'd0, 1'b1, original_slot);

    // Both handshakes fall on the same rising edge
    waited = 0;
    #1;
    while (!(push_ready && fill_ready) && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      #1;
      waited++;
    end
    check(waited < RESPONSE_LIMIT, "push and result never ready together");
    push_response  = retry;
    push_valid     = 1'b1;
    push_wait      = 1'b1;
    push_wait_slot = original_slot;
    fill_valid     = 1'b1;
    fill_slot      = original_slot;
    fill_value     = value;
    #1;
    check(push_ready && fill_ready, "push and result not taken in the same cycle");
    @(negedge clk);
    push_valid <= 1'b0;
    push_wait  <= 1'b0;
    fill_valid <= 1'b0;

    expect_sent(RESPONSE_ATOMIC, 40, 24'h00_4000, "original", s);
    expect_value(s, value, "original");
    expect_sent(RESPONSE_ATOMIC, 40, 24'h00_4000, "retry pushed with the result", s);
    expect_value(s, value, "retry pushed with the result");
  endtask

  // --------------------------------------------------------------------------
  // Per-QP order with every kind of entry mixed
  // --------------------------------------------------------------------------
  localparam int MIXED_QPS     = 5;
  localparam int MIXED_ENTRIES = 600;

  typedef struct packed {
    response_t   response;
    logic [31:0] entry;
  } expected_response_t;

  typedef struct {
    logic [4:0]  slot;
    int          qp;
    logic [23:0] psn;
    int          packets;
    int          next;
    int          last_bytes;
  } read_job_model_t;

  typedef struct {
    longint      due;
    logic [4:0]  slot;
    logic [63:0] value;
  } event_t;

  expected_response_t mixed_expected[$];       // every QP, in push order
  read_job_model_t    mixed_reads[$];
  event_t             mixed_flushes[$];
  event_t             mixed_fills[$];
  int                 mixed_received;
  int                 mixed_expected_total;
  bit                 mixed_pushing;
  int                 mixed_read_qp_turn;

  function automatic void schedule(ref event_t events[$], input longint due, logic [4:0] slot,
                                   logic [63:0] value);
    event_t e;
    int     i;
    e.due   = due;
    e.slot  = slot;
    e.value = value;
    i = 0;
    while (i < events.size() && events[i].due <= due) i++;
    events.insert(i, e);
  endfunction

  task automatic mixed_pusher();
    for (int n = 0; n < MIXED_ENTRIES; n++) begin
      response_t          r;
      expected_response_t x;
      logic [4:0]         slot;
      int                 q, choice;
      response_kind_t     kind;

      q      = random_below(MIXED_QPS);
      choice = random_below(10);
      kind   = choice < 3 ? RESPONSE_ACK : choice < 4 ? RESPONSE_NAK : choice < 6 ? RESPONSE_FLUSH
             : choice < 8 ? RESPONSE_ATOMIC : RESPONSE_READ;
      r      = make_response(kind, 20 + q, 24'(n * 4));
      r.msn  = 24'(random_next());
      x.entry = n;

      case (kind)
        RESPONSE_FLUSH: begin
          push(r, 1'b1, 1'b0, 5'd0, 1'b0, slot);
          schedule(mixed_flushes, cycle + random_below(150), slot, '0);
          x.response = r;
          mixed_expected.push_back(x);
          mixed_expected_total++;
        end
        // An ATOMIC WRITE is answered like a FLUSH, once its result is in
        RESPONSE_ATOMIC: begin
          logic [63:0] value;
          if (random_below(3) == 0) r.kind = RESPONSE_FLUSH;
          value          = {random_next(), random_next()};
          r.atomic_value = '0;
          push(r, 1'b0, 1'b1, 5'd0, 1'b1, slot);
          schedule(mixed_fills, cycle + random_below(150), slot, value);
          x.response              = r;
          x.response.atomic_value = value;
          mixed_expected.push_back(x);
          mixed_expected_total++;
        end
        RESPONSE_READ: begin
          read_job_model_t job;
          push_plain(r, slot);
          job.slot       = slot;
          job.qp         = q;
          job.psn        = 24'(random_next());
          job.packets    = 1 + random_below(3);
          job.next       = 0;
          job.last_bytes = 1 + random_below(1024);
          mixed_reads.push_back(job);
          for (int p = 0; p < job.packets; p++) begin
            x.response           = r;
            x.response.psn       = job.psn + 24'(p);
            x.response.read_part = part_of(p, job.packets);
            x.response.read_bytes = p == job.packets - 1 ? 11'(job.last_bytes) : 11'd1024;
            mixed_expected.push_back(x);
            mixed_expected_total++;
          end
        end
        default: begin
          push_plain(r, slot);
          x.response = r;
          mixed_expected.push_back(x);
          mixed_expected_total++;
        end
      endcase
      if (random_below(4) == 0) wait_cycles(random_below(30));
    end
    mixed_pushing = 1'b0;
  endtask

  task automatic mixed_completer();
    while (mixed_pushing || mixed_flushes.size() != 0 || mixed_fills.size() != 0) begin
      @(negedge clk);
      if (mixed_flushes.size() != 0 && mixed_flushes[0].due <= cycle) begin
        complete_flush(mixed_flushes[0].slot);
        void'(mixed_flushes.pop_front());
      end
      if (mixed_fills.size() != 0 && mixed_fills[0].due <= cycle) begin
        offer_fill(mixed_fills[0].slot, mixed_fills[0].value);
        void'(mixed_fills.pop_front());
      end
    end
  endtask

  // The oldest unfinished READ of each QP, the QPs taken in turn
  task automatic mixed_read_engine();
    while (mixed_pushing || mixed_reads.size() != 0) begin
      int chosen;
      chosen = -1;
      for (int turn = 0; turn < MIXED_QPS && chosen < 0; turn++) begin
        int q;
        q = (mixed_read_qp_turn + turn) % MIXED_QPS;
        foreach (mixed_reads[i])
          if (chosen < 0 && mixed_reads[i].qp == q) chosen = i;
      end
      if (chosen < 0) begin
        @(negedge clk);
      end else begin
        read_job_model_t job;
        bit              taken;
        job = mixed_reads[chosen];
        mixed_read_qp_turn = (job.qp + 1) % MIXED_QPS;
        if (random_below(3) == 0) wait_cycles(random_below(10));
        present(job.slot, job.psn + 24'(job.next), part_of(job.next, job.packets),
                job.next == job.packets - 1 ? 11'(job.last_bytes) : 11'd1024, taken, 2000);
        if (!taken) begin
          error($sformatf("READ packet of slot %0d QP %0d never taken", job.slot, 20 + job.qp));
          mixed_reads.delete(chosen);
        end else if (job.next == job.packets - 1) begin
          mixed_reads.delete(chosen);
        end else begin
          mixed_reads[chosen].next = job.next + 1;
        end
      end
    end
  endtask

  task automatic mixed_egress();
    int idle;
    idle = 0;
    while ((mixed_pushing || mixed_received < mixed_expected_total) && idle < 3000) begin
      @(negedge clk);
      egress_open <= random_below(4) != 0;
      frame_cycles = random_below(16);
      idle++;
      while (sent.size() != 0) begin
        sent_t              s;
        expected_response_t x;
        int                 q, index;
        s = sent.pop_front();
        idle = 0;
        mixed_received++;
        q = int'(s.response.qp) - 20;
        index = -1;
        foreach (mixed_expected[i])
          if (index < 0 && mixed_expected[i].response.qp == s.response.qp) index = i;
        if (index < 0) begin
          error($sformatf("unexpected response kind %0d QP %0d PSN %06h", s.response.kind,
                          s.response.qp, s.response.psn));
          continue;
        end
        x = mixed_expected[index];
        mixed_expected.delete(index);
        if (s.response !== x.response)
          error($sformatf("QP %0d entry %0d: sent kind %0d PSN %06h MSN %06h part %0d bytes %0d value %016h, expected kind %0d PSN %06h MSN %06h part %0d bytes %0d value %016h",
                          20 + q, x.entry, s.response.kind, s.response.psn, s.response.msn,
                          s.response.read_part, s.response.read_bytes, s.response.atomic_value,
                          x.response.kind, x.response.psn, x.response.msn, x.response.read_part,
                          x.response.read_bytes, x.response.atomic_value));
        check(s.remote.qpn == 24'h00_1000 + 24'(s.response.qp),
              $sformatf("QP %0d: remote QPN %06h", s.response.qp, s.remote.qpn));
      end
    end
    egress_open <= 1'b1;
    if (mixed_received != mixed_expected_total)
      error($sformatf("%0d of %0d responses sent", mixed_received, mixed_expected_total));
  endtask

  task automatic case_queue_mixed_order();
    // Remote fields of the QPs, read by the queue through the transport
    for (int q = 0; q < MIXED_QPS; q++) provision(20 + q, 24'h0, QP_ALL);
    mixed_expected.delete();
    mixed_reads.delete();
    mixed_flushes.delete();
    mixed_fills.delete();
    mixed_received       = 0;
    mixed_expected_total = 0;
    mixed_pushing        = 1'b1;
    mixed_read_qp_turn   = 0;
    fork
      mixed_pusher();
      mixed_completer();
      mixed_read_engine();
      mixed_egress();
    join
    $display("  %0d responses for %0d entries", mixed_received, MIXED_ENTRIES);
  endtask

  // --------------------------------------------------------------------------
  // The lane clear empties every slot
  // --------------------------------------------------------------------------
  task automatic case_queue_lane_clear();
    response_t  r;
    logic [4:0] flush_slot, atomic_slot, read_slot, behind_slot, ack_slot, slot;
    logic [4:0] hold_slot;
    sent_t      s;
    int         accepted;
    bit         taken;

    egress_open <= 1'b0;
    push(make_response(RESPONSE_FLUSH, 12, 24'h00_0C00), 1'b1, 1'b0, 5'd0, 1'b0, flush_slot);
    push(make_response(RESPONSE_ATOMIC, 13, 24'h00_0D00), 1'b0, 1'b1, 5'd0, 1'b1, atomic_slot);
    push_plain(make_response(RESPONSE_READ, 14, 24'h00_0E00), read_slot);
    push_plain(make_response(RESPONSE_ACK, 12, 24'h00_0C01), behind_slot);
    push_plain(make_response(RESPONSE_ACK, 15, 24'h00_0F00), ack_slot);
    wait_cycles(30);
    check(egress_valid, "ACK of QP 15 not presented before the clear");

    @(negedge clk);
    lane_clear <= 1'b1;
    @(negedge clk);
    lane_clear <= 1'b0;
    #1;
    check(push_ready, "push not ready in the cycle after the clear");
    check(fill_ready, "result not ready in the cycle after the clear");
    egress_open <= 1'b1;

    // Nothing of before the clear comes back
    complete_flush(flush_slot);
    offer_fill(atomic_slot, 64'h7777_7777_7777_7777);
    present(read_slot, 24'h00_0E00, PART_ONLY, 11'd8, taken, QUIET_CYCLES);
    check(!taken, "READ packet of a cleared entry taken");
    expect_quiet(QUIET_CYCLES, "entries after the clear");

    // All 32 slots are free again
    push(make_response(RESPONSE_FLUSH, 16, 24'h00_1000), 1'b1, 1'b0, 5'd0, 1'b0, hold_slot);
    accepted = 1;
    for (int n = 1; n < RESPONSE_SLOTS; n++) begin
      push_plain(make_response(RESPONSE_ACK, 16, 24'h00_1000 + 24'(n)), slot);
      accepted++;
    end
    wait_cycles(10);
    @(negedge clk);
    push_response <= make_response(RESPONSE_ACK, 16, 24'h00_1020);
    push_valid    <= 1'b1;
    for (int n = 0; n < 40; n++) begin
      #1;
      check(!push_ready, "a 33rd entry was offered a slot");
      @(negedge clk);
    end
    push_valid <= 1'b0;
    check(accepted == RESPONSE_SLOTS, "32 entries were not taken after the clear");
    complete_flush(hold_slot);
    expect_sent(RESPONSE_FLUSH, 16, 24'h00_1000, "FLUSH after the clear", s);
    for (int n = 1; n < RESPONSE_SLOTS; n++)
      expect_sent(RESPONSE_ACK, 16, 24'h00_1000 + 24'(n), "ACK after the clear", s);
  endtask

  // --------------------------------------------------------------------------
  // Power fail and lane stop start no frame
  // --------------------------------------------------------------------------
  task automatic stop_step(bit power_fail, string what);
    response_t  r;
    logic [4:0] first_slot, second_slot, read_slot;
    sent_t      s;
    bit         taken;

    egress_open <= 1'b0;
    push_plain(make_response(RESPONSE_ACK, 17, 24'h00_1100), first_slot);
    push_plain(make_response(RESPONSE_NAK, 17, 24'h00_1101), second_slot);
    wait_cycles(30);
    check(egress_valid, {what, ": first ACK not presented"});

    @(negedge clk);
    if (power_fail) power_fail_latched <= 1'b1;
    else            lane_stop          <= 1'b1;
    #1;
    check(!egress_valid, {what, ": presented entry not withdrawn in the cycle of the stop"});
    egress_open <= 1'b1;
    expect_quiet(QUIET_CYCLES, {what, ": entries while stopped"});

    // A new entry and a READ packet start nothing either
    push_plain(make_response(RESPONSE_READ, 18, 24'h00_1200), read_slot);
    present(read_slot, 24'h00_1200, PART_ONLY, 11'd16, taken, QUIET_CYCLES);
    check(!taken, {what, ": READ packet taken while stopped"});
    expect_quiet(20, {what, ": READ while stopped"});

    @(negedge clk);
    power_fail_latched <= 1'b0;
    lane_stop          <= 1'b0;
    expect_sent(RESPONSE_ACK, 17, 24'h00_1100, {what, ": first ACK after the stop"}, s);
    expect_sent(RESPONSE_NAK, 17, 24'h00_1101, {what, ": NAK after the stop"}, s);
    present(read_slot, 24'h00_1200, PART_ONLY, 11'd16, taken);
    check(taken, {what, ": READ packet not taken after the stop"});
    expect_sent(RESPONSE_READ, 18, 24'h00_1200, {what, ": READ after the stop"}, s);
  endtask

  task automatic case_queue_stop();
    stop_step(1'b1, "power fail");
    stop_step(1'b0, "lane stop");
  endtask

  // --------------------------------------------------------------------------
  // Read engine stand-ins for the send-order cases
  // --------------------------------------------------------------------------
  // Every packet of a READ in turn, each gap cycles after the take of the
  // packet before
  task automatic present_run(logic [4:0] slot, logic [23:0] psn, int count, logic [10:0] last_bytes,
                             int gap, string what);
    for (int k = 0; k < count; k++) begin
      bit taken;
      wait_cycles(gap);
      present(slot, psn + 24'(k), part_of(k, count), k == count - 1 ? last_bytes : 11'd1024, taken, 2000);
      check(taken, $sformatf("%s: packet %0d of slot %0d never taken", what, k, slot));
    end
  endtask

  // Several READs, one packet each in turn, as the read engine fetches them
  task automatic present_turns(logic [4:0] slots[$], logic [23:0] psns[$], int count, string what);
    for (int k = 0; k < count; k++)
      foreach (slots[n]) begin
        bit taken;
        present(slots[n], psns[n] + 24'(k), part_of(k, count), 11'd1024, taken, 2000);
        check(taken, $sformatf("%s: packet %0d of slot %0d never taken", what, k, slots[n]));
      end
  endtask

  task automatic expect_packet(int q, logic [23:0] psn, string what);
    sent_t s;
    expect_sent(RESPONSE_READ, q, psn, what, s);
  endtask

  // The stage is full when a response turns ready, so the next choice
  // comes only once it empties
  task automatic expect_next_after_stage(response_kind_t kind, int q, logic [23:0] psn, string what,
                                         output sent_t s);
    check(stage_full, $sformatf("%s: egress stage empty when the entry turned ready, the case tests nothing", what));
    expect_sent(kind, q, psn, what, s);
  endtask

  // --------------------------------------------------------------------------
  // Other responses go before the packets of a long READ
  // --------------------------------------------------------------------------
  // An ACK, a FLUSH response and an atomic of QP 51 each turn ready while
  // a packet of the READ of QP 50 waits in the egress stage, and each must
  // be the next response chosen, ahead of the READ's next packet.
  task automatic case_queue_read_priority();
    localparam int PACKETS = 10;
    response_t   read_entry;
    logic [4:0]  read_slot;
    logic [63:0] value;

    frame_cycles = 150;
    value        = 64'h0BAD_CAFE_1234_5678;
    read_entry   = make_response(RESPONSE_READ, 50, 24'h00_5000);
    push_plain(read_entry, read_slot);
    fork
      present_run(read_slot, 24'h00_5000, PACKETS, 11'd700, 0, "long READ");
      read_priority_order(value);
    join
  endtask

  task automatic read_priority_order(logic [63:0] value);
    response_t   ack, flush, atomic;
    logic [4:0]  ack_slot, flush_slot, atomic_slot;
    sent_t       s;

    ack    = make_response(RESPONSE_ACK, 51, 24'h00_5100);
    flush  = make_response(RESPONSE_FLUSH, 51, 24'h00_5101);
    atomic = make_response(RESPONSE_ATOMIC, 51, 24'h00_5102);
    expect_packet(50, 24'h00_5000, "READ packet 0");
    push_plain(ack, ack_slot);
    wait_cycles(4);
    expect_next_after_stage(RESPONSE_ACK, 51, 24'h00_5100, "ACK ready during the READ", s);

    expect_packet(50, 24'h00_5001, "READ packet 1");
    push(flush, 1'b1, 1'b0, 5'd0, 1'b0, flush_slot);
    push(atomic, 1'b0, 1'b1, 5'd0, 1'b1, atomic_slot);
    expect_packet(50, 24'h00_5002, "READ packet 2 with the FLUSH pending");
    complete_flush(flush_slot);
    wait_cycles(2);
    expect_next_after_stage(RESPONSE_FLUSH, 51, 24'h00_5101, "FLUSH response completed during the READ", s);

    expect_packet(50, 24'h00_5003, "READ packet 3 with the atomic waiting");
    expect_packet(50, 24'h00_5004, "READ packet 4 with the atomic waiting");
    offer_fill(atomic_slot, value);
    wait_cycles(12);
    expect_next_after_stage(RESPONSE_ATOMIC, 51, 24'h00_5102, "atomic filled during the READ", s);
    expect_value(s, value, "atomic filled during the READ");

    for (int k = 5; k < 10; k++)
      expect_packet(50, 24'h00_5000 + 24'(k), $sformatf("READ packet %0d", k));
  endtask

  // --------------------------------------------------------------------------
  // READs of different QPs take turns, one packet each
  // --------------------------------------------------------------------------
  // The packets leave in the order the read engine presents them, and ACKs
  // of another QP arriving meanwhile hold none of them back for long.
  task automatic read_turns(int first_qp, int reads, int count, int acks, string what);
    logic [4:0]  slots[$];
    logic [23:0] psns[$];

    frame_cycles = 40;
    for (int n = 0; n < reads; n++) begin
      logic [4:0] slot;
      push_plain(make_response(RESPONSE_READ, first_qp + n, 24'h10_0000 * (n + 1)), slot);
      slots.push_back(slot);
      psns.push_back(24'h10_0000 * (n + 1));
    end
    wait_cycles(6);
    foreach (slots[n])
      check(response_head[slots[n]], $sformatf("%s: READ of QP %0d does not head its QP", what, first_qp + n));
    fork
      present_turns(slots, psns, count, what);
      push_acks(first_qp + reads, acks);
      turns_order(first_qp, reads, count, acks, psns, what);
    join
  endtask

  task automatic push_acks(int q, int acks);
    for (int a = 0; a < acks; a++) begin
      logic [4:0] slot;
      wait_cycles(70);
      push_plain(make_response(RESPONSE_ACK, q, 24'h00_0A00 + 24'(a)), slot);
    end
  endtask

  // Packet k of READ n is the (k * reads + n)-th READ packet to leave
  task automatic turns_order(int first_qp, int reads, int count, int acks, logic [23:0] psns[$], string what);
    int    next[$];
    int    acks_sent;
    sent_t s;
    bit    seen;

    foreach (psns[n]) next.push_back(0);
    acks_sent = 0;
    for (int p = 0; p < reads * count; ) begin
      next_sent(s, seen, 2000);
      if (!seen) begin
        error($sformatf("%s: READ packet %0d of %0d never left", what, p, reads * count));
        break;
      end
      if (s.response.kind == RESPONSE_ACK) begin
        check(s.response.qp == 8'(first_qp + reads) && s.response.psn == 24'h00_0A00 + 24'(acks_sent),
              $sformatf("%s: ACK QP %0d PSN %06h out of order", what, s.response.qp, s.response.psn));
        acks_sent++;
      end else begin
        int n = p % reads;
        check(s.response.kind == RESPONSE_READ && s.response.qp == 8'(first_qp + n)
              && s.response.psn == psns[n] + 24'(next[n]),
              $sformatf("%s: READ packet %0d is QP %0d PSN %06h, expected QP %0d PSN %06h", what, p,
                        s.response.qp, s.response.psn, first_qp + n, psns[n] + 24'(next[n])));
        next[n]++;
        p++;
      end
    end
    while (acks_sent < acks) begin
      expect_sent(RESPONSE_ACK, first_qp + reads, 24'h00_0A00 + 24'(acks_sent), {what, ": ACK"}, s);
      acks_sent++;
    end
  endtask

  task automatic case_queue_read_turns();
    read_turns(52, 2, 5, 3, "two READs");
    read_turns(54, 3, 4, 4, "three READs");
  endtask

  // --------------------------------------------------------------------------
  // A later response of the READ's own QP waits for its last packet
  // --------------------------------------------------------------------------
  task automatic case_queue_read_same_qp();
    localparam int PACKETS = 4;
    response_t   read_entry;
    logic [4:0]  read_slot, ack_slot, atomic_slot, flush_slot, other_slot;
    logic [63:0] value;
    sent_t       s;

    frame_cycles = 20;
    value        = 64'h0102_0304_0A0B_0C0D;
    read_entry   = make_response(RESPONSE_READ, 58, 24'h00_5800);
    push_plain(read_entry, read_slot);
    push_plain(make_response(RESPONSE_ACK, 58, 24'h00_5804), ack_slot);
    push(make_response(RESPONSE_ATOMIC, 58, 24'h00_5805), 1'b0, 1'b1, 5'd0, 1'b1, atomic_slot);
    push_plain(make_response(RESPONSE_FLUSH, 58, 24'h00_5806), flush_slot);
    offer_fill(atomic_slot, value);
    push_plain(make_response(RESPONSE_ACK, 59, 24'h00_5900), other_slot);
    expect_sent(RESPONSE_ACK, 59, 24'h00_5900, "ACK of another QP", s);
    wait_cycles(8);
    check(response_head[read_slot], "READ entry does not head its QP");
    check(!response_head[ack_slot] && !response_head[atomic_slot] && !response_head[flush_slot],
          $sformatf("entries behind the READ head their QP: %b %b %b", response_head[ack_slot],
                    response_head[atomic_slot], response_head[flush_slot]));
    expect_quiet(QUIET_CYCLES, "ready entries behind a READ with no packet presented");

    fork
      present_run(read_slot, 24'h00_5800, PACKETS, 11'd33, 60, "READ of QP 58");
      for (int k = 0; k < PACKETS; k++)
        expect_packet(58, 24'h00_5800 + 24'(k), $sformatf("READ packet %0d ahead of its QP's other entries", k));
    join
    wait_cycles(4);
    check(!response_head[read_slot] && response_head[ack_slot],
          $sformatf("head bits %b %b of the READ and the ACK after its last packet", response_head[read_slot],
                    response_head[ack_slot]));
    expect_sent(RESPONSE_ACK, 58, 24'h00_5804, "ACK after the READ's last packet", s);
    expect_sent(RESPONSE_ATOMIC, 58, 24'h00_5805, "atomic after the ACK", s);
    expect_value(s, value, "atomic after the ACK");
    expect_sent(RESPONSE_FLUSH, 58, 24'h00_5806, "FLUSH response after the atomic", s);
  endtask

  // --------------------------------------------------------------------------
  // No choice while the egress stage holds an entry
  // --------------------------------------------------------------------------
  // The monitor fails any entry presented while the stage is full.
  task automatic case_queue_egress_stage();
    logic [4:0] slot;
    sent_t      s;

    builder_hold = 1'b1;
    push_plain(make_response(RESPONSE_ACK, 60, 24'h00_6000), slot);
    expect_sent(RESPONSE_ACK, 60, 24'h00_6000, "first ACK into the stage", s);
    push_plain(make_response(RESPONSE_ACK, 61, 24'h00_6100), slot);
    push_plain(make_response(RESPONSE_NAK, 62, 24'h00_6200), slot);
    expect_quiet(200, "entries while the egress stage is full");
    check(stage_full && !egress_valid, "an entry was presented while the egress stage was full");

    // A stopped egress keeps its entry, and the queue still waits
    lane_stop <= 1'b1;
    builder_hold = 1'b0;
    expect_quiet(60, "entries while the lane is stopped");
    check(stage_full, "stopped egress started a frame");
    lane_stop <= 1'b0;
    expect_sent(RESPONSE_ACK, 61, 24'h00_6100, "second ACK once the stage empties", s);
    expect_sent(RESPONSE_NAK, 62, 24'h00_6200, "NAK once the stage empties", s);
  endtask

  // --------------------------------------------------------------------------
  // Runner
  // --------------------------------------------------------------------------
  task automatic run_queue_cases();
    if (wanted("queue_read_named"))      begin start_case("queue_read_named");      case_queue_read_named();      finish_case(); end
    if (wanted("queue_read_parts"))      begin start_case("queue_read_parts");      case_queue_read_parts();      finish_case(); end
    if (wanted("queue_read_interleave")) begin start_case("queue_read_interleave"); case_queue_read_interleave(); finish_case(); end
    if (wanted("queue_wait_fill"))       begin start_case("queue_wait_fill");       case_queue_wait_fill();       finish_case(); end
    if (wanted("queue_fill_copies"))     begin start_case("queue_fill_copies");     case_queue_fill_copies();     finish_case(); end
    if (wanted("queue_fill_same_cycle")) begin start_case("queue_fill_same_cycle"); case_queue_fill_same_cycle(); finish_case(); end
    if (wanted("queue_mixed_order"))     begin start_case("queue_mixed_order");     case_queue_mixed_order();     finish_case(); end
    if (wanted("queue_lane_clear"))      begin start_case("queue_lane_clear");      case_queue_lane_clear();      finish_case(); end
    if (wanted("queue_stop"))            begin start_case("queue_stop");            case_queue_stop();            finish_case(); end
    if (wanted("queue_read_priority"))   begin start_case("queue_read_priority");   case_queue_read_priority();   finish_case(); end
    if (wanted("queue_read_turns"))      begin start_case("queue_read_turns");      case_queue_read_turns();      finish_case(); end
    if (wanted("queue_read_same_qp"))    begin start_case("queue_read_same_qp");    case_queue_read_same_qp();    finish_case(); end
    if (wanted("queue_egress_stage"))    begin start_case("queue_egress_stage");    case_queue_egress_stage();    finish_case(); end
  endtask
