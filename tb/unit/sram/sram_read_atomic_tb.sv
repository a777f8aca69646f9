// ============================================================================
// sram_read_atomic_tb.sv : SRAM channel fetch and atomic testbench
// ============================================================================

`timescale 1ns / 1ps

module sram_read_atomic_tb;

  import rnic_pkg::*;
  import packet_pkg::*;

  localparam int WAKE_CYCLES = 16;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // The capture clock trails sram_clk by 5/8 of a VCO period, as PLL A
  // places it.
  logic   core_clk    = 1'b0;
  logic   sram_clk    = 1'b0;
  logic   capture_clk = 1'b0;
  longint core_cycle  = 0;
  longint sram_cycle  = 0;

  initial forever begin
    #5.555 core_clk = 1'b1;
    #5.556 core_clk = 1'b0;
  end

  initial forever begin
    #3.333 sram_clk = 1'b1;
    #3.334 sram_clk = 1'b0;
  end

  initial begin
    #0.833;
    forever begin
      #3.333 capture_clk = 1'b1;
      #3.334 capture_clk = 1'b0;
    end
  end

  always @(posedge core_clk) core_cycle++;
  always @(posedge sram_clk) sram_cycle++;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        rst      = 1'b1;
  logic        sram_rst = 1'b1;

  dispatch_t   dispatch;
  logic        dispatch_valid = 1'b0;
  logic        dispatch_ready;
  logic [10:0] payload_address;
  logic [31:0] payload_data;
  logic [11:0] payload_free;
  logic [11:0] credits_available;
  logic        credit_take  = 1'b0;
  logic [8:0]  credit_count = '0;

  logic                      fetch_valid = 1'b0;
  logic                      fetch_ready;
  logic [WORD_ADDR_BITS-1:0] fetch_word_addr = '0;
  logic [8:0]                fetch_word_count = '0;
  logic [31:0]               read_return_data;
  logic                      read_return_cancel;
  logic                      read_return_valid;
  logic                      read_return_ready = 1'b0;
  logic [10:0]               read_return_level;
  logic [63:0]               atomic_result;
  logic                      atomic_result_valid;
  logic                      atomic_result_ready = 1'b0;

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

  logic        lane_reset_busy;
  logic        lane_stop;
  logic        lane_clear;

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
  logic [35:0] sram_dq_in;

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
    .fetch_valid            (fetch_valid),
    .fetch_ready            (fetch_ready),
    .fetch_word_addr        (fetch_word_addr),
    .fetch_word_count       (fetch_word_count),
    .read_return_data       (read_return_data),
    .read_return_cancel     (read_return_cancel),
    .read_return_valid      (read_return_valid),
    .read_return_ready      (read_return_ready),
    .read_return_level      (read_return_level),
    .atomic_result          (atomic_result),
    .atomic_result_valid    (atomic_result_valid),
    .atomic_result_ready    (atomic_result_ready),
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
    .sram_dq_in             (sram_dq_in),
    .probe_append_valid     (probe_append_valid),
    .probe_append_word_addr (probe_append_word_addr),
    .probe_append_data      (probe_append_data),
    .probe_append_enable    (probe_append_enable)
  );

  lane_control control (
    .clk                (core_clk),
    .rst                (rst),
    .lane_reset_request (1'b0),
    .lane_reset_busy    (lane_reset_busy),
    .lane_stop          (lane_stop),
    .lane_clear         (lane_clear),
    .clear_busy         (1'b0),
    .lane_failed        (lane_failed),
    .clear_request      (clear_request),
    .channel_idle       (channel_idle),
    .link_ack           (link_ack),
    .link_alive         (link_alive),
    .link_fresh         (link_fresh)
  );

  // --------------------------------------------------------------------------
  // I/O registers, SRAM and capture flops as the top level builds them
  // --------------------------------------------------------------------------
  logic [20:0] pin_address         = '0;
  logic [3:0]  pin_byte_write_n    = '1;
  logic        pin_chip_enable_n   = 1'b1;
  logic        pin_write_enable_n  = 1'b1;
  logic        pin_output_enable_n = 1'b1;
  logic        pin_advance         = 1'b0;
  logic        pin_clock_enable_n  = 1'b0;
  logic        pin_sleep           = 1'b0;
  logic [35:0] pin_dq              = '0;
  logic        pin_dq_drive        = 1'b0;
  wire  [35:0] sram_dq;
  logic        sram_pin_clk        = 1'b1;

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

  // Board delays from the read budget (beadwork-rnic Interface Timing
  // Budgets, section 3.3). Every output, the forwarded clock included, takes
  // the I/O cell and board delay, and read data takes the board, input
  // buffer and routing delay to the capture flops. Without them a word
  // reaches the capture flops one cycle early.
  real out_delay = 3.05;
  real in_delay  = 2.22;

  logic [20:0] board_address      = '0;
  logic [3:0]  board_byte_write_n = '1;
  logic [5:0]  board_control      = 6'b000111;
  logic [35:0] board_dq           = '0;
  logic        board_dq_drive     = 1'b0;
  logic [35:0] capture_dq;

  // Each change travels in a process of its own, because the next change
  // can come sooner than the delay
  initial forever begin
    @(sram_clk);
    begin
      automatic logic value = !sram_clk;
      fork begin #(out_delay) sram_pin_clk = value; end join_none
    end
  end

  // The pins change only at the rising sram_clk edge
  initial forever begin
    @(posedge sram_clk);
    #0.01;
    begin
      automatic logic [20:0] address  = pin_address;
      automatic logic [3:0]  enables  = pin_byte_write_n;
      automatic logic [35:0] data     = pin_dq;
      automatic logic        drive    = pin_dq_drive;
      automatic logic [5:0]  controls = {pin_sleep, pin_clock_enable_n, pin_advance, pin_output_enable_n,
                                         pin_write_enable_n, pin_chip_enable_n};
      fork
        begin
          #(out_delay);
          board_address      = address;
          board_byte_write_n = enables;
          board_dq           = data;
          board_dq_drive     = drive;
          board_control      = controls;
        end
      join_none
    end
  end

  assign sram_dq = board_dq_drive ? board_dq : 36'bz;

  for (genvar i = 0; i < 36; i++) begin : dq_pullups
    pullup (sram_dq[i]);
  end

  initial forever begin
    @(sram_dq);
    begin
      automatic logic [35:0] value = sram_dq;
      fork begin #(in_delay) capture_dq = value; end join_none
    end
  end

  always @(posedge capture_clk) sram_dq_in <= capture_dq;

  zbt_sram_model #(.CHANNEL(0)) sram (
    .clk   (sram_pin_clk),
    .a     (board_address),
    .dq    (sram_dq),
    .bw_n  (board_byte_write_n),
    .ce_n  (board_control[0]),
    .we_n  (board_control[1]),
    .oe_n  (board_control[2]),
    .adv   (board_control[3]),
    .cen_n (board_control[4]),
    .zz    (board_control[5])
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  function automatic void fail_check(string text);
    failed++;
    if (failed <= 40) $display("%t FAIL %s", $realtime, text);
  endfunction

  function automatic void check(logic condition, string text);
    if (condition) passed++;
    else fail_check(text);
  endfunction

  // --------------------------------------------------------------------------
  // Reference memory
  // --------------------------------------------------------------------------
  // Every write and atomic in dispatch order, on top of the model's initial
  // contents
  logic [31:0] reference [int];

  function automatic logic [31:0] data_of(logic [35:0] word);
    logic [31:0] data;
    for (int b = 0; b < 4; b++) data[8*b +: 8] = word[9*b +: 8];
    return data;
  endfunction

  function automatic logic [31:0] reference_word(int address);
    if (reference.exists(address)) return reference[address];
    return data_of(initial_sram_word(0, address));
  endfunction

  function automatic logic [63:0] reference_pair(int even_address);
    return {reference_word(even_address), reference_word(even_address + 1)};
  endfunction

  function automatic logic [31:0] model_word(int address);
    return data_of(sram.memory[address]);
  endfunction

  // --------------------------------------------------------------------------
  // Pin monitor
  // --------------------------------------------------------------------------
  // Commands are taken at the SRAM's own rising edge, the falling sram_clk
  // edge. Write data follows its command by two edges.
  typedef struct {
    int          address;
    logic [31:0] data;
    logic [3:0]  enable;
    logic        atomic_second;
    int          entry;
  } word_t;

  typedef struct {
    longint      cycle;
    int          address;
    logic [3:0]  enable;
  } command_t;

  word_t    expected_writes [$];
  command_t write_commands [$];
  longint   pin_cycle          = 0;
  longint   last_write_command = -10;
  longint   pin_write_cycles   = 0;
  longint   pin_read_cycles    = 0;
  longint   pin_writes_landed  = 0;
  logic     pair_open          = 1'b0;
  int       pair_address       = 0;
  longint   pair_cycle         = 0;
  longint   last_fetch_pair    = -1;     // pin cycle of the latest fetch pair start
  longint   atomic_pair_reads  = 0;
  int       pair_reads [int];            // read pairs seen per even address
  longint   pair_read_cycle [int];       // latest one

  // Fetch pairs expected at the pins, in fetch order
  typedef struct {
    int address;
    int fetch;
  } fetch_pair_t;

  fetch_pair_t fetch_pairs [$];
  int          fetch_pairs_seen [int];   // per fetch id
  int          atomic_pairs_pending [int];

  // The share of SRAM cycles in which writes and fetches both wait
  longint appended_words      = 0;
  longint fetch_words_taken   = 0;
  longint fetch_words_read    = 0;
  longint pairs_beside_writes = 0;
  longint both_cycles         = 0;
  longint both_write_cycles   = 0;
  longint both_read_cycles    = 0;
  logic   share_enable        = 1'b0;

  // Words of each entry in dispatch order, counted once the entry is
  // appended, because the probes show words of an entry still being moved
  int entry_words [$];

  always @(negedge sram_clk) begin
    automatic logic command_read  = !pin_sleep && !pin_chip_enable_n && pin_write_enable_n;
    automatic logic command_write = !pin_sleep && !pin_chip_enable_n && !pin_write_enable_n;
    automatic logic writes_wait   = appended_words - pin_write_cycles > 12;
    automatic logic fetches_wait  = fetch_words_taken - fetch_words_read > 12;
    pin_cycle++;

    // write data two edges after the command
    if (write_commands.size() > 0 && write_commands[0].cycle == pin_cycle - 2) begin
      automatic command_t command = write_commands.pop_front();
      automatic logic [31:0] data = data_of(pin_dq);
      pin_writes_landed++;
      if (!pin_dq_drive) fail_check($sformatf("write data for %h not driven", command.address));
      if (expected_writes.size() == 0) begin
        fail_check($sformatf("unexpected SRAM write %h = %h / %b", command.address, data, command.enable));
      end else begin
        automatic word_t expected = expected_writes.pop_front();
        automatic logic  same = expected.address == command.address && expected.enable == command.enable;
        for (int b = 0; b < 4; b++)
          if (expected.enable[b] && expected.data[8*b +: 8] != data[8*b +: 8]) same = 1'b0;
        check(same, $sformatf("SRAM write %h = %h / %b, expected %h = %h / %b (entry %0d)",
                              command.address, data, command.enable, expected.address, expected.data,
                              expected.enable, expected.entry));
        if (expected.atomic_second)
          check(command.cycle == last_write_command + 1,
                $sformatf("atomic write pair at %h split, its cycles %0d and %0d",
                          command.address - 1, last_write_command, command.cycle));
        last_write_command = command.cycle;
      end
    end

    // a pair of fetch cycles must not be split
    if (pair_open && !(command_read && pin_address == 21'(pair_address + 1))) begin
      fail_check($sformatf("read pair at %h split, cycle %0d followed by %s", pair_address, pair_cycle,
                           command_read ? $sformatf("a read of %h", pin_address)
                                        : command_write ? "a write" : "an idle cycle"));
      pair_open = 1'b0;
    end else if (pair_open) begin
      pair_open = 1'b0;
      pin_read_cycles += 2;
      if (pair_reads.exists(pair_address)) pair_reads[pair_address]++;
      else pair_reads[pair_address] = 1;
      pair_read_cycle[pair_address] = pair_cycle;
      if (fetch_pairs.size() > 0 && fetch_pairs[0].address == pair_address) begin
        automatic fetch_pair_t pair = fetch_pairs.pop_front();
        fetch_words_read += 2;
        if (writes_wait) pairs_beside_writes++;
        last_fetch_pair = pair_cycle;
        if (fetch_pairs_seen.exists(pair.fetch)) fetch_pairs_seen[pair.fetch]++;
        else fetch_pairs_seen[pair.fetch] = 1;
      end else if (atomic_pairs_pending.exists(pair_address) && atomic_pairs_pending[pair_address] > 0) begin
        atomic_pair_reads++;
      end else begin
        fail_check($sformatf("read pair at %h is neither the next fetch pair (%s) nor an atomic's",
                             pair_address, fetch_pairs.size() > 0 ? $sformatf("%h", fetch_pairs[0].address)
                                                                   : "none"));
      end
    end else if (command_read) begin
      if (pin_address[0]) fail_check($sformatf("read of odd word %h without its even word", pin_address));
      else begin
        pair_open    = 1'b1;
        pair_address = int'(pin_address);
        pair_cycle   = pin_cycle;
      end
    end

    if (command_write) begin
      pin_write_cycles++;
      write_commands.push_back('{pin_cycle, int'(pin_address), ~pin_byte_write_n});
    end

    if (share_enable && writes_wait && fetches_wait) begin
      both_cycles++;
      if (command_write) both_write_cycles++;
      if (command_read)  both_read_cycles++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequences, Gray steps and credits
  // --------------------------------------------------------------------------
  logic [23:0] next_seq          = '0;
  longint      entries           = 0;
  longint      visible_steps     = 0;
  longint      retired_steps     = 0;
  logic [23:0] visible_last      = '1;
  logic [23:0] retired_last      = '1;
  longint      source_visible    = 0;
  longint      source_retired    = 0;
  logic [23:0] source_visible_last;
  logic [23:0] source_retired_last;
  logic [23:0] visible_gray_last;
  logic [23:0] retired_gray_last;
  logic [11:0] returned_gray_last;
  logic        sram_exempt       = 1'b1;
  int          idle_errors       = 0;
  longint      idle_cycles_seen  = 0;
  logic        running           = 1'b0;

  function automatic logic ahead(logic [23:0] a, logic [23:0] b);
    automatic logic [23:0] difference = a - b;
    return difference != 0 && !difference[23];
  endfunction

  // Retirement cycles, each returning one credit, from the controller, and
  // those in which the engine owes its last credit, which it keeps then
  longint retire_cycles     = 0;
  longint last_owed_retires = 0;

  always @(posedge sram_clk) if (!sram_rst && dut.retire_credit) retire_cycles++;
  always @(posedge sram_clk) if (!sram_rst && dut.retire_credit && dut.engine.owed == 1) last_owed_retires++;

  always @(posedge sram_clk) begin
    if (!sram_exempt) begin
      automatic logic [23:0] visible_step = dut.visible_counter.binary - source_visible_last;
      automatic logic [23:0] retired_step = dut.retired_counter.binary - source_retired_last;
      if ($countones(dut.visible_counter.gray ^ visible_gray_last) > 1 ||
          $countones(dut.retired_counter.gray ^ retired_gray_last) > 1 ||
          $countones(dut.returned_counter.gray ^ returned_gray_last) > 1)
        fail_check("a Gray register moved by more than one bit in one sram_clk");
      if (visible_step > 1 || retired_step > 1)
        fail_check($sformatf("sequence stepped by %0d (visible) and %0d (retired) in one sram_clk",
                             visible_step, retired_step));
      if (visible_step == 1 && source_visible < entry_words.size()) appended_words += entry_words[source_visible];
      source_visible += visible_step;
      source_retired += retired_step;
    end
    source_visible_last = dut.visible_counter.binary;
    source_retired_last = dut.retired_counter.binary;
    visible_gray_last   = dut.visible_counter.gray;
    retired_gray_last   = dut.retired_counter.gray;
    returned_gray_last  = dut.returned_counter.gray;
    sram_exempt         = sram_rst || dut.visible_counter.source_clear;
  end

  always @(posedge core_clk) begin
    if (running && !rst && !clear_request) begin
      if (ahead(visible_last, visible_seq) || ahead(retired_last, retired_seq))
        fail_check($sformatf("a sequence moved backwards: visible %h to %h, retired %h to %h",
                             visible_last, visible_seq, retired_last, retired_seq));
      if (ahead(retired_seq, visible_seq))
        fail_check($sformatf("retired %h ahead of visible %h", retired_seq, visible_seq));
      if (ahead(visible_seq, next_seq - 24'd1))
        fail_check($sformatf("visible %h ahead of the last dispatched %h", visible_seq, next_seq - 24'd1));
      if (credits_available > 12'd2048)
        fail_check($sformatf("credits_available %0d above 2,048", credits_available));
      visible_steps += longint'(24'(visible_seq - visible_last));
      retired_steps += longint'(24'(retired_seq - retired_last));

      // every credit is back whenever the channel reports idle
      if (channel_idle && !drained && !power_fail_latched) begin
        idle_cycles_seen++;
        if (credits_available != 12'd2048) begin
          idle_errors++;
          if (idle_errors <= 5)
            fail_check($sformatf("channel_idle with %0d credits available", credits_available));
          else failed++;
        end
      end
    end
    visible_last = visible_seq;
    retired_last = retired_seq;
  end

  // --------------------------------------------------------------------------
  // Payload ring
  // --------------------------------------------------------------------------
  logic [31:0] ring [2048];
  logic [11:0] ring_write = '0;

  always @(posedge core_clk) payload_data <= ring[payload_address];

  function automatic int ring_room();
    return 2048 - int'(12'(ring_write - payload_free));
  endfunction

  // --------------------------------------------------------------------------
  // Atomic results
  // --------------------------------------------------------------------------
  typedef struct {
    int          id;
    int          pair;
    logic [63:0] value;
  } result_t;

  result_t expected_results [$];
  int      result_ready_percent = 100;

  always @(posedge core_clk) begin
    if (!rst && atomic_result_valid && atomic_result_ready) begin
      if (expected_results.size() == 0) begin
        fail_check($sformatf("atomic result %h with no atomic outstanding", atomic_result));
      end else begin
        automatic result_t expected = expected_results.pop_front();
        check(atomic_result == expected.value,
              $sformatf("atomic %0d at %h returned %h, expected %h", expected.id, expected.pair,
                        atomic_result, expected.value));
        if (atomic_pairs_pending.exists(expected.pair)) atomic_pairs_pending[expected.pair]--;
      end
    end
    atomic_result_ready <= $urandom_range(99) < result_ready_percent;
  end

  // --------------------------------------------------------------------------
  // Sequencer model, writes and atomics in dispatch order
  // --------------------------------------------------------------------------
  typedef enum { JOB_WRITE, JOB_ATOMIC } job_kind_t;

  typedef struct {
    job_kind_t   kind;
    int          byte_address;      // write
    int          length;
    int          pair;              // atomic, even word address
    atomic_op_t  op;
    logic [63:0] swap_add;
    logic [63:0] compare;
    logic        compare_current;   // compare with the value the atomic will find
    logic [7:0]  bytes [];          // write payload, random when empty
  } job_t;

  job_t   jobs [$];
  logic   sequencer_busy = 1'b0;
  int     gap_maximum    = 0;
  int     atomics_sent   = 0;
  int     atomics_failed = 0;

  function automatic logic [3:0] enable_of(int offset, int length, int word);
    logic [3:0] enable = '0;
    for (int k = 0; k < 4; k++) begin
      int index = 4 * word + k - offset;
      if (index >= 0 && index < length) enable[3 - k] = 1'b1;
    end
    return enable;
  endfunction

  // The credits are taken only in the cycle the record is taken, as the
  // sequencer does. Returns low when the latch stopped the dispatch.
  task automatic present(dispatch_t record, int credits, output logic accepted);
    dispatch = record;
    forever begin
      while (credits_available < 12'(credits) || power_fail_latched || lane_stop) begin
        if (power_fail_latched) begin
          accepted = 1'b0;
          return;
        end
        @(negedge core_clk);
      end
      #0.1;
      if (dispatch_ready) break;
      @(negedge core_clk);
    end
    dispatch_valid = 1'b1;
    credit_take    = 1'b1;
    credit_count   = 9'(credits);
    @(posedge core_clk);
    accepted = dispatch_ready;
    @(negedge core_clk);
    check(accepted, "dispatch_ready fell in the cycle the record was offered");
    credit_take    = 1'b0;
    dispatch_valid = 1'b0;
  endtask

  task automatic run_write(job_t job);
    dispatch_t  record;
    int         offset        = job.byte_address % 4;
    int         payload_words = (job.length + 3) / 4;
    int         words         = (offset + job.length + 3) / 4;
    logic [7:0] payload [];
    logic       accepted;

    while (ring_room() < payload_words) @(negedge core_clk);
    payload = new[payload_words * 4];
    for (int i = 0; i < payload_words * 4; i++)
      payload[i] = i >= job.length ? 8'h00 : job.bytes.size() > i ? job.bytes[i] : 8'($urandom);
    for (int w = 0; w < payload_words; w++)
      ring[11'(ring_write + 12'(w))] = {payload[4*w], payload[4*w+1], payload[4*w+2], payload[4*w+3]};

    record                      = '0;
    record.copy                 = 1'b1;
    record.payload_start        = ring_write[10:0];
    record.payload_end          = ring_write + 12'(payload_words);
    record.payload_bytes        = 11'(job.length);
    record.first_offset         = 2'(offset);
    record.command.op           = CHANNEL_WRITE;
    record.command.seq          = next_seq;
    record.command.word_addr    = 21'(job.byte_address / 4);
    record.command.word_count   = 9'(words);
    record.command.first_enable = enable_of(offset, job.length, 0);
    record.command.last_enable  = enable_of(offset, job.length, words - 1);
    ring_write                  = ring_write + 12'(payload_words);

    present(record, words, accepted);
    if (!accepted) return;

    for (int w = 0; w < words; w++) begin
      word_t expected;
      expected.address       = job.byte_address / 4 + w;
      expected.enable        = enable_of(offset, job.length, w);
      expected.atomic_second = 1'b0;
      expected.entry         = int'(entries);
      expected.data          = reference_word(expected.address);
      for (int k = 0; k < 4; k++) begin
        int index = 4 * w + k - offset;
        if (index >= 0 && index < job.length) expected.data[31 - 8*k -: 8] = payload[index];
      end
      reference[expected.address] = expected.data;
      expected_writes.push_back(expected);
    end
    entry_words.push_back(words);
    entries++;
    next_seq = next_seq + 24'd1;
  endtask

  task automatic run_atomic(job_t job);
    dispatch_t   record;
    logic [63:0] original;
    logic [63:0] updated;
    logic        writes;
    logic        accepted;
    int          id = atomics_sent;

    record                      = '0;
    record.copy                 = 1'b0;
    record.payload_start        = ring_write[10:0];
    record.payload_end          = ring_write;
    record.command.op           = CHANNEL_ATOMIC;
    record.command.seq          = next_seq;
    record.command.word_addr    = 21'(job.pair);
    record.command.word_count   = 9'd2;
    record.command.first_enable = 4'hF;
    record.command.last_enable  = 4'hF;
    record.atomic_op            = job.op;
    record.swap_add             = job.swap_add;
    record.compare              = job.compare_current ? reference_pair(job.pair) : job.compare;

    present(record, ATOMIC_CREDITS, accepted);
    if (!accepted) return;

    original = reference_pair(job.pair);
    case (job.op)
      ATOMIC_CSWAP: begin writes = original == record.compare; updated = job.swap_add; end
      ATOMIC_FADD:  begin writes = 1'b1; updated = original + job.swap_add; end
      default:      begin writes = 1'b1; updated = job.swap_add; end
    endcase
    expected_results.push_back('{id, job.pair, original});
    if (atomic_pairs_pending.exists(job.pair)) atomic_pairs_pending[job.pair]++;
    else atomic_pairs_pending[job.pair] = 1;

    if (writes) begin
      reference[job.pair]     = updated[63:32];
      reference[job.pair + 1] = updated[31:0];
      expected_writes.push_back('{job.pair,     updated[63:32], 4'hF, 1'b0, int'(entries)});
      expected_writes.push_back('{job.pair + 1, updated[31:0],  4'hF, 1'b1, int'(entries)});
    end else begin
      atomics_failed++;
    end
    entry_words.push_back(writes ? 2 : 0);
    atomics_sent++;
    entries++;
    next_seq = next_seq + 24'd1;
  endtask

  initial forever begin
    @(negedge core_clk);
    if (running && jobs.size() > 0 && !power_fail_latched) begin
      automatic job_t job = jobs.pop_front();
      sequencer_busy = 1'b1;
      if (job.kind == JOB_WRITE) run_write(job);
      else run_atomic(job);
      sequencer_busy = 1'b0;
      repeat ($urandom_range(0, gap_maximum)) @(negedge core_clk);
    end
  end

  task automatic add_write(int byte_address, int length);
    job_t job;
    job.kind            = JOB_WRITE;
    job.byte_address    = byte_address;
    job.length          = length;
    job.compare_current = 1'b0;
    jobs.push_back(job);
  endtask

  task automatic add_write_bytes(int byte_address, logic [7:0] bytes []);
    job_t job;
    job.kind            = JOB_WRITE;
    job.byte_address    = byte_address;
    job.length          = bytes.size();
    job.bytes           = bytes;
    job.compare_current = 1'b0;
    jobs.push_back(job);
  endtask

  task automatic add_atomic(int pair, atomic_op_t op, logic [63:0] swap_add, logic [63:0] compare,
                            logic compare_current = 1'b0);
    job_t job;
    job.kind            = JOB_ATOMIC;
    job.pair            = pair;
    job.op              = op;
    job.swap_add        = swap_add;
    job.compare         = compare;
    job.compare_current = compare_current;
    jobs.push_back(job);
  endtask

  // --------------------------------------------------------------------------
  // Read engine model, fetches and their answers
  // --------------------------------------------------------------------------
  typedef struct {
    int id;
    int address;
    int count;
    int words;      // answered so far
  } fetch_t;

  fetch_t fetch_todo [$];
  fetch_t answers [$];
  int     fetches_issued       = 0;
  int     fetches_answered     = 0;
  int     fetches_cancelled    = 0;
  int     reserved_words       = 0;
  int     return_ready_percent = 100;
  logic   level_mode           = 1'b0;   // take a fetch only once the level shows all of it
  int     burst_left           = 0;
  longint level_bursts         = 0;

  task automatic add_fetch(int address, int count);
    fetch_t fetch;
    fetch.id        = fetches_issued + fetch_todo.size();
    fetch.address   = address;
    fetch.count     = count;
    fetch.words     = 0;
    fetch_todo.push_back(fetch);
  endtask

  // Issue, as the read engine does, only with room for every word. A fetch
  // that qualifies at once follows the last one with no idle cycle.
  initial forever begin
    @(negedge core_clk);
    if (running && fetch_todo.size() > 0 && !power_fail_latched &&
        reserved_words + fetch_todo[0].count <= READ_BUFFER_WORDS) begin
      automatic fetch_t fetch = fetch_todo.pop_front();
      automatic logic taken = 1'b0;
      fetch_valid      = 1'b1;
      fetch_word_addr  = 21'(fetch.address);
      fetch_word_count = 9'(fetch.count);
      forever begin
        @(posedge core_clk);
        taken = fetch_ready;
        if (taken || power_fail_latched) break;
      end
      if (taken) begin
        reserved_words    += fetch.count;
        fetch_words_taken += fetch.count;
        for (int i = 0; i < fetch.count; i += 2) fetch_pairs.push_back('{fetch.address + i, fetch.id});
        fetch_pairs_seen[fetch.id] = 0;
        answers.push_back(fetch);
        fetches_issued++;
        if (fetch_valid_last) fetches_back_to_back++;
      end
    end else begin
      fetch_valid = 1'b0;
    end
  end

  // Fetches offered in the cycle after one was taken
  logic   fetch_valid_last     = 1'b0;
  longint fetches_back_to_back = 0;

  always @(posedge core_clk) fetch_valid_last <= fetch_valid && fetch_ready;

  // Answers, in fetch order
  always @(posedge core_clk) begin
    if (!rst && running) begin
      if (read_return_level > 11'(READ_BUFFER_WORDS) || int'(read_return_level) > reserved_words + 1)
        fail_check($sformatf("read_return_level %0d with %0d words reserved", read_return_level, reserved_words));
      if (level_mode && burst_left > 0 && !read_return_valid)
        fail_check($sformatf("level showed %0d more words, but the return FIFO is empty", burst_left));
    end

    if (!rst && read_return_valid && read_return_ready) begin
      if (answers.size() == 0) begin
        if (read_return_cancel) fail_check("cancel word with no fetch outstanding");
        else fail_check($sformatf("read return word %h with no fetch outstanding", read_return_data));
      end else if (read_return_cancel) begin
        automatic fetch_t fetch = answers.pop_front();
        fetches_cancelled++;
        fetches_answered++;
        reserved_words -= fetch.count - fetch.words;
        check(power_fail_latched, $sformatf("fetch %0d cancelled without a power fail", fetch.id));
        check(fetch.words % 2 == 0 && fetch.words < fetch.count,
              $sformatf("fetch %0d of %0d words cancelled after %0d words", fetch.id, fetch.count, fetch.words));
        check(fetch_pairs_seen[fetch.id] * 2 == fetch.words,
              $sformatf("fetch %0d read %0d pairs at the pins and returned %0d words", fetch.id,
                        fetch_pairs_seen[fetch.id], fetch.words));
        while (fetch_pairs.size() > 0 && fetch_pairs[0].fetch == fetch.id) void'(fetch_pairs.pop_front());
        if (burst_left > 0) burst_left = 0;
      end else begin
        automatic int address = answers[0].address + answers[0].words;
        check(read_return_data == model_word(address) && read_return_data == reference_word(address),
              $sformatf("fetch %0d word %0d at %h returned %h, SRAM model %h, reference %h", answers[0].id,
                        answers[0].words, address, read_return_data, model_word(address),
                        reference_word(address)));
        answers[0].words++;
        if (burst_left > 0) burst_left--;
        if (answers[0].words == answers[0].count) begin
          void'(answers.pop_front());
          fetches_answered++;
        end
      end
    end

    // words leave the reservation as they are taken
    if (!rst && read_return_valid && read_return_ready && !read_return_cancel) reserved_words--;

    if (level_mode && !power_fail_latched) begin
      if (burst_left == 0 && answers.size() > 0 &&
          int'(read_return_level) >= answers[0].count - answers[0].words && !read_return_ready) begin
        burst_left = answers[0].count - answers[0].words;
        level_bursts++;
      end
      read_return_ready <= burst_left > 1 || (burst_left == 1 && !(read_return_valid && read_return_ready));
    end else begin
      read_return_ready <= $urandom_range(99) < return_ready_percent;
    end
  end

  // --------------------------------------------------------------------------
  // Case steps
  // --------------------------------------------------------------------------
  task automatic wait_until_quiet(int timeout_us, string label);
    realtime limit = $realtime + timeout_us * 1000.0;
    while ((jobs.size() > 0 || sequencer_busy || fetch_todo.size() > 0 || answers.size() > 0 ||
            expected_results.size() > 0 || expected_writes.size() > 0 || retired_seq != next_seq - 24'd1 ||
            visible_seq != retired_seq) && $realtime < limit)
      @(negedge core_clk);
    check($realtime < limit,
          $sformatf("%s: not quiet after %0d us: %0d jobs, %0d fetches to issue, %0d unanswered, %0d results due, %0d writes due, visible %h retired %h last %h",
                    label, timeout_us, jobs.size(), fetch_todo.size(), answers.size(), expected_results.size(),
                    expected_writes.size(), visible_seq, retired_seq, next_seq - 24'd1));
  endtask

  // Quiet, then every credit back, the sequences on the last entry and the
  // SRAM equal to the reference
  task automatic check_idle(string label);
    realtime limit;
    wait_until_quiet(2000, label);
    limit = $realtime + 20_000.0;
    while (!channel_idle && $realtime < limit) @(negedge core_clk);
    repeat (16) @(negedge core_clk);
    check(channel_idle, $sformatf("%s: channel_idle low with nothing outstanding", label));
    check(credits_available == 12'd2048, $sformatf("%s: %0d credits when idle", label, credits_available));
    check(visible_seq == next_seq - 24'd1 && retired_seq == next_seq - 24'd1,
          $sformatf("%s: visible %h retired %h, last dispatched %h", label, visible_seq, retired_seq,
                    next_seq - 24'd1));
    check(visible_steps == entries && retired_steps == entries,
          $sformatf("%s: %0d visible and %0d retired steps in the core for %0d entries", label,
                    visible_steps, retired_steps, entries));
    check(source_visible == entries && source_retired == entries,
          $sformatf("%s: %0d visible and %0d retired steps in the SRAM clock for %0d entries", label,
                    source_visible, source_retired, entries));
    // a failed compare's empty entry retires in two cycles that write nothing
    check(retire_cycles == pin_write_cycles + 2 * atomics_failed,
          $sformatf("%s: %0d retirement cycles for %0d SRAM writes and %0d empty entries", label,
                    retire_cycles, pin_write_cycles, atomics_failed));
    check(read_return_level == 11'd0 && !read_return_valid,
          $sformatf("%s: return FIFO level %0d when every fetch is answered", label, read_return_level));
    check(reserved_words == 0, $sformatf("%s: %0d words still reserved", label, reserved_words));
    check_memory(label);
  endtask

  task automatic check_memory(string label);
    int mismatches = 0;
    foreach (reference[address])
      if (model_word(address) != reference[address]) begin
        mismatches++;
        if (mismatches <= 4)
          $display("memory %h: SRAM %h, reference %h", address, model_word(address), reference[address]);
      end
    check(mismatches == 0, $sformatf("%s: %0d words of %0d differ from the reference", label, mismatches,
                                     reference.size()));
  endtask

  function automatic int pair_read_count(int pair);
    return pair_reads.exists(pair) ? pair_reads[pair] : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  // Writes alone through the read-capable SRAM model
  task automatic case_writes();
    gap_maximum = 3;
    for (int i = 0; i < 400; i++) add_write(4 * 21'h02_0000 + $urandom_range(0, 16383), $urandom_range(1, 1024));
    check_idle("writes");
    gap_maximum = 0;
  endtask

  // Fetches of every size class, each checked against the SRAM model
  task automatic case_fetch_sizes();
    return_ready_percent = 60;
    for (int count = 2; count <= 258; count += 2)
      add_fetch((count * 1031) % 200000 * 2, count);
    add_fetch(2, 2);
    add_fetch(6, 2);
    add_fetch(10, 258);
    add_fetch(21'h1F_FFFE, 2);
    add_fetch(21'h1F_FEFC, 258);
    wait_until_quiet(2000, "sizes, random ready");

    // back to back with the return side always ready
    return_ready_percent = 100;
    for (int i = 0; i < 200; i++) add_fetch(2 * $urandom_range(0, 1_000_000), 2 * $urandom_range(1, 129));
    for (int i = 0; i < 200; i++) add_fetch(2 * $urandom_range(0, 1_000_000), 2 * $urandom_range(1, 8));
    wait_until_quiet(4000, "back to back");
    $display("fetch sizes: %0d fetches offered in the cycle after the last was taken", fetches_back_to_back);
    // an empty fetch FIFO takes a fetch in every cycle until it is full
    check(fetches_back_to_back >= FETCH_FIFO_DEPTH - 1,
          $sformatf("only %0d fetches offered in the cycle after the last", fetches_back_to_back));

    // taken only once the level shows the whole fetch, as the read engine does
    level_mode = 1'b1;
    for (int i = 0; i < 100; i++) add_fetch(2 * $urandom_range(0, 1_000_000), 2 * $urandom_range(1, 129));
    wait_until_quiet(4000, "level");
    level_mode = 1'b0;
    check(level_bursts >= 100, $sformatf("%0d fetches taken by level", level_bursts));
    check_idle("fetch sizes");
  endtask

  // A fetch against queued writes of other words, then a fetch of words
  // written and retired
  task automatic case_fetch_writes();
    int base = 21'h04_0000;
    for (int i = 0; i < 12; i++) add_write(4 * base + 1024 * i, 1024);
    while (jobs.size() > 8) @(negedge core_clk);
    for (int i = 0; i < 16; i++) add_fetch(2 * $urandom_range(0, 100_000), 258);
    wait_until_quiet(2000, "fetch beside writes");
    $display("fetch writes: %0d fetch pairs read while appended writes waited", pairs_beside_writes);
    check(pairs_beside_writes > 100, "fetch writes: the fetches never met queued writes");

    // written words are fetched once retired
    for (int i = 0; i < 20; i++) add_write(4 * base + 8 * $urandom_range(0, 1000) + $urandom_range(0, 7),
                                           $urandom_range(1, 300));
    wait_until_quiet(2000, "writes to fetch");
    for (int i = 0; i < 10; i++) add_fetch(base + 256 * i, 258);
    wait_until_quiet(2000, "fetch of written words");
    check_idle("fetch and writes");
  endtask

  // Fetches and write retirement both waiting, measured at the pins, then
  // atomics between writes beside fetches
  task automatic case_fetch_share();
    int base = 21'h08_0000;
    return_ready_percent = 100;
    share_enable = 1'b1;
    for (int i = 0; i < 120; i++) add_write(4 * base + 1024 * (i % 64) + 4 * $urandom_range(0, 3), 1024);
    for (int i = 0; i < 160; i++) add_fetch(2 * $urandom_range(0, 200_000), 258);
    wait_until_quiet(4000, "share");
    share_enable = 1'b0;
    $display("share: %0d SRAM cycles with both waiting, %0d writes, %0d reads, %0d idle",
             both_cycles, both_write_cycles, both_read_cycles, both_cycles - both_write_cycles - both_read_cycles);
    check(both_cycles >= 2000, $sformatf("share: only %0d cycles had both waiting", both_cycles));
    // The window starts and ends at any point of the arbiter's pattern,
    // which is worth a few cycles either way
    check(both_write_cycles * 2 + 8 >= both_cycles,
          $sformatf("share: writes kept %0d of %0d SRAM cycles while both waited, below half",
                    both_write_cycles, both_cycles));
    check(both_read_cycles > 0, "share: no fetch cycle while both waited");

    // atomics between writes beside fetches, for the pair checks at the pins
    for (int i = 0; i < 200; i++) begin
      automatic int target = base + 65536 + 2 * $urandom_range(0, 15);
      if (i % 2) add_write(4 * target + $urandom_range(0, 15), $urandom_range(1, 64));
      else add_atomic(target, i % 4 ? ATOMIC_FADD : ATOMIC_WRITE, {$urandom, $urandom}, 64'd0);
      if (i % 5 == 0) add_fetch(2 * $urandom_range(0, 200_000), 2 * $urandom_range(1, 129));
    end
    wait_until_quiet(4000, "atomics beside fetches");
    check_idle("share");
  endtask

  // Power fail with fetches outstanding and writes queued
  task automatic case_power_fail_fetch();
    int     base = 21'h0C_0000;
    longint latch_cycle;
    realtime start;
    realtime limit;
    realtime drained_time;
    // fetch pairs stream at the pins beside write retirement up to the latch
    return_ready_percent = 100;
    for (int i = 0; i < 40; i++) add_write(4 * base + 1024 * (i % 32), 1024);
    for (int i = 0; i < 60; i++) add_fetch(2 * $urandom_range(0, 200_000), 2 * $urandom_range(64, 129));
    while (fetches_issued < 12 && $realtime < 200_000.0) @(negedge core_clk);
    repeat ($urandom_range(0, 400)) @(negedge core_clk);
    return_ready_percent = 30;
    power_fail_latched = 1'b1;
    latch_cycle        = pin_cycle;
    start              = $realtime;
    $display("power fail with %0d fetches unanswered and %0d credits out", answers.size(),
             2048 - credits_available);
    jobs.delete();
    fetch_todo.delete();

    limit = $realtime + 40_000.0;
    while (!drained && $realtime < limit) @(negedge core_clk);
    drained_time = $realtime;
    while (answers.size() > 0 && $realtime < limit) @(negedge core_clk);
    check(drained, "power fail: channel never drained");
    check(answers.size() == 0, $sformatf("power fail: %0d fetches never answered", answers.size()));
    check(expected_writes.size() == 0, $sformatf("power fail: %0d words never written", expected_writes.size()));
    check(pin_sleep && pin_chip_enable_n, "power fail: SRAM not parked");
    $display("power fail: %0d fetches answered, %0d cancelled, last fetch pair at the pins %0d SRAM cycles after the latch, drained %.3f us after it",
             fetches_answered, fetches_cancelled, last_fetch_pair - latch_cycle, (drained_time - start) / 1000.0);
    check(drained_time - start <= 19_000.0,
          $sformatf("power fail: drained %.3f us after the latch, above the 19 us left by the filter",
                    (drained_time - start) / 1000.0));
    check(fetches_cancelled > 0, "power fail: no fetch was cancelled, the case did not reach its point");
    check(last_fetch_pair - latch_cycle <= 12,
          $sformatf("power fail: a fetch pair started %0d SRAM cycles after the latch", last_fetch_pair - latch_cycle));
    repeat (200) @(negedge core_clk);
    check(!read_return_valid, "power fail: return FIFO holds words after every fetch was answered");
    check(reserved_words == 0, $sformatf("power fail: %0d words still reserved", reserved_words));
    check_memory("power fail");
  endtask

  // COMPARE SWAP, FETCH ADD and ATOMIC WRITE values and byte order
  task automatic case_atomic_ops();
    int         pair = 21'h10_0000;
    logic [7:0] bytes [];

    // the pair reads as one number, lowest address most significant
    bytes = new[8];
    foreach (bytes[i]) bytes[i] = 8'(8'h01 + 8'h22 * i);
    add_write_bytes(4 * pair, bytes);
    wait_until_quiet(100, "byte order write");
    check(reference_pair(pair) == 64'h0123_4567_89AB_CDEF, "byte order reference");
    add_atomic(pair, ATOMIC_FADD, 64'h1, 64'h0);
    wait_until_quiet(100, "byte order add");
    check(model_word(pair) == 32'h0123_4567 && model_word(pair + 1) == 32'h89AB_CDF0,
          $sformatf("byte order: pair after adding 1 is %h %h, expected 01234567 89abcdf0",
                    model_word(pair), model_word(pair + 1)));

    // carry across the halves and wrap modulo 2^64
    add_atomic(pair, ATOMIC_WRITE, 64'h0000_0001_FFFF_FFFF, 64'h0);
    add_atomic(pair, ATOMIC_FADD, 64'h1, 64'h0);
    add_atomic(pair, ATOMIC_WRITE, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0);
    add_atomic(pair, ATOMIC_FADD, 64'h2, 64'h0);
    add_atomic(pair, ATOMIC_FADD, 64'hFFFF_FFFF_0000_0000, 64'h0);
    wait_until_quiet(100, "carry");
    check(model_word(pair) == 32'hFFFF_FFFF && model_word(pair + 1) == 32'h0000_0001,
          $sformatf("wrap: pair is %h %h, expected ffffffff 00000001", model_word(pair), model_word(pair + 1)));

    // compare success and failure, including a compare that differs in one half
    add_atomic(pair + 2, ATOMIC_WRITE, 64'h1111_2222_3333_4444, 64'h0);
    add_atomic(pair + 2, ATOMIC_CSWAP, 64'h5555_6666_7777_8888, 64'h1111_2222_3333_4444);
    add_atomic(pair + 2, ATOMIC_CSWAP, 64'h9999_9999_9999_9999, 64'h1111_2222_3333_4444);
    add_atomic(pair + 2, ATOMIC_CSWAP, 64'h9999_9999_9999_9999, 64'h5555_6666_0000_8888);
    add_atomic(pair + 2, ATOMIC_CSWAP, 64'h9999_9999_9999_9999, 64'h0000_6666_7777_8888);
    add_atomic(pair + 2, ATOMIC_CSWAP, 64'hAAAA_BBBB_CCCC_DDDD, 64'h5555_6666_7777_8888);
    wait_until_quiet(100, "compare");
    check(model_word(pair + 2) == 32'hAAAA_BBBB && model_word(pair + 3) == 32'hCCCC_DDDD,
          $sformatf("compare: pair is %h %h", model_word(pair + 2), model_word(pair + 3)));

    // random operations on a few pairs, results in dispatch order
    result_ready_percent = 40;
    for (int i = 0; i < 400; i++) begin
      automatic int target = pair + 16 + 2 * $urandom_range(0, 3);
      case ($urandom_range(0, 4))
        0: add_atomic(target, ATOMIC_FADD, {$urandom, $urandom}, 64'h0);
        1: add_atomic(target, ATOMIC_WRITE, {$urandom, $urandom}, 64'h0);
        2: add_atomic(target, ATOMIC_CSWAP, {$urandom, $urandom}, {$urandom, $urandom});
        3: add_atomic(target, ATOMIC_CSWAP, {$urandom, $urandom}, 64'h0, 1'b1);
        default: add_write(4 * target + $urandom_range(0, 7), $urandom_range(1, 12));
      endcase
    end
    wait_until_quiet(2000, "random atomics");
    result_ready_percent = 100;

    // short writes retire while the engine returns its credits, so its last
    // owed credit meets a cycle in which retirement returns one
    for (int round = 0; round < 20; round++) begin
      add_atomic(pair + 24, ATOMIC_FADD, 64'd1, 64'd0);
      for (int i = 0; i < 40; i++) add_write(4 * (pair + 32) + 4 * $urandom_range(0, 63), $urandom_range(1, 4));
      wait_until_quiet(200, "credits beside retirement");
    end
    $display("atomic ops: %0d retirement cycles with the engine's last credit owed", last_owed_retires);
    check(last_owed_retires > 0, "atomic ops: the last owed credit never met a retirement credit");
    check_idle("atomic ops");
  endtask

  // Forwarding from the queue, partial overlap and no overlap. A long write
  // elsewhere keeps the test write queued while the atomic runs.
  task automatic backlog();
    add_write(4 * 21'h1C_0000 + 4 * $urandom_range(0, 1000), 1024);
  endtask

  task automatic case_atomic_forward();
    int pair = 21'h14_0000;
    int reads;

    // full covers, each forwarded from the queue
    for (int i = 0; i < 6; i++) begin
      automatic int target = pair + 8 * i;
      wait_until_quiet(200, "forward setup");
      reads = pair_read_count(target);
      backlog();
      case (i)
        0: add_write(4 * target, 8);
        1: add_write(4 * target - 3, 14);                   // wider, unaligned
        2: add_write(4 * target - 64, 200);                 // pair in the middle of a long write
        3: begin add_write(4 * target + 2, 3); add_write(4 * target, 8); end   // youngest covers
        4: begin add_write(4 * target, 4); add_write(4 * target + 4, 4); add_write(4 * target, 8); end
        default: add_write(4 * target, 8);
      endcase
      case (i % 3)
        0: add_atomic(target, ATOMIC_FADD, 64'd5, 64'd0);
        1: add_atomic(target, ATOMIC_CSWAP, 64'd7, 64'd0);
        default: add_atomic(target, ATOMIC_WRITE, 64'h0123_4567_89AB_CDEF, 64'd0);
      endcase
      wait_until_quiet(200, "forward");
      check(pair_read_count(target) == reads,
            $sformatf("forward %0d: %0d SRAM reads of pair %h, a queued full cover must be forwarded", i,
                      pair_read_count(target) - reads, target));
    end

    // partial overlaps wait for retirement and then read
    for (int i = 0; i < 5; i++) begin
      automatic int target = pair + 1024 + 8 * i;
      wait_until_quiet(200, "partial setup");
      reads = pair_read_count(target);
      backlog();
      case (i)
        0: add_write(4 * target, 4);                        // high word only
        1: add_write(4 * target + 5, 3);                    // three bytes of the low word
        2: add_write(4 * target - 4, 7);                    // reaches into the high word
        3: begin add_write(4 * target, 8); add_write(4 * target + 7, 1); end   // youngest partial
        default: add_write(4 * target + 3, 2);              // across the halves
      endcase
      add_atomic(target, i % 2 ? ATOMIC_FADD : ATOMIC_CSWAP, 64'h1_0000_0001, 64'h0, i % 2 == 0);
      wait_until_quiet(200, "partial");
      check(pair_read_count(target) == reads + 1,
            $sformatf("partial %0d: %0d SRAM reads of pair %h, expected one", i,
                      pair_read_count(target) - reads, target));
      check(overlap_written_before_read(target),
            $sformatf("partial %0d: pair %h read before its overlapping write retired", i, target));
    end

    // no overlap reads the SRAM, with writes to other words queued
    for (int i = 0; i < 4; i++) begin
      automatic int target = pair + 2048 + 8 * i;
      wait_until_quiet(200, "no overlap setup");
      reads = pair_read_count(target);
      backlog();
      add_write(4 * target + 8, 8);
      add_write(4 * target - 8, 8);
      add_atomic(target, ATOMIC_FADD, 64'd3, 64'd0);
      wait_until_quiet(200, "no overlap");
      check(pair_read_count(target) == reads + 1,
            $sformatf("no overlap %0d: %0d SRAM reads of pair %h, expected one", i,
                      pair_read_count(target) - reads, target));
    end
    check_idle("atomic forward");
  endtask

  // Pin cycle of the latest write to each word, and of the one before it
  longint write_cycle_of [int];
  longint write_cycle_before [int];

  always @(negedge sram_clk)
    if (!pin_sleep && !pin_chip_enable_n && !pin_write_enable_n) begin
      if (write_cycle_of.exists(int'(pin_address))) write_cycle_before[int'(pin_address)] = write_cycle_of[int'(pin_address)];
      write_cycle_of[int'(pin_address)] = pin_cycle;
    end

  // The atomic's own write is the latest to both words, so the overlapping
  // write is the one before it on the word it touched
  function automatic logic overlap_written_before_read(int pair);
    longint latest = -1;
    for (int w = pair; w <= pair + 1; w++)
      if (write_cycle_before.exists(w) && write_cycle_before[w] > latest) latest = write_cycle_before[w];
    return latest >= 0 && pair_read_cycle.exists(pair) && pair_read_cycle[pair] > latest;
  endfunction

  // More than 2,048 failed compares in a row, then the channel still works
  task automatic case_atomic_failures();
    int     pair = 21'h18_0000;
    longint written_before;
    add_atomic(pair, ATOMIC_WRITE, 64'h0F0F_0F0F_F0F0_F0F0, 64'h0);
    wait_until_quiet(100, "failures setup");
    written_before = pin_writes_landed;
    for (int i = 0; i < 2100; i++) add_atomic(pair, ATOMIC_CSWAP, 64'(i), 64'(i + 1));
    wait_until_quiet(4000, "failures");
    check(pin_writes_landed == written_before,
          $sformatf("failed compares wrote %0d SRAM words", pin_writes_landed - written_before));
    check(atomics_failed == 2100, $sformatf("%0d failed compares", atomics_failed));
    check_idle("after 2,100 failed compares");

    // still taking commands with every credit back
    add_write(4 * pair + 16, 40);
    add_atomic(pair, ATOMIC_CSWAP, 64'h1234, 64'h0F0F_0F0F_F0F0_F0F0);
    wait_until_quiet(100, "after the failures");
    add_fetch(pair, 16);
    check_idle("after the failures");
    check(model_word(pair + 1) == 32'h1234, "the compare after the failures did not write");
  endtask

  // Channel time of an atomic with an empty queue, against the credits it holds
  longint atomic_finish [int];
  longint worst_channel_time = 0;

  task automatic case_atomic_time();
    int pair = 21'h1A_0000;
    return_ready_percent = 100;
    timing_enable = 1'b1;
    for (int round = 0; round < 4; round++) begin
      // rounds 2 and 3 keep fetches waiting beside the atomics
      if (round >= 2) for (int i = 0; i < 120; i++) add_fetch(2 * $urandom_range(0, 200_000), 258);
      for (int i = 0; i < 60; i++) begin
        automatic int target = pair + 2 * $urandom_range(0, 3);
        case (i % 4)
          0: add_atomic(target, ATOMIC_FADD, 64'd1, 64'd0);
          1: add_atomic(target, ATOMIC_CSWAP, 64'd9, 64'd1);             // fails
          2: add_atomic(target, ATOMIC_WRITE, {$urandom, $urandom}, 64'd0);
          default: add_atomic(target, ATOMIC_CSWAP, 64'd5, 64'd0, 1'b1);
        endcase
        // one at a time, so the queue is empty when each starts
        while (jobs.size() > 0 || sequencer_busy || expected_results.size() > 0 ||
               retired_seq != next_seq - 24'd1)
          @(negedge core_clk);
        if (round % 2) repeat ($urandom_range(0, 9)) @(negedge core_clk);
      end
      wait_until_quiet(2000, "atomic time");
    end
    timing_enable = 1'b0;
    $display("atomic channel time: worst %0d SRAM cycles of %0d credits over %0d atomics",
             worst_channel_time, ATOMIC_CREDITS, atomic_finish.size());
    check(atomic_finish.size() == 240, $sformatf("atomic time: %0d atomics measured", atomic_finish.size()));
    check(worst_channel_time <= ATOMIC_CREDITS,
          $sformatf("atomic time: an atomic held the channel %0d SRAM cycles, above its %0d credits",
                    worst_channel_time, ATOMIC_CREDITS));
    check_idle("atomic time");
  endtask

  // Channel time, from the SRAM cycle the header reaches the head of the
  // command FIFO to the retirement of the entry. Only atomics run in that
  // case, one at a time.
  int     timed_atomics   = 0;
  logic   timing_enable   = 1'b0;
  logic   timing_open     = 1'b0;
  longint timing_start    = 0;
  int     fifo_words_left = 0;
  logic [23:0] timing_retired;

  always @(posedge sram_clk) begin
    if (sram_rst) begin
      fifo_words_left = 0;
      timing_open     = 1'b0;
    end else begin
      if (timing_open && dut.retired_counter.binary != timing_retired) begin
        automatic longint time_taken = sram_cycle - timing_start;
        atomic_finish[timed_atomics] = time_taken;
        if (time_taken > worst_channel_time) worst_channel_time = time_taken;
        timed_atomics++;
        timing_open = 1'b0;
      end
      if (timing_enable && dut.fifo_read_valid && fifo_words_left == 0 && !timing_open) begin
        timing_open    = 1'b1;
        timing_start   = sram_cycle;
        timing_retired = dut.retired_counter.binary;
      end
      if (dut.fifo_read_valid && dut.fifo_read_ready) begin
        if (fifo_words_left > 0) fifo_words_left--;
        else if (dut.fifo_read_data[35:34] == CHANNEL_ATOMIC) fifo_words_left = 4;
        else if (dut.fifo_read_data[35:34] == CHANNEL_WRITE) fifo_words_left = int'(dut.fifo_read_data[29:21]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Case selection
  // --------------------------------------------------------------------------
  initial begin
    string name;
    string corner = "typ";
    int    seed = 1;

    if (!$value$plusargs("case=%s", name)) begin
      $display("no +case given");
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($value$plusargs("corner=%s", corner)) begin
      case (corner)
        "min": begin out_delay = 2.2; in_delay = 1.6;  end
        "max": begin out_delay = 3.9; in_delay = 2.84; end
        "typ": ;
        default: fail_check({"unknown corner ", corner});
      endcase
    end
    $display("board delays: %.2f ns out, %.2f ns in", out_delay, in_delay);

    // board reset
    repeat (20) @(negedge core_clk);
    rst = 1'b0;
    @(posedge sram_clk);
    #0.1;
    sram_rst = 1'b0;
    while (lane_stop || lane_reset_busy || !link_alive) @(negedge core_clk);
    repeat (10) @(negedge core_clk);
    running = 1'b1;

    case (name)
      "writes":           case_writes();
      "fetch_sizes":      case_fetch_sizes();
      "fetch_writes":     case_fetch_writes();
      "fetch_share":      case_fetch_share();
      "power_fail_fetch": case_power_fail_fetch();
      "atomic_ops":       case_atomic_ops();
      "atomic_forward":   case_atomic_forward();
      "atomic_failures":  case_atomic_failures();
      "atomic_time":      case_atomic_time();
      default:            fail_check({"unknown case ", name});
    endcase

    $display("%s: %0d entries, %0d atomics (%0d failed compares), %0d fetches (%0d cancelled), %0d SRAM writes, %0d fetch and %0d atomic read pairs",
             name, entries, atomics_sent, atomics_failed, fetches_issued, fetches_cancelled, pin_writes_landed,
             (pin_read_cycles / 2) - atomic_pair_reads, atomic_pair_reads);
    check(report_pkg::error_count == 0, $sformatf("%0d errors from the SRAM model", report_pkg::error_count));
    check(expected_writes.size() == 0, $sformatf("%0d expected SRAM writes never seen", expected_writes.size()));
    check(idle_cycles_seen > 0 || name == "power_fail_fetch", "channel_idle never seen high");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "%0d checks failed", failed);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Time limit
  // --------------------------------------------------------------------------
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 20_000.0;
    #(limit_us * 1000.0);
    $display("time limit of %.0f us reached", limit_us);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
