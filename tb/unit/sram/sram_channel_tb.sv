// ============================================================================
// sram_channel_tb.sv : SRAM channel and lane controller testbench
// ============================================================================

`timescale 1ps / 1ps

module sram_channel_tb;

  import rnic_pkg::*;

  localparam int WAKE_CYCLES = 16;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  int   sram_period   = 6667;
  int   core_period   = 11111;
  int   drift_range   = 0;      // ps either side of core_period
  int   drift_every   = 0;      // core cycles per 1 ps step
  int   drift_offset  = 0;
  int   drift_step    = 1;
  logic sram_clk      = 1'b0;
  logic core_clk      = 1'b0;
  longint core_cycle  = 0;
  longint sram_cycle  = 0;

  initial forever begin
    #(sram_period / 2) sram_clk = 1'b1;
    #(sram_period - sram_period / 2) sram_clk = 1'b0;
  end

  initial forever begin
    int period;
    period = core_period + drift_offset;
    #(period / 2) core_clk = 1'b1;
    #(period - period / 2) core_clk = 1'b0;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (drift_every > 0 && core_cycle % drift_every == 0) begin
      drift_offset += drift_step;
      if (drift_offset >= drift_range || drift_offset <= -drift_range) drift_step = -drift_step;
    end
  end

  always @(posedge sram_clk) sram_cycle++;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        rst = 1'b1;
  logic        sram_rst = 1'b1;

  dispatch_t   dispatch;
  logic        dispatch_valid = 1'b0;
  logic        dispatch_ready;
  logic [10:0] payload_address;
  logic [31:0] payload_data;
  logic [11:0] payload_free;
  logic [11:0] credits_available;
  logic        credit_offer = 1'b0;
  logic        credit_take;

  // As in the sequencer, credits are taken in the cycle the record is taken
  assign credit_take = credit_offer && dispatch_valid && dispatch_ready;
  logic [8:0]  credit_count = '0;
  logic [23:0] visible_seq;
  logic [23:0] retired_seq;
  logic        power_fail_latched = 1'b0;
  logic        clear_request;
  logic        lane_failed;
  logic        channel_idle;
  logic        link_ack;
  logic        link_alive;
  logic        link_fresh;
  logic        drained;

  logic        lane_reset_request = 1'b0;
  logic        lane_reset_busy;
  logic        lane_stop;
  logic        lane_clear;
  logic        clear_busy = 1'b0;

  logic [20:0] sram_address;
  logic [3:0]  sram_byte_write_n;
  logic        sram_chip_enable_n;
  logic        sram_write_enable_n;
  logic        sram_output_enable_n;
  logic        sram_advance;
  logic        sram_clock_enable_n;
  logic        sram_sleep;
  logic [35:0] sram_dq_out;
  logic        sram_dq_drive;

  logic        probe_append_valid;
  logic [20:0] probe_append_word_addr;
  logic [31:0] probe_append_data;
  logic [3:0]  probe_append_enable;

  initial dispatch = '0;

  sram_channel #(.WAKE_CYCLES(WAKE_CYCLES)) dut (
    .clk                    (core_clk),
    .rst                    (rst),
    .dispatch               (dispatch),
    .dispatch_valid         (dispatch_valid),
    .dispatch_ready         (dispatch_ready),
    .payload_address        (payload_address),
    .payload_data           (payload_data),
    .payload_free           (payload_free),
    .credits_available      (credits_available),
    .credit_take            (credit_take),
    .credit_count           (credit_count),
    .visible_seq            (visible_seq),
    .retired_seq            (retired_seq),
    .power_fail_latched     (power_fail_latched),
    .clear_request          (clear_request),
    .lane_failed            (lane_failed),
    .channel_idle           (channel_idle),
    .link_ack               (link_ack),
    .link_alive             (link_alive),
    .link_fresh             (link_fresh),
    .drained                (drained),
    .fetch_valid            (1'b0),
    .fetch_ready            (),
    .fetch_word_addr        (21'd0),
    .fetch_word_count       (9'd2),
    .read_return_data       (),
    .read_return_cancel     (),
    .read_return_valid      (),
    .read_return_ready      (1'b1),
    .read_return_level      (),
    .atomic_result          (),
    .atomic_result_valid    (),
    .atomic_result_ready    (1'b1),
    .sram_clk               (sram_clk),
    .sram_rst               (sram_rst),
    .sram_address           (sram_address),
    .sram_byte_write_n      (sram_byte_write_n),
    .sram_chip_enable_n     (sram_chip_enable_n),
    .sram_write_enable_n    (sram_write_enable_n),
    .sram_output_enable_n   (sram_output_enable_n),
    .sram_advance           (sram_advance),
    .sram_clock_enable_n    (sram_clock_enable_n),
    .sram_sleep             (sram_sleep),
    .sram_dq_out            (sram_dq_out),
    .sram_dq_drive          (sram_dq_drive),
    .sram_dq_in             (36'h0),
    .probe_append_valid     (probe_append_valid),
    .probe_append_word_addr (probe_append_word_addr),
    .probe_append_data      (probe_append_data),
    .probe_append_enable    (probe_append_enable)
  );

  lane_control control (
    .clk                (core_clk),
    .rst                (rst),
    .lane_reset_request (lane_reset_request),
    .lane_reset_busy    (lane_reset_busy),
    .lane_stop          (lane_stop),
    .lane_clear         (lane_clear),
    .clear_busy         (clear_busy),
    .lane_failed        (lane_failed),
    .clear_request      (clear_request),
    .channel_idle       (channel_idle),
    .link_ack           (link_ack),
    .link_alive         (link_alive),
    .link_fresh         (link_fresh)
  );

  // --------------------------------------------------------------------------
  // I/O registers of the top level and the SRAM
  // --------------------------------------------------------------------------
  logic [20:0] pin_address;
  logic [3:0]  pin_byte_write_n;
  logic        pin_chip_enable_n;
  logic        pin_write_enable_n;
  logic        pin_output_enable_n;
  logic        pin_advance;
  logic        pin_clock_enable_n;
  logic        pin_sleep;
  logic [35:0] pin_dq;
  logic        pin_dq_drive;
  logic        checking = 1'b0;

  always @(posedge sram_clk) begin
    pin_address         <= sram_address;
    pin_byte_write_n    <= sram_byte_write_n;
    pin_chip_enable_n   <= sram_chip_enable_n;
    pin_write_enable_n  <= sram_write_enable_n;
    pin_output_enable_n <= sram_output_enable_n;
    pin_advance         <= sram_advance;
    pin_clock_enable_n  <= sram_clock_enable_n;
    pin_sleep           <= sram_sleep;
    pin_dq              <= sram_dq_out;
    pin_dq_drive        <= sram_dq_drive;
  end

  // The SRAM clock is the inverted sram_clk, as the top level forwards it
  zbt_model #(.WAKE_CYCLES(WAKE_CYCLES)) sram (
    .sram_clock      (~sram_clk),
    .address         (pin_address),
    .byte_write_n    (pin_byte_write_n),
    .chip_enable_n   (pin_chip_enable_n),
    .write_enable_n  (pin_write_enable_n),
    .output_enable_n (pin_output_enable_n),
    .advance         (pin_advance),
    .clock_enable_n  (pin_clock_enable_n),
    .sleep           (pin_sleep),
    .dq              (pin_dq),
    .dq_driven       (pin_dq_drive),
    .checking        (checking)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  function automatic void pass_check();
    passed++;
  endfunction

  function automatic void fail_check(string text);
    failed++;
    if (failed <= 30) $display("%t FAIL %s", $realtime, text);
  endfunction

  function automatic void check(logic condition, string text);
    if (condition) pass_check();
    else fail_check(text);
  endfunction

  // --------------------------------------------------------------------------
  // Payload ring, written by the testbench as the parser would
  // --------------------------------------------------------------------------
  logic [31:0] ring [2048];
  logic [11:0] ring_write = '0;

  always @(posedge core_clk) payload_data <= ring[payload_address];

  function automatic int ring_room();
    return 2048 - int'(12'(ring_write - payload_free));
  endfunction

  // --------------------------------------------------------------------------
  // Expected words and the reference memory
  // --------------------------------------------------------------------------
  typedef struct {
    logic [20:0] address;
    logic [31:0] data;
    logic [3:0]  enable;
    logic        last;
    int          entry;
  } word_t;

  word_t  probe_expected [$];
  word_t  pin_expected [$];
  int     entries_dispatched = 0;   // in the current epoch
  int     entries_appended   = 0;
  int     entries_written    = 0;
  longint words_written      = 0;
  longint taken              = 0;
  longint take_pending       = 0;
  logic [7:0] reference [int];       // byte address to byte, no resets
  logic   reference_valid = 1'b1;

  // ZBT log consumer and probe consumer
  int log_index      = 0;
  int appended_total = 0;   // entries whose every word was probed
  int written_total  = 0;   // entries whose every word was written

  function automatic logic word_matches(word_t expected, logic [20:0] address, logic [31:0] data,
                                        logic [3:0] enable);
    if (expected.address != address || expected.enable != enable) return 1'b0;
    for (int b = 0; b < 4; b++)
      if (enable[b] && expected.data[8*b +: 8] != data[8*b +: 8]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] lanes_to_data(logic [35:0] dq);
    logic [31:0] data;
    for (int b = 0; b < 4; b++) data[8*b +: 8] = dq[9*b +: 8];
    return data;
  endfunction

  // Expected words not yet seen are dropped after a reset
  function automatic void drop_expected();
    probe_expected.delete();
    pin_expected.delete();
    written_total   = appended_total;
    reference_valid = 1'b0;
  endfunction

  always @(posedge sram_clk) begin
    while (log_index < sram.log.size()) begin
      automatic logic [20:0] address = sram.log[log_index].address;
      automatic logic [31:0] data    = lanes_to_data(sram.log[log_index].data);
      automatic logic [3:0]  enable  = sram.log[log_index].enable;
      log_index++;
      words_written++;
      if (pin_expected.size() == 0) begin
        fail_check($sformatf("unexpected SRAM write %h = %h / %b", address, data, enable));
      end else begin
        automatic word_t expected = pin_expected.pop_front();
        if (!word_matches(expected, address, data, enable))
          fail_check($sformatf("SRAM write %h = %h / %b, expected %h = %h / %b (entry %0d)",
                               address, data, enable, expected.address, expected.data,
                               expected.enable, expected.entry));
        else if (expected.last) begin
          entries_written++;
          written_total++;
          pass_check();
        end
      end
    end

    if (probe_append_valid) begin
      if (probe_expected.size() == 0) begin
        fail_check($sformatf("unexpected append probe %h", probe_append_word_addr));
      end else begin
        automatic word_t expected = probe_expected.pop_front();
        if (!word_matches(expected, probe_append_word_addr, probe_append_data, probe_append_enable))
          fail_check($sformatf("append probe %h = %h / %b, expected %h = %h / %b (entry %0d)",
                               probe_append_word_addr, probe_append_data, probe_append_enable,
                               expected.address, expected.data, expected.enable, expected.entry));
        else if (expected.last) begin
          entries_appended++;
          appended_total++;
          pass_check();
        end
      end
    end

    // The SRAM end clears its counters only once every appended entry has
    // retired. What was never appended is dropped, and a new epoch starts.
    if (dut.link.clear_counters) begin
      check(written_total == appended_total,
            $sformatf("clear with %0d appended entries not retired", appended_total - written_total));
      if (pin_expected.size() > 0) drop_expected();
      lane_lost          = 1'b0;
      entries_dispatched = 0;
      entries_appended   = 0;
      entries_written    = 0;
      words_written      = 0;
      taken              = 0;
      take_pending       = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Gray registers, one step per sram_clk
  // --------------------------------------------------------------------------
  logic [23:0] visible_gray_last;
  logic [23:0] retired_gray_last;
  logic [11:0] returned_gray_last;
  logic        gray_exempt = 1'b1;
  longint      gray_samples = 0;
  int          gray_errors = 0;

  always @(posedge sram_clk) begin
    if (!gray_exempt) begin
      gray_samples++;
      if ($countones(dut.visible_counter.gray ^ visible_gray_last) > 1 ||
          $countones(dut.retired_counter.gray ^ retired_gray_last) > 1 ||
          $countones(dut.returned_counter.gray ^ returned_gray_last) > 1) begin
        gray_errors++;
        if (gray_errors > 5) failed++;
        else
          fail_check($sformatf("Gray step of more than one bit: visible %h to %h, retired %h to %h, returned %h to %h",
                               visible_gray_last, dut.visible_counter.gray,
                               retired_gray_last, dut.retired_counter.gray,
                               returned_gray_last, dut.returned_counter.gray));
      end
    end
    visible_gray_last  = dut.visible_counter.gray;
    retired_gray_last  = dut.retired_counter.gray;
    returned_gray_last = dut.returned_counter.gray;
    gray_exempt        = sram_rst || dut.visible_counter.source_clear;
  end

  // --------------------------------------------------------------------------
  // Retirement bubbles, a write never waits behind a write
  // --------------------------------------------------------------------------
  longint bubbles = 0;
  longint words_issued = 0;
  longint words_probed = 0;
  logic   waiting_last = 1'b0;

  // An appended entry that waits two cycles while nothing is issued
  always @(posedge sram_clk) begin
    automatic logic waiting = !sram_rst && dut.zbt.serving && dut.zbt.head_valid && !dut.zbt.issue;
    if (waiting && waiting_last) bubbles++;
    waiting_last = waiting;
    if (!sram_rst && dut.zbt.issue) words_issued++;
    if (probe_append_valid) words_probed++;
  end

  // --------------------------------------------------------------------------
  // Sequences and credits as the core sees them
  // --------------------------------------------------------------------------
  int     visible_count_last = 0;
  int     retired_count_last = 0;
  longint sequence_checks = 0;

  function automatic int count_of(logic [23:0] seq);
    return int'(24'(seq + 24'd1));
  endfunction

  // true when a is ahead of b in 24-bit serial order
  function automatic logic ahead(int a, int b);
    automatic logic [23:0] difference = 24'(a - b);
    return difference != 0 && !difference[23];
  endfunction

  // Lag of each copy behind its source in steps, while the copies track
  int tracking_cycles = 0;
  int lag_visible     = 0;
  int lag_retired     = 0;
  int lag_returned    = 0;

  always @(posedge core_clk) begin
    automatic int visible_count = count_of(visible_seq);
    automatic int retired_count = count_of(retired_seq);
    automatic longint outstanding = 2048 - longint'(credits_available);

    // the core copies take their reset values while the lane clears
    if (clear_request || rst) begin
      visible_count_last = 0;
      retired_count_last = 0;
    end

    if (rst && dispatch_ready) fail_check("dispatch_ready high during rst");

    if (checking && !rst) begin
      sequence_checks++;
      if (credits_available > 12'd2048)
        fail_check($sformatf("credits_available %0d above 2048", credits_available));
      if (ahead(visible_count, entries_appended))
        fail_check($sformatf("visible count %0d ahead of %0d appended entries", visible_count, entries_appended));
      if (ahead(retired_count, entries_written))
        fail_check($sformatf("retired count %0d ahead of %0d written entries", retired_count, entries_written));
      if (ahead(retired_count, visible_count))
        fail_check($sformatf("retired count %0d ahead of visible %0d", retired_count, visible_count));
      if (ahead(visible_count_last, visible_count) || ahead(retired_count_last, retired_count))
        fail_check("a sequence moved backwards");
      if (!lane_failed && taken - outstanding > words_written)
        fail_check($sformatf("%0d credits returned for %0d words written", taken - outstanding, words_written));
    end
    visible_count_last = visible_count;
    retired_count_last = retired_count;

    tracking_cycles = (dut.track && dut.alive && !rst && !sram_rst) ? tracking_cycles + 1 : 0;
    if (tracking_cycles > 8) begin
      automatic int visible_lag  = int'(24'(dut.visible_counter.binary - visible_seq));
      automatic int retired_lag  = int'(24'(dut.retired_counter.binary - retired_seq));
      automatic int returned_lag = int'(12'(dut.returned_counter.binary - dut.returned_copy));
      if (visible_lag > lag_visible)   lag_visible  = visible_lag;
      if (retired_lag > lag_retired)   lag_retired  = retired_lag;
      if (returned_lag > lag_returned) lag_returned = returned_lag;
    end

    // The channel counts a take from the cycle after it
    if (rst || clear_request) begin
      taken        = 0;
      take_pending = 0;
    end else begin
      taken       += take_pending;
      take_pending = credit_take ? credit_count : 0;
    end
  end

  // --------------------------------------------------------------------------
  // Lane units answering lane_clear
  // --------------------------------------------------------------------------
  int clear_units_left = 0;

  always @(posedge core_clk) begin
    if (lane_clear) begin
      clear_units_left <= 3 + $urandom_range(0, 20);
      clear_busy       <= 1'b0;
    end else if (clear_units_left > 0) begin
      clear_units_left <= clear_units_left - 1;
      clear_busy       <= clear_units_left > 1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer model
  // --------------------------------------------------------------------------
  typedef struct {
    logic        copy;
    int          byte_address;
    int          length;
  } job_t;

  job_t   jobs [$];
  int     gap_minimum   = 0;
  int     gap_maximum   = 0;
  int     release_share = 0;       // percent of jobs that become releases
  logic [23:0] next_seq = '0;
  logic   sequencer_busy = 1'b0;
  logic   lane_lost = 1'b0;        // SRAM end reset since the last handshake
  logic   drop_while_stopped = 1'b0;  // jobs become releases while lane_stop is high
  longint first_take_cycle = -1;
  longint records_released = 0;
  longint records_copied = 0;

  function automatic logic [3:0] enable_of(int offset, int length, int word);
    logic [3:0] enable = '0;
    for (int k = 0; k < 4; k++) begin
      int index = 4 * word + k - offset;
      if (index >= 0 && index < length) enable[3 - k] = 1'b1;
    end
    return enable;
  endfunction

  task automatic present_record(dispatch_t record);
    dispatch       = record;
    dispatch_valid = 1'b1;
    do @(posedge core_clk); while (!dispatch_ready && !rst);
    @(negedge core_clk);
    dispatch_valid = 1'b0;
    if (!rst)
      check(payload_free == record.payload_end,
            $sformatf("payload_free %h after the release of %h", payload_free, record.payload_end));
  endtask

  // A release must be taken in every cycle that copies nothing
  longint releases_stopped = 0;
  longint releases_clearing = 0;

  always @(posedge core_clk)
    if (!rst && dispatch_valid && !dispatch.copy) begin
      if (!dut.front.copying)
        check(dispatch_ready, $sformatf("release refused in front end state %0d", dut.front.state));
      if (dispatch_ready && dut.front.state == dut.front.STATE_STOPPED) releases_stopped++;
      if (dispatch_ready && (clear_request || link_ack)) releases_clearing++;
    end

  task automatic run_job(job_t job, logic first_cycle_in);
    dispatch_t  record;
    logic       first_cycle = first_cycle_in;
    logic       accepted;
    logic       open;
    int         words;
    int         payload_words;
    int         offset;
    logic [7:0] payload [];

    record        = '0;
    offset        = job.byte_address % 4;
    payload_words = (job.length + 3) / 4;
    words         = (offset + job.length + 3) / 4;

    // payload into the ring
    while (ring_room() < payload_words && !rst) @(negedge core_clk);
    if (rst) return;
    payload = new[payload_words * 4];
    for (int i = 0; i < payload_words * 4; i++) payload[i] = (i < job.length) ? 8'($urandom) : 8'h00;
    for (int w = 0; w < payload_words; w++)
      ring[11'(ring_write + 12'(w))] = {payload[4*w], payload[4*w+1], payload[4*w+2], payload[4*w+3]};
    record.payload_start = ring_write[10:0];
    record.payload_end   = ring_write + 12'(payload_words);
    record.payload_bytes = 11'(job.length);
    record.first_offset  = 2'(offset);
    ring_write           = ring_write + 12'(payload_words);

    if (!job.copy || lane_failed || (drop_while_stopped && lane_stop)) begin
      record.copy = 1'b0;
      records_released++;
      present_record(record);
      return;
    end

    // credits, then the record in the same cycle as the take
    while ((credits_available < 12'(words) || lane_stop || power_fail_latched) && !rst) begin
      first_cycle = lane_stop || power_fail_latched;
      if (drop_while_stopped && lane_stop) begin
        record.copy = 1'b0;
        records_released++;
        present_record(record);
        return;
      end
      @(negedge core_clk);
    end
    if (rst) return;
    record.copy                 = 1'b1;
    record.command.op           = CHANNEL_WRITE;
    record.command.seq          = next_seq;
    record.command.word_addr    = 21'(job.byte_address / 4);
    record.command.word_count   = 9'(words);
    record.command.first_enable = enable_of(offset, job.length, 0);
    record.command.last_enable  = enable_of(offset, job.length, words - 1);
    if (first_cycle) first_take_cycle = core_cycle;
    credit_offer = 1'b1;
    credit_count = 9'(words);
    dispatch       = record;
    dispatch_valid = 1'b1;
    @(posedge core_clk);
    accepted = dispatch_ready;
    open     = link_alive && !lane_failed && !clear_request && !link_ack && !lane_lost;
    @(negedge core_clk);
    while (!accepted && !rst && !power_fail_latched) begin
      @(posedge core_clk);
      accepted = dispatch_ready;
      open     = link_alive && !lane_failed && !clear_request && !link_ack && !lane_lost;
      @(negedge core_clk);
    end
    dispatch_valid = 1'b0;
    credit_offer   = 1'b0;
    if (!accepted) return;

    // the record was taken at the last rising edge
    if (open) begin
      for (int w = 0; w < words; w++) begin
        word_t expected;
        expected.address = 21'(job.byte_address / 4 + w);
        expected.enable  = enable_of(offset, job.length, w);
        expected.last    = w == words - 1;
        expected.entry   = entries_dispatched;
        for (int k = 0; k < 4; k++) begin
          int index = 4 * w + k - offset;
          expected.data[31 - 8*k -: 8] = (index >= 0 && index < job.length) ? payload[index] : 8'h00;
          if (index >= 0 && index < job.length) reference[4 * (job.byte_address / 4 + w) + k] = payload[index];
        end
        probe_expected.push_back(expected);
        pin_expected.push_back(expected);
      end
      entries_dispatched++;
    end
    records_copied++;
    next_seq = next_seq + 24'd1;
  endtask

  initial begin
    logic stopped_last = 1'b1;
    forever begin
      @(negedge core_clk);
      if (rst) begin
        jobs.delete();
        stopped_last = 1'b1;
        continue;
      end
      if (jobs.size() > 0 && (drop_while_stopped ? (lane_stop || !power_fail_latched)
                                                 : (!lane_stop && !power_fail_latched))) begin
        automatic job_t job = jobs.pop_front();
        automatic logic first_cycle = stopped_last;
        sequencer_busy = 1'b1;
        run_job(job, first_cycle);
        sequencer_busy = 1'b0;
        stopped_last = lane_stop;
        repeat ($urandom_range(gap_minimum, gap_maximum)) @(negedge core_clk);
      end else begin
        stopped_last = lane_stop;
      end
    end
  end

  // next_seq restarts with every lane clear
  always @(posedge core_clk) if (lane_clear) next_seq = '0;

  // --------------------------------------------------------------------------
  // Case commands
  // --------------------------------------------------------------------------
  int window_base  = 0;
  int window_bytes = 1 << 16;

  task automatic add_write(int byte_address, int length);
    job_t job;
    job.copy         = ($urandom_range(1, 100) > release_share);
    job.byte_address = byte_address;
    job.length       = length;
    jobs.push_back(job);
  endtask

  task automatic wait_jobs(int timeout_ns);
    realtime limit = $realtime + timeout_ns * 1000.0;
    while ((jobs.size() > 0 || sequencer_busy) && $realtime < limit) @(negedge core_clk);
    check(jobs.size() == 0 && !sequencer_busy, "jobs not finished in time");
  endtask

  task automatic wait_idle(int timeout_ns);
    realtime limit;
    wait_jobs(timeout_ns);
    limit = $realtime + timeout_ns * 1000.0;
    while ((!channel_idle || pin_expected.size() > 0 || probe_expected.size() > 0) && $realtime < limit)
      @(negedge core_clk);
    repeat (8) @(negedge core_clk);
    check(channel_idle, "channel not idle");
    check(pin_expected.size() == 0, $sformatf("%0d words never written", pin_expected.size()));
    check(probe_expected.size() == 0, $sformatf("%0d words never appended", probe_expected.size()));
    check(credits_available == 12'd2048, $sformatf("credits %0d when idle", credits_available));
    check(visible_seq == retired_seq && retired_seq == next_seq - 24'd1,
          $sformatf("visible %h retired %h last %h when idle", visible_seq, retired_seq, next_seq - 24'd1));
    check(entries_written == entries_dispatched,
          $sformatf("%0d of %0d entries written", entries_written, entries_dispatched));
  endtask

  task automatic check_memory();
    int mismatches = 0;
    if (!reference_valid) begin
      fail_check("check_memory after a reset that dropped writes");
      return;
    end
    foreach (reference[byte_address]) begin
      automatic logic [35:0] word = sram.read_word(byte_address / 4);
      automatic int lane = 3 - byte_address % 4;
      if (word[9*lane +: 8] != reference[byte_address]) mismatches++;
    end
    check(mismatches == 0, $sformatf("%0d bytes differ from the reference", mismatches));
    $display("memory: %0d bytes compared", reference.size());
  endtask

  task automatic lane_reset_start(logic restore_power);
    @(negedge core_clk);
    lane_reset_request = 1'b1;
    @(negedge core_clk);
    lane_reset_request = 1'b0;
    if (restore_power) power_fail_latched = 1'b0;
    check(lane_reset_busy && lane_stop, "handshake did not start");
  endtask

  task automatic lane_reset_wait(logic first_cycle);
    realtime limit = $realtime + 60_000_000.0;
    while (lane_reset_busy && $realtime < limit) @(negedge core_clk);
    check(!lane_reset_busy, "handshake did not finish");
    check(!lane_stop, "lane_stop still high");
    if (first_cycle) expect_first_cycle_take();
  endtask

  task automatic expect_first_cycle_take();
    longint release_cycle = core_cycle;
    repeat (2) @(negedge core_clk);
    check(first_take_cycle == release_cycle,
          $sformatf("first take in core cycle %0d, lane released in %0d", first_take_cycle, release_cycle));
  endtask

  task automatic wait_drained(realtime start, realtime bound_ns, string label);
    realtime limit = start + 40_000_000.0;
    realtime pin_write;
    while (!drained && $realtime < limit) @(negedge core_clk);
    check(drained, "channel never drained");
    check(pin_expected.size() == 0, $sformatf("%0d words not written at the drain", pin_expected.size()));
    check(pin_sleep && pin_chip_enable_n, "SRAM not parked");
    pin_write = sram.last_write_time;
    if (pin_write < start) pin_write = start;
    $display("drain %s: last write %.3f us, ZZ %.3f us, drained %.3f us after the latch",
             label, (pin_write - start) / 1.0e6, (sram.sleep_time - start) / 1.0e6,
             ($realtime - start) / 1.0e6);
    $display("drain %s: %.3f us from the pin against 20 us, with 1.0 us for the filter",
             label, (sram.sleep_time - start) / 1.0e6 + 1.0);
    check((sram.sleep_time - start) / 1000.0 <= bound_ns,
          $sformatf("drain took %.0f ns, bound %.0f ns", (sram.sleep_time - start) / 1000.0, bound_ns));
  endtask

  // READ fetches will take retirement cycles away from the queue. The
  // testbench stands in for them by holding retirement. The controller keeps
  // the write mode while serving in a flop of its own, which is held too.
  task automatic hold_retirement(logic hold);
    if (hold) begin
      force dut.zbt.serving    = 1'b0;
      force dut.zbt.write_open = 1'b0;
    end else begin
      release dut.zbt.serving;
      release dut.zbt.write_open;
    end
  endtask

  task automatic power_fail_full();
    realtime start;
    realtime limit;
    hold_retirement(1'b1);
    for (int i = 0; i < 24; i++) add_write(window_base + 1024 * (i % 8), 1024);
    limit = $realtime + 200_000_000.0;
    // the whole load sits in the write queue before the latch
    while ((credits_available != 12'd0 || !dut.front_idle || dut.queue.mover_busy || dut.fifo_read_valid)
           && $realtime < limit) @(negedge core_clk);
    check(credits_available == 12'd0, "credit load never reached 2,048");
    repeat (20) @(negedge core_clk);
    check(words_probed - words_issued == 2048,
          $sformatf("%0d words queued at the latch", words_probed - words_issued));
    power_fail_latched = 1'b1;
    hold_retirement(1'b0);
    start = $realtime;
    $display("power fail with %0d credits outstanding", 2048 - credits_available);
    wait_drained(start, 19_000.0, "full load");
    jobs.delete();
  endtask

  task automatic power_fail_now(logic keep_jobs);
    realtime start;
    @(negedge core_clk);
    power_fail_latched = 1'b1;
    start = $realtime;
    $display("power fail with %0d credits outstanding", 2048 - credits_available);
    wait_drained(start, 19_000.0, "traffic");
    if (!keep_jobs) jobs.delete();
  endtask

  task automatic reset_sram(int cycles);
    @(posedge sram_clk);
    #1;
    sram_rst = 1'b1;
    lane_lost = 1'b1;
    repeat (cycles) @(posedge sram_clk);
    #1;
    sram_rst = 1'b0;
    // the data of commands already at the pins lands within six cycles
    repeat (cycles < 6 ? 6 - cycles : 0) @(posedge sram_clk);
    drop_expected();
  endtask

  task automatic reset_core(int cycles, logic release_first);
    dispatch_t record;
    @(negedge core_clk);
    rst = 1'b1;
    jobs.delete();
    repeat (cycles) @(negedge core_clk);
    rst = 1'b0;
    ring_write = '0;
    next_seq   = '0;
    if (release_first) begin
      // a release offered in the first cycle after rst falls
      record = '0;
      record.payload_end = 12'd3;
      ring_write = 12'd3;
      dispatch = record;
      dispatch_valid = 1'b1;
      @(posedge core_clk);
      check(dispatch_ready, "release not taken in the first cycle after rst");
      @(negedge core_clk);
      dispatch_valid = 1'b0;
      repeat (2) @(negedge core_clk);
      check(payload_free == 12'd3, $sformatf("payload_free %h after the release", payload_free));
    end
  endtask

  // Entries appended before a core reset retire, which the clear checks
  task automatic settle_core_reset();
    realtime limit = $realtime + 60_000_000.0;
    while (lane_reset_busy && $realtime < limit) @(negedge core_clk);
    check(!lane_reset_busy, "handshake after the core reset did not finish");
    check(pin_expected.size() == 0, "expected words left after the core reset");
  endtask

  // --------------------------------------------------------------------------
  // Case file interpreter
  // --------------------------------------------------------------------------
  initial begin
    string case_path;
    string line;
    string word;
    int    file;
    int    a, b, c, d;
    int    line_number = 0;

    if (!$value$plusargs("case=%s", case_path)) begin
      $display("no +case given");
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    file = $fopen(case_path, "r");
    if (file == 0) begin
      $display("cannot open %s", case_path);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    // board reset
    repeat (20) @(negedge core_clk);
    rst = 1'b0;
    @(posedge sram_clk);
    #1;
    sram_rst = 1'b0;
    checking = 1'b1;

    while ($fgets(line, file)) begin
      line_number++;
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 0) == "#") continue;
      a = 0; b = 0; c = 0; d = 0;
      void'($sscanf(line, "%s %d %d %d %d", word, a, b, c, d));
      case (word)
        "seed":        begin process p = process::self(); p.srandom(a); void'($urandom(a)); end
        "clocks":      begin sram_period = a; core_period = b; end
        "drift":       begin drift_range = a; drift_every = b; end
        "gap":         begin gap_minimum = a; gap_maximum = b; end
        "releases":    release_share = a;
        "window":      begin window_base = a; window_bytes = b; end
        "write":       add_write(a, b);
        "sweep":
          // lengths a..b at offsets 0..3, c bytes apart
          for (int length = a; length <= b; length++)
            for (int offset = 0; offset < 4; offset++)
              add_write(window_base + ((length * 4 + offset) * c) % window_bytes / 4 * 4 + offset, length);
        "random":
          // a writes of b..c bytes, start aligned to d bytes
          for (int i = 0; i < a; i++) begin
            automatic int length  = $urandom_range(b, c);
            automatic int address = window_base + $urandom_range(0, (window_bytes - length) / d) * d;
            add_write(address, length);
          end
        "run":         repeat (a) @(negedge core_clk);
        "wait_jobs":   wait_jobs(a);
        "idle":        wait_idle(a);
        "memory":      check_memory();
        "lane_reset":  begin lane_reset_start(1'b0); lane_reset_wait(a[0]); end
        "lane_reset_restore": begin lane_reset_start(1'b1); lane_reset_wait(a[0]); end
        "lane_reset_start": lane_reset_start(a[0]);
        "lane_reset_wait": lane_reset_wait(a[0]);
        "power_restore": power_fail_latched = 1'b0;
        "power_fail":  power_fail_now(a[0]);
        "stop_drops":  drop_while_stopped = a[0];
        "expect_jobs": check(jobs.size() >= a, $sformatf("%0d jobs left, expected at least %0d", jobs.size(), a));
        "expect_releases": begin
                         check(releases_stopped >= a,
                               $sformatf("%0d releases taken after the drain marker", releases_stopped));
                         check(releases_clearing >= b,
                               $sformatf("%0d releases taken during the clear", releases_clearing));
                       end
        "power_fail_full": power_fail_full();
        "hold":        hold_retirement(a[0]);
        "wait_credits": begin
                         // until at most a credits are free, or b ns
                         automatic realtime limit = $realtime + b * 1000.0;
                         while (credits_available > 12'(a) && $realtime < limit) @(negedge core_clk);
                         check(credits_available <= 12'(a), $sformatf("credits still %0d", credits_available));
                       end
        "sram_reset":  reset_sram(a);
        "sram_reset_on": begin
                         @(posedge sram_clk);
                         #1;
                         sram_rst  = 1'b1;
                         lane_lost = 1'b1;
                       end
        "sram_reset_off": begin
                         @(posedge sram_clk);
                         #1;
                         sram_rst = 1'b0;
                         drop_expected();
                       end
        "core_reset":  begin
                         reset_core(a, b[0]);
                         settle_core_reset();
                       end
        "board_reset": begin
                         @(negedge core_clk);
                         rst = 1'b1;
                         sram_rst = 1'b1;
                         jobs.delete();
                         repeat (a) @(negedge core_clk);
                         rst = 1'b0;
                         ring_write = '0;
                         next_seq   = '0;
                         repeat (b) @(posedge sram_clk);
                         #1;
                         sram_rst = 1'b0;
                         lane_lost = 1'b0;
                         drop_expected();
                         while (lane_reset_busy) @(negedge core_clk);
                       end
        "expect_failed": check(lane_failed == a[0], $sformatf("lane_failed %b, expected %0d", lane_failed, a));
        "expect_drained": check(drained == a[0], $sformatf("drained %b, expected %0d", drained, a));
        "end":         break;
        default: begin
          fail_check($sformatf("%s line %0d: unknown command %s", case_path, line_number, word));
          break;
        end
      endcase
    end

    $display("sequence checks %0d, Gray samples %0d, words issued %0d, retirement bubbles %0d",
             sequence_checks, gray_samples, words_issued, bubbles);
    $display("records copied %0d, released %0d, SRAM writes %0d, ZBT model errors %0d",
             records_copied, records_released, sram.writes, sram.errors);
    $display("releases taken after the drain marker %0d, during the clear %0d",
             releases_stopped, releases_clearing);
    check(payload_free == ring_write || rst, $sformatf("payload ring freed to %h of %h", payload_free, ring_write));
    check(sram.errors == 0, $sformatf("%0d ZBT protocol errors", sram.errors));
    check(bubbles == 0, $sformatf("%0d cycles without a write while entries waited", bubbles));
    $display("largest lag in steps: visible %0d, retired %0d, returned credits %0d",
             lag_visible, lag_retired, lag_returned);
    check(lag_visible <= 5 && lag_retired <= 9 && lag_returned <= 9, "a core copy lagged beyond its bound");
    check(gray_samples > 0, "no Gray sample taken");
    check(sequence_checks > 0, "no sequence check made");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "%0d checks failed", failed);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Time limit
  // --------------------------------------------------------------------------
  initial begin
    realtime limit_ns;
    if (!$value$plusargs("limit_ns=%f", limit_ns)) limit_ns = 50_000_000.0;
    #(limit_ns * 1000.0);
    $display("time limit of %.0f ns reached", limit_ns);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
