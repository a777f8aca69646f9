// ============================================================================
// read_engine.sv : READ jobs, pair fetches and payload realignment
// ============================================================================

module read_engine
  import rnic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  read_job_t                 read_job,
  input  logic                      read_job_valid,
  output logic                      read_job_ready,

  input  logic [SEQ_BITS-1:0]       retired_seq,
  input  logic [RESPONSE_SLOTS-1:0] response_head,

  output logic                      fetch_valid,
  input  logic                      fetch_ready,
  output logic [20:0]               fetch_word_addr,
  output logic [8:0]                fetch_word_count,

  input  logic [31:0]               read_return_data,
  input  logic                      read_return_cancel,
  input  logic                      read_return_valid,
  output logic                      read_return_ready,
  input  logic [10:0]               read_return_level,

  output logic                      read_packet_valid,
  output logic [RESPONSE_BITS-1:0]  read_packet_slot,
  output logic [PSN_BITS-1:0]       read_packet_psn,
  output read_part_t                read_packet_part,
  output logic [10:0]               read_packet_bytes,
  input  logic                      read_packet_take,
  input  logic                      read_frame_start,

  output logic [31:0]               read_payload_data,
  output logic                      read_payload_valid,
  input  logic                      read_payload_ready,

  output logic                      read_idle,

  input  logic                      power_fail_latched,
  input  logic                      lane_stop,
  input  logic                      lane_clear
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int QUEUE_DEPTH  = 16;   // packets fetched and not yet streamed
  localparam int QUEUE_BITS   = 4;
  localparam int BUFFER_DEPTH = 4;    // realigned payload words
  localparam int PAIR_BITS    = WORD_ADDR_BITS - 1;
  localparam int LENGTH_BITS  = BYTE_ADDR_BITS + 1;

  localparam logic [10:0] PACKET_BYTES = 11'(PATH_MTU);
  localparam logic [11:0] BUFFER_WORDS = 12'(READ_BUFFER_WORDS);

  typedef struct packed {
    logic [RESPONSE_BITS-1:0] slot;
    logic [PSN_BITS-1:0]      psn;
    read_part_t               part;
    logic [10:0]              bytes;
    logic [8:0]               words;    // fetched words, 0 to 258
    logic [READ_JOB_BITS-1:0] job;
    logic                     carry;    // starts with the pair kept from the packet before
    logic                     keep;     // ends with a pair that the next packet starts with
    logic [2:0]               offset;   // first byte within its pair
  } packet_t;

  logic stop;
  logic clear;

  assign stop  = power_fail_latched || lane_stop;
  assign clear = rst || lane_clear;

  // lowest set bit
  function automatic logic [READ_JOBS-1:0] lowest(logic [READ_JOBS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // --------------------------------------------------------------------------
  // Job table
  // --------------------------------------------------------------------------
  logic [READ_JOBS-1:0]                    job_valid;
  logic [READ_JOBS-1:0]                    job_released;
  logic [READ_JOBS-1:0]                    job_first;
  logic [READ_JOBS-1:0]                    job_behind [READ_JOBS];
  logic [READ_JOBS-1:0][RESPONSE_BITS-1:0] job_slot;
  logic [READ_JOBS-1:0][QP_BITS-1:0]       job_qp;
  logic [READ_JOBS-1:0][PSN_BITS-1:0]      job_psn;
  logic [READ_JOBS-1:0][SEQ_BITS-1:0]      job_wait_seq;
  logic [READ_JOBS-1:0][PAIR_BITS-1:0]     job_pair;
  logic [READ_JOBS-1:0][2:0]               job_offset;
  logic [READ_JOBS-1:0][LENGTH_BITS-1:0]   job_remaining;

  logic [READ_JOBS-1:0]     job_free;
  logic [READ_JOBS-1:0]     job_ending;
  logic [READ_JOBS-1:0]     job_blocked;
  logic [READ_JOBS-1:0]     job_eligible;
  logic [READ_JOBS-1:0]     job_head;
  logic [SEQ_BITS-1:0]      retired_copy;
  logic                     insert;

  logic                     commit;
  logic [READ_JOB_BITS-1:0] plan_job;
  logic                     plan_last;
  logic [PSN_BITS-1:0]      plan_next_psn;
  logic [PAIR_BITS-1:0]     plan_next_pair;
  logic [LENGTH_BITS-1:0]   plan_next_remaining;

  assign read_job_ready = !clear && !(&job_valid);
  assign insert         = read_job_valid && read_job_ready;
  assign job_free       = insert ? lowest(~job_valid) : '0;
  assign job_ending     = (commit && plan_last) ? READ_JOBS'(1) << plan_job : '0;

  always_ff @(posedge clk) begin
    retired_copy <= retired_seq;

    if (clear) job_valid <= '0;
    else       job_valid <= (job_valid & ~job_ending) | job_free;
  end

  // Fields, and the state of the next packet at each commit
  always_ff @(posedge clk) begin
    for (int j = 0; j < READ_JOBS; j++) begin
      if (job_free[j]) begin
        job_slot[j]      <= read_job.slot;
        job_qp[j]        <= read_job.qp;
        job_psn[j]       <= read_job.psn;
        job_wait_seq[j]  <= read_job.wait_seq;
        job_pair[j]      <= read_job.byte_addr[BYTE_ADDR_BITS-1:3];
        job_offset[j]    <= read_job.byte_addr[2:0];
        job_remaining[j] <= read_job.length;
        job_first[j]     <= 1'b1;
      end else if (commit && plan_job == READ_JOB_BITS'(j)) begin
        job_psn[j]       <= plan_next_psn;
        job_pair[j]      <= plan_next_pair;
        job_remaining[j] <= plan_next_remaining;
        job_first[j]     <= 1'b0;
      end
    end
  end

  // The release is kept once seen, because a sequence reached long ago
  // would read as ahead again after half the sequence space.
  always_ff @(posedge clk) begin
    for (int j = 0; j < READ_JOBS; j++) begin
      if (job_free[j]) job_released[j] <= 1'b0;
      else             job_released[j] <= job_released[j] || seq_reached(retired_copy, job_wait_seq[j]);
    end
  end

  // A job is fetched only while its response entry is the oldest of its QP,
  // so a presented packet never waits for an earlier response and holds
  // back the packets of other QPs behind it
  always_ff @(posedge clk) begin
    for (int j = 0; j < READ_JOBS; j++)
      job_head[j] <= !job_free[j] && response_head[job_slot[j]];
  end

  // Older jobs of the same QP, cleared for a slot when it is taken again
  always_ff @(posedge clk) begin
    for (int i = 0; i < READ_JOBS; i++)
      for (int j = 0; j < READ_JOBS; j++)
        if (job_free[i])
          job_behind[i][j] <= job_valid[j] && !job_ending[j] && job_qp[j] == read_job.qp;
        else if (job_free[j])
          job_behind[i][j] <= 1'b0;
  end

  always_comb begin
    for (int i = 0; i < READ_JOBS; i++)
      job_blocked[i] = |(job_behind[i] & job_valid);
  end

  assign job_eligible = job_valid & job_released & job_head & ~job_blocked;

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------
  logic [READ_JOB_BITS-1:0] turn;
  logic [READ_JOB_BITS-1:0] choice;
  logic                     choice_valid;

  // The job after the last one served comes first, the last one served last
  always_comb begin
    choice       = turn;
    choice_valid = 1'b0;
    for (int step = READ_JOBS; step >= 1; step--) begin
      logic [READ_JOB_BITS-1:0] candidate;
      candidate = turn + READ_JOB_BITS'(step);
      if (job_eligible[candidate]) begin
        choice       = candidate;
        choice_valid = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packet planning and fetch
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_SELECT,
    STEP_PLAN,
    STEP_ROOM,
    STEP_FETCH
  } fetch_step_t;

  fetch_step_t              fetch_step;
  logic [10:0]              reserved;
  logic [1:0]               popped;
  logic [QUEUE_BITS:0]      queue_tail;
  logic [QUEUE_BITS:0]      queue_present;
  logic [QUEUE_BITS:0]      queue_stream;
  logic                     queue_full;
  logic                     room;
  logic                     pop;

  // Selected job
  logic                     select_first;
  logic                     select_big;
  logic [2:0]               select_offset;
  logic [LENGTH_BITS-1:0]   select_remaining;
  logic [PAIR_BITS-1:0]     select_pair;
  logic [PSN_BITS-1:0]      select_psn;
  logic [RESPONSE_BITS-1:0] select_slot;

  // Planned packet
  packet_t                  plan;
  logic [PAIR_BITS-1:0]     plan_pair;
  logic                     plan_empty;

  logic [LENGTH_BITS-1:0]   chosen;
  logic                     big;
  logic                     carry;
  logic [10:0]              bytes;
  logic [3:0]               addend;
  logic [7:0]               pairs;

  // A packet is PATH_MTU bytes unless it is the last. Its fetch runs from
  // the first pair not fetched before to the pair of its last byte, which is
  // (offset + bytes + 7) / 8 pairs, less the kept pair when it has one.
  assign chosen = job_remaining[plan_job];
  assign big    = |chosen[LENGTH_BITS-1:11] || (chosen[10] && |chosen[9:0]);
  assign carry  = !select_first && select_offset != 3'd0;
  assign bytes  = select_big ? PACKET_BYTES : select_remaining[10:0];
  assign addend = {1'b0, select_offset} + 4'd7 - (carry ? 4'd8 : 4'd0);
  assign pairs  = 8'((bytes + {7'd0, addend}) >> 3);

  always_ff @(posedge clk) begin
    if (fetch_step == STEP_SELECT) begin
      select_first     <= job_first[plan_job];
      select_big       <= big;
      select_offset    <= job_offset[plan_job];
      select_remaining <= chosen;
      select_pair      <= job_pair[plan_job];
      select_psn       <= job_psn[plan_job];
      select_slot      <= job_slot[plan_job];
    end

    if (fetch_step == STEP_PLAN) begin
      plan.slot           <= select_slot;
      plan.psn            <= select_psn;
      plan.part           <= read_part_t'(select_first ? (select_big ? PART_FIRST : PART_ONLY)
                                                       : (select_big ? PART_MIDDLE : PART_LAST));
      plan.bytes          <= bytes;
      plan.words          <= {pairs, 1'b0};
      plan.job            <= plan_job;
      plan.carry          <= carry;
      plan.keep           <= select_big && select_offset != 3'd0;
      plan.offset         <= select_offset;
      plan_last           <= !select_big;
      plan_pair           <= select_pair + PAIR_BITS'(carry);
      plan_next_psn       <= select_psn + 1'b1;
      plan_next_pair      <= select_pair + PAIR_BITS'(PATH_MTU / 8);
      plan_next_remaining <= select_remaining - LENGTH_BITS'(PATH_MTU);
    end
  end

  // Room is judged one cycle late. Nothing but a commit adds to the
  // reservation or the queue, so room once seen stays.
  assign queue_full = queue_tail - queue_stream == (QUEUE_BITS + 1)'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    room       <= fetch_step == STEP_ROOM && !queue_full
               && {1'b0, reserved} + {3'd0, plan.words} <= BUFFER_WORDS;
    plan_empty <= plan.words == 9'd0;
  end

  assign fetch_valid      = fetch_step == STEP_FETCH && !stop && !clear;
  assign fetch_word_addr  = {plan_pair, 1'b0};
  assign fetch_word_count = plan.words;

  // A packet whose bytes all lie in the kept pair needs no fetch
  assign commit = (fetch_valid && fetch_ready)
               || (fetch_step == STEP_ROOM && room && plan_empty && !stop);

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_step <= STEP_IDLE;
      turn       <= '0;
    end else begin
      case (fetch_step)
        STEP_IDLE:
          if (choice_valid && !stop) begin
            plan_job   <= choice;
            turn       <= choice;
            fetch_step <= STEP_SELECT;
          end

        STEP_SELECT: fetch_step <= STEP_PLAN;

        STEP_PLAN:   fetch_step <= STEP_ROOM;

        STEP_ROOM:
          if (stop || commit)
            fetch_step <= STEP_IDLE;
          else if (room)
            fetch_step <= STEP_FETCH;

        STEP_FETCH:
          if (stop || commit)
            fetch_step <= STEP_IDLE;

        default: fetch_step <= STEP_IDLE;
      endcase
    end
  end

  // Words of committed fetches not yet popped. Pops are counted two cycles
  // late, so the channel has seen the freed entries before they are reused.
  always_ff @(posedge clk) begin
    if (clear) begin
      reserved <= '0;
      popped   <= '0;
    end else begin
      reserved <= reserved + (commit ? {2'd0, plan.words} : 11'd0) - {10'd0, popped[1]};
      popped   <= {popped[0], pop};
    end
  end

  // --------------------------------------------------------------------------
  // Packet queue
  // --------------------------------------------------------------------------
  // Packets wait here in fetch order. They are presented, taken and
  // streamed in that order.
  packet_t packets [QUEUE_DEPTH];

  always_ff @(posedge clk)
    if (commit) packets[queue_tail[QUEUE_BITS-1:0]] <= plan;

  always_ff @(posedge clk)
    if (clear) queue_tail <= '0;
    else       queue_tail <= queue_tail + (QUEUE_BITS + 1)'(commit);

  // --------------------------------------------------------------------------
  // Presentation
  // --------------------------------------------------------------------------
  // Each end reads only its own fields of a packet
  /* verilator lint_off UNUSEDSIGNAL */
  packet_t     present;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        present_loaded;
  logic        present_complete;
  logic [10:0] ahead;
  logic [1:0]  streamed;
  logic        take;
  logic        discard_start;
  logic        discard_presented;
  logic        stream_pop;

  assign read_packet_valid = present_complete && !stop && !clear;
  assign read_packet_slot  = present.slot;
  assign read_packet_psn   = present.psn;
  assign read_packet_part  = present.part;
  assign read_packet_bytes = present.bytes;
  assign take              = read_packet_take && read_packet_valid;

  // The words of taken packets sit ahead of the presented one in the return
  // FIFO. Their pops are counted two cycles late, so a level that lags the
  // pops never shows a packet complete early. Once complete, a packet stays
  // complete until it is taken.
  always_ff @(posedge clk) begin
    if (clear) begin
      present_loaded   <= 1'b0;
      present_complete <= 1'b0;
      queue_present    <= '0;
    end else if (take || discard_presented) begin
      present_loaded   <= 1'b0;
      present_complete <= 1'b0;
      queue_present    <= queue_present + 1'b1;
    end else if (!present_loaded) begin
      present_loaded   <= queue_present != queue_tail;
    end else begin
      present_complete <= present_complete
                       || (!stop && {1'b0, read_return_level} >= {1'b0, ahead} + {3'd0, present.words});
    end

    if (!present_loaded) present <= packets[queue_present[QUEUE_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      ahead    <= '0;
      streamed <= '0;
    end else begin
      ahead    <= ahead + (take ? {2'd0, present.words} : 11'd0) - {10'd0, streamed[1]};
      streamed <= {streamed[0], stream_pop};
    end
  end

  // --------------------------------------------------------------------------
  // Stream source
  // --------------------------------------------------------------------------
  // A packet is streamed from the pair holding its first byte: the kept pair
  // when it has one, then its fetched words, then one zero word that pushes
  // out the last realigned word. Only a packet whose frame the egress has
  // started is streamed. Under a stop every packet whose frame has not
  // started is discarded instead, word by word until its count or its
  // cancel word, the taken ones held in front of the egress included,
  // because a stopped egress starts no frame.
  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_LOAD,
    STREAM_RUN
  } stream_t;

  stream_t                     stream;
  /* verilator lint_off UNUSEDSIGNAL */
  packet_t                     source;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        source_discard;
  logic [1:0]                  source_kept;
  logic [8:0]                  source_fetched;
  logic [8:0]                  fetched_next;
  logic                        source_more;
  logic                        source_at_two;
  logic                        source_at_one;
  logic                        source_final;
  logic [63:0]                 kept_pair [READ_JOBS];
  logic [31:0]                 kept_word;
  logic                        source_space;
  logic                        take_kept;
  logic                        take_final;
  logic                        source_done;
  logic                        stream_start;
  logic [QUEUE_BITS:0]         queue_started;
  logic                        frame_started;

  logic                        stage_valid;
  logic [31:0]                 stage_data;
  logic                        stage_keep_high;
  logic                        stage_keep_low;
  logic [READ_JOB_BITS-1:0]    stage_job;
  logic [2:0]                  buffer_count;

  // The frame start is counted a cycle late, so a packet is not discarded
  // while its start is on the way, in that cycle or the next. A discarded
  // packet is counted as started, so the count never falls behind the
  // stream.
  always_ff @(posedge clk) begin
    if (clear) begin
      queue_started <= '0;
      frame_started <= 1'b0;
    end else begin
      queue_started <= queue_started + (QUEUE_BITS + 1)'(frame_started || discard_start);
      frame_started <= read_frame_start;
    end
  end

  assign stream_start      = stream == STREAM_IDLE && !stage_valid && queue_stream != queue_started;
  assign discard_start     = stream == STREAM_IDLE && !stage_valid && queue_stream == queue_started
                          && !read_frame_start && !frame_started && queue_stream != queue_tail && stop;
  assign discard_presented = discard_start && queue_stream == queue_present;

  assign source_space = {1'b0, buffer_count} + {3'd0, stage_valid} < 4'(BUFFER_DEPTH);
  assign kept_word    = source_kept[1] ? kept_pair[source.job][63:32] : kept_pair[source.job][31:0];

  assign read_return_ready = stream == STREAM_RUN && source_more && !clear
                          && (source_discard || (source_kept == 2'd0 && source_space));
  assign pop               = read_return_valid && read_return_ready;
  assign stream_pop        = pop && !source_discard;
  assign take_kept         = stream == STREAM_RUN && !source_discard && source_kept != 2'd0 && source_space;
  assign take_final        = stream == STREAM_RUN && !source_discard && source_kept == 2'd0
                          && !source_more && source_final && source_space;

  assign source_done = source_discard ? (pop && (read_return_cancel || source_at_one)) || !source_more
                                      : take_final;

  // Word count with its comparisons registered, off the pop path
  assign fetched_next = stream == STREAM_LOAD ? source.words
                      : !pop                  ? source_fetched
                      : read_return_cancel    ? 9'd0
                      :                         source_fetched - 1'b1;

  always_ff @(posedge clk) begin
    source_fetched <= fetched_next;
    source_more    <= fetched_next != 9'd0;
    source_at_two  <= fetched_next == 9'd2;
    source_at_one  <= fetched_next == 9'd1;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stream       <= STREAM_IDLE;
      queue_stream <= '0;
    end else begin
      case (stream)
        STREAM_IDLE:
          if (stream_start || discard_start)
            stream <= STREAM_LOAD;

        STREAM_LOAD: stream <= STREAM_RUN;

        STREAM_RUN:
          if (source_done) begin
            stream       <= STREAM_IDLE;
            queue_stream <= queue_stream + 1'b1;
          end

        default: stream <= STREAM_IDLE;
      endcase
    end

    if (stream == STREAM_IDLE) begin
      source         <= packets[queue_stream[QUEUE_BITS-1:0]];
      source_discard <= !stream_start;
    end

    if (stream == STREAM_LOAD) begin
      source_kept  <= (source.carry && !source_discard) ? 2'd2 : 2'd0;
      source_final <= !source_discard;
    end else begin
      if (take_kept)  source_kept  <= source_kept - 1'b1;
      if (take_final) source_final <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    stage_valid     <= !clear && (take_kept || stream_pop || take_final);
    stage_data      <= take_kept ? kept_word : take_final ? 32'd0 : read_return_data;
    stage_keep_high <= stream_pop && source.keep && source_at_two;
    stage_keep_low  <= stream_pop && source.keep && source_at_one;
    stage_job       <= source.job;
  end

  // The last pair of a packet that keeps one is saved for the next packet of
  // its job, so no pair is fetched twice.
  always_ff @(posedge clk) begin
    if (stage_keep_high) kept_pair[stage_job][63:32] <= stage_data;
    if (stage_keep_low)  kept_pair[stage_job][31:0]  <= stage_data;
  end

  // --------------------------------------------------------------------------
  // Realignment
  // --------------------------------------------------------------------------
  logic        align_drop;
  logic        align_held_valid;
  logic [31:0] align_held;
  logic [1:0]  align_shift;
  logic [1:0]  align_tail;
  logic [8:0]  align_left;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] joined;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] tail_mask;
  logic [31:0] aligned;
  logic        align_push;

  // Output word j holds source bytes offset + 4j to offset + 4j + 3
  assign joined    = {align_held, stage_data} << {align_shift, 3'd0};
  assign tail_mask = (align_left == 9'd1 && align_tail != 2'd0) ? ~(32'hFFFF_FFFF >> {align_tail, 3'd0}) : '1;
  assign aligned   = joined[63:32] & tail_mask;

  assign align_push = stage_valid && !align_drop && align_held_valid && align_left != 9'd0;

  always_ff @(posedge clk) begin
    if (stream == STREAM_LOAD) begin
      align_drop       <= source.offset[2];
      align_shift      <= source.offset[1:0];
      align_tail       <= source.bytes[1:0];
      align_left       <= 9'((source.bytes + 11'd3) >> 2);
      align_held_valid <= 1'b0;
    end else if (stage_valid) begin
      if (align_drop) begin
        align_drop <= 1'b0;
      end else begin
        align_held       <= stage_data;
        align_held_valid <= 1'b1;
        if (align_push) align_left <= align_left - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Payload buffer
  // --------------------------------------------------------------------------
  logic [BUFFER_DEPTH-1:0][31:0] buffer;
  logic [1:0]                    buffer_write;
  logic [1:0]                    buffer_read;
  logic                          drain;

  assign read_payload_valid = buffer_count != 3'd0 && !clear;
  assign read_payload_data  = buffer[buffer_read];
  assign drain              = read_payload_valid && read_payload_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end else begin
      buffer_write <= buffer_write + 2'(align_push);
      buffer_read  <= buffer_read + 2'(drain);
      buffer_count <= buffer_count + 3'(align_push) - 3'(drain);
    end

    if (align_push) buffer[buffer_write] <= aligned;
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  // The payload of a started frame is still delivered under a stop. Idle
  // therefore also waits for the payload buffer, so the clear never cuts a
  // frame.
  assign read_idle = fetch_step == STEP_IDLE && stream == STREAM_IDLE && queue_stream == queue_tail
                  && !stage_valid && buffer_count == 3'd0;

`ifdef VERILATOR
  fetch_shape: assert property (
    @(posedge clk) disable iff (clear)
      fetch_valid |-> !fetch_word_addr[0] && !fetch_word_count[0]
                      && fetch_word_count >= 9'd2 && fetch_word_count <= 9'd258
  ) else $error("%m: fetch that is not a run of whole pairs");

  reservation_bound: assert property (
    @(posedge clk) disable iff (clear) reserved <= 11'(READ_BUFFER_WORDS)
  ) else $error("%m: return FIFO reserved beyond its depth");

  started_taken: assert property (
    @(posedge clk) disable iff (clear)
      frame_started |-> queue_started != queue_present
  ) else $error("%m: READ frame started for a packet that was not taken");

  started_order: assert property (
    @(posedge clk) disable iff (clear)
      (QUEUE_BITS + 1)'(queue_started - queue_stream) <= (QUEUE_BITS + 1)'(queue_present - queue_stream)
  ) else $error("%m: more READ frames started than packets taken");

  taken_complete: assert property (
    @(posedge clk) disable iff (clear) stream_pop |-> !read_return_cancel
  ) else $error("%m: cancel word inside a taken packet");
`endif

endmodule
