// ============================================================================
// lane_sequencer_tb.sv : unit testbench for the lane sequencer
// ============================================================================

module lane_sequencer_tb;

  import rnic_pkg::*;

  localparam int     FAILURE_PRINTS = 40;
  localparam int     PATIENCE       = 20000;
  localparam longint TOP_WORD       = (64'd1 << WORD_ADDR_BITS) - 1;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic                     clk                = 1'b0;
  logic                     rst                = 1'b1;
  logic                     command_valid      = 1'b0;
  logic                     command_ready;
  command_t                 command            = '0;
  logic                     dispatch_valid;
  logic                     dispatch_ready     = 1'b1;
  dispatch_t                dispatch;
  logic [CREDIT_BITS-1:0]   credits_available  = CREDIT_BITS'(DRAIN_CREDITS);
  logic                     credit_take;
  logic [CREDIT_BITS-1:0]   credit_count;
  logic [SEQ_BITS-1:0]      visible_seq        = '1;
  logic [SEQ_BITS-1:0]      retired_seq        = '1;
  logic [SEQ_BITS-1:0]      next_seq;
  logic                     response_valid;
  logic                     response_ready     = 1'b1;
  response_t                response;
  logic                     response_pending;
  logic                     response_wait;
  logic [RESPONSE_BITS-1:0] response_wait_slot;
  logic [RESPONSE_BITS-1:0] response_slot      = '0;
  logic                     flush_done_valid;
  logic [RESPONSE_BITS-1:0] flush_done_slot;
  logic                     flushes_pending;
  logic                     read_job_valid;
  logic                     read_job_ready     = 1'b1;
  read_job_t                read_job;
  logic [63:0]              atomic_result      = '0;
  logic                     atomic_result_valid = 1'b0;
  logic                     atomic_result_ready;
  logic                     atomic_fill_valid;
  logic                     atomic_fill_ready  = 1'b1;
  logic [RESPONSE_BITS-1:0] atomic_fill_slot;
  logic [63:0]              atomic_fill_value;
  logic                     power_fail_latched = 1'b0;
  logic                     lane_stop          = 1'b0;
  logic                     lane_clear         = 1'b0;
  logic                     lane_failed        = 1'b0;
  logic                     clear_busy;
  logic                     count_write_executed;
  logic                     count_flush_executed;
  logic                     count_nak_sent;
  logic                     count_duplicate;
  logic                     flush_wait_valid;
  logic [31:0]              flush_wait_cycles;
  logic                     flush_wait_persistent;
  logic                     probe_dispatch_valid;
  logic                     probe_dispatch_atomic;
  logic [QP_BITS-1:0]       probe_dispatch_qp;
  logic [PSN_BITS-1:0]      probe_dispatch_psn;

  always #5 clk = ~clk;

  lane_sequencer dut (
    .clk                   (clk),
    .rst                   (rst),
    .command_valid         (command_valid),
    .command_ready         (command_ready),
    .command               (command),
    .dispatch_valid        (dispatch_valid),
    .dispatch_ready        (dispatch_ready),
    .dispatch              (dispatch),
    .credits_available     (credits_available),
    .credit_take           (credit_take),
    .credit_count          (credit_count),
    .visible_seq           (visible_seq),
    .retired_seq           (retired_seq),
    .next_seq              (next_seq),
    .response_valid        (response_valid),
    .response_ready        (response_ready),
    .response              (response),
    .response_pending      (response_pending),
    .response_wait         (response_wait),
    .response_wait_slot    (response_wait_slot),
    .response_slot         (response_slot),
    .flush_done_valid      (flush_done_valid),
    .flush_done_slot       (flush_done_slot),
    .flushes_pending       (flushes_pending),
    .read_job_valid        (read_job_valid),
    .read_job_ready        (read_job_ready),
    .read_job              (read_job),
    .atomic_result         (atomic_result),
    .atomic_result_valid   (atomic_result_valid),
    .atomic_result_ready   (atomic_result_ready),
    .atomic_fill_valid     (atomic_fill_valid),
    .atomic_fill_ready     (atomic_fill_ready),
    .atomic_fill_slot      (atomic_fill_slot),
    .atomic_fill_value     (atomic_fill_value),
    .power_fail_latched    (power_fail_latched),
    .lane_stop             (lane_stop),
    .lane_clear            (lane_clear),
    .lane_failed           (lane_failed),
    .clear_busy            (clear_busy),
    .count_write_executed  (count_write_executed),
    .count_flush_executed  (count_flush_executed),
    .count_nak_sent        (count_nak_sent),
    .count_duplicate       (count_duplicate),
    .flush_wait_valid      (flush_wait_valid),
    .flush_wait_cycles     (flush_wait_cycles),
    .flush_wait_persistent (flush_wait_persistent),
    .probe_dispatch_valid  (probe_dispatch_valid),
    .probe_dispatch_atomic (probe_dispatch_atomic),
    .probe_dispatch_qp     (probe_dispatch_qp),
    .probe_dispatch_psn    (probe_dispatch_psn)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  longint          cycle;
  int              passed;
  int              failed;
  string           case_name;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= FAILURE_PRINTS) $display("FAIL cycle %0d [%s]: %s", cycle, case_name, message);
    end
  endfunction

  function automatic longint draw(longint range);
    longint unsigned product;
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return longint'((product >> 11) % longint'(range));
  endfunction

  // --------------------------------------------------------------------------
  // Command log
  // --------------------------------------------------------------------------
  // Accepted commands and what they owe
  typedef struct {
    command_t command;
    longint   accept_cycle;
    bit       executed_write;
    bit       read;
    bit       atomic;
    bit       duplicate_atomic;
    int       original;            // atomic that a duplicate repeats
    bit       waiting;             // entry waits for an atomic result
    bit       result_taken;
    logic [63:0] value;            // result of an executed atomic
    bit       dropped;
    bit       flush;
    bit       persistent;
    bit       need_dispatch;
    bit       dispatched;
    bit       need_response;
    bit       responded;
    bit       pending;
    bit       completed;
    int       slot;
    longint   covered [$];
  } entry_t;

  typedef struct {
    logic [SEQ_BITS-1:0] seq;
    int                  qp;
    longint              first;
    longint              last;
  } written_t;

  entry_t   log [$];
  written_t written [$];
  int       dropped_count;
  int       released_count;
  int       taken_while_clearing;

  function automatic bit ring_words(command_t c);
    return c.request.payload_end[PAYLOAD_PTR_BITS-1:0] != c.request.payload_start;
  endfunction

  function automatic bit empty_flush(command_t c);
    return c.request.selectivity == SELECT_RANGE && c.request.dma_length == 0;
  endfunction

  // byte enables of one word, bit 3 for the lowest address
  function automatic logic [3:0] word_enable(command_t c, longint word);
    logic [3:0] enable = '0;
    longint     first_byte = longint'(c.first_word) * 4 + longint'(c.first_offset);
    longint     last_byte  = first_byte + longint'(c.request.payload_bytes) - 1;
    for (int k = 0; k < 4; k++)
      if (word * 4 + k >= first_byte && word * 4 + k <= last_byte) enable[3 - k] = 1'b1;
    return enable;
  endfunction

  // Last four atomics of each QP, as log indices, the youngest answering
  int cache_model [QP_COUNT][$];

  function automatic int cached_atomic(command_t c);
    int qp = int'(c.request.qp);
    for (int i = cache_model[qp].size() - 1; i >= 0; i--)
      if (log[cache_model[qp][i]].command.request.psn == c.request.psn) return cache_model[qp][i];
    return -1;
  endfunction

  function automatic void log_command(command_t c);
    entry_t e;
    e.command          = c;
    e.accept_cycle     = cycle;
    e.executed_write   = c.action == ACTION_EXECUTE && c.kind == KIND_WRITE && c.request.payload_bytes != 0;
    e.read             = (c.action == ACTION_EXECUTE || c.action == ACTION_DUPLICATE) && c.kind == KIND_READ &&
                         c.request.dma_length != 0;
    e.atomic           = c.action == ACTION_EXECUTE && c.kind == KIND_ATOMIC;
    e.duplicate_atomic = c.action == ACTION_DUPLICATE && c.kind == KIND_ATOMIC;
    e.original         = e.duplicate_atomic ? cached_atomic(c) : -1;
    e.flush            = (c.action == ACTION_EXECUTE || c.action == ACTION_DUPLICATE) && c.kind == KIND_FLUSH;
    e.persistent       = c.request.placement != PLACEMENT_GLOBAL;
    e.dropped          = lane_stop;
    e.need_dispatch    = e.executed_write || e.atomic || ring_words(c);
    e.need_response    = c.respond && (e.executed_write || e.flush || c.action == ACTION_ZERO ||
                                       c.action == ACTION_NAK ||
                                       (c.action == ACTION_DUPLICATE && c.kind == KIND_WRITE));
    e.need_response    = e.need_response || e.read || e.atomic || e.original >= 0;
    e.waiting          = 1'b0;
    e.result_taken     = 1'b0;
    e.value            = '0;
    if (e.dropped) begin
      e.executed_write = 1'b0;
      e.read           = 1'b0;
      e.atomic         = 1'b0;
      e.original       = -1;
      e.flush          = 1'b0;
      e.need_dispatch  = ring_words(c);
      e.need_response  = 1'b0;
      dropped_count++;
    end
    e.dispatched     = 1'b0;
    e.responded      = 1'b0;
    e.pending        = 1'b0;
    e.completed      = 1'b0;
    e.slot           = -1;
    if (e.flush && !empty_flush(c) && !e.dropped)
      foreach (written[i])
        if (written[i].qp == int'(c.request.qp) && written[i].first <= longint'(c.last_word) &&
            longint'(c.first_word) <= written[i].last)
          e.covered.push_back(longint'(written[i].seq));
    log.push_back(e);
  endfunction

  function automatic int next_dispatch();
    foreach (log[i]) if (log[i].need_dispatch && !log[i].dispatched) return i;
    return -1;
  endfunction

  function automatic int next_response();
    foreach (log[i]) if (log[i].need_response && !log[i].responded) return i;
    return -1;
  endfunction

  function automatic int outstanding();
    int count = 0;
    foreach (log[i])
      if ((log[i].need_dispatch && !log[i].dispatched) || (log[i].need_response && !log[i].responded) ||
          (log[i].pending && !log[i].completed) || log[i].waiting)
        count++;
    return count;
  endfunction

  // Every write of the QP to the range must have reached the placement in
  // the channel itself, whatever the lane has seen of it.
  function automatic void check_flush_safe(int index, string when);
    foreach (log[index].covered[i]) begin
      logic [SEQ_BITS-1:0] seq = SEQ_BITS'(log[index].covered[i]);
      check(seq_reached(log[index].persistent ? retired_true : visible_true, seq),
            $sformatf("FLUSH QP %0d PSN %06h %s while write seq %06h is short of its placement",
                      log[index].command.request.qp, log[index].command.request.psn, when, seq));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Channel model
  // --------------------------------------------------------------------------
  typedef struct {
    logic [SEQ_BITS-1:0] seq;
    int                  words;
  } channel_entry_t;

  channel_entry_t channel_queued [$];
  channel_entry_t channel_appended [$];
  longint         credits_taken;
  longint         credits_returned;
  int             credit_limit   = DRAIN_CREDITS;
  bit             append_enable  = 1'b1;
  bit             retire_enable  = 1'b1;
  int             channel_stall  = 0;      // percent of cycles without a step
  int             sequence_delay = 0;      // cycles the lane sees the sequences late
  logic [SEQ_BITS-1:0] visible_true;
  logic [SEQ_BITS-1:0] retired_true;
  logic [SEQ_BITS-1:0] visible_history [$];
  logic [SEQ_BITS-1:0] retired_history [$];
  int             dispatch_stall = 0;
  int             response_stall = 0;
  logic [SEQ_BITS-1:0] expected_seq;

  // Atomic results in dispatch order, READ jobs and the fill port
  int     result_order [$];
  longint result_due [$];
  int     fill_expected [$];
  bit     result_enable = 1'b1;
  int     result_stall  = 0;
  int     read_stall    = 0;
  int     fill_stall    = 0;
  int     read_jobs;
  int     atomics_dispatched;
  int     duplicates_answered;
  int     duplicates_waiting;

  always @(negedge clk) begin
    atomic_result_valid = !rst && result_enable && result_order.size() > 0 && result_due[0] <= cycle &&
                          (result_stall == 0 || draw(100) >= result_stall);
    atomic_result       = result_order.size() > 0 ? log[result_order[0]].value : '0;
    read_job_ready      = read_stall == 0 || draw(100) >= read_stall;
    atomic_fill_ready   = fill_stall == 0 || draw(100) >= fill_stall;
  end

  function automatic void channel_reset();
    result_order.delete();
    result_due.delete();
    fill_expected.delete();
    foreach (cache_model[q]) cache_model[q].delete();
    channel_queued.delete();
    channel_appended.delete();
    credits_taken    = 0;
    credits_returned = 0;
    visible_true     = '1;
    retired_true     = '1;
    visible_seq      = '1;
    retired_seq      = '1;
    visible_history.delete();
    retired_history.delete();
    expected_seq     = '0;
    written.delete();
  endfunction

  always @(negedge clk) begin
    longint in_use;
    if (!rst) begin
      if (append_enable && channel_queued.size() > 0 && draw(100) >= channel_stall) begin
        channel_appended.push_back(channel_queued.pop_front());
        visible_true = channel_appended[$].seq;
      end
      if (retire_enable && channel_appended.size() > 0 && draw(100) >= channel_stall) begin
        credits_returned++;
        channel_appended[0].words--;
        if (channel_appended[0].words == 0) begin
          retired_true = channel_appended[0].seq;
          void'(channel_appended.pop_front());
        end
      end
      visible_history.push_back(visible_true);
      retired_history.push_back(retired_true);
      while (visible_history.size() > sequence_delay + 1) begin
        void'(visible_history.pop_front());
        void'(retired_history.pop_front());
      end
      visible_seq = visible_history[0];
      retired_seq = retired_history[0];
    end
    in_use = credits_taken - credits_returned;
    credits_available = in_use >= longint'(credit_limit) ? '0 : CREDIT_BITS'(longint'(credit_limit) - in_use);
    dispatch_ready    = draw(100) >= dispatch_stall;
  end

  // --------------------------------------------------------------------------
  // Response queue model
  // --------------------------------------------------------------------------
  typedef struct {
    bit used;
    int entry;
    int free_in;
    bit waiting;
    int wait_slot;
  } response_entry_t;

  response_entry_t responses [RESPONSE_SLOTS];
  bit              response_block = 1'b0;

  function automatic void responses_reset();
    foreach (responses[n]) responses[n] = '{used: 1'b0, entry: -1, free_in: -1, waiting: 1'b0, wait_slot: -1};
  endfunction

  always @(negedge clk) begin
    int free_slot = -1;
    foreach (responses[n]) begin
      if (responses[n].used && responses[n].free_in > 0) responses[n].free_in--;
      if (responses[n].used && responses[n].free_in == 0) responses[n].used = 1'b0;
    end
    for (int n = 0; n < RESPONSE_SLOTS; n++) begin
      if (!responses[n].used) begin
        free_slot = n;
        break;
      end
    end
    response_slot  = free_slot < 0 ? '0 : RESPONSE_BITS'(free_slot);
    response_ready = free_slot >= 0 && draw(100) >= response_stall && !response_block;
  end

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  int     count_writes;
  int     count_flushes;
  int     count_naks;
  int     count_duplicates;
  int     seen_writes;
  int     seen_flushes;
  int     seen_naks;
  int     seen_duplicates;
  int     zero_waits_due;
  int     zero_waits_next;
  int     zero_waits_late;
  bit     zero_persistent;
  bit     zero_persistent_next;
  bit     zero_persistent_late;
  int     table_reports;
  int     zero_reports;
  int     discarded_flushes;
  longint accept_cycles [$];
  bit     stopped;

  always @(posedge clk) begin
    int index;
    cycle++;

    if (rst) begin
      check(!command_ready, "command_ready high during reset");
      check(!dispatch_valid, "dispatch_valid high during reset");
      check(!response_valid, "response_valid high during reset");
    end else begin
      // a stopped lane takes commands even while clearing, a power fail alone none
      if (command_ready)
        check(!lane_clear && (lane_stop || (!power_fail_latched && !clear_busy && read_job_ready)),
              "command_ready high while held, clearing or with the read engine full");
      // state 0 is the idle state of the sequencer
      if (lane_stop && !lane_clear && dut.state == 3'd0)
        check(command_ready, "command_ready low in an idle stopped lane");

      // statistics pulses
      seen_writes     += int'(count_write_executed);
      seen_flushes    += int'(count_flush_executed);
      seen_naks       += int'(count_nak_sent);
      seen_duplicates += int'(count_duplicate);

      // flush waits, a zero wait three cycles after its ready response
      if (flush_wait_valid) begin
        if (flush_done_valid) begin
          table_reports++;
        end else begin
          check(zero_waits_due > 0, "flush wait reported with no FLUSH completing");
          check(flush_wait_cycles == 0, $sformatf("FLUSH without a hit waited %0d", flush_wait_cycles));
          check(flush_wait_persistent == zero_persistent, "zero wait with the wrong placement");
          zero_reports++;
        end
      end else begin
        check(!flush_done_valid, "flush completion without its wait");
      end
      check(zero_waits_due == 0 || (flush_wait_valid && !flush_done_valid),
            "zero wait of a FLUSH not reported alone");
      zero_waits_due       = zero_waits_late;
      zero_persistent      = zero_persistent_late;
      zero_waits_late      = zero_waits_next;
      zero_persistent_late = zero_persistent_next;
      zero_waits_next      = 0;

      // pending FLUSH completed
      if (flush_done_valid) begin
        index = responses[flush_done_slot].used ? responses[flush_done_slot].entry : -1;
        check(index >= 0 && log[index].flush && log[index].pending && !log[index].completed,
              $sformatf("completion of response slot %0d, which holds no pending FLUSH", flush_done_slot));
        if (index >= 0) begin
          check(flush_wait_persistent == log[index].persistent, "completion with the wrong placement");
          check(flush_wait_cycles >= 1 && flush_wait_cycles <= 32'(cycle - log[index].accept_cycle),
                $sformatf("pending FLUSH waited %0d cycles, %0d since it was taken", flush_wait_cycles,
                          cycle - log[index].accept_cycle));
          check_flush_safe(index, "completed");
          log[index].completed = 1'b1;
          responses[flush_done_slot].free_in = 1 + int'(draw(3));
        end
      end

      // dispatch
      if (dispatch_valid && dispatch_ready) begin
        check(!dispatch.copy || (!power_fail_latched && !lane_stop), "copy record while stopped");
        check(!power_fail_latched || lane_stop, "dispatch record under a power fail without a lane stop");
        index = next_dispatch();
        check(index >= 0, "dispatch with no command waiting for one");
        if (index >= 0) begin
          log[index].dispatched = 1'b1;
          check(dispatch.payload_start == log[index].command.request.payload_start &&
                dispatch.payload_end == log[index].command.request.payload_end,
                "dispatch payload pointers wrong");
          check(dispatch.copy == (log[index].executed_write && !log[index].dropped), "dispatch copy bit wrong");
          if (dispatch.copy) check_write_dispatch(index);
          else if (log[index].atomic && !log[index].dropped) check_atomic_dispatch(index);
          else check(!credit_take && !probe_dispatch_valid, "release took credits or probed");
          if (!(log[index].atomic && !log[index].dropped))
            check(!probe_dispatch_atomic && dispatch.command.op != CHANNEL_ATOMIC, "atomic record for another command");
          if (log[index].dropped) released_count++;
        end
      end else begin
        check(!credit_take, "credit_take without a dispatch");
        check(!probe_dispatch_valid && !probe_dispatch_atomic, "dispatch probe without a dispatch");
      end

      // atomic results, taken only once the atomic's response is queued
      if (atomic_result_valid && atomic_result_ready) begin
        index = result_order.pop_front();
        void'(result_due.pop_front());
        check(log[index].responded, "atomic result taken before its response entry");
        log[index].result_taken = 1'b1;
        fill_expected.push_back(index);
      end

      // fills, before this cycle's push, in result order
      if (atomic_fill_valid && atomic_fill_ready) begin
        index = fill_expected.size() > 0 ? fill_expected.pop_front() : -1;
        check(index >= 0, "atomic fill with no result taken");
        if (index >= 0) check_fill(index);
      end

      // READ job and its response move together
      if (read_job_valid && read_job_ready) begin
        check(response_valid && response_ready && response.kind == RESPONSE_READ, "READ job without its response");
        read_jobs++;
      end

      // response
      if (response_valid && response_ready) begin
        index = next_response();
        check(index >= 0, "response with no command waiting for one");
        check(!(stopped && index >= 0 && !log[index].executed_write && !log[index].atomic),
              "response other than an ACK or atomic after the stop");
        if (index >= 0) check_response(index);
      end

      // the sequencer serves one command at a time, the latest one taken,
      // and hands its tracker request over in the command's own steps
      if (dut.track_handoff)
        check(log.size() > 0 && !log[$].dropped, "tracker request for a dropped command");

      // command
      if (command_valid && command_ready) begin
        taken_while_clearing += int'(clear_busy);
        log_command(command);
        accept_cycles.push_back(cycle);
        count_duplicates += int'(command.action == ACTION_DUPLICATE && !lane_stop);
      end
    end
  end

  task automatic check_write_dispatch(int index);
    command_t            c     = log[index].command;
    logic [8:0]          words = 9'(c.last_word - c.first_word + 1);
    channel_command_t    chan  = dispatch.command;

    check(chan.op == CHANNEL_WRITE, "write dispatched with the wrong channel op");
    check(chan.seq == expected_seq, $sformatf("write took seq %06h, expected %06h", chan.seq, expected_seq));
    check(chan.word_addr == c.first_word && chan.word_count == words,
          $sformatf("write words %0d+%0d, expected %0d+%0d", chan.word_addr, chan.word_count,
                    c.first_word, words));
    check(chan.first_enable == word_enable(c, longint'(c.first_word)) &&
          chan.last_enable == word_enable(c, longint'(c.last_word)),
          $sformatf("enables %04b %04b for offset %0d length %0d, expected %04b %04b",
                    chan.first_enable, chan.last_enable, c.first_offset, c.request.payload_bytes,
                    word_enable(c, longint'(c.first_word)), word_enable(c, longint'(c.last_word))));
    check(dispatch.payload_bytes == c.request.payload_bytes && dispatch.first_offset == c.first_offset,
          "dispatch payload length or offset wrong");
    check(credit_take && credit_count == CREDIT_BITS'(words), "credits not taken with the dispatch");
    check(credits_available >= CREDIT_BITS'(words),
          $sformatf("dispatch of %0d words with %0d credits", words, credits_available));
    check(probe_dispatch_valid && probe_dispatch_qp == c.request.qp && probe_dispatch_psn == c.request.psn,
          "dispatch probe wrong");
    check(next_seq == expected_seq, "next_seq differs from the sequence taken");

    credits_taken += longint'(words);
    channel_queued.push_back('{seq: expected_seq, words: int'(words)});
    written.push_back('{seq: expected_seq, qp: int'(c.request.qp), first: longint'(c.first_word),
                        last: longint'(c.last_word)});
    count_writes++;
    expected_seq++;
  endtask

  task automatic check_response(int index);
    command_t       c = log[index].command;
    response_kind_t kind;
    logic [7:0]     syndrome = AETH_ACK;

    if (c.action == ACTION_NAK) begin
      kind     = RESPONSE_NAK;
      syndrome = c.nak_syndrome;
    end else if (log[index].atomic || log[index].duplicate_atomic) begin
      kind = c.request.opcode == OP_ATOMIC_WRITE ? RESPONSE_FLUSH : RESPONSE_ATOMIC;
    end else if (log[index].read) begin
      kind = RESPONSE_READ;
    end else if (c.kind == KIND_FLUSH || (c.action == ACTION_ZERO && c.kind == KIND_READ)) begin
      kind = RESPONSE_FLUSH;
    end else begin
      kind = RESPONSE_ACK;
    end
    check(response.kind == kind && response.syndrome == syndrome,
          $sformatf("response kind %0d syndrome %02h, expected %0d %02h for PSN %06h",
                    response.kind, response.syndrome, kind, syndrome, c.request.psn));
    check(response.qp == c.request.qp && response.psn == c.request.psn && response.msn == c.msn &&
          response.vlan_present == c.request.vlan_present && response.vlan_tci == c.request.vlan_tci,
          $sformatf("response fields wrong for PSN %06h", c.request.psn));
    if (log[index].executed_write || log[index].atomic) check(log[index].dispatched, "response before its dispatch");
    if (log[index].read) check_read_job(index);
    else check(!(read_job_valid && read_job_ready), "READ job with another response");

    log[index].responded = 1'b1;
    log[index].slot      = int'(response_slot);
    check(!responses[response_slot].used, "response pushed into a used slot");
    responses[response_slot] = '{used: 1'b1, entry: index, free_in: -1, waiting: 1'b0, wait_slot: -1};
    if (log[index].atomic) begin
      check(response_wait && response_wait_slot == response_slot, "atomic response not waiting on its own slot");
    end else if (log[index].duplicate_atomic) begin
      check_duplicate(index);
    end else begin
      check(!response_wait, "response other than an atomic waiting");
    end
    if (response_wait) begin
      log[index].waiting = 1'b1;
      responses[response_slot].waiting   = 1'b1;
      responses[response_slot].wait_slot = int'(response_wait_slot);
    end

    if (log[index].flush) begin
      count_flushes++;
      log[index].pending = response_pending;
      if (!response_pending) begin
        check_flush_safe(index, "answered at once");
        zero_waits_next      = 1;
        zero_persistent_next = log[index].persistent;
      end
      if (empty_flush(c)) check(!response_pending, "FLUSH of no word left pending");
    end else begin
      check(!response_pending, "response other than a FLUSH pending");
    end
    if (kind == RESPONSE_NAK) count_naks++;
    if (!response_pending && !response_wait) responses[response_slot].free_in = 1 + int'(draw(4));
  endtask

  // A duplicate carries the original's result, or waits on the original's entry
  task automatic check_duplicate(int index);
    int original = log[index].original;
    int slot     = log[original].slot;

    if (response_wait) begin
      check(response_wait_slot == RESPONSE_BITS'(slot) && responses[slot].used && responses[slot].entry == original &&
            responses[slot].waiting,
            $sformatf("duplicate atomic PSN %06h waits on slot %0d, original in slot %0d %s",
                      log[index].command.request.psn, response_wait_slot, slot,
                      responses[slot].waiting ? "and waiting" : "and already filled"));
      duplicates_waiting++;
    end else begin
      check(log[original].result_taken, "duplicate atomic answered before the original's result returned");
      check(log[index].command.request.opcode == OP_ATOMIC_WRITE || response.atomic_value == log[original].value,
            $sformatf("duplicate atomic PSN %06h value %016h, expected %016h", log[index].command.request.psn,
                      response.atomic_value, log[original].value));
    end
    duplicates_answered++;
  endtask

  // Fill of an atomic's own entry and of every duplicate waiting on it
  task automatic check_fill(int index);
    int slot = int'(atomic_fill_slot);

    check(atomic_fill_slot == RESPONSE_BITS'(log[index].slot) && atomic_fill_value == log[index].value,
          $sformatf("fill slot %0d value %016h, expected slot %0d value %016h", atomic_fill_slot, atomic_fill_value,
                    log[index].slot, log[index].value));
    check(responses[slot].used && responses[slot].entry == index && responses[slot].waiting,
          "fill of a slot that holds no waiting atomic");
    foreach (responses[n]) begin
      if (responses[n].used && responses[n].waiting && responses[n].wait_slot == slot) begin
        responses[n].waiting = 1'b0;
        responses[n].free_in = 1 + int'(draw(4));
        log[responses[n].entry].waiting = 1'b0;
      end
    end
  endtask

  task automatic check_read_job(int index);
    command_t c = log[index].command;

    check(read_job_valid && read_job_ready, "READ response without its job");
    check(read_job.slot == response_slot && read_job.qp == c.request.qp && read_job.psn == c.request.psn,
          "READ job slot, QP or PSN wrong");
    check(read_job.byte_addr == {c.first_word, c.first_offset} &&
          read_job.length == c.request.dma_length[BYTE_ADDR_BITS:0],
          $sformatf("READ job address %06h length %0d, expected %06h %0d", read_job.byte_addr, read_job.length,
                    {c.first_word, c.first_offset}, c.request.dma_length));
    check(read_job.wait_seq == expected_seq - 1'b1,
          $sformatf("READ job waits on seq %06h, expected %06h", read_job.wait_seq, expected_seq - 1'b1));
  endtask

  // An atomic runs behind every earlier FLUSH of the lane
  task automatic check_atomic_dispatch(int index);
    command_t                  c    = log[index].command;
    channel_command_t          chan = dispatch.command;
    logic [WORD_ADDR_BITS-1:0] pair = {c.first_word[WORD_ADDR_BITS-1:1], 1'b0};
    atomic_op_t                op;

    if (c.request.opcode == OP_ATOMIC_WRITE)   op = ATOMIC_WRITE;
    else if (c.request.opcode == OP_FETCH_ADD) op = ATOMIC_FADD;
    else                                       op = ATOMIC_CSWAP;
    check(chan.op == CHANNEL_ATOMIC && chan.seq == expected_seq && chan.word_addr == pair && chan.word_count == 9'd2 &&
          chan.first_enable == 4'hF && chan.last_enable == 4'hF,
          $sformatf("atomic command op %0d seq %06h word %0d+%0d, expected seq %06h word %0d", chan.op, chan.seq,
                    chan.word_addr, chan.word_count, expected_seq, pair));
    check(dispatch.atomic_op == op && dispatch.swap_add == c.request.swap_add && dispatch.compare == c.request.compare,
          "atomic operation or operands wrong");
    check(credit_take && credit_count == CREDIT_BITS'(ATOMIC_CREDITS), "atomic did not take its credits");
    check(credits_available >= CREDIT_BITS'(ATOMIC_CREDITS),
          $sformatf("atomic dispatched with %0d credits", credits_available));
    check(probe_dispatch_valid && probe_dispatch_atomic && probe_dispatch_qp == c.request.qp &&
          probe_dispatch_psn == c.request.psn, "atomic dispatch probe wrong");
    check(next_seq == expected_seq, "next_seq differs from the sequence taken");
    for (int i = 0; i < index; i++)
      if (log[i].pending && !log[i].completed) check_flush_safe(i, "overtaken by an atomic");

    credits_taken += longint'(ATOMIC_CREDITS);
    channel_queued.push_back('{seq: expected_seq, words: ATOMIC_CREDITS});
    written.push_back('{seq: expected_seq, qp: int'(c.request.qp), first: longint'(pair),
                        last: longint'(pair) + 1});
    log[index].value = {32'(draw(64'h1_0000_0000)), 32'(draw(64'h1_0000_0000))};
    result_order.push_back(index);
    result_due.push_back(cycle + 3 + draw(30));
    cache_model[int'(c.request.qp)].push_back(index);
    if (cache_model[int'(c.request.qp)].size() > ATOMIC_DEPTH) void'(cache_model[int'(c.request.qp)].pop_front());
    atomics_dispatched++;
    expected_seq++;
  endtask

  // Results that meet a retry between its lookup and its push
  int race_lookup;
  int race_waiting;
  int race_offer;

  always @(posedge clk) begin
    if (!rst) begin
      race_lookup  += int'(dut.lookup_filled && dut.lookup_done && dut.lookup_issued && dut.lookup_pending);
      race_waiting += int'(dut.duplicate_filled && dut.state == 4'd6 && !dut.offer_valid);
      race_offer   += int'(dut.offer_filled && dut.offer_valid && !dut.response_fire);
    end
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  logic [PAYLOAD_PTR_BITS:0] ring_pointer;
  logic [PSN_BITS-1:0]       psn_counter;
  command_t                  command_queue [$];

  function automatic command_t base_command(request_kind_t kind, action_t action, int qp);
    command_t c = '0;
    c.kind                 = kind;
    c.action               = action;
    c.respond              = 1'b1;
    c.request.qp           = QP_BITS'(qp);
    c.request.psn          = psn_counter;
    c.request.vlan_present = qp % 3 == 1;
    c.request.vlan_tci     = 16'h2000 + 16'(qp);
    c.request.payload_start = ring_pointer[PAYLOAD_PTR_BITS-1:0];
    c.request.payload_end  = ring_pointer;
    c.msn                  = psn_counter + 24'h100;
    psn_counter++;
    return c;
  endfunction

  function automatic void add_payload(ref command_t c, int bytes);
    c.request.payload_bytes = 11'(bytes);
    ring_pointer += (PAYLOAD_PTR_BITS + 1)'((bytes + 3) / 4);
    c.request.payload_end = ring_pointer;
  endfunction

  function automatic command_t make_write(int qp, longint byte_address, int bytes,
                                          action_t action = ACTION_EXECUTE);
    command_t c = base_command(KIND_WRITE, action, qp);
    c.request.opcode      = OP_WRITE_ONLY;
    c.request.dma_length  = 32'(bytes);
    c.request.va          = 64'(byte_address);
    c.first_word          = WORD_ADDR_BITS'(byte_address / 4);
    c.last_word           = WORD_ADDR_BITS'((byte_address + bytes - 1) / 4);
    c.first_offset        = 2'(byte_address % 4);
    add_payload(c, bytes);
    return c;
  endfunction

  function automatic command_t make_flush(int qp, longint first_word, longint last_word,
                                          logic [3:0] placement, action_t action = ACTION_EXECUTE,
                                          logic [1:0] selectivity = SELECT_RANGE);
    command_t c = base_command(KIND_FLUSH, action, qp);
    c.request.opcode      = OP_FLUSH;
    c.request.placement   = placement;
    c.request.selectivity = selectivity;
    c.request.dma_length  = 32'((last_word - first_word + 1) * 4);
    c.first_word          = WORD_ADDR_BITS'(first_word);
    c.last_word           = WORD_ADDR_BITS'(last_word);
    return c;
  endfunction

  function automatic command_t make_other(request_kind_t kind, action_t action, int qp, int bytes,
                                          logic [7:0] syndrome = 8'h00);
    command_t c = base_command(kind, action, qp);
    c.request.opcode = kind == KIND_WRITE ? OP_WRITE_ONLY : kind == KIND_READ ? OP_READ_REQUEST :
                       kind == KIND_ATOMIC ? OP_COMPARE_SWAP : OP_FLUSH;
    c.nak_syndrome   = syndrome;
    c.first_word     = WORD_ADDR_BITS'(draw(1000));
    c.last_word      = c.first_word;
    if (bytes > 0) add_payload(c, bytes);
    return c;
  endfunction

  function automatic command_t make_read(int qp, longint byte_address, int bytes,
                                         action_t action = ACTION_EXECUTE);
    command_t c = base_command(KIND_READ, action, qp);
    c.request.opcode     = OP_READ_REQUEST;
    c.request.dma_length = 32'(bytes);
    c.request.va         = 64'(byte_address);
    c.first_word         = WORD_ADDR_BITS'(byte_address / 4);
    c.last_word          = WORD_ADDR_BITS'((byte_address + bytes - 1) / 4);
    c.first_offset       = 2'(byte_address % 4);
    return c;
  endfunction

  // 8-byte aligned, operands drawn
  function automatic command_t make_atomic(int qp, longint byte_address, logic [7:0] opcode);
    command_t c = base_command(KIND_ATOMIC, ACTION_EXECUTE, qp);
    c.request.opcode     = opcode;
    c.request.dma_length = 32'd8;
    c.request.va         = 64'(byte_address);
    c.request.swap_add   = {32'(draw(64'h1_0000_0000)), 32'(draw(64'h1_0000_0000))};
    c.request.compare    = {32'(draw(64'h1_0000_0000)), 32'(draw(64'h1_0000_0000))};
    c.first_word         = WORD_ADDR_BITS'(byte_address / 4);
    c.last_word          = c.first_word + 1'b1;
    return c;
  endfunction

  // Same request again, as the transport passes a retry
  function automatic command_t make_duplicate(command_t original);
    command_t c = original;
    c.action = ACTION_DUPLICATE;
    return c;
  endfunction

  // Command port driver, optional random gap
  int  command_gap = 0;
  bit  driver_on   = 1'b1;

  always @(negedge clk) begin
    if (command_valid && accept_cycles.size() > 0 && accept_cycles[$] == cycle) begin
      void'(command_queue.pop_front());
      command_valid = 1'b0;
    end
    if (!command_valid && driver_on && command_queue.size() > 0 && draw(100) >= command_gap) begin
      command       = command_queue[0];
      command_valid = 1'b1;
    end
  end

  task automatic send(command_t c);
    command_queue.push_back(c);
  endtask

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Patience from the last take
  task automatic wait_sent();
    int waited = 0;
    int left   = command_queue.size();
    while (command_queue.size() > 0 || command_valid) begin
      @(negedge clk);
      if (command_queue.size() != left) begin
        left   = command_queue.size();
        waited = 0;
      end
      if (++waited > PATIENCE) begin
        check(1'b0, $sformatf("%0d commands never taken", command_queue.size()));
        command_queue.delete();
        command_valid = 1'b0;
        break;
      end
    end
  endtask

  task automatic settle();
    int waited = 0;
    wait_sent();
    while (outstanding() > 0) begin
      @(negedge clk);
      if (++waited > PATIENCE) begin
        check(1'b0, $sformatf("%0d commands never finished", outstanding()));
        break;
      end
    end
    idle(4);
  endtask

  task automatic check_totals(string label);
    check(seen_writes == count_writes && seen_flushes == count_flushes && seen_naks == count_naks &&
          seen_duplicates == count_duplicates,
          $sformatf("%s: counts %0d %0d %0d %0d, expected %0d %0d %0d %0d", label, seen_writes,
                    seen_flushes, seen_naks, seen_duplicates, count_writes, count_flushes, count_naks,
                    count_duplicates));
    check(table_reports + zero_reports == count_flushes - pending_count() - discarded_flushes,
          $sformatf("%s: %0d flush waits reported for %0d completed FLUSHes", label,
                    table_reports + zero_reports, count_flushes - pending_count() - discarded_flushes));
  endtask

  function automatic int pending_count();
    int count = 0;
    foreach (log[i]) if (log[i].pending && !log[i].completed) count++;
    return count;
  endfunction

  function automatic bit answered_pending(int index);
    return log[index].responded && log[index].pending;
  endfunction

  task automatic start(bit clear_tracker);
    rst = 1'b1;
    idle(3);
    log.delete();
    channel_reset();
    responses_reset();
    command_queue.delete();
    command_valid      = 1'b0;
    accept_cycles.delete();
    power_fail_latched = 1'b0;
    lane_stop          = 1'b0;
    lane_failed        = 1'b0;
    stopped            = 1'b0;
    append_enable      = 1'b1;
    retire_enable      = 1'b1;
    channel_stall      = 0;
    sequence_delay     = 0;
    dispatch_stall     = 0;
    response_stall     = 0;
    response_block     = 1'b0;
    result_enable      = 1'b1;
    result_stall       = 0;
    read_stall         = 0;
    fill_stall         = 0;
    command_gap        = 0;
    credit_limit       = DRAIN_CREDITS;
    driver_on          = 1'b1;
    counters_reset();
    rst = 1'b0;
    if (clear_tracker) wait_clear();
  endtask

  function automatic void counters_reset();
    {count_writes, count_flushes, count_naks, count_duplicates} = '0;
    {seen_writes, seen_flushes, seen_naks, seen_duplicates} = '0;
    {table_reports, zero_reports, discarded_flushes} = '0;
    {dropped_count, released_count, taken_while_clearing} = '0;
    zero_waits_due  = 0;
    zero_waits_next = 0;
    zero_waits_late = 0;
  endfunction

  task automatic wait_clear();
    int waited = 0;
    @(negedge clk);
    while (clear_busy) begin
      @(negedge clk);
      if (++waited > 5000) begin
        check(1'b0, "clear_busy never fell");
        break;
      end
    end
  endtask

  task automatic pulse_clear();
    lane_clear = 1'b1;
    @(negedge clk);
    lane_clear = 1'b0;
  endtask

  // Stop, forgetting what is no longer owed. A command not yet dispatched is
  // dropped and still owes the release of its payload.
  task automatic stop_lane(bit power_fail);
    if (power_fail) power_fail_latched = 1'b1;
    else            lane_stop          = 1'b1;
    stopped       = 1'b1;
    driver_on     = 1'b0;
    command_valid = 1'b0;
    command_queue.delete();
    foreach (log[i]) begin
      if (!((log[i].executed_write || log[i].atomic) && log[i].dispatched)) begin
        if (!log[i].dispatched) begin
          log[i].dropped       = 1'b1;
          log[i].need_dispatch = ring_words(log[i].command);
        end
        if (!log[i].responded) log[i].need_response = 1'b0;
      end
    end
  endtask

  // Queued responses discarded by a clear, a release still owed survives it
  task automatic forget_lane(bit keep_driver = 1'b0);
    foreach (log[i]) begin
      if (!log[i].dropped) log[i].need_dispatch = log[i].dispatched;
      log[i].need_response = log[i].responded;
      log[i].waiting       = 1'b0;
      if (log[i].pending && !log[i].completed) begin
        log[i].completed = 1'b1;
        discarded_flushes++;
      end
    end
    responses_reset();
    channel_reset();
    if (!keep_driver) begin
      command_queue.delete();
      command_valid = 1'b0;
    end
    stopped = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  `include "lane_sequencer_cases.svh"

  initial begin
    longint seed;
    string  names [$] = '{"write_fields", "flush_placement", "flush_miss", "flush_empty", "credits", "actions",
                          "full_table", "failed_lane", "power_fail", "power_fail_dispatched",
                          "power_fail_reset", "lane_stop_clear", "stop_arrivals", "reset", "scrub_race",
                          "scrub_forced", "live_window", "rate", "random", "read_atomic", "atomic_stop",
                          "atomic_random", "stop_offer"};

    if ($value$plusargs("seed=%d", seed)) random_state ^= 64'(seed) * 64'h0000_0100_0000_01B3;
    if ($value$plusargs("case=%s", case_name)) names = '{case_name};
    ring_pointer = '0;
    psn_counter  = 24'h000100;

    @(negedge clk);
    foreach (names[i]) begin
      case_name = names[i];
      $display("case %s", case_name);
      start(1'b1);
      case (case_name)
        "write_fields":          case_write_fields();
        "flush_placement":       case_flush_placement();
        "flush_miss":            case_flush_miss();
        "flush_empty":           case_flush_empty();
        "credits":               case_credits();
        "actions":               case_actions();
        "full_table":            case_full_table();
        "failed_lane":           case_failed_lane();
        "power_fail":            case_power_fail();
        "power_fail_dispatched": case_power_fail_dispatched();
        "power_fail_reset":      case_power_fail_reset();
        "lane_stop_clear":       case_lane_stop_clear();
        "stop_arrivals":         case_stop_arrivals();
        "reset":                 case_reset();
        "scrub_race":            case_scrub_race();
        "scrub_forced":          case_scrub_forced();
        "live_window":           case_live_window();
        "rate":                  case_rate();
        "random":                case_random();
        "read_atomic":           case_read_atomic();
        "atomic_stop":           case_atomic_stop();
        "atomic_random":         case_atomic_random();
        "stop_offer":            case_stop_offer();
        default:                 check(1'b0, $sformatf("unknown case %s", case_name));
      endcase
      settle();
      check(outstanding() == 0, "commands left unfinished");
      check_totals("end of case");
    end

    if (passed + failed == 0) check(1'b0, "no check ran");
    $display("lane_sequencer: %0d cycles, %0d READ jobs, %0d atomics, %0d duplicate atomics answered, %0d of them waiting",
             cycle, read_jobs, atomics_dispatched, duplicates_answered, duplicates_waiting);
    $display("results meeting a retry: %0d at its lookup, %0d before its offer, %0d at its offer",
             race_lookup, race_waiting, race_offer);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "lane_sequencer_tb failed");
    $finish;
  end

endmodule
