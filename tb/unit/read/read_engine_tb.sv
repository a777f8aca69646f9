// ============================================================================
// read_engine_tb.sv : unit testbench for the READ engine
// ============================================================================

module read_engine_tb;

  import rnic_pkg::*;

  localparam int     FAILURE_PRINTS = 60;
  localparam int     PATIENCE       = 40000;
  localparam longint CASE_LIMIT     = 3_000_000;
  localparam longint CHANNEL_BYTES  = longint'(1) << BYTE_ADDR_BITS;
  localparam int     FIRST_WORD_CYCLES = 9;      // frame start to the first payload word

  // --------------------------------------------------------------------------
  // Device under test and channel model
  // --------------------------------------------------------------------------
  logic                      clk                = 1'b0;
  logic                      rst                = 1'b1;
  read_job_t                 read_job           = '0;
  logic                      read_job_valid     = 1'b0;
  logic                      read_job_ready;
  logic [SEQ_BITS-1:0]       retired_seq        = '1;
  logic                      fetch_valid;
  logic                      fetch_ready;
  logic [WORD_ADDR_BITS-1:0] fetch_word_addr;
  logic [8:0]                fetch_word_count;
  logic [31:0]               read_return_data;
  logic                      read_return_cancel;
  logic                      read_return_valid;
  logic                      read_return_ready;
  logic [10:0]               read_return_level;
  logic                      read_packet_valid;
  logic [RESPONSE_BITS-1:0]  read_packet_slot;
  logic [PSN_BITS-1:0]       read_packet_psn;
  read_part_t                read_packet_part;
  logic [10:0]               read_packet_bytes;
  logic                      read_packet_take   = 1'b0;
  logic                      read_frame_start   = 1'b0;
  logic [RESPONSE_SLOTS-1:0] response_head      = '1;
  logic [31:0]               read_payload_data;
  logic                      read_payload_valid;
  logic                      read_payload_ready = 1'b0;
  logic                      read_idle;
  logic                      power_fail_latched = 1'b0;
  logic                      lane_stop          = 1'b0;
  logic                      lane_clear         = 1'b0;
  int                        channel_latency    = 12;
  int                        channel_stall      = 0;

  always #5 clk = ~clk;

  read_engine dut (
    .clk                (clk),
    .rst                (rst),
    .read_job           (read_job),
    .read_job_valid     (read_job_valid),
    .read_job_ready     (read_job_ready),
    .retired_seq        (retired_seq),
    .response_head      (response_head),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_word_addr    (fetch_word_addr),
    .fetch_word_count   (fetch_word_count),
    .read_return_data   (read_return_data),
    .read_return_cancel (read_return_cancel),
    .read_return_valid  (read_return_valid),
    .read_return_ready  (read_return_ready),
    .read_return_level  (read_return_level),
    .read_packet_valid  (read_packet_valid),
    .read_packet_slot   (read_packet_slot),
    .read_packet_psn    (read_packet_psn),
    .read_packet_part   (read_packet_part),
    .read_packet_bytes  (read_packet_bytes),
    .read_packet_take   (read_packet_take),
    .read_frame_start   (read_frame_start),
    .read_payload_data  (read_payload_data),
    .read_payload_valid (read_payload_valid),
    .read_payload_ready (read_payload_ready),
    .read_idle          (read_idle),
    .power_fail_latched (power_fail_latched),
    .lane_stop          (lane_stop),
    .lane_clear         (lane_clear)
  );

  read_channel_model channel (
    .clk                (clk),
    .rst                (rst),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_word_addr    (fetch_word_addr),
    .fetch_word_count   (fetch_word_count),
    .read_return_data   (read_return_data),
    .read_return_cancel (read_return_cancel),
    .read_return_valid  (read_return_valid),
    .read_return_ready  (read_return_ready),
    .read_return_level  (read_return_level),
    .power_fail_latched (power_fail_latched),
    .lane_clear         (lane_clear),
    .latency            (channel_latency),
    .stall              (channel_stall)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  longint          cycle;
  int              passed;
  int              failed;
  int              case_failed;
  string           case_name;
  string           failed_cases [$];
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      case_failed++;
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

  // Byte of the memory image, lowest address in bits 31:24
  function automatic logic [7:0] image_byte(longint address);
    logic [31:0] word = channel.image_word(address / 4);
    return word[31 - 8 * int'(address % 4) -: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Jobs and their packets
  // --------------------------------------------------------------------------
  typedef struct {
    read_job_t job;
    longint    accept_cycle;
    int        packets;
    int        next_fetch;     // first packet not yet fetched
    int        taken;          // packets taken by the egress
    int        payload_done;   // packets whose payload has been consumed
    bit        abandoned;
    longint    first_fetch_cycle;
    longint    last_fetch_cycle;
    longint    last_take_cycle;
    int        fetches_before;  // fetches issued before the job was taken
  } job_entry_t;

  typedef struct {
    int     job;
    int     packet;
    longint end_words;         // channel data words up to the end of its fetch
  } fetched_t;

  job_entry_t jobs [$];
  fetched_t   fetched [$];      // fetched packets in fetch order, not yet taken
  fetched_t   unfetched [$];    // packets that need no fetch, their pair came with the one before
  int         fetch_log [$];    // job of every fetch, in order
  longint     fetched_words;    // since the last clear
  longint     popped_words;
  longint     words_base;       // channel words pushed before the last clear
  longint     fetch_count;
  longint     answered_base;

  function automatic longint packet_start(int j, int k);
    return longint'(jobs[j].job.byte_addr) + 1024 * longint'(k);
  endfunction

  function automatic int packet_bytes(int j, int k);
    longint left = longint'(jobs[j].job.length) - 1024 * longint'(k);
    return left > 1024 ? 1024 : int'(left);
  endfunction

  function automatic longint last_pair(int j, int k);
    return (packet_start(j, k) + longint'(packet_bytes(j, k)) - 1) / 8;
  endfunction

  // A pair that straddles two packets is fetched with the first of them
  function automatic longint fetch_pair(int j, int k);
    longint first = packet_start(j, k) / 8;
    if (k > 0 && first == last_pair(j, k - 1)) first++;
    return first;
  endfunction

  function automatic int fetch_words(int j, int k);
    longint first = fetch_pair(j, k);
    return first > last_pair(j, k) ? 0 : 2 * int'(last_pair(j, k) - first + 1);
  endfunction

  function automatic read_part_t packet_part(int j, int k);
    if (jobs[j].packets == 1) return PART_ONLY;
    if (k == 0) return PART_FIRST;
    if (k == jobs[j].packets - 1) return PART_LAST;
    return PART_MIDDLE;
  endfunction

  function automatic logic [31:0] payload_word(int j, int k, int w);
    logic [31:0] word  = '0;
    longint      start = packet_start(j, k);
    for (int b = 0; b < 4; b++)
      if (4 * w + b < packet_bytes(j, k)) word[31 - 8 * b -: 8] = image_byte(start + 4 * w + b);
    return word;
  endfunction

  function automatic int count_packets(read_job_t job);
    longint length = longint'(job.length);
    return length <= 1024 ? 1 : int'((length + 1023) / 1024);
  endfunction

  function automatic bit job_finished(int j);
    return jobs[j].abandoned || jobs[j].payload_done == jobs[j].packets;
  endfunction

  function automatic int unfinished();
    int count = 0;
    foreach (jobs[j]) if (!job_finished(j)) count++;
    return count;
  endfunction

  // Jobs the engine must still hold, because a packet is not yet fetched
  function automatic int jobs_fetching();
    int count = 0;
    foreach (jobs[j]) if (!jobs[j].abandoned && jobs[j].next_fetch < jobs[j].packets) count++;
    return count;
  endfunction

  // Advance past packets that need no fetch of their own
  function automatic void skip_unfetched(int j);
    while (jobs[j].next_fetch < jobs[j].packets && fetch_words(j, jobs[j].next_fetch) == 0) begin
      unfetched.push_back('{job: j, packet: jobs[j].next_fetch, end_words: 0});
      jobs[j].next_fetch++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Job driver
  // --------------------------------------------------------------------------
  read_job_t job_queue [$];
  longint    job_fire_cycle = -1;
  bit        job_driver_on  = 1'b1;

  always @(negedge clk) begin
    if (read_job_valid && job_fire_cycle == cycle) begin
      void'(job_queue.pop_front());
      read_job_valid = 1'b0;
    end
    if (!read_job_valid && job_driver_on && job_queue.size() > 0) begin
      read_job       = job_queue[0];
      read_job_valid = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Egress model
  // --------------------------------------------------------------------------
  // The egress takes a presented packet into its stage while the stage has
  // room, and starts the frame of the oldest staged packet once the payload
  // of the frame before it has been consumed. It takes nothing and starts no
  // frame while the lane is stopped. A planned stop comes with a frame start
  // or in the cycle after one, which no case thread could time exactly.
  typedef struct {
    int     job;
    int     packet;
    longint take_cycle;
  } staged_t;

  localparam int PLAN_NONE       = 0;
  localparam int PLAN_LANE_STOP  = 1;
  localparam int PLAN_POWER_FAIL = 2;

  bit      take_enable   = 1'b1;
  bit      start_enable  = 1'b1;
  int      take_stall    = 0;
  int      start_stall   = 0;
  int      stage_depth   = 1;
  int      payload_stall = 0;
  int      stop_plan     = PLAN_NONE;
  bit      stop_plan_late;
  int      stop_plan_due = PLAN_NONE;
  longint  planned_start_cycle = -1;
  staged_t staged [$];
  bit      busy;
  int      busy_job;
  int      busy_packet;
  int      busy_word;
  int      busy_words;
  longint  busy_start_cycle;
  bit      busy_first_seen;
  int      first_word_latency_most;

  function automatic void apply_stop(int plan);
    if (plan == PLAN_LANE_STOP)  lane_stop          = 1'b1;
    if (plan == PLAN_POWER_FAIL) power_fail_latched = 1'b1;
  endfunction

  always @(negedge clk) begin
    bit stopped;
    apply_stop(stop_plan_due);
    stop_plan_due    = PLAN_NONE;
    stopped          = power_fail_latched || lane_stop;
    read_frame_start = !rst && !busy && staged.size() > 0 && start_enable && !stopped &&
                       draw(100) >= start_stall;
    if (!rst && stop_plan != PLAN_NONE && !busy && staged.size() > 0 && !stopped) begin
      read_frame_start    = 1'b1;
      planned_start_cycle = cycle + 1;
      if (stop_plan_late) stop_plan_due = stop_plan;
      else                apply_stop(stop_plan);
      stop_plan = PLAN_NONE;
    end
    stopped            = power_fail_latched || lane_stop;
    read_packet_take   = !rst && staged.size() < stage_depth && take_enable && !stopped &&
                         read_packet_valid && draw(100) >= take_stall;
    read_payload_ready = !rst && busy && draw(100) >= payload_stall;
  end

  // --------------------------------------------------------------------------
  // Response heads
  // --------------------------------------------------------------------------
  // The entry of a job heads its QP once every earlier job of the QP has had
  // its last packet taken. The bit rises HEAD_LAG cycles after that, as it
  // comes through the queue's registers. Slots of no job get random bits.
  localparam int HEAD_LAG = 3;

  logic [RESPONSE_SLOTS-1:0] head_held = '0;
  longint                    head_true_since [RESPONSE_SLOTS];
  longint                    head_rise       [RESPONSE_SLOTS];

  always @(negedge clk) begin
    read_job_t                 order [$];
    bit                        open  [$];
    logic [RESPONSE_SLOTS-1:0] owned;
    logic [RESPONSE_SLOTS-1:0] head;
    owned = '0;
    head  = '0;
    order.delete();
    open.delete();
    foreach (jobs[j]) begin
      order.push_back(jobs[j].job);
      open.push_back(!jobs[j].abandoned && jobs[j].taken < jobs[j].packets);
    end
    foreach (job_queue[q]) begin
      order.push_back(job_queue[q]);
      open.push_back(1'b1);
    end
    // A case may queue more jobs than there are slots, and the bit then
    // follows the oldest job of the slot
    foreach (order[i])
      if (open[i] && !owned[order[i].slot]) begin
        owned[order[i].slot] = 1'b1;
        head[order[i].slot]  = 1'b1;
        for (int e = 0; e < i; e++)
          if (open[e] && order[e].qp == order[i].qp) head[order[i].slot] = 1'b0;
      end
    for (int s = 0; s < RESPONSE_SLOTS; s++) begin
      if (!owned[s] || !head[s]) head_true_since[s] = -1;
      else if (head_true_since[s] < 0) head_true_since[s] = cycle;
      if (!owned[s])
        response_head[s] = draw(2) == 0;
      else
        response_head[s] = !head_held[s] && head_true_since[s] >= 0 && cycle - head_true_since[s] >= HEAD_LAG;
    end
  end

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  bit                       stop_seen;       // latch or stop high in an earlier cycle
  bit                       shown;           // a packet presented and not taken
  logic [RESPONSE_BITS-1:0] shown_slot;
  logic [PSN_BITS-1:0]      shown_psn;
  read_part_t               shown_part;
  logic [10:0]              shown_bytes;
  bit                       after_reset;
  bit                       in_reset;
  int                       most_reserved;
  longint                   frames_started;
  longint                   frames_discarded;
  longint                   start_gap_most;
  int                       staged_most;

  function automatic int find_presented(output bit from_fetched);
    from_fetched = 1'b0;
    if (fetched.size() > 0) begin
      int j = fetched[0].job;
      if (jobs[j].job.slot == read_packet_slot && jobs[j].job.psn + PSN_BITS'(fetched[0].packet) == read_packet_psn) begin
        from_fetched = 1'b1;
        return 0;
      end
    end
    foreach (unfetched[i]) begin
      int j = unfetched[i].job;
      int k = unfetched[i].packet;
      if (jobs[j].job.slot == read_packet_slot && jobs[j].job.psn + PSN_BITS'(k) == read_packet_psn &&
          jobs[j].taken == k)
        return i;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    logic [31:0] expected;
    cycle++;

    // outputs settle in the first cycle of reset
    if (rst) begin
      if (in_reset) begin
        check(!read_job_ready, "read_job_ready high during reset");
        check(!fetch_valid, "fetch_valid high during reset");
        check(!read_packet_valid, "read_packet_valid high during reset");
        check(!read_payload_valid, "read_payload_valid high during reset");
      end
      after_reset = 1'b1;
      shown       = 1'b0;
      in_reset    = 1'b1;
    end else begin
      in_reset    = 1'b0;
      if (after_reset) check(read_job_ready, "read_job_ready low in the first cycle after reset");
      after_reset = 1'b0;

      // job list
      if (jobs_fetching() >= READ_JOBS)
        check(!read_job_ready, $sformatf("read_job_ready high with %0d jobs still fetching", jobs_fetching()));
      if (read_job_valid && read_job_ready) begin
        job_entry_t e;
        e.job               = read_job;
        e.accept_cycle      = cycle;
        e.packets           = count_packets(read_job);
        e.next_fetch        = 0;
        e.taken             = 0;
        e.payload_done      = 0;
        e.abandoned         = 1'b0;
        e.first_fetch_cycle = -1;
        e.last_fetch_cycle  = -1;
        e.last_take_cycle   = -1;
        e.fetches_before    = fetch_log.size();
        jobs.push_back(e);
        job_fire_cycle = cycle;
        check(!lane_stop && !power_fail_latched, "job taken while the lane is stopped");
      end

      // return words consumed
      if (read_return_valid && read_return_ready && !read_return_cancel) popped_words++;

      // fetch
      if (fetch_valid && fetch_ready) check_fetch();

      // presented packet
      if (read_packet_valid) begin
        check(!stop_seen, $sformatf("packet PSN %06h presented after the stop or power fail", read_packet_psn));
        if (shown && !stop_seen)
          check(read_packet_slot == shown_slot && read_packet_psn == shown_psn && read_packet_part == shown_part &&
                read_packet_bytes == shown_bytes,
                $sformatf("presented packet changed from slot %0d PSN %06h to slot %0d PSN %06h before its take",
                          shown_slot, shown_psn, read_packet_slot, read_packet_psn));
        if (!shown && !stop_seen) check_presented();
        shown       = !read_packet_take;
        shown_slot  = read_packet_slot;
        shown_psn   = read_packet_psn;
        shown_part  = read_packet_part;
        shown_bytes = read_packet_bytes;
      end else begin
        shown = 1'b0;
      end
      if (read_packet_take) begin
        check(read_packet_valid, "bench fault, take without a packet");
        if (read_packet_valid && !stop_seen) take_packet();
      end

      // payload
      if (read_payload_valid && !busy)
        check(1'b0, "payload word present before its frame start");
      if (busy && read_payload_valid && !busy_first_seen) begin
        busy_first_seen = 1'b1;
        if (cycle - busy_start_cycle > first_word_latency_most)
          first_word_latency_most = int'(cycle - busy_start_cycle);
        check(cycle - busy_start_cycle <= FIRST_WORD_CYCLES,
              $sformatf("slot %0d PSN %06h: first payload word %0d cycles after its frame start",
                        jobs[busy_job].job.slot, jobs[busy_job].job.psn + PSN_BITS'(busy_packet),
                        cycle - busy_start_cycle));
      end
      if (read_payload_valid && read_payload_ready && busy) begin
        expected = payload_word(busy_job, busy_packet, busy_word);
        check(read_payload_data == expected,
              $sformatf("slot %0d PSN %06h word %0d of %0d: %08h, expected %08h (address %06h, length %0d)",
                        jobs[busy_job].job.slot, jobs[busy_job].job.psn + PSN_BITS'(busy_packet), busy_word,
                        busy_words, read_payload_data, expected, jobs[busy_job].job.byte_addr,
                        jobs[busy_job].job.length));
        busy_word++;
        if (busy_word == busy_words) begin
          busy = 1'b0;
          jobs[busy_job].payload_done++;
        end
      end

      // frame start, which the egress gives only for a staged packet
      if (read_frame_start) begin
        check(staged.size() > 0 && !busy, "bench fault, frame start with no staged packet");
        if (staged.size() > 0) begin
          busy             = 1'b1;
          busy_job         = staged[0].job;
          busy_packet      = staged[0].packet;
          busy_word        = 0;
          busy_words       = (packet_bytes(busy_job, busy_packet) + 3) / 4;
          busy_start_cycle = cycle;
          busy_first_seen  = 1'b0;
          if (cycle - staged[0].take_cycle > start_gap_most) start_gap_most = cycle - staged[0].take_cycle;
          frames_started++;
          void'(staged.pop_front());
        end
      end

      // stop and power fail, which discard the staged packets
      if (power_fail_latched || lane_stop) begin
        frames_discarded += staged.size();
        staged.delete();
      end else if (staged.size() > 0 && read_idle) begin
        check(1'b0, "read_idle high while a taken packet waits for its frame");
      end
      if (stop_seen) begin
        if (read_idle)
          check(channel.fetches_answered == fetch_count + answered_base,
                $sformatf("read_idle high with %0d fetches unanswered",
                          fetch_count + answered_base - channel.fetches_answered));
      end

      // response heads
      for (int s = 0; s < RESPONSE_SLOTS; s++)
        if (!response_head[s]) head_rise[s] = -1;
        else if (head_rise[s] < 0) head_rise[s] = cycle;
      stop_seen = power_fail_latched || lane_stop;

      check(channel.overflows == 0, "channel found the read return FIFO full");
    end
  end

  task automatic check_fetch();
    int     job   = -1;
    longint pair  = longint'(fetch_word_addr) / 2;
    longint reserved = fetched_words - popped_words;

    fetch_count++;
    check(!stop_seen, $sformatf("fetch of word %06h issued after the stop or power fail", fetch_word_addr));
    check(fetch_word_addr[0] == 1'b0 && fetch_word_count[0] == 1'b0 && fetch_word_count >= 9'd2 &&
          fetch_word_count <= 9'd258,
          $sformatf("fetch of %0d words at word %06h is not whole pairs of 2 to 258 words", fetch_word_count,
                    fetch_word_addr));
    check(reserved + longint'(fetch_word_count) <= READ_BUFFER_WORDS,
          $sformatf("fetch of %0d words with %0d words reserved in the %0d-word buffer", fetch_word_count,
                    reserved, READ_BUFFER_WORDS));
    // Two READs can start in one pair, and the word count then tells them apart
    for (int j = 0; j < jobs.size(); j++)
      if (!jobs[j].abandoned && jobs[j].next_fetch < jobs[j].packets && fetch_pair(j, jobs[j].next_fetch) == pair &&
          (job < 0 || (fetch_words(job, jobs[job].next_fetch) != int'(fetch_word_count) &&
                       fetch_words(j, jobs[j].next_fetch) == int'(fetch_word_count))))
        job = j;
    check(job >= 0, $sformatf("fetch of %0d words at word %06h is the next pair of no READ", fetch_word_count,
                              fetch_word_addr));
    if (job < 0) return;

    begin
      int k = jobs[job].next_fetch;
      check(int'(fetch_word_count) == fetch_words(job, k),
            $sformatf("slot %0d packet %0d fetched %0d words at %06h, expected %0d", jobs[job].job.slot, k,
                      fetch_word_count, fetch_word_addr, fetch_words(job, k)));
      check(seq_reached(retired_seq, jobs[job].job.wait_seq),
            $sformatf("slot %0d fetched with retired %06h short of wait_seq %06h", jobs[job].job.slot,
                      retired_seq, jobs[job].job.wait_seq));
      check(response_head[jobs[job].job.slot] && head_rise[jobs[job].job.slot] >= 0 &&
            cycle - head_rise[jobs[job].job.slot] >= 2,
            $sformatf("slot %0d of QP %0d fetched while its entry was not the head of its QP", jobs[job].job.slot,
                      jobs[job].job.qp));
      for (int older = 0; older < job; older++)
        if (!jobs[older].abandoned && jobs[older].job.qp == jobs[job].job.qp &&
            jobs[older].next_fetch < jobs[older].packets)
          check(1'b0, $sformatf("slot %0d of QP %0d fetched before the older slot %0d of its QP finished fetching",
                                jobs[job].job.slot, jobs[job].job.qp, jobs[older].job.slot));
      fetched_words += longint'(fetch_word_count);
      if (fetched_words - popped_words > most_reserved) most_reserved = int'(fetched_words - popped_words);
      fetched.push_back('{job: job, packet: k, end_words: fetched_words});
      fetch_log.push_back(job);
      if (jobs[job].first_fetch_cycle < 0) jobs[job].first_fetch_cycle = cycle;
      jobs[job].last_fetch_cycle = cycle;
      jobs[job].next_fetch++;
      skip_unfetched(job);
    end
  endtask

  task automatic check_presented();
    bit from_fetched;
    int index = find_presented(from_fetched);
    check(index >= 0, $sformatf("presented slot %0d PSN %06h is not the oldest fetched packet", read_packet_slot,
                                read_packet_psn));
    if (index < 0) return;
    if (from_fetched) begin
      int j = fetched[0].job;
      int k = fetched[0].packet;
      check(channel.words_pushed - words_base >= fetched[0].end_words,
            $sformatf("slot %0d packet %0d presented before its words arrived", jobs[j].job.slot, k));
    end
  endtask

  task automatic take_packet();
    bit from_fetched;
    int index = find_presented(from_fetched);
    int j, k;
    if (index < 0) return;
    if (from_fetched) begin
      j = fetched[0].job;
      k = fetched[0].packet;
      void'(fetched.pop_front());
    end else begin
      j = unfetched[index].job;
      k = unfetched[index].packet;
      unfetched.delete(index);
    end
    check(read_packet_part == packet_part(j, k) && int'(read_packet_bytes) == packet_bytes(j, k),
          $sformatf("slot %0d packet %0d: part %0d bytes %0d, expected %0d %0d", jobs[j].job.slot, k,
                    read_packet_part, read_packet_bytes, packet_part(j, k), packet_bytes(j, k)));
    check(jobs[j].taken == k, $sformatf("slot %0d packet %0d taken after %0d packets", jobs[j].job.slot, k,
                                        jobs[j].taken));
    jobs[j].taken++;
    jobs[j].last_take_cycle = cycle;
    staged.push_back('{job: j, packet: k, take_cycle: cycle});
    if (staged.size() > staged_most) staged_most = staged.size();
  endtask

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  logic [PSN_BITS-1:0] psn_counter = 24'h000100;
  int                  slot_counter;

  function automatic read_job_t make_job(int qp, longint address, longint length,
                                         logic [SEQ_BITS-1:0] wait_seq = '1);
    read_job_t job;
    job.slot      = RESPONSE_BITS'(slot_counter);
    job.qp        = QP_BITS'(qp);
    job.psn       = psn_counter;
    job.byte_addr = BYTE_ADDR_BITS'(address);
    job.length    = (BYTE_ADDR_BITS + 1)'(length);
    job.wait_seq  = wait_seq;
    slot_counter  = (slot_counter + 1) % RESPONSE_SLOTS;
    psn_counter  += PSN_BITS'(length <= 1024 ? 1 : (length + 1023) / 1024);
    return job;
  endfunction

  task automatic send(read_job_t job);
    job_queue.push_back(job);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Patience from the last packet step
  function automatic longint progress();
    longint steps = jobs.size();
    foreach (jobs[j]) steps += jobs[j].next_fetch + jobs[j].taken + jobs[j].payload_done;
    return steps;
  endfunction

  task automatic settle();
    int     waited = 0;
    longint last   = progress();
    while (job_queue.size() > 0 || read_job_valid || unfinished() > 0) begin
      @(negedge clk);
      if (progress() != last) begin
        last   = progress();
        waited = 0;
      end
      if (++waited > PATIENCE) begin
        check(1'b0, $sformatf("%0d jobs never finished, %0d not taken", unfinished(), job_queue.size()));
        foreach (jobs[j])
          if (!job_finished(j))
            $display("  unfinished slot %0d QP %0d length %0d: %0d of %0d fetched, %0d taken, %0d done",
                     jobs[j].job.slot, jobs[j].job.qp, jobs[j].job.length, jobs[j].next_fetch, jobs[j].packets,
                     jobs[j].taken, jobs[j].payload_done);
        abandon_all();
        job_queue.delete();
        read_job_valid = 1'b0;
        break;
      end
    end
    idle(4);
  endtask

  function automatic void abandon_all();
    foreach (jobs[j]) jobs[j].abandoned = 1'b1;
    fetched.delete();
    unfetched.delete();
    staged.delete();
    busy = 1'b0;
  endfunction

  // Clear and reset empty both ends of the return FIFO
  function automatic void forget_buffer();
    abandon_all();
    fetched_words = 0;
    popped_words  = 0;
    words_base    = channel.words_pushed;
    answered_base = channel.fetches_answered - fetch_count;
  endfunction

  task automatic wait_idle(int limit, string label);
    int waited = 0;
    while (!read_idle && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(read_idle, $sformatf("%s: read_idle still low after %0d cycles", label, limit));
  endtask

  task automatic start();
    rst = 1'b1;
    idle(3);
    job_queue.delete();
    read_job_valid  = 1'b0;
    job_driver_on   = 1'b1;
    jobs.delete();
    fetch_log.delete();
    forget_buffer();
    power_fail_latched = 1'b0;
    lane_stop       = 1'b0;
    retired_seq     = '1;
    take_enable     = 1'b1;
    take_stall      = 0;
    start_enable    = 1'b1;
    start_stall     = 0;
    stage_depth     = 1;
    stop_plan       = PLAN_NONE;
    stop_plan_late  = 1'b0;
    payload_stall   = 0;
    channel_latency = 12;
    channel_stall   = 0;
    stop_seen       = 1'b0;
    most_reserved   = 0;
    head_held       = '0;
    foreach (head_true_since[s]) head_true_since[s] = -1;
    foreach (head_rise[s]) head_rise[s] = -1;
    @(negedge clk);
    forget_buffer();
    rst = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  `include "read_engine_cases.svh"

  // Case watchdog, so a stuck device under test ends the run with a result
  longint case_start;

  always @(posedge clk) begin
    if (cycle - case_start > CASE_LIMIT) begin
      check(1'b0, $sformatf("case ran past %0d cycles", CASE_LIMIT));
      $display("FAILED CASE %s", case_name);
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "read_engine_tb stopped by the case watchdog");
    end
  end

  initial begin
    longint seed;
    string  names [$] = '{"sizes", "top_of_memory", "longest", "buffer_room", "wait_seq", "same_qp_order",
                          "interleave", "job_list_full", "payload_stalls", "power_fail", "power_fail_streaming",
                          "lane_stop_clear", "reset", "random", "frame_start_delay", "stop_staged",
                          "power_fail_staged", "stop_frame_start", "stop_frame_start_same_cycle",
                          "response_head"};

    if ($value$plusargs("seed=%d", seed)) random_state ^= 64'(seed) * 64'h0000_0100_0000_01B3;
    if ($value$plusargs("case=%s", case_name)) names = '{case_name};

    @(negedge clk);
    foreach (names[i]) begin
      case_name   = names[i];
      case_failed = 0;
      case_start  = cycle;
      $display("case %s", case_name);
      start();
      case (case_name)
        "sizes":                case_sizes();
        "top_of_memory":        case_top_of_memory();
        "longest":              case_longest();
        "buffer_room":          case_buffer_room();
        "wait_seq":             case_wait_seq();
        "same_qp_order":        case_same_qp_order();
        "interleave":           case_interleave();
        "job_list_full":        case_job_list_full();
        "payload_stalls":       case_payload_stalls();
        "power_fail":           case_power_fail();
        "power_fail_streaming": case_power_fail_streaming();
        "lane_stop_clear":      case_lane_stop_clear();
        "reset":                case_reset();
        "random":               case_random();
        "frame_start_delay":    case_frame_start_delay();
        "stop_staged":          case_stop_staged();
        "power_fail_staged":    case_power_fail_staged();
        "stop_frame_start":     case_stop_frame_start();
        "stop_frame_start_same_cycle": case_stop_frame_start_same_cycle();
        "response_head":        case_response_head();
        default:                check(1'b0, $sformatf("unknown case %s", case_name));
      endcase
      settle();
      check(unfinished() == 0, "jobs left unfinished");
      check(read_idle, "read_idle low with no job left");
      if (case_failed != 0) failed_cases.push_back($sformatf("%s, %0d failed checks", case_name, case_failed));
    end

    if (passed + failed == 0) check(1'b0, "no check ran");
    foreach (failed_cases[i]) $display("FAILED CASE %s", failed_cases[i]);
    $display("read_engine: %0d cycles, %0d frames started, %0d taken packets discarded, first word at most %0d cycles after its frame start",
             cycle, frames_started, frames_discarded, first_word_latency_most);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "read_engine_tb failed");
    $finish;
  end

endmodule
