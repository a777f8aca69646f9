// ============================================================================
// mac_port_tb.sv : self-checking testbench for mac_port
// ============================================================================

`timescale 1ns / 1fs

module mac_port_tb;
  import rnic_pkg::*;

  localparam int FRAME_COUNT = 640;
  localparam int POOL_BYTES  = 1 << 20;
  localparam int MIN_DATA    = 60;
  localparam int MAX_DATA    = 1518;
  localparam int GAP_BYTES   = 12;

  localparam realtime CORE_HALF = 5.5555;
  localparam realtime TX_HALF   = 4.0;
  localparam realtime RX_HALF   = 4.0;
  localparam realtime RX_SHIFT  = RX_HALF * 100.0e-6;

  // --------------------------------------------------------------------------
  // Clocks and device
  // --------------------------------------------------------------------------
  logic    clk        = 1'b0;
  logic    tx_clk     = 1'b0;
  logic    rx_clk     = 1'b0;
  realtime rx_half    = RX_HALF;
  bit      rx_running = 1'b1;

  always #(CORE_HALF) clk    = ~clk;
  always #(TX_HALF)   tx_clk = ~tx_clk;

  initial forever begin
    #(rx_half);
    if (rx_running) rx_clk = ~rx_clk;
  end

  logic        rst         = 1'b1;
  logic        tx_rst      = 1'b1;
  logic        tx_hold     = 1'b0;
  logic        rx_ctl_rise = 1'b0;
  logic        rx_ctl_fall = 1'b0;
  logic [3:0]  rxd_rise    = '0;
  logic [3:0]  rxd_fall    = '0;
  logic        tx_ctl_rise;
  logic        tx_ctl_fall;
  logic [3:0]  txd_rise;
  logic [3:0]  txd_fall;
  frame_beat_t rx_beat;
  logic        rx_valid;
  logic        rx_ready    = 1'b0;
  frame_beat_t tx_beat     = '0;
  logic        tx_valid    = 1'b0;
  logic        tx_ready;
  logic        tx_frame_room;
  logic        rx_clock_active;
  logic        count_rx_good;
  logic        count_rx_fcs_error;
  logic        count_rx_overflow;
  logic        count_tx_frame;
  logic        count_rx_error;
  logic        count_rx_runt;
  logic        count_rx_oversize;
  logic        count_rx_clock_loss;

  mac_port dut (.*);

  // --------------------------------------------------------------------------
  // Frame pool
  // --------------------------------------------------------------------------
  logic [7:0]   pool  [POOL_BYTES];
  logic [103:0] index [FRAME_COUNT + 1];
  int           good_ids[$];
  int           short_ids[$];
  int           long_ids[$];

  function automatic int frame_offset(int id);
    return int'(index[id][103:80]);
  endfunction

  function automatic int frame_length(int id);
    return int'(index[id][79:64]);
  endfunction

  function automatic logic [31:0] frame_fcs(int id);
    return index[id][63:32];
  endfunction

  function automatic logic [31:0] padded_fcs(int id);
    return index[id][31:0];
  endfunction

  function automatic int length_id(int length);
    for (int id = 0; id < FRAME_COUNT; id++)
      if (frame_length(id) == length) return id;
    return -1;
  endfunction

  function automatic int random_good();
    return good_ids[$urandom_range(good_ids.size() - 1)];
  endfunction

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  string test_name;
  int    failures;
  int    tests_passed;
  int    tests_failed;

  function automatic void fail(string message);
    failures++;
    if (failures <= 8) $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  int rx_good_count;
  int rx_error_count;
  int rx_overflow_count;
  int tx_frame_count;
  int rx_er_count;
  int rx_runt_count;
  int rx_oversize_count;
  int rx_loss_count;

  always @(posedge clk) begin
    if (count_rx_good)       rx_good_count++;
    if (count_rx_fcs_error)  rx_error_count++;
    if (count_rx_overflow)   rx_overflow_count++;
    if (count_tx_frame)      tx_frame_count++;
    if (count_rx_error)      rx_er_count++;
    if (count_rx_runt)       rx_runt_count++;
    if (count_rx_oversize)   rx_oversize_count++;
    if (count_rx_clock_loss) rx_loss_count++;
  end

  // --------------------------------------------------------------------------
  // RGMII receive driver
  // --------------------------------------------------------------------------
  typedef struct {
    bit         valid;
    bit         error;
    logic [7:0] data;
    int         start;
    int         finish;
  } symbol_t;

  symbol_t rx_queue[$];
  int      rx_serial;
  int      rx_id    [int];
  realtime rx_start [int];
  realtime rx_end   [int];
  int      rx_position = -1;

  always @(negedge rx_clk) begin : rx_driver
    symbol_t symbol;
    symbol = '{valid: 1'b0, error: 1'b0, data: 8'h00, start: -1, finish: -1};
    if (rx_queue.size() != 0) symbol = rx_queue.pop_front();
    if (symbol.finish >= 0) rx_end[symbol.finish] = $realtime;

    if (symbol.start >= 0) begin
      rx_start[symbol.start] = $realtime;
      rx_position = 0;
    end else if (symbol.valid) begin
      rx_position++;
    end else begin
      rx_position = -1;
    end

    rx_ctl_rise <= symbol.valid;
    rx_ctl_fall <= symbol.valid ^ symbol.error;
    rxd_rise    <= symbol.data[3:0];
    rxd_fall    <= symbol.data[7:4];
  end

  typedef enum int {
    SEND_GOOD,
    SEND_BAD_FCS,
    SEND_RX_ER,
    SEND_PREAMBLE_ER,
    SEND_RX_ER_BAD_FCS
  } send_kind_t;

  int rx_expected[$];

  task automatic send_rx(int id, send_kind_t kind = SEND_GOOD, int gap = GAP_BYTES);
    int          serial;
    int          length;
    int          error_at;
    logic [31:0] fcs;
    logic [7:0]  value;

    serial   = rx_serial++;
    length   = frame_length(id);
    fcs      = frame_fcs(id);
    error_at = -1;
    if (kind == SEND_BAD_FCS || kind == SEND_RX_ER_BAD_FCS)
      fcs ^= 32'd1 << $urandom_range(31);
    if (kind == SEND_RX_ER || kind == SEND_RX_ER_BAD_FCS)
      error_at = $urandom_range(length + 3);

    for (int i = 0; i < 8; i++)
      rx_queue.push_back('{valid: 1'b1, error: kind == SEND_PREAMBLE_ER && i == 3,
                           data: i == 7 ? 8'hD5 : 8'h55, start: i == 0 ? serial : -1,
                           finish: -1});

    for (int i = 0; i < length + 4; i++) begin
      value = i < length ? pool[frame_offset(id) + i] : fcs[8 * (i - length) +: 8];
      rx_queue.push_back('{valid: 1'b1, error: i == error_at, data: value, start: -1,
                           finish: i == length + 3 ? serial : -1});
    end

    repeat (gap)
      rx_queue.push_back('{valid: 1'b0, error: 1'b0, data: 8'h00, start: -1, finish: -1});

    rx_id[serial] = id;
    if (kind == SEND_GOOD && length >= MIN_DATA && length <= MAX_DATA) rx_expected.push_back(serial);
  endtask

  // --------------------------------------------------------------------------
  // Receive consumer and checker
  // --------------------------------------------------------------------------
  int         rx_ready_percent = 100;
  bit         rx_lossy;
  int         rx_lost[$];
  int         rx_delivered;
  logic [7:0] rx_bytes[$];
  bit         consumer_reset;

  always @(posedge clk) rx_ready <= !consumer_reset && $urandom_range(99) < rx_ready_percent;

  function automatic bit rx_matches(int id);
    if (rx_bytes.size() != frame_length(id)) return 1'b0;
    for (int i = 0; i < rx_bytes.size(); i++)
      if (rx_bytes[i] !== pool[frame_offset(id) + i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_rx_frame();
    int serial;
    forever begin
      if (rx_expected.size() == 0) begin
        fail($sformatf("unexpected receive frame of %0d bytes", rx_bytes.size()));
        return;
      end
      serial = rx_expected.pop_front();
      if (rx_matches(rx_id[serial])) begin
        rx_delivered++;
        return;
      end
      if (!rx_lossy) begin
        fail($sformatf("receive frame %0d differs (%0d bytes, expected %0d)",
                       serial, rx_bytes.size(), frame_length(rx_id[serial])));
        return;
      end
      rx_lost.push_back(serial);
    end
  endfunction

  always @(posedge clk) begin
    if (rx_valid && rx_ready && rst) fail("receive transfer during core reset");

    if (rst) begin
      rx_bytes = {};
    end else if (rx_valid && rx_ready) begin
      if (rx_beat.bytes == 3'd0 || rx_beat.bytes > 3'd4 || (!rx_beat.last && rx_beat.bytes != 3'd4))
        fail($sformatf("beat with %0d bytes, last %0b", rx_beat.bytes, rx_beat.last));
      for (int i = 0; i < int'(rx_beat.bytes) && i < 4; i++)
        rx_bytes.push_back(rx_beat.data[31 - 8 * i -: 8]);
      if (rx_beat.last) begin
        check_rx_frame();
        rx_bytes = {};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transmit producer
  // --------------------------------------------------------------------------
  int tx_pending[$];
  int tx_expected[$];
  int tx_valid_percent = 100;
  int tx_current       = -1;
  int tx_beat_index;
  bit producer_reset;

  function automatic frame_beat_t make_beat(int id, int beat_index);
    frame_beat_t beat;
    int          remaining;
    remaining  = frame_length(id) - 4 * beat_index;
    beat       = '0;
    beat.bytes = remaining >= 4 ? 3'd4 : 3'(remaining);
    beat.last  = remaining <= 4;
    for (int i = 0; i < 4; i++)
      beat.data[31 - 8 * i -: 8] = i < remaining ? pool[frame_offset(id) + 4 * beat_index + i] : 8'hEE;
    return beat;
  endfunction

  always @(posedge clk) begin
    if (tx_valid && tx_ready && (rst || tx_rst || dut.tx_write_rst || dut.tx_read_rst))
      fail("transmit transfer while a side is in reset");

    if (tx_valid && tx_ready) begin
      if (tx_beat_index == 0 && frame_length(tx_current) <= MAX_DATA) tx_expected.push_back(tx_current);
      if (tx_beat.last) tx_current = -1;
      else              tx_beat_index++;
    end

    if (producer_reset) tx_current = -1;

    if (tx_current < 0 && tx_pending.size() != 0 && !producer_reset) begin
      tx_current    = tx_pending.pop_front();
      tx_beat_index = 0;
    end

    if (tx_current >= 0 && ((tx_valid && !tx_ready) || $urandom_range(99) < tx_valid_percent)) begin
      tx_valid <= 1'b1;
      tx_beat  <= make_beat(tx_current, tx_beat_index);
    end else begin
      tx_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // RGMII transmit checker
  // --------------------------------------------------------------------------
  logic [7:0] wire_bytes[$];
  bit         wire_in_frame;
  bit         gap_valid;
  int         wire_idle;
  int         wire_epoch;
  int         reset_epoch;
  int         tx_seen;
  int         tx_cut;
  int         gap_minimum;
  int         gap_exact;

  function automatic void check_wire_frame();
    int          id;
    int          length;
    int          padded;
    logic [7:0]  expected;
    logic [31:0] fcs;

    if (tx_expected.size() == 0) begin
      fail($sformatf("unexpected frame of %0d bytes on the wire", wire_bytes.size()));
      return;
    end

    id     = tx_expected.pop_front();
    length = frame_length(id);
    padded = length < MIN_DATA ? MIN_DATA : length;
    fcs    = padded_fcs(id);
    tx_seen++;

    if (wire_bytes.size() != 8 + padded + 4) begin
      fail($sformatf("wire frame of %0d bytes, expected %0d", wire_bytes.size(), 8 + padded + 4));
      return;
    end

    for (int i = 0; i < wire_bytes.size(); i++) begin
      if (i < 7)                   expected = 8'h55;
      else if (i == 7)             expected = 8'hD5;
      else if (i < 8 + length)     expected = pool[frame_offset(id) + i - 8];
      else if (i < 8 + padded)     expected = 8'h00;
      else                         expected = fcs[8 * (i - 8 - padded) +: 8];
      if (wire_bytes[i] !== expected) begin
        fail($sformatf("wire frame of %0d data bytes, byte %0d is %02h, expected %02h",
                       length, i, wire_bytes[i], expected));
        return;
      end
    end
  endfunction

  always @(posedge tx_clk) begin
    if (tx_ctl_rise !== tx_ctl_fall) fail("TX_ER asserted");

    if (tx_ctl_rise) begin
      if (!wire_in_frame) begin
        wire_in_frame = 1'b1;
        wire_epoch    = reset_epoch;
        if (gap_valid) begin
          if (wire_idle < gap_minimum) gap_minimum = wire_idle;
          if (wire_idle == GAP_BYTES)  gap_exact++;
        end
      end
      wire_bytes.push_back({txd_fall, txd_rise});
    end else begin
      if (wire_in_frame) begin
        wire_in_frame = 1'b0;
        if (wire_epoch != reset_epoch) tx_cut++;
        else                           check_wire_frame();
        gap_valid  = wire_epoch == reset_epoch;
        wire_bytes = {};
        wire_idle  = 0;
      end
      wire_idle++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing helpers
  // --------------------------------------------------------------------------
  task automatic wait_receive_running(realtime limit);
    realtime start;
    start = $realtime;
    while ((!rx_clock_active || dut.rx_rst) && $realtime - start < limit) @(posedge clk);
    if (!rx_clock_active || dut.rx_rst) fail("receive side did not leave reset");
  endtask

  task automatic full_reset();
    rx_running       = 1'b1;
    rx_half          = RX_HALF;
    rx_queue         = {};
    tx_pending       = {};
    rx_ready_percent = 100;
    tx_valid_percent = 100;
    rx_lossy         = 1'b0;

    // Resets change between clock edges, as they would leave a synchronizer
    @(negedge clk);
    producer_reset = 1'b1;
    consumer_reset = 1'b1;
    @(negedge clk) rst = 1'b1;
    @(negedge tx_clk) tx_rst = 1'b1;
    reset_epoch++;
    gap_valid = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge tx_clk) tx_rst = 1'b0;
    @(negedge clk);
    producer_reset = 1'b0;
    consumer_reset = 1'b0;
    @(negedge clk) rst = 1'b0;

    rx_expected = {};
    tx_expected = {};
    rx_lost     = {};
    wait_receive_running(20us);
    repeat (8) @(posedge clk);

    rx_delivered      = 0;
    rx_good_count     = 0;
    rx_error_count    = 0;
    rx_overflow_count = 0;
    tx_frame_count    = 0;
    rx_er_count       = 0;
    rx_runt_count     = 0;
    rx_oversize_count = 0;
    rx_loss_count     = 0;
    tx_seen           = 0;
    tx_cut            = 0;
    gap_minimum       = 1000;
    gap_exact         = 0;
  endtask

  task automatic wait_receive_drained(realtime limit);
    realtime start;
    start = $realtime;
    while ((rx_queue.size() != 0 || rx_expected.size() != 0) && $realtime - start < limit) @(posedge clk);
    if (rx_queue.size() != 0 || rx_expected.size() != 0)
      fail($sformatf("receive not drained: %0d symbols and %0d frames left",
                     rx_queue.size(), rx_expected.size()));
  endtask

  task automatic wait_line_quiet(realtime quiet);
    realtime start;
    start = $realtime;
    while (rx_queue.size() != 0 && $realtime - start < 20ms) @(posedge clk);
    #(quiet);
  endtask

  // Frames still expected once the line has been quiet are counted as lost
  task automatic settle_receive(realtime quiet);
    wait_line_quiet(quiet);
    while (rx_expected.size() != 0) rx_lost.push_back(rx_expected.pop_front());
  endtask

  task automatic wait_transmit_drained(realtime limit);
    realtime start;
    start = $realtime;
    while ((tx_pending.size() != 0 || tx_current >= 0 || tx_expected.size() != 0 || wire_in_frame)
           && $realtime - start < limit)
      @(posedge clk);
    if (tx_pending.size() != 0 || tx_current >= 0 || tx_expected.size() != 0)
      fail($sformatf("transmit not drained: %0d pending, %0d expected", tx_pending.size(), tx_expected.size()));
  endtask

  task automatic expect_count(string name, int actual, int expected);
    if (actual != expected) fail($sformatf("%s count %0d, expected %0d", name, actual, expected));
  endtask

  task automatic expect_drops(int fcs, int receive_error, int runt, int oversize, int loss);
    expect_count("FCS error", rx_error_count, fcs);
    expect_count("RX_ER", rx_er_count, receive_error);
    expect_count("runt", rx_runt_count, runt);
    expect_count("oversize", rx_oversize_count, oversize);
    expect_count("clock loss", rx_loss_count, loss);
  endtask

  // Frames that had ended on the line before the stop and never reached the
  // core, less the overflow drops, plus the frame cut by the stop
  task automatic expect_clock_loss(realtime stopped);
    int committed;
    committed = 0;
    foreach (rx_lost[i])
      if (rx_end.exists(rx_lost[i]) && rx_end[rx_lost[i]] < stopped) committed++;
    expect_count("clock loss", rx_loss_count, committed - rx_overflow_count + 1);
    $display("  %s: %0d frames counted as lost to the clock stop", test_name, rx_loss_count);
  endtask

  task automatic stop_rx_mid_frame(int position);
    while (rx_position < position) @(negedge rx_clk);
    rx_running = 1'b0;
  endtask

  // Every frame that started after the receive side left reset must arrive
  task automatic check_lost_before(realtime released);
    foreach (rx_lost[i])
      if (rx_start.exists(rx_lost[i]) && rx_start[rx_lost[i]] > released)
        fail($sformatf("frame %0d started after the receive reset and was lost", rx_lost[i]));
  endtask

  task automatic begin_test(string name);
    test_name = name;
    failures  = 0;
    full_reset();
  endtask

  task automatic end_test();
    if (failures == 0) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", test_name, failures);
    end
  endtask

  // --------------------------------------------------------------------------
  // Receive tests
  // --------------------------------------------------------------------------
  task automatic test_rx_lengths();
    int count;
    begin_test("rx_lengths");
    count = 0;
    foreach (good_ids[i])
      if (frame_length(good_ids[i]) <= 64 || frame_length(good_ids[i]) >= 1510) begin
        send_rx(good_ids[i]);
        count++;
      end
    repeat (40) begin
      send_rx(random_good());
      count++;
    end
    wait_receive_drained(2ms);
    repeat (8) @(posedge clk);
    expect_count("good", rx_good_count, count);
    expect_drops(0, 0, 0, 0, 0);
    expect_count("overflow", rx_overflow_count, 0);
    end_test();
  endtask

  task automatic test_rx_back_to_back();
    begin_test("rx_back_to_back");
    rx_ready_percent = 50;
    repeat (250) send_rx(random_good());
    wait_receive_drained(5ms);
    repeat (8) @(posedge clk);
    expect_count("good", rx_good_count, 250);
    expect_count("overflow", rx_overflow_count, 0);
    expect_drops(0, 0, 0, 0, 0);
    end_test();
  endtask

  task automatic test_rx_fcs_error();
    int bad;
    begin_test("rx_fcs_error");
    bad = 0;
    repeat (60) begin
      if ($urandom_range(1) == 1) begin
        send_rx(random_good(), SEND_BAD_FCS);
        bad++;
      end else begin
        send_rx(random_good());
      end
    end
    wait_receive_drained(2ms);
    repeat (8) @(posedge clk);
    expect_count("good", rx_good_count, 60 - bad);
    expect_drops(bad, 0, 0, 0, 0);
    end_test();
  endtask

  task automatic test_rx_receive_error();
    int bad;
    begin_test("rx_receive_error");
    bad = 0;
    repeat (40) begin
      if ($urandom_range(1) == 1) begin
        send_rx(random_good(), $urandom_range(1) == 1 ? SEND_RX_ER : SEND_RX_ER_BAD_FCS);
        bad++;
      end else begin
        send_rx(random_good());
      end
    end
    send_rx(random_good(), SEND_PREAMBLE_ER);
    send_rx(random_good());

    // RX_ER goes before a bad length
    send_rx(length_id(30), SEND_RX_ER);
    send_rx(length_id(2000), SEND_RX_ER);
    send_rx(random_good());
    wait_receive_drained(2ms);
    repeat (8) @(posedge clk);
    expect_count("good", rx_good_count, 42 - bad);
    expect_drops(0, bad + 2, 0, 0, 0);
    end_test();
  endtask

  task automatic test_rx_length_limits();
    int lengths[] = '{1, 30, 59, 60, 1518, 1519, 1520, 1530, 2000};
    begin_test("rx_length_limits");
    foreach (lengths[i]) begin
      send_rx(length_id(lengths[i]));
      send_rx(random_good());
    end

    // A bad length goes before a bad FCS
    send_rx(length_id(30), SEND_BAD_FCS);
    send_rx(length_id(1530), SEND_BAD_FCS);
    send_rx(random_good());
    wait_receive_drained(2ms);
    repeat (8) @(posedge clk);
    expect_count("good", rx_good_count, 12);
    expect_drops(0, 0, 4, 5, 0);
    end_test();
  endtask

  // Two maximum frames fit in the FIFO, and the length FIFO holds 32 frames
  // plus the one the reader has taken.
  task automatic test_rx_overflow();
    begin_test("rx_overflow");
    rx_lossy         = 1'b1;
    rx_ready_percent = 0;
    repeat (10) send_rx(length_id(1518));
    wait_line_quiet(5us);
    rx_ready_percent = 100;
    settle_receive(20us);
    expect_count("delivered maximum", rx_delivered, 2);
    expect_count("overflow", rx_overflow_count, 8);

    rx_ready_percent = 0;
    repeat (40) send_rx(length_id(60));
    wait_line_quiet(5us);
    rx_ready_percent = 100;
    settle_receive(20us);
    rx_lossy = 1'b0;
    repeat (5) send_rx(random_good());
    wait_receive_drained(1ms);
    repeat (8) @(posedge clk);
    expect_count("delivered", rx_delivered, 2 + 33 + 5);
    expect_count("good", rx_good_count, 2 + 33 + 5);
    expect_count("overflow", rx_overflow_count, 8 + 7);
    expect_drops(0, 0, 0, 0, 0);
    end_test();
  endtask

  task automatic check_clock_loss(realtime stopped);
    realtime start;
    start = $realtime;
    while (rx_clock_active && $realtime - start < 5us) @(posedge clk);
    if (rx_clock_active) fail("clock loss not detected");
    else if ($realtime - stopped > 2us) fail($sformatf("clock loss detected after %0t", $realtime - stopped));
    else $display("  %s: clock loss seen after %0.0f ns", test_name, $realtime - stopped);
  endtask

  task automatic test_rx_clock_stop();
    realtime stopped;
    realtime released;
    int      sent_before;
    begin_test("rx_clock_stop");
    rx_lossy = 1'b1;
    repeat (60) send_rx(random_good());
    repeat (8) tx_pending.push_back(random_good());

    repeat (10) @(posedge dut.count_rx_good);
    stop_rx_mid_frame(300);
    stopped = $realtime;
    check_clock_loss(stopped);

    // Transmit keeps running while the receive clock is away
    sent_before = tx_seen;
    repeat (8) tx_pending.push_back(random_good());
    #(10us);
    if (rx_valid) fail("receive side still offering data with the clock stopped");
    wait_transmit_drained(500us);
    if (tx_seen - sent_before < 8) fail("transmit stalled while the receive clock was stopped");

    rx_running = 1'b1;
    wait_receive_running(30us);
    released = $realtime;
    settle_receive(20us);
    check_lost_before(released);
    $display("  %s: %0d frames delivered, %0d lost", test_name, rx_delivered, rx_lost.size());
    if (rx_delivered < 20) fail($sformatf("only %0d frames delivered", rx_delivered));
    if (rx_good_count != rx_delivered) fail("good count differs from frames delivered");
    expect_clock_loss(stopped);
    end_test();
  endtask

  // The reader is stalled mid-frame when the clock stops and must finish
  // that frame whole.
  task automatic test_rx_clock_stop_stalled();
    realtime stopped;
    realtime released;
    begin_test("rx_clock_stop_stalled");
    rx_lossy         = 1'b1;
    rx_ready_percent = 0;
    repeat (40) send_rx(random_good());
    repeat (4) @(posedge dut.rx_framer.frame_commit);
    rx_ready_percent = 5;
    while (!rx_valid) @(posedge clk);
    stop_rx_mid_frame(200);
    stopped = $realtime;
    if (rx_bytes.size() == 0) fail("reader was not in the middle of a frame");
    check_clock_loss(stopped);
    rx_ready_percent = 30;
    #(40us);
    if (rx_valid) fail("receive side stalled with the clock stopped");
    if (rx_bytes.size() != 0) fail("partial frame left at the reader");

    rx_ready_percent = 100;
    rx_running       = 1'b1;
    wait_receive_running(30us);
    released = $realtime;
    settle_receive(20us);
    check_lost_before(released);
    $display("  %s: %0d frames delivered, %0d lost", test_name, rx_delivered, rx_lost.size());
    if (rx_delivered < 5) fail($sformatf("only %0d frames delivered", rx_delivered));
    expect_clock_loss(stopped);
    end_test();
  endtask

  task automatic test_rx_first_cycle();
    realtime released;
    begin_test("rx_first_cycle");
    rx_running = 1'b0;
    check_clock_loss($realtime);
    #(2us);
    rx_running = 1'b1;
    @(negedge dut.rx_rst);
    released = $realtime;
    send_rx(random_good());
    send_rx(random_good());
    wait_receive_drained(100us);
    if (rx_start[rx_serial - 2] - released > RX_HALF * 1.5)
      fail("first frame did not start in the first cycle after the reset");
    expect_drops(0, 0, 0, 0, 0);
    end_test();
  endtask

  task automatic test_rx_ppm(string name, realtime half);
    begin_test(name);
    rx_half = half;
    rx_ready_percent = 60;
    #(1us);
    wait_receive_running(30us);
    repeat (200) send_rx(random_good());
    wait_receive_drained(5ms);
    repeat (8) @(posedge clk);
    expect_count("good", rx_good_count, 200);
    expect_count("overflow", rx_overflow_count, 0);
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // Transmit tests
  // --------------------------------------------------------------------------
  task automatic test_tx_frames();
    int count;
    begin_test("tx_frames");
    count = 0;
    for (int id = 0; id < FRAME_COUNT; id++)
      if (frame_length(id) <= 64 || (frame_length(id) >= 1510 && frame_length(id) <= MAX_DATA)) begin
        tx_pending.push_back(id);
        count++;
      end
    repeat (100) begin
      tx_pending.push_back(random_good());
      count++;
    end
    wait_transmit_drained(5ms);
    repeat (8) @(posedge clk);
    expect_count("frames on the wire", tx_seen, count);
    expect_count("transmit", tx_frame_count, count);
    if (gap_minimum < GAP_BYTES) fail($sformatf("gap of %0d bytes", gap_minimum));
    if (gap_exact == 0) fail("back-to-back frames never reached the minimum gap");
    $display("  %s: %0d frames, smallest gap %0d bytes, %0d gaps at the minimum", test_name, tx_seen, gap_minimum, gap_exact);
    end_test();
  endtask

  task automatic test_tx_stalls();
    int count;
    begin_test("tx_stalls");
    tx_valid_percent = 30;
    count = 0;
    repeat (60) begin
      tx_pending.push_back(random_good());
      count++;
      if ($urandom_range(3) == 0) begin
        tx_pending.push_back(short_ids[$urandom_range(short_ids.size() - 1)]);
        count++;
      end
    end
    tx_pending.push_back(length_id(1519));
    tx_pending.push_back(length_id(2000));
    tx_pending.push_back(random_good());
    count++;
    wait_transmit_drained(5ms);
    repeat (8) @(posedge clk);
    expect_count("frames on the wire", tx_seen, count);
    expect_count("transmit", tx_frame_count, count);
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // Reset tests
  // --------------------------------------------------------------------------
  task automatic test_core_reset();
    realtime released;
    int      first;
    int      ready_wait;
    begin_test("core_reset");
    rx_lossy = 1'b1;
    repeat (80) send_rx(random_good());
    repeat (40) tx_pending.push_back(random_good());

    while (!(wire_in_frame && wire_bytes.size() > 100 && rx_position > 100)) @(posedge clk);
    @(negedge clk);
    producer_reset = 1'b1;
    consumer_reset = 1'b1;
    @(negedge clk) rst = 1'b1;
    tx_expected = {};
    reset_epoch++;
    gap_valid = 1'b0;
    repeat (20) @(posedge clk);

    // Producer and consumer are ready in the first cycle out of reset
    @(negedge clk);
    producer_reset = 1'b0;
    consumer_reset = 1'b0;
    @(negedge clk) rst = 1'b0;
    first = tx_pending.size() != 0 ? tx_pending[0] : -1;
    @(posedge clk);
    if (!tx_valid || rx_ready !== 1'b1) fail("producer or consumer idle in the first cycle");
    if (tx_ready) fail("transmit ready before the transmit side left reset");
    ready_wait = 1;
    while (!tx_ready && ready_wait < 100) begin
      @(posedge clk);
      ready_wait++;
    end
    $display("  %s: transmit ready at core edge %0d after the reset", test_name, ready_wait);

    wait_transmit_drained(2ms);
    if (tx_seen == 0 || first < 0) fail("no frame sent after the reset");
    if (tx_cut != 1) fail($sformatf("%0d frames cut on the wire, expected 1", tx_cut));
    wait_receive_running(30us);
    released = $realtime;
    settle_receive(20us);
    check_lost_before(released);
    if (rx_delivered == 0) fail("no frame received after the reset");
    end_test();
  endtask

  task automatic test_tx_reset();
    int sent_before;
    begin_test("tx_reset");
    repeat (60) send_rx(random_good());
    repeat (40) tx_pending.push_back(random_good());

    while (!(wire_in_frame && wire_bytes.size() > 200 && tx_current >= 0 && tx_beat_index > 10))
      @(posedge tx_clk);
    @(negedge tx_clk) tx_rst = 1'b1;
    tx_expected = {};
    reset_epoch++;
    gap_valid   = 1'b0;
    sent_before = tx_seen;
    repeat (20) @(posedge tx_clk);
    @(negedge tx_clk) tx_rst = 1'b0;

    wait_transmit_drained(2ms);
    if (tx_seen == sent_before) fail("no frame sent after the transmit reset");
    if (tx_cut != 1) fail($sformatf("%0d frames cut on the wire, expected 1", tx_cut));
    wait_receive_drained(2ms);
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    string cases;
    string only;

    if (!$value$plusargs("cases=%s", cases)) $fatal(1, "missing +cases=<folder>");
    void'($value$plusargs("test=%s", only));
    $readmemh({cases, "/frames.hex"}, pool);
    $readmemh({cases, "/index.hex"}, index);
    if (index[FRAME_COUNT] !== {24'hFFFFFF, 16'hFFFF, 64'h5A5A5A5A_5A5A5A5A})
      $fatal(1, "frame pool in %s is missing or has the wrong size", cases);

    for (int id = 0; id < FRAME_COUNT; id++) begin
      if (frame_length(id) < MIN_DATA)       short_ids.push_back(id);
      else if (frame_length(id) > MAX_DATA)  long_ids.push_back(id);
      else                                   good_ids.push_back(id);
    end

    if (only == "" || only == "rx_lengths")            test_rx_lengths();
    if (only == "" || only == "rx_back_to_back")       test_rx_back_to_back();
    if (only == "" || only == "rx_fcs_error")          test_rx_fcs_error();
    if (only == "" || only == "rx_receive_error")      test_rx_receive_error();
    if (only == "" || only == "rx_length_limits")      test_rx_length_limits();
    if (only == "" || only == "rx_overflow")           test_rx_overflow();
    if (only == "" || only == "rx_clock_stop")         test_rx_clock_stop();
    if (only == "" || only == "rx_clock_stop_stalled") test_rx_clock_stop_stalled();
    if (only == "" || only == "rx_first_cycle")        test_rx_first_cycle();
    if (only == "" || only == "rx_ppm_slow")           test_rx_ppm("rx_ppm_slow", RX_HALF + RX_SHIFT);
    if (only == "" || only == "rx_ppm_fast")           test_rx_ppm("rx_ppm_fast", RX_HALF - RX_SHIFT);
    if (only == "" || only == "tx_frames")             test_tx_frames();
    if (only == "" || only == "tx_stalls")             test_tx_stalls();
    if (only == "" || only == "core_reset")            test_core_reset();
    if (only == "" || only == "tx_reset")              test_tx_reset();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_passed + tests_failed == 0) $fatal(1, "no test matched +test=%s", only);
    if (tests_failed != 0) $fatal(1, "mac_port_tb failed");
    $finish;
  end

  initial begin
    #(200ms);
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $fatal(1, "mac_port_tb timed out in %s", test_name);
  end

endmodule
