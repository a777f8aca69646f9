// ============================================================================
// read_engine_cases.svh : directed and random READ engine cases
// ============================================================================

// The monitor checks every fetch, packet and payload word. The cases set up
// the situations and check what the monitor cannot know.

// Retired sequence following the writes of the random case
logic [SEQ_BITS-1:0] retire_target;
bit                  retire_follow = 1'b0;

always @(negedge clk)
  if (retire_follow && retired_seq != retire_target && draw(100) < 30) retired_seq = retired_seq + 1'b1;

task automatic wait_fetches(longint count, int limit);
  int waited = 0;
  while (fetch_count < count && waited < limit) begin
    @(negedge clk);
    waited++;
  end
endtask

task automatic wait_not_busy();
  int waited = 0;
  while (busy && waited < PATIENCE) begin
    @(negedge clk);
    waited++;
  end
endtask

// Fetches of job a issued after job b was taken and before b's first fetch
function automatic int fetches_ahead(int a, int b);
  int count = 0;
  int first_own = fetch_log.size();
  foreach (fetch_log[i]) if (fetch_log[i] == b) begin first_own = i; break; end
  for (int i = jobs[b].fetches_before; i < first_own; i++) if (fetch_log[i] == a) count++;
  return count;
endfunction

// Lane clear with the stop high, then the lane runs again
task automatic clear_lane();
  lane_clear = 1'b1;
  @(negedge clk);
  lane_clear = 1'b0;
  @(negedge clk);
  forget_buffer();
  idle(4);
  lane_stop          = 1'b0;
  power_fail_latched = 1'b0;
  take_enable        = 1'b1;
  idle(4);
endtask

// ----------------------------------------------------------------------------
// Every size class at byte offsets 0 to 7
// ----------------------------------------------------------------------------
task automatic case_sizes();
  int sizes [9] = '{1, 4, 1023, 1024, 1025, 2048, 3072, 4096 + 7, 8192 + 3};
  int index = 0;

  psn_counter = 24'hFF_FFF0;
  foreach (sizes[s]) begin
    for (int offset = 0; offset < 8; offset++) begin
      send(make_job(index % 4, 64'h1_0000 + 64'h4000 * index + offset, sizes[s]));
      index++;
    end
    settle();
  end
endtask

// ----------------------------------------------------------------------------
// Last bytes of the channel
// ----------------------------------------------------------------------------
task automatic case_top_of_memory();
  send(make_job(1, CHANNEL_BYTES - 1, 1));
  send(make_job(2, CHANNEL_BYTES - 1025, 1025));
  send(make_job(3, CHANNEL_BYTES - 4103, 4103));
  send(make_job(0, 0, 1024));
  send(make_job(4, CHANNEL_BYTES - 65536 - 5, 65536 + 5));
  settle();
endtask

// ----------------------------------------------------------------------------
// The longest READ, the whole channel
// ----------------------------------------------------------------------------
task automatic case_longest();
  channel_latency = 4;
  psn_counter     = 24'hFF_F000;
  send(make_job(7, 0, CHANNEL_BYTES));
  send(make_job(6, 1, 2000));
  settle();
  check(jobs[0].taken == 8192, $sformatf("8 MiB READ sent %0d packets, expected 8,192", jobs[0].taken));
endtask

// ----------------------------------------------------------------------------
// Fetches only with room in the return FIFO
// ----------------------------------------------------------------------------
task automatic case_buffer_room();
  channel_latency = 0;
  payload_stall   = 90;
  take_stall      = 50;
  send(make_job(1, 64'h20_0003, 20 * 1024));
  send(make_job(2, 64'h30_0005, 20 * 1024 + 900));
  send(make_job(3, 64'h40_0000, 20 * 1024));
  settle();
  $display("buffer_room: at most %0d words reserved", most_reserved);
endtask

// ----------------------------------------------------------------------------
// Jobs wait for the retired sequence
// ----------------------------------------------------------------------------
task automatic case_wait_seq();
  retired_seq = 24'd5;
  send(make_job(1, 64'h1000, 100, 24'd10));
  idle(200);
  check(jobs.size() == 1 && jobs[0].first_fetch_cycle < 0, "job fetched with retired 5 against wait_seq 10");
  retired_seq = 24'd9;
  idle(100);
  check(jobs[0].first_fetch_cycle < 0, "job fetched with retired 9 against wait_seq 10");
  retired_seq = 24'd10;
  idle(100);
  check(jobs[0].first_fetch_cycle >= 0, "job not fetched once retired reached wait_seq");
  settle();

  // across the wrap
  retired_seq = 24'hFF_FFFE;
  send(make_job(2, 64'h2000, 2000, 24'h00_0001));
  idle(200);
  check(jobs[1].first_fetch_cycle < 0, "job fetched with retired FFFFFE against wait_seq 000001");
  retired_seq = 24'hFF_FFFF;
  idle(50);
  retired_seq = 24'h00_0000;
  idle(50);
  check(jobs[1].first_fetch_cycle < 0, "job fetched with retired 000000 against wait_seq 000001");
  retired_seq = 24'h00_0001;
  settle();

  // a wait_seq already passed
  retired_seq = 24'd100;
  send(make_job(3, 64'h3000, 64, 24'd50));
  idle(100);
  check(jobs[2].first_fetch_cycle >= 0, "job with a passed wait_seq not fetched");
  settle();
endtask

// ----------------------------------------------------------------------------
// Two READs of one QP stay in order
// ----------------------------------------------------------------------------
task automatic case_same_qp_order();
  channel_latency = 30;
  send(make_job(3, 64'h4003, 3000));
  send(make_job(3, 64'h9000, 10));
  send(make_job(3, 64'hA005, 1500));
  send(make_job(4, 64'hC000, 10));
  settle();
  check(jobs[1].first_fetch_cycle > jobs[0].last_fetch_cycle, "second READ of QP 3 fetched before the first finished");
  check(jobs[2].first_fetch_cycle > jobs[1].last_fetch_cycle, "third READ of QP 3 fetched before the second finished");
  check(jobs[3].first_fetch_cycle < jobs[0].last_fetch_cycle, "READ of QP 4 held behind QP 3");
endtask

// ----------------------------------------------------------------------------
// READs of two QPs interleave by packet
// ----------------------------------------------------------------------------
task automatic case_interleave();
  // taken together
  send(make_job(1, 64'h1_0000, 8192));
  send(make_job(2, 64'h4_0000, 100));
  settle();
  check(fetches_ahead(0, 1) <= 1, $sformatf("short READ of QP 2 fetched after %0d packets of QP 1",
                                            fetches_ahead(0, 1)));
  check(jobs[1].last_take_cycle < jobs[0].last_take_cycle, "short READ of QP 2 sent after the whole long READ");

  // arriving during a long READ with the egress slow
  take_stall = 80;
  send(make_job(1, 64'h10_0001, 32 * 1024));
  wait_fetches(fetch_count + 4, 5000);
  send(make_job(2, 64'h20_0002, 200));
  settle();
  check(fetches_ahead(2, 3) <= 1, $sformatf("READ of QP 2 arriving mid-READ fetched after %0d more packets of QP 1",
                                            fetches_ahead(2, 3)));
endtask

// ----------------------------------------------------------------------------
// Job list full
// ----------------------------------------------------------------------------
task automatic case_job_list_full();
  retired_seq = 24'd0;
  for (int k = 0; k < READ_JOBS + 1; k++) send(make_job(k, 64'h1000 * (k + 1), 100, 24'd50));
  idle(200);
  check(jobs.size() == READ_JOBS, $sformatf("%0d jobs taken while all waited, list of %0d", jobs.size(), READ_JOBS));
  retired_seq = 24'd50;
  settle();
  check(jobs.size() == READ_JOBS + 1, "job behind a full list never taken");
endtask

// ----------------------------------------------------------------------------
// Stalls on every interface
// ----------------------------------------------------------------------------
task automatic case_payload_stalls();
  payload_stall   = 60;
  take_stall      = 40;
  channel_stall   = 50;
  channel_latency = 25;
  for (int k = 0; k < 40; k++) begin
    longint length  = 1 + draw(5000);
    longint address = draw(CHANNEL_BYTES - length);
    send(make_job(int'(draw(6)), address, length));
    if (draw(4) == 0) payload_stall = int'(draw(95));
  end
  settle();
endtask

// ----------------------------------------------------------------------------
// Power fail during fetches
// ----------------------------------------------------------------------------
task automatic case_power_fail();
  longint outstanding;

  channel_latency = 150;
  channel_stall   = 30;
  for (int k = 0; k < 4; k++) send(make_job(k, 64'h10_0000 * (k + 1) + k, 4096 + 3));
  wait_fetches(3, 5000);
  idle(200);
  take_enable = 1'b0;
  wait_not_busy();
  outstanding = fetch_count + answered_base - channel.fetches_answered;
  check(outstanding > 0, "no fetch outstanding at the power fail, the case tests nothing");
  power_fail_latched = 1'b1;
  wait_idle(5000, "power fail");
  check(channel.cancels_pushed > 0, "channel returned no cancel word");
  idle(50);
  check(read_return_level == 0, $sformatf("%0d returned words left in the FIFO after the power fail",
                                          read_return_level));
  abandon_all();
  lane_stop = 1'b1;
  idle(20);
  check(read_idle, "read_idle fell during the stop");
  clear_lane();

  // the lane serves again from a clean state
  send(make_job(1, 64'h5_0003, 2000));
  send(make_job(2, 64'h6_0006, 5));
  settle();
endtask

// ----------------------------------------------------------------------------
// Power fail while a taken packet streams
// ----------------------------------------------------------------------------
// A frame already started is completed, so the payload of the taken packet
// still arrives whole. Nothing else is presented.
task automatic case_power_fail_streaming();
  int waited = 0;

  channel_latency = 100;
  channel_stall   = 30;
  payload_stall   = 85;
  for (int k = 0; k < 3; k++) send(make_job(k, 64'h11_0000 * (k + 1) + 2 * k + 1, 5000));
  while (!(busy && busy_word > 8) && waited < 20000) begin
    @(negedge clk);
    waited++;
  end
  check(busy, "no packet streaming, the case tests nothing");
  power_fail_latched = 1'b1;
  wait_not_busy();
  check(!busy, "payload of the packet taken before the power fail never completed");
  payload_stall = 0;
  wait_idle(5000, "power fail while streaming");
  idle(50);
  check(read_return_level == 0, $sformatf("%0d returned words left in the FIFO after the power fail",
                                          read_return_level));
  abandon_all();
  lane_stop = 1'b1;
  idle(20);
  clear_lane();
  send(make_job(3, 64'h5_0001, 3000));
  settle();
endtask

// ----------------------------------------------------------------------------
// Lane stop and clear
// ----------------------------------------------------------------------------
task automatic case_lane_stop_clear();
  channel_latency = 100;
  channel_stall   = 20;
  for (int k = 0; k < 3; k++) send(make_job(k, 64'h20_0000 * (k + 1) + 2 * k, 6000));
  retired_seq = 24'd0;
  send(make_job(5, 64'h70_0000, 300, 24'd20));
  wait_fetches(3, 5000);
  idle(100);
  take_enable = 1'b0;
  wait_not_busy();
  lane_stop = 1'b1;
  wait_idle(5000, "lane stop");
  idle(50);
  check(read_return_level == 0, $sformatf("%0d returned words left in the FIFO after the stop", read_return_level));
  abandon_all();
  clear_lane();

  // the waiting job was emptied by the clear and is never fetched
  retired_seq = 24'd30;
  idle(300);
  send(make_job(1, 64'h8_0001, 1500));
  send(make_job(1, 64'h9_0000, 4));
  settle();
endtask

// ----------------------------------------------------------------------------
// Reset in traffic
// ----------------------------------------------------------------------------
task automatic case_reset();
  read_job_t job;

  channel_latency = 40;
  for (int k = 0; k < 4; k++) send(make_job(k, 64'h30_0000 * (k + 1) + k, 3000));
  idle(400);
  rst = 1'b1;
  job_queue.delete();
  read_job_valid = 1'b0;
  idle(4);
  forget_buffer();
  retired_seq = '1;

  // a job in the first cycle after the reset
  job = make_job(6, 64'h5_0005, 1100);
  job_queue.push_back(job);
  read_job       = job;
  read_job_valid = 1'b1;
  rst            = 1'b0;
  settle();
endtask

// ----------------------------------------------------------------------------
// Random traffic
// ----------------------------------------------------------------------------
task automatic case_random();
  int     count = 300;
  logic [SEQ_BITS-1:0] seq = 24'd0;

  void'($value$plusargs("jobs=%d", count));
  retired_seq   = 24'd0;
  retire_target = 24'd0;
  retire_follow = 1'b1;
  for (int k = 0; k < count; k++) begin
    longint length;
    longint address;
    case (draw(3))
      0:       length = 1 + draw(64);
      1:       length = 65 + draw(1100);
      default: length = 1100 + draw(5000);
    endcase
    address = draw(CHANNEL_BYTES - length);
    if (draw(50) == 0) begin
      payload_stall   = int'(draw(80));
      take_stall      = int'(draw(60));
      channel_stall   = int'(draw(60));
      channel_latency = int'(draw(60));
    end
    seq += SEQ_BITS'(draw(6));
    retire_target = seq;
    send(make_job(int'(draw(8)), address, length, seq));
    while (job_queue.size() > 4) @(negedge clk);
  end
  settle();
  retire_follow = 1'b0;
endtask

// ----------------------------------------------------------------------------
// Frames that start long after their take
// ----------------------------------------------------------------------------
// The monitor fails any payload word present before its packet's frame
// start, so a stream that begins at the take shows here.
task automatic case_frame_start_delay();
  start_gap_most = 0;
  staged_most    = 0;
  start_stall    = 92;
  stage_depth    = 2;
  take_stall     = 20;
  payload_stall  = 30;
  for (int k = 0; k < 24; k++) begin
    longint length  = k % 3 == 0 ? 1 + draw(16) : 1 + draw(4500);
    longint address = draw(CHANNEL_BYTES - length);
    send(make_job(int'(draw(5)), address, length));
  end
  settle();
  $display("frame_start_delay: frames started up to %0d cycles after their take", start_gap_most);
  check(start_gap_most >= 40, $sformatf("longest wait from a take to its frame start %0d cycles, the case tests little",
                                        start_gap_most));
  check(staged_most == 2, $sformatf("at most %0d packets waited for their frames, expected 2", staged_most));
endtask

// ----------------------------------------------------------------------------
// Stop with taken packets whose frames have not started
// ----------------------------------------------------------------------------
// The staged packets are discarded, a packet whose frame started before the
// stop is streamed whole, and read_idle rises.
task automatic stop_with_staged(int plan, int waiting, bit streaming, string label);
  int     waited   = 0;
  int     base_job = jobs.size();
  int     done_before;
  longint discarded_before = frames_discarded;

  channel_latency = 20;
  stage_depth     = waiting;
  start_enable    = streaming;
  payload_stall   = 95;
  for (int k = 0; k < 3; k++) send(make_job(k + 1, 64'h21_0000 * (k + 1) + 3 * k, 5000));
  while (!(staged.size() == waiting && busy == streaming) && waited < 20000) begin
    @(negedge clk);
    waited++;
  end
  check(staged.size() == waiting && busy == streaming,
        $sformatf("%s: %0d packets staged and streaming %0d, the case tests nothing", label, staged.size(), busy));
  start_enable = 1'b0;
  done_before  = 0;
  foreach (jobs[j]) done_before += jobs[j].payload_done;

  apply_stop(plan);
  wait_not_busy();
  check(!busy, $sformatf("%s: payload of the started frame never completed", label));
  payload_stall = 0;
  wait_idle(5000, label);
  check(frames_discarded - discarded_before == waiting,
        $sformatf("%s: %0d staged packets discarded, expected %0d", label, frames_discarded - discarded_before,
                  waiting));
  begin
    int done_after = 0;
    foreach (jobs[j]) done_after += jobs[j].payload_done;
    check(done_after - done_before == int'(streaming),
          $sformatf("%s: %0d frames completed under the stop, expected %0d", label, done_after - done_before,
                    streaming));
  end
  idle(50);
  check(read_return_level == 0, $sformatf("%s: %0d returned words left in the FIFO", label, read_return_level));
  abandon_all();
  lane_stop = 1'b1;
  idle(20);
  check(read_idle, $sformatf("%s: read_idle fell during the stop", label));
  start_enable = 1'b1;
  clear_lane();
  stage_depth = 1;
endtask

task automatic case_stop_staged();
  stop_with_staged(PLAN_LANE_STOP, 1, 1'b0, "lane stop, one packet staged");
  stop_with_staged(PLAN_LANE_STOP, 2, 1'b1, "lane stop, two staged and one streaming");
  send(make_job(2, 64'h7_0002, 2100));
  settle();
endtask

task automatic case_power_fail_staged();
  stop_with_staged(PLAN_POWER_FAIL, 2, 1'b0, "power fail, two packets staged");
  stop_with_staged(PLAN_POWER_FAIL, 1, 1'b1, "power fail, one staged and one streaming");
  send(make_job(3, 64'h7_1005, 1900));
  settle();
endtask

// ----------------------------------------------------------------------------
// Frame start next to the stop
// ----------------------------------------------------------------------------
// A frame that starts in the cycle before the stop, or in its first cycle,
// is streamed whole, and a packet staged behind it is dropped.
task automatic stop_at_frame_start(int plan, bit late, int waiting, string label);
  int     waited = 0;
  int     job;
  int     packet;
  longint discarded_before = frames_discarded;

  channel_latency = 20;
  stage_depth     = waiting;
  start_enable    = 1'b0;
  payload_stall   = 50;
  send(make_job(4, 64'h31_0001, 4000));
  while (staged.size() < waiting && waited < 20000) begin
    @(negedge clk);
    waited++;
  end
  check(staged.size() == waiting && !busy, $sformatf("%s: %0d packets staged, the case tests nothing", label,
                                                     staged.size()));
  job    = staged[0].job;
  packet = staged[0].packet;
  planned_start_cycle = -1;
  stop_plan_late      = late;
  stop_plan           = plan;
  while (stop_plan != PLAN_NONE || stop_plan_due != PLAN_NONE) @(negedge clk);
  check(planned_start_cycle >= 0, $sformatf("%s: frame start not given", label));
  wait_not_busy();
  check(jobs[job].payload_done == packet + 1,
        $sformatf("%s: packet %0d of slot %0d not streamed whole, %0d frames of its READ completed", label, packet,
                  jobs[job].job.slot, jobs[job].payload_done));
  wait_idle(5000, label);
  check(frames_discarded - discarded_before == waiting - 1,
        $sformatf("%s: %0d staged packets discarded, expected %0d", label, frames_discarded - discarded_before,
                  waiting - 1));
  idle(50);
  check(read_return_level == 0, $sformatf("%s: %0d returned words left in the FIFO", label, read_return_level));
  abandon_all();
  lane_stop = 1'b1;
  idle(20);
  start_enable   = 1'b1;
  stop_plan_late = 1'b0;
  clear_lane();
  stage_depth = 1;
endtask

task automatic case_stop_frame_start();
  stop_at_frame_start(PLAN_LANE_STOP, 1'b1, 2, "frame start in the cycle before the lane stop");
  stop_at_frame_start(PLAN_POWER_FAIL, 1'b1, 1, "frame start in the cycle before the power fail");
  send(make_job(5, 64'h7_2000, 1024));
  settle();
endtask

task automatic case_stop_frame_start_same_cycle();
  stop_at_frame_start(PLAN_LANE_STOP, 1'b0, 2, "frame start in the first cycle of the lane stop");
  stop_at_frame_start(PLAN_POWER_FAIL, 1'b0, 1, "frame start in the first cycle of the power fail");
  send(make_job(5, 64'h7_2000, 1024));
  settle();
endtask

// ----------------------------------------------------------------------------
// Fetch only at the head of the QP
// ----------------------------------------------------------------------------
// The monitor checks every fetch against response_head. Here a job is held
// back by its bit while jobs of other QPs fetch, and a second READ of a QP
// waits for the last take of the first.
task automatic case_response_head();
  int     held_slot = slot_counter;
  longint fetches_before;
  longint release_cycle;

  channel_latency = 30;
  head_held[held_slot] = 1'b1;
  send(make_job(1, 64'h41_0000, 3000));
  fetches_before = channel.fetches_taken;
  send(make_job(2, 64'h42_0005, 2000));
  send(make_job(3, 64'h43_0000, 100));
  idle(800);
  check(jobs.size() == 3 && jobs[0].first_fetch_cycle < 0, "job fetched while its entry was not the head of its QP");
  check(jobs.size() == 3 && jobs[1].next_fetch == jobs[1].packets && jobs[2].next_fetch == jobs[2].packets,
        "jobs of other QPs not fetched while a held job waited");
  check(channel.fetches_taken - fetches_before == 3,
        $sformatf("channel took %0d fetches while a job was held, expected 3", channel.fetches_taken - fetches_before));
  head_held[held_slot] = 1'b0;
  release_cycle = cycle;
  settle();
  check(jobs[0].first_fetch_cycle > release_cycle, "held job fetched before its bit rose");

  // two READs of one QP behind a slow egress
  take_stall = 90;
  send(make_job(4, 64'h44_0003, 3500));
  send(make_job(4, 64'h45_0000, 600));
  send(make_job(5, 64'h46_0000, 600));
  settle();
  check(jobs[4].first_fetch_cycle > jobs[3].last_take_cycle,
        "second READ of QP 4 fetched before the last packet of the first was taken");
  check(jobs[3].last_fetch_cycle < jobs[3].last_take_cycle - 20, "the egress was not slow enough to tell the rules apart");
  check(jobs[5].first_fetch_cycle < jobs[3].last_take_cycle, "READ of QP 5 held behind QP 4");
endtask
