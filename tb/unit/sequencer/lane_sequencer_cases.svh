// ============================================================================
// lane_sequencer_cases.svh : directed and random lane sequencer cases
// ============================================================================

// The monitor checks every dispatch, response and completion. The cases set
// up the situations and check what the monitor cannot know.

function automatic int find_psn(logic [PSN_BITS-1:0] psn);
  foreach (log[i]) if (log[i].command.request.psn == psn) return i;
  return -1;
endfunction

// Latest entry of a PSN, a retry logged after its original
function automatic int find_last(logic [PSN_BITS-1:0] psn);
  for (int i = log.size() - 1; i >= 0; i--) if (log[i].command.request.psn == psn) return i;
  return -1;
endfunction

function automatic logic [PSN_BITS-1:0] last_psn();
  return psn_counter - 1'b1;
endfunction

task automatic expect_pending(logic [PSN_BITS-1:0] psn, bit pending, string label);
  int index = find_psn(psn);
  check(index >= 0 && log[index].responded && log[index].pending == pending,
        $sformatf("%s: FLUSH PSN %06h %s", label, psn,
                  index < 0 || !log[index].responded ? "not answered" :
                  pending ? "answered at once" : "left pending"));
endtask

function automatic bit completed(logic [PSN_BITS-1:0] psn);
  int index = find_psn(psn);
  return index >= 0 && log[index].responded && (!log[index].pending || log[index].completed);
endfunction

task automatic wait_psn(logic [PSN_BITS-1:0] psn);
  int waited = 0;
  while (find_psn(psn) < 0 || !log[find_psn(psn)].responded) begin
    @(negedge clk);
    if (++waited > PATIENCE) begin
      check(1'b0, $sformatf("PSN %06h never answered", psn));
      break;
    end
  end
endtask

task automatic hold_channel();
  append_enable = 1'b0;
  retire_enable = 1'b0;
endtask

task automatic run_channel();
  append_enable = 1'b1;
  retire_enable = 1'b1;
endtask

// ----------------------------------------------------------------------------
// Dispatch fields and byte enables
// ----------------------------------------------------------------------------
task automatic case_write_fields();
  logic [PSN_BITS-1:0] flush_psn;
  longint              address = 4000;

  hold_channel();
  for (int offset = 0; offset < 4; offset++) begin
    for (int bytes = 1; bytes <= 9; bytes++) begin
      send(make_write(2, address + offset, bytes));
      address += 64;
    end
  end
  send(make_write(2, 90002, 1024));
  send(make_write(2, 100000, 1024));
  send(make_write(2, TOP_WORD * 4 - 1, 4));
  send(make_write(2, TOP_WORD * 4, 4));
  wait_sent();
  send(make_flush(2, 3990 / 4, 100000 / 4 + 300, PLACEMENT_PERSISTENT));
  flush_psn = last_psn();
  wait_psn(flush_psn);
  expect_pending(flush_psn, 1'b1, "FLUSH over unretired writes");
  idle(100);
  check(!completed(flush_psn), "FLUSH completed with nothing retired");
  run_channel();
  settle();
  check(completed(flush_psn), "FLUSH never completed");
  check(next_seq == expected_seq, "next_seq wrong after the writes");
endtask

// ----------------------------------------------------------------------------
// Visible against retired
// ----------------------------------------------------------------------------
task automatic case_flush_placement();
  logic [PSN_BITS-1:0] global_psn, persistent_psn, both_psn;

  hold_channel();
  send(make_write(5, 400, 16));
  send(make_flush(5, 101, 101, PLACEMENT_GLOBAL));
  global_psn = last_psn();
  send(make_flush(5, 100, 100, PLACEMENT_PERSISTENT));
  persistent_psn = last_psn();
  send(make_flush(5, 0, 103, 4'd3));
  both_psn = last_psn();
  wait_psn(both_psn);
  expect_pending(global_psn, 1'b1, "global FLUSH of an unappended write");
  expect_pending(persistent_psn, 1'b1, "persistent FLUSH of an unretired write");
  expect_pending(both_psn, 1'b1, "placement 3 FLUSH of an unretired write");
  check(flushes_pending, "flushes_pending low with three pending");
  idle(60);
  check(!completed(global_psn), "global FLUSH completed before the write was visible");

  append_enable = 1'b1;
  idle(60);
  check(completed(global_psn), "global FLUSH not completed once the write was visible");
  check(!completed(persistent_psn) && !completed(both_psn), "persistent FLUSH completed on visibility");

  retire_enable = 1'b1;
  settle();
  check(completed(persistent_psn) && completed(both_psn), "persistent FLUSH not completed");
  check(!flushes_pending, "flushes_pending high with none pending");
endtask

// ----------------------------------------------------------------------------
// Misses and coverage
// ----------------------------------------------------------------------------
task automatic case_flush_miss();
  logic [PSN_BITS-1:0] abut_psn, other_qp_psn, region_psn, duplicate_psn, retired_psn;

  send(make_write(7, 4000, 8));
  settle();
  send(make_flush(7, 1000, 1001, PLACEMENT_PERSISTENT));
  retired_psn = last_psn();

  hold_channel();
  send(make_write(7, 40, 12));
  send(make_flush(7, 13, 20, PLACEMENT_PERSISTENT));
  abut_psn = last_psn();
  send(make_flush(8, 10, 12, PLACEMENT_PERSISTENT));
  other_qp_psn = last_psn();
  send(make_flush(7, 0, 1000, PLACEMENT_PERSISTENT, ACTION_EXECUTE, SELECT_REGION));
  region_psn = last_psn();
  send(make_flush(7, 11, 11, PLACEMENT_PERSISTENT, ACTION_DUPLICATE));
  duplicate_psn = last_psn();
  wait_psn(duplicate_psn);

  expect_pending(retired_psn, 1'b0, "FLUSH over a retired write");
  expect_pending(abut_psn, 1'b0, "FLUSH abutting a write");
  expect_pending(other_qp_psn, 1'b0, "FLUSH of another QP");
  expect_pending(region_psn, 1'b1, "region FLUSH");
  expect_pending(duplicate_psn, 1'b1, "duplicate FLUSH executed again");
  run_channel();
  settle();
endtask

// A range FLUSH of DMA length 0 covers nothing, a region FLUSH ignores it.
task automatic case_flush_empty();
  command_t c;
  hold_channel();
  send(make_write(9, 40, 12));
  c = make_flush(9, 10, 12, PLACEMENT_PERSISTENT);
  c.request.dma_length = 0;
  send(c);
  wait_psn(last_psn());
  expect_pending(last_psn(), 1'b0, "range FLUSH of length 0");
  c = make_flush(9, 10, 12, PLACEMENT_PERSISTENT, ACTION_EXECUTE, SELECT_REGION);
  c.request.dma_length = 0;
  send(c);
  wait_psn(last_psn());
  expect_pending(last_psn(), 1'b1, "region FLUSH with DMA length 0");
  run_channel();
  settle();
endtask

// ----------------------------------------------------------------------------
// Credits exhausted
// ----------------------------------------------------------------------------
task automatic case_credits();
  int first, second, third;

  credit_limit  = 10;
  retire_enable = 1'b0;
  send(make_write(1, 0, 32));
  send(make_write(1, 1000, 16));
  wait_sent();
  idle(2);
  send(make_write(1, 2000, 4));
  idle(150);
  first  = find_psn(last_psn() - 2);
  second = find_psn(last_psn() - 1);
  check(first >= 0 && log[first].dispatched, "write within the credits not dispatched");
  check(second >= 0 && !log[second].dispatched, "write beyond the credits dispatched");
  check(command_valid, "command behind a write waiting for credits was taken");

  // one credit back is not enough for four words
  retire_enable = 1'b1;
  idle(1);
  retire_enable = 1'b0;
  idle(50);
  check(!log[second].dispatched, "write dispatched with too few credits");
  retire_enable = 1'b1;
  settle();

  // exactly enough, then one short
  credit_limit  = 8;
  retire_enable = 1'b0;
  send(make_write(1, 3000, 16));
  send(make_write(1, 3100, 16));
  send(make_write(1, 3200, 1));
  idle(100);
  third = find_psn(last_psn());
  check(third < 0 || !log[third].dispatched, "write dispatched with no credit left");
  retire_enable = 1'b1;
  settle();
endtask

// ----------------------------------------------------------------------------
// Duplicates, zero-length requests, NAKs and drops
// ----------------------------------------------------------------------------
task automatic case_actions();
  command_t c;

  send(make_write(3, 100, 8));
  send(make_write(3, 100, 8, ACTION_DUPLICATE));
  c = make_write(3, 200, 6, ACTION_DUPLICATE);
  c.respond = 1'b0;
  send(c);
  send(make_other(KIND_WRITE, ACTION_ZERO, 3, 0));
  send(make_other(KIND_READ, ACTION_ZERO, 3, 0));
  send(make_other(KIND_WRITE, ACTION_NAK, 4, 0, AETH_NAK_INVALID));
  send(make_other(KIND_WRITE, ACTION_NAK, 4, 20, AETH_NAK_ACCESS));
  send(make_write(3, 300, 4));
  c = make_other(KIND_WRITE, ACTION_DROP, 5, 64);
  c.respond = 1'b0;
  send(c);
  c = make_other(KIND_OTHER, ACTION_DROP, 5, 0);
  c.respond = 1'b0;
  send(c);
  send(make_other(KIND_READ, ACTION_EXECUTE, 6, 0));
  send(make_other(KIND_ATOMIC, ACTION_DUPLICATE, 6, 0));
  send(make_other(KIND_ATOMIC, ACTION_EXECUTE, 6, 0));
  send(make_other(KIND_READ, ACTION_NAK, 6, 0, AETH_NAK_ACCESS));
  c = make_write(3, 400, 12);
  c.respond = 1'b0;
  send(c);
  send(make_flush(3, 0, 200, PLACEMENT_GLOBAL, ACTION_DUPLICATE));
  settle();
endtask

// ----------------------------------------------------------------------------
// Full flush table
// ----------------------------------------------------------------------------
task automatic case_full_table();
  logic [PSN_BITS-1:0] last_flush, later_write;

  hold_channel();
  for (int q = 0; q < FLUSH_SLOTS; q++) begin
    send(make_write(20 + q, q * 64, 8));
    send(make_flush(20 + q, q * 16, q * 16 + 1, PLACEMENT_PERSISTENT));
  end
  send(make_write(40, 0, 8));
  send(make_flush(40, 0, 1, PLACEMENT_GLOBAL));
  last_flush = last_psn();
  send(make_write(41, 0, 8));
  later_write = last_psn();
  while (find_psn(last_flush) < 0) @(negedge clk);
  idle(400);
  check(find_psn(last_flush) >= 0 && !log[find_psn(last_flush)].responded,
        "FLUSH answered with the table full");
  check(find_psn(later_write) < 0, "command behind a FLUSH waiting for a slot was taken");

  check(flushes_pending, "flushes_pending low with the table full");
  run_channel();
  settle();
  check(completed(last_flush), "17th FLUSH never completed");
  check(!flushes_pending, "flushes_pending left high");
endtask

// ----------------------------------------------------------------------------
// Failed lane
// ----------------------------------------------------------------------------
task automatic case_failed_lane();
  logic [PSN_BITS-1:0] stuck, fresh;

  hold_channel();
  send(make_write(11, 80, 8));
  send(make_flush(11, 20, 20, PLACEMENT_PERSISTENT));
  stuck = last_psn();
  wait_psn(stuck);
  lane_failed = 1'b1;
  run_channel();
  idle(300);
  check(!completed(stuck), "failed lane completed a pending FLUSH");

  // handshake, with the flush never answered
  stop_lane(1'b0);
  idle(20);
  pulse_clear();
  forget_lane();
  lane_stop   = 1'b0;
  lane_failed = 1'b0;
  driver_on   = 1'b1;
  hold_channel();
  send(make_write(11, 80, 8));
  send(make_flush(11, 20, 20, PLACEMENT_PERSISTENT));
  fresh = last_psn();
  wait_psn(fresh);
  expect_pending(fresh, 1'b1, "FLUSH after the lane reset");
  run_channel();
  settle();
  check(completed(fresh), "FLUSH after the lane reset never completed");
endtask

// ----------------------------------------------------------------------------
// Power fail
// ----------------------------------------------------------------------------
task automatic case_power_fail();
  int waiting;

  credit_limit  = 16;
  retire_enable = 1'b0;
  send(make_write(2, 0, 48));
  send(make_write(2, 400, 20));
  send(make_write(2, 800, 4));
  idle(60);
  waiting = find_psn(last_psn() - 1);
  check(waiting >= 0 && !log[waiting].dispatched, "write beyond the credits dispatched");

  stop_lane(1'b1);
  idle(5);
  retire_enable = 1'b1;
  idle(300);
  check(!log[waiting].dispatched && !log[waiting].responded, "write waiting at the power fail went on");
  check(find_psn(last_psn()) < 0, "command taken after the power fail");

  // the handshake releases the held write without a copy
  lane_stop = 1'b1;
  idle(10);
  check(log[waiting].dispatched && !log[waiting].responded, "held write not released at the lane stop");
  finish_handshake();
endtask

// Clear the stopped lane and run again
task automatic finish_handshake();
  idle(5);
  pulse_clear();
  forget_lane();
  wait_clear();
  lane_stop          = 1'b0;
  power_fail_latched = 1'b0;
  driver_on          = 1'b1;
endtask

// The write is dispatched in the cycle before the latch sets, so its
// tracker update and ACK still follow.
int tracker_updates;

always @(posedge clk)
  if (!rst && dut.tracker.request_valid && dut.tracker.request_ready && dut.tracker.request_op == TRACK_UPDATE)
    tracker_updates++;

task automatic case_power_fail_dispatched();
  int index;
  int updates_before;

  response_stall = 100;
  send(make_write(6, 1000, 40));
  wait_sent();
  index = find_psn(last_psn());
  while (!log[index].dispatched) @(negedge clk);
  updates_before = tracker_updates;
  stop_lane(1'b1);
  idle(30);
  check(tracker_updates == updates_before + 1, "dispatched write made no tracker update after the power fail");
  check(!log[index].responded, "ACK sent through a stalled response queue");
  response_stall = 0;
  settle();
  check(log[index].responded, "ACK of a write dispatched before the power fail missing");
  check(next_seq == expected_seq, "next_seq moved after the power fail");
endtask

// ----------------------------------------------------------------------------
// Power fail with commands in flight, then a lane reset that completes
// ----------------------------------------------------------------------------
int tracker_requests;

always @(posedge clk)
  if (!rst && dut.tracker.request_valid && dut.tracker.request_ready) tracker_requests++;

task automatic case_power_fail_reset();
  command_t            c;
  logic [PSN_BITS-1:0] short_psn;
  logic [PSN_BITS-1:0] fresh;
  int                  waiting;
  int                  held_total;
  int                  requests_before;
  logic [SEQ_BITS-1:0] seq_before;
  longint              free_cycle;

  // one write takes the credits and the next is short of them
  credit_limit  = 40;
  retire_enable = 1'b0;
  c = make_write(4, 0, 100);
  c.respond = 1'b0;
  send(c);
  send(make_write(4, 400, 100));
  short_psn = last_psn();
  idle(80);
  waiting = find_psn(short_psn);
  check(waiting >= 0 && !log[waiting].dispatched, "write beyond the credits dispatched");

  // under the latch alone nothing moves and nothing is taken
  stop_lane(1'b1);
  driver_on = 1'b1;
  send(make_write(4, 1200, 40));
  send(make_other(KIND_WRITE, ACTION_DROP, 4, 16));
  send(make_flush(4, 0, 300, PLACEMENT_GLOBAL));
  send(make_write(4, 1600, 8, ACTION_DUPLICATE));
  held_total      = command_queue.size();
  requests_before = tracker_requests;
  seq_before      = next_seq;
  retire_enable   = 1'b1;
  idle(400);
  check(!log[waiting].dispatched, "write held at the power fail released before the lane stop");
  check(command_queue.size() == held_total, "command taken under the power fail without a lane stop");

  // the lane stop drops everything in order, releasing each payload
  lane_stop = 1'b1;
  wait_sent();
  idle(10);
  check(log[waiting].dispatched && !log[waiting].responded, "held write not released at the lane stop");
  check(dropped_count == held_total, $sformatf("%0d of %0d commands dropped", dropped_count, held_total));
  check(released_count == 4, $sformatf("%0d releases for 4 dropped payloads", released_count));

  // arrivals across the clear are dropped too
  for (int k = 0; k < 12; k++) send(make_write(4, 2000 + 64 * k, 20));
  idle(6);
  pulse_clear();
  forget_lane(1'b1);
  wait_sent();
  check(taken_while_clearing > 0, "no command taken while the tracker cleared");
  wait_clear();
  idle(4);
  check(released_count == 16, $sformatf("%0d releases for 16 dropped payloads", released_count));
  check(tracker_requests == requests_before, "dropped commands reached the tracker");
  check(next_seq == '0 && seq_before == 24'd1, "dropped commands took sequence numbers");

  // the handshake ends with the latch still set, so the lane holds again
  lane_stop = 1'b0;
  driver_on = 1'b0;
  hold_channel();
  send(make_write(4, 40, 8));
  fresh         = last_psn();
  command       = command_queue[0];
  command_valid = 1'b1;
  idle(200);
  check(find_psn(fresh) < 0, "command taken with the latch still set");
  credit_limit       = DRAIN_CREDITS;
  power_fail_latched = 1'b0;
  free_cycle         = cycle + 1;
  driver_on          = 1'b1;
  send(make_flush(4, 10, 10, PLACEMENT_PERSISTENT));
  wait_psn(last_psn());
  check(find_psn(fresh) >= 0 && log[find_psn(fresh)].accept_cycle == free_cycle,
        "write not taken in the first cycle after the latch fell");
  expect_pending(last_psn(), 1'b1, "FLUSH of the first write after the reset");
  run_channel();
  settle();
endtask

// ----------------------------------------------------------------------------
// Lane stop and clear
// ----------------------------------------------------------------------------
task automatic case_lane_stop_clear();
  logic [PSN_BITS-1:0] held;
  longint              clear_cycle;
  longint              free_cycle;

  channel_stall = 60;
  for (int k = 0; k < 40; k++) begin
    send(make_write(3, k * 400, 4 + 4 * int'(draw(20))));
    if (k % 5 == 4) send(make_flush(3, 0, 10000, PLACEMENT_PERSISTENT));
  end
  idle(150);
  stop_lane(1'b0);
  channel_stall = 0;
  while (channel_queued.size() + channel_appended.size() > 0) @(negedge clk);
  idle(20);

  // The old entries keep sequences that are live against the restarted
  // retired sequence, so only a cleared tracker answers the held FLUSH at once.
  pulse_clear();
  clear_cycle = cycle;
  forget_lane();
  send(make_flush(3, 0, 10000, PLACEMENT_PERSISTENT));
  held      = last_psn();
  lane_stop = 1'b0;
  driver_on = 1'b1;
  check(clear_busy, "clear_busy low in the cycle after the clear");
  check(next_seq == '0, "next_seq not 0 after the clear");
  while (clear_busy) @(negedge clk);
  free_cycle = cycle + 1;
  wait_psn(held);
  check(log[find_psn(held)].accept_cycle == free_cycle,
        $sformatf("held command taken %0d cycles after clear_busy fell",
                  log[find_psn(held)].accept_cycle - free_cycle));
  $display("clear busy for %0d cycles", free_cycle - clear_cycle);
  expect_pending(held, 1'b0, "FLUSH after the clear over ranges written before it");

  send(make_write(3, 40, 4));
  send(make_flush(3, 10, 10, PLACEMENT_PERSISTENT));
  settle();
  check(next_seq == 24'd1, "sequence numbering did not restart at 0");
endtask

// ----------------------------------------------------------------------------
// Lane reset in mid-traffic with commands arriving during the stop
// ----------------------------------------------------------------------------
task automatic case_stop_arrivals();
  int                  requests_before;
  int                  releases_due;
  logic [PSN_BITS-1:0] fresh;
  longint              free_cycle;

  channel_stall  = 40;
  dispatch_stall = 30;
  response_stall = 30;
  for (int k = 0; k < 80; k++) random_command();
  idle(300);
  stop_lane(1'b0);

  // arrivals while the channel drains, with stalls on every interface
  driver_on   = 1'b1;
  command_gap = 60;
  for (int k = 0; k < 60; k++) random_command();
  wait_sent();
  idle(40);
  requests_before = tracker_requests;
  for (int k = 0; k < 40; k++) random_command();
  idle(50);
  pulse_clear();
  forget_lane(1'b1);
  wait_sent();
  check(taken_while_clearing > 0, "no command taken while the tracker cleared");
  wait_clear();
  settle();
  check(tracker_requests == requests_before, "dropped commands reached the tracker");
  releases_due = 0;
  foreach (log[i]) if (log[i].dropped && ring_words(log[i].command)) releases_due++;
  check(released_count == releases_due,
        $sformatf("%0d releases for %0d dropped payloads", released_count, releases_due));
  check(dropped_count == 100, $sformatf("%0d of 100 arrivals dropped", dropped_count));
  check(next_seq == '0, "dropped commands took sequence numbers");

  // a write presented in the first cycle of the running lane executes
  driver_on = 1'b0;
  hold_channel();
  send(make_write(9, 4000, 8));
  fresh         = last_psn();
  command       = command_queue[0];
  command_valid = 1'b1;
  lane_stop     = 1'b0;
  free_cycle    = cycle + 1;
  driver_on     = 1'b1;
  command_gap   = 0;
  send(make_flush(9, 1000, 1000, PLACEMENT_PERSISTENT));
  wait_psn(last_psn());
  check(find_psn(fresh) >= 0 && log[find_psn(fresh)].accept_cycle == free_cycle,
        "write not taken in the first cycle after the lane stop fell");
  check(!log[find_psn(fresh)].dropped && log[find_psn(fresh)].dispatched, "first write after the stop dropped");
  expect_pending(last_psn(), 1'b1, "FLUSH of the first write after the stop");
  run_channel();
  channel_stall = 0;
  settle();
endtask

// ----------------------------------------------------------------------------
// Reset in mid-traffic
// ----------------------------------------------------------------------------
task automatic case_reset();
  logic [PSN_BITS-1:0] held;
  longint              free_cycle;

  channel_stall = 50;
  for (int k = 0; k < 30; k++) begin
    send(make_write(8, k * 100, 8));
    if (k % 4 == 3) send(make_flush(8, 0, 2000, PLACEMENT_GLOBAL));
  end
  idle(120);

  // reset with the next command held
  rst = 1'b1;
  idle(3);
  log.delete();
  channel_reset();
  responses_reset();
  accept_cycles.delete();
  command_queue.delete();
  send(make_flush(8, 0, 2000, PLACEMENT_PERSISTENT));
  held          = last_psn();
  command       = command_queue[0];
  command_valid = 1'b1;
  counters_reset();
  rst = 1'b0;
  @(negedge clk);
  while (clear_busy) @(negedge clk);
  free_cycle = cycle + 1;
  wait_psn(held);
  check(log[find_psn(held)].accept_cycle == free_cycle,
        $sformatf("held command taken %0d cycles after clear_busy fell",
                  log[find_psn(held)].accept_cycle - free_cycle));
  expect_pending(held, 1'b0, "FLUSH after reset over ranges written before it");
  channel_stall = 0;
  send(make_write(8, 40, 4));
  send(make_flush(8, 10, 10, PLACEMENT_PERSISTENT));
  settle();
endtask

// ----------------------------------------------------------------------------
// Offer that is not owed at the first cycle of a stop
// ----------------------------------------------------------------------------
// A duplicate ACK, a FLUSH answer or a READ stands offered while the response
// queue is held off, and the queue is ready exactly in the first cycle of
// the latch or the stop. The offer must not be taken in that cycle or later.
task automatic case_stop_offer();
  command_t c;
  int       index;
  int       waited;

  for (int kind = 0; kind < 3; kind++) begin
    for (int power_fail = 0; power_fail < 2; power_fail++) begin
      hold_channel();
      case (kind)
        0: c = make_write(9, 64, 8, ACTION_DUPLICATE);
        1: begin
          c = make_write(9, 4096, 8);
          c.respond = 1'b0;
          send(c);
          c = make_flush(9, 1024, 1025, PLACEMENT_PERSISTENT);
        end
        default: c = make_read(9, 64, 100);
      endcase
      response_block = 1'b1;
      send(c);
      wait_sent();
      waited = 0;
      while (!(dut.offer_valid && dut.state == 4'd6) && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      check(waited < 1000, $sformatf("offer of kind %0d never made", kind));

      // stop and a ready queue together, after the queue model has drawn,
      // and the state 6 above is the sequencer's answer state
      #1;
      stop_lane(power_fail == 1);
      response_ready = 1'b1;
      @(negedge clk);
      response_block = 1'b0;
      idle(20);
      index = find_psn(c.request.psn);
      check(index >= 0 && !log[index].responded,
            $sformatf("offer of kind %0d taken after the %s", kind, power_fail == 1 ? "latch" : "stop"));
      lane_stop = 1'b1;
      run_channel();
      finish_handshake();
      settle();
    end
  end
endtask

// ----------------------------------------------------------------------------
// Scrub step racing an allocation
// ----------------------------------------------------------------------------
// A scrub step of a QP whose entries have all retired is followed, k cycles
// after it starts, by a write that allocates entry 0 again. The step must
// not free the new entry, or the FLUSH behind the write is answered early.
task automatic case_scrub_race();
  int                  qp;
  logic [PSN_BITS-1:0] flush_psn;
  int                  waited;

  for (int k = 0; k < 16; k++) begin
    qp = (int'(dut.tracker.scrub_qp) + 8) % QP_COUNT;
    for (int i = 0; i < RANGES_PER_QP; i++) send(make_write(qp, i * 4096, 8));
    settle();

    hold_channel();
    waited = 0;
    while (int'(dut.tracker.scrub_qp) != qp && waited < 10000) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 10000, "scrubber never reached the QP");
    idle(k);
    send(make_write(qp, 100000, 8));
    send(make_flush(qp, 25000, 25001, PLACEMENT_PERSISTENT));
    flush_psn = last_psn();
    wait_psn(flush_psn);
    expect_pending(flush_psn, 1'b1, $sformatf("write %0d cycles into a scrub step", k));
    run_channel();
    settle();
  end
endtask

// ----------------------------------------------------------------------------
// Scrubber starved by back-to-back requests
// ----------------------------------------------------------------------------
// Writes on one QP keep the tracker busy in every cycle, so every scrub step
// is a forced one. No run of more than 64 requests may pass without a
// completed step, and the steps must reach every QP.
int scrub_steps;
int scrub_run;
int scrub_run_longest;

always @(posedge clk) begin
  if (!rst && dut.tracker.decide && dut.tracker.step == 2'd2) begin
    scrub_steps++;
    scrub_run = 0;
  end else if (!rst && dut.tracker.accept) begin
    scrub_run++;
    if (scrub_run > scrub_run_longest) scrub_run_longest = scrub_run;
  end
end

task automatic case_scrub_forced();
  command_t c;
  int       count = QP_COUNT * 65 + 200;
  int       steps_before;

  send(make_write(0, 0, 8));
  settle();
  steps_before      = scrub_steps;
  scrub_run_longest = 0;
  for (int k = 0; k < count; k++) begin
    c = make_write(1, (k % 4096) * 8, 4);
    c.respond = 1'b0;
    send(c);
    if (command_queue.size() > 16) wait_sent();
  end
  settle();
  $display("%0d requests back to back, %0d scrub steps, longest run %0d requests", count,
           scrub_steps - steps_before, scrub_run_longest);
  check(scrub_run_longest <= 64, $sformatf("%0d requests passed without a scrub step", scrub_run_longest));
  check(scrub_steps - steps_before >= QP_COUNT, "forced steps did not reach every QP");
endtask

// ----------------------------------------------------------------------------
// Live window at the full credit count
// ----------------------------------------------------------------------------
// Every credit is out, the lane sees the retired sequence eight cycles late,
// and the youngest write must still read as live.
task automatic case_live_window();
  logic [PSN_BITS-1:0] whole, youngest;
  command_t            c;

  hold_channel();
  sequence_delay = 8;
  for (int k = 0; k < DRAIN_CREDITS; k++) begin
    c = make_write(0, longint'(k) * 4096, 4);
    c.respond = k % 256 == 255;
    send(c);
    if (command_queue.size() > 16) wait_sent();
  end
  wait_sent();
  append_enable = 1'b1;
  send(make_flush(0, longint'(DRAIN_CREDITS - 1) * 1024, longint'(DRAIN_CREDITS - 1) * 1024,
                  PLACEMENT_PERSISTENT));
  youngest = last_psn();
  send(make_flush(0, 0, TOP_WORD, PLACEMENT_PERSISTENT, ACTION_EXECUTE, SELECT_REGION));
  whole = last_psn();
  wait_psn(whole);
  expect_pending(youngest, 1'b1, "FLUSH of the youngest of 2,048 unretired writes");
  expect_pending(whole, 1'b1, "region FLUSH with 2,048 unretired writes");

  send(make_write(0, 1 << 22, 4));
  idle(100);
  check(credits_available == '0 && find_psn(last_psn()) >= 0 && !log[find_psn(last_psn())].dispatched,
        "write dispatched beyond 2,048 credits");

  // retire slowly, the checker judges each completion against the channel
  retire_enable = 1'b1;
  channel_stall = 50;
  settle();
endtask

// ----------------------------------------------------------------------------
// Command rate
// ----------------------------------------------------------------------------
task automatic case_rate();
  command_t c;
  longint   start_cycle;
  int       count = 2000;
  real      interval;

  for (int k = 0; k < count; k++) begin
    c = make_write(k % 64, k * 64, 4);
    c.respond = k % 4 == 3;
    send(c);
  end
  settle();
  start_cycle = accept_cycles[accept_cycles.size() - count];
  interval    = real'(accept_cycles[$] - start_cycle) / real'(count - 1);
  $display("single-word WRITEs: %0.2f cycles per command", interval);
  check(interval <= 20.0, $sformatf("%0.2f cycles per single-word WRITE", interval));

  for (int k = 0; k < 500; k++) begin
    send(make_write(k % 8, k * 64, 4));
    send(make_flush(k % 8, k * 16, k * 16, k % 2 == 0 ? PLACEMENT_GLOBAL : PLACEMENT_PERSISTENT));
  end
  settle();
  interval = real'(accept_cycles[$] - accept_cycles[accept_cycles.size() - 1000]) / 999.0;
  $display("WRITE and FLUSH pairs: %0.2f cycles per command", interval);
endtask

// ----------------------------------------------------------------------------
// READ jobs and atomics
// ----------------------------------------------------------------------------
task automatic case_read_atomic();
  command_t            original;
  command_t            outstanding_atomic;
  command_t            replaced [$];
  command_t            c;
  logic [PSN_BITS-1:0] flush_psn;
  int                  index;
  int                  found;

  // READ jobs wait on the last sequence dispatched before them
  send(make_write(12, 800, 24));
  send(make_read(12, 802, 3000));
  send(make_read(12, 5, 1, ACTION_DUPLICATE));
  send(make_read(12, 0, 1 << 23));
  settle();

  // a full job list holds every command
  read_stall = 100;
  send(make_read(13, 4096, 64));
  send(make_write(13, 9000, 4));
  idle(100);
  check(find_psn(last_psn()) < 0 && find_psn(last_psn() - 1) < 0, "command taken with the read engine full");
  read_stall = 0;
  settle();

  // the three operations
  send(make_atomic(14, 64, OP_COMPARE_SWAP));
  send(make_atomic(14, 72, OP_FETCH_ADD));
  send(make_atomic(14, 80, OP_ATOMIC_WRITE));
  send(make_atomic(14, 4 * TOP_WORD - 4, OP_FETCH_ADD));
  send(make_read(14, 64, 24));
  settle();

  // an atomic is held while a FLUSH of another QP is pending
  hold_channel();
  send(make_write(15, 400, 8));
  send(make_flush(15, 100, 101, PLACEMENT_PERSISTENT));
  flush_psn = last_psn();
  send(make_atomic(16, 800, OP_FETCH_ADD));
  wait_psn(flush_psn);
  expect_pending(flush_psn, 1'b1, "FLUSH ahead of an atomic");
  idle(200);
  index = find_psn(last_psn());
  check(index >= 0 && !log[index].dispatched, "atomic dispatched behind a pending FLUSH");
  append_enable = 1'b1;
  idle(100);
  check(index >= 0 && !log[index].dispatched, "atomic dispatched behind a visible but unretired FLUSH");
  retire_enable = 1'b1;
  settle();
  check(completed(flush_psn) && log[index].dispatched, "atomic never dispatched after the FLUSH completed");

  // a retry after the result carries it, a retry before it waits on the original
  original = make_atomic(17, 0, OP_FETCH_ADD);
  send(original);
  settle();
  send(make_duplicate(original));
  settle();
  check(find_last(original.request.psn) != find_psn(original.request.psn) &&
        log[find_last(original.request.psn)].responded, "retry of a completed atomic not answered");

  result_enable = 1'b0;
  outstanding_atomic = make_atomic(17, 8, OP_COMPARE_SWAP);
  send(outstanding_atomic);
  send(make_duplicate(outstanding_atomic));
  send(make_duplicate(outstanding_atomic));
  c = make_atomic(17, 16, OP_ATOMIC_WRITE);
  send(c);
  send(make_duplicate(c));
  wait_sent();
  idle(100);
  found = 0;
  foreach (log[i])
    if (log[i].duplicate_atomic && log[i].responded && log[i].waiting &&
        (log[i].command.request.psn == outstanding_atomic.request.psn || log[i].command.request.psn == c.request.psn))
      found++;
  check(found == 3, $sformatf("%0d of 3 retries of outstanding atomics queued waiting", found));
  result_enable = 1'b1;
  settle();

  // a fifth atomic of the QP replaces the oldest entry
  for (int k = 0; k < ATOMIC_DEPTH + 1; k++) begin
    replaced.push_back(make_atomic(18, 8 * k, OP_FETCH_ADD));
    send(replaced[$]);
  end
  settle();
  send(make_duplicate(replaced[0]));
  send(make_duplicate(replaced[1]));
  send(make_duplicate(make_atomic(18, 0, OP_FETCH_ADD)));
  send(make_duplicate(make_atomic(19, 0, OP_FETCH_ADD)));
  settle();
  check(!log[find_last(replaced[0].request.psn)].responded, "retry of a replaced atomic answered");
  check(log[find_last(replaced[1].request.psn)].responded, "retry of a cached atomic not answered");
  check(!log[find_last(last_psn())].responded && !log[find_last(last_psn() - 1)].responded,
        "retry of an unknown atomic answered");

  // a PSN used again within the depth is answered from the latest atomic
  original = make_atomic(20, 0, OP_FETCH_ADD);
  send(original);
  send(make_atomic(20, 8, OP_FETCH_ADD));
  c = make_atomic(20, 16, OP_FETCH_ADD);
  c.request.psn = original.request.psn;
  send(c);
  settle();
  send(make_duplicate(c));
  settle();

  // an atomic waits for all of its credits, 30 free of 32
  while (channel_queued.size() + channel_appended.size() > 0) @(negedge clk);
  credit_limit  = 40;
  retire_enable = 1'b0;
  send(make_write(19, 0, 40));
  send(make_atomic(19, 4000, OP_FETCH_ADD));
  idle(100);
  index = find_psn(last_psn());
  check(find_psn(last_psn() - 1) >= 0 && log[find_psn(last_psn() - 1)].dispatched, "write ahead of the atomic held");
  check(index >= 0 && !log[index].dispatched, "atomic dispatched with too few credits");
  retire_enable = 1'b1;
  settle();
  credit_limit = DRAIN_CREDITS;
endtask

// ----------------------------------------------------------------------------
// Atomics at a power fail and a lane reset
// ----------------------------------------------------------------------------
task automatic case_atomic_stop();
  command_t first_atomic, held, c;
  int       index;

  // one atomic outstanding, one short of credits at the latch
  result_enable = 1'b0;
  credit_limit  = 40;
  retire_enable = 1'b0;
  first_atomic = make_atomic(21, 64, OP_FETCH_ADD);
  send(first_atomic);
  held = make_atomic(21, 72, OP_COMPARE_SWAP);
  send(held);
  idle(100);
  index = find_psn(held.request.psn);
  check(index >= 0 && !log[index].dispatched, "atomic dispatched without its credits");
  check(log[find_psn(first_atomic.request.psn)].responded && log[find_psn(first_atomic.request.psn)].waiting,
        "outstanding atomic not queued waiting");

  stop_lane(1'b1);
  retire_enable = 1'b1;
  idle(300);
  check(!log[index].dispatched, "atomic held at the power fail dispatched");
  lane_stop = 1'b1;
  idle(20);
  check(!log[index].dispatched && !log[index].responded, "dropped atomic dispatched or answered");
  finish_handshake();
  result_enable = 1'b1;
  credit_limit  = DRAIN_CREDITS;

  // the clear empties the cache, so a retry of the old atomic is dropped
  send(make_duplicate(first_atomic));
  c = make_atomic(21, 64, OP_FETCH_ADD);
  send(c);
  send(make_duplicate(c));
  settle();
  check(!log[find_last(first_atomic.request.psn)].responded, "retry from before the lane reset answered");
  check(log[find_last(c.request.psn)].responded, "retry after the lane reset not answered");

  // a lane stop with atomics and READs in flight
  result_enable = 1'b0;
  for (int k = 0; k < 6; k++) begin
    send(make_atomic(22, 8 * k, OP_COMPARE_SWAP));
    send(make_read(22, 8 * k, 8));
  end
  idle(150);
  stop_lane(1'b0);
  idle(20);
  pulse_clear();
  forget_lane();
  result_enable = 1'b1;
  wait_clear();
  lane_stop = 1'b0;
  driver_on = 1'b1;
  send(make_atomic(22, 0, OP_FETCH_ADD));
  send(make_duplicate(make_atomic(22, 8, OP_FETCH_ADD)));
  settle();
endtask

// ----------------------------------------------------------------------------
// Random traffic
// ----------------------------------------------------------------------------
command_t recent_atomics [$];

task automatic random_command(bit atomics = 1'b0);
  int       qp     = int'(draw(6)) * 41;
  longint   window = longint'(qp) * 8192;
  int       choice = int'(draw(100));
  longint   first;
  command_t c;

  first = window + draw(2048);
  if (atomics && draw(100) < 35) begin
    choice = int'(draw(100));
    if (choice < 25) begin
      c = make_read(qp, first * 4 + draw(4), 1 + int'(draw(draw(4) == 0 ? 9000 : 64)),
                    draw(5) == 0 ? ACTION_DUPLICATE : ACTION_EXECUTE);
    end else if (choice < 70 || recent_atomics.size() == 0) begin
      c = make_atomic(qp, (first & ~longint'(1)) * 4,
                      draw(3) == 0 ? OP_COMPARE_SWAP : draw(2) == 0 ? OP_FETCH_ADD : OP_ATOMIC_WRITE);
      recent_atomics.push_back(c);
      if (recent_atomics.size() > 24) void'(recent_atomics.pop_front());
    end else if (draw(2) == 0) begin
      c = make_duplicate(recent_atomics[draw(recent_atomics.size())]);
    end else begin
      c = make_duplicate(recent_atomics[$]);
    end
    send(c);
    return;
  end
  if (choice < 50) begin
    c = make_write(qp, first * 4 + draw(4), 1 + int'(draw(draw(8) == 0 ? 1024 : 40)));
    c.respond = draw(3) != 0;
  end else if (choice < 80) begin
    c = make_flush(qp, first, first + draw(draw(4) == 0 ? 4000 : 30),
                   draw(3) == 0 ? PLACEMENT_GLOBAL : draw(2) == 0 ? PLACEMENT_PERSISTENT : 4'd3,
                   draw(10) == 0 ? ACTION_DUPLICATE : ACTION_EXECUTE,
                   draw(8) == 0 ? SELECT_REGION : SELECT_RANGE);
    if (draw(10) == 0 && c.request.selectivity == SELECT_RANGE) c.request.dma_length = 0;
  end else if (choice < 86) begin
    c = make_write(qp, first * 4, 1 + int'(draw(64)), ACTION_DUPLICATE);
    c.respond = draw(2) == 0;
  end else if (choice < 92) begin
    c = make_other(KIND_WRITE, ACTION_NAK, qp, draw(2) == 0 ? 0 : 1 + int'(draw(64)), AETH_NAK_ACCESS);
  end else if (choice < 96) begin
    c = make_other(draw(2) == 0 ? KIND_WRITE : KIND_READ, ACTION_ZERO, qp, 0);
  end else begin
    c = make_other(KIND_WRITE, ACTION_DROP, qp, draw(2) == 0 ? 0 : 1 + int'(draw(64)));
    c.respond = 1'b0;
  end
  send(c);
endtask

task automatic case_atomic_random();
  int count = 3000;
  int limit;

  void'($value$plusargs("commands=%d", count));
  recent_atomics.delete();
  for (int k = 0; k < count; k++) begin
    if (draw(150) == 0) begin
      channel_stall  = int'(draw(90));
      dispatch_stall = int'(draw(50));
      response_stall = int'(draw(50));
      command_gap    = int'(draw(80));
      result_stall   = int'(draw(95));
      read_stall     = int'(draw(60));
      fill_stall     = int'(draw(60));
      // the front end never lowers its credits, so a smaller limit waits for an empty lane
      limit          = draw(4) == 0 ? 300 + int'(draw(200)) : DRAIN_CREDITS;
      if (limit < credit_limit) settle();
      credit_limit   = limit;
    end
    random_command(1'b1);
    if (command_queue.size() > 8) wait_sent();
  end
  channel_stall = 0;
  result_stall  = 0;
  settle();
endtask

task automatic case_random();
  int count = 3000;
  int limit;

  void'($value$plusargs("commands=%d", count));
  for (int k = 0; k < count; k++) begin
    if (draw(200) == 0) begin
      channel_stall  = int'(draw(90));
      dispatch_stall = int'(draw(50));
      response_stall = int'(draw(50));
      command_gap    = int'(draw(80));
      // the front end never lowers its credits, so a smaller limit waits for an empty lane
      limit          = draw(4) == 0 ? 300 + int'(draw(200)) : DRAIN_CREDITS;
      if (limit < credit_limit) settle();
      credit_limit   = limit;
    end
    random_command();
    if (command_queue.size() > 8) wait_sent();
  end
  channel_stall = 0;
  settle();
endtask
