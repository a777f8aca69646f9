// ============================================================================
// lane_sequencer.sv : credits, sequences, tracker, flushes, READs and atomics
// ============================================================================

module lane_sequencer
  import rnic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      command_valid,
  output logic                      command_ready,
  input  command_t                  command,

  output logic                      dispatch_valid,
  input  logic                      dispatch_ready,
  output dispatch_t                 dispatch,
  input  logic [CREDIT_BITS-1:0]    credits_available,
  output logic                      credit_take,
  output logic [CREDIT_BITS-1:0]    credit_count,

  input  logic [SEQ_BITS-1:0]       visible_seq,
  input  logic [SEQ_BITS-1:0]       retired_seq,
  output logic [SEQ_BITS-1:0]       next_seq,

  output logic                      response_valid,
  input  logic                      response_ready,
  output response_t                 response,
  output logic                      response_pending,
  output logic                      response_wait,
  output logic [RESPONSE_BITS-1:0]  response_wait_slot,
  input  logic [RESPONSE_BITS-1:0]  response_slot,
  output logic                      flush_done_valid,
  output logic [RESPONSE_BITS-1:0]  flush_done_slot,
  output logic                      flushes_pending,

  output logic                      read_job_valid,
  input  logic                      read_job_ready,
  output read_job_t                 read_job,

  input  logic [63:0]               atomic_result,
  input  logic                      atomic_result_valid,
  output logic                      atomic_result_ready,
  output logic                      atomic_fill_valid,
  input  logic                      atomic_fill_ready,
  output logic [RESPONSE_BITS-1:0]  atomic_fill_slot,
  output logic [63:0]               atomic_fill_value,

  input  logic                      power_fail_latched,
  input  logic                      lane_stop,
  input  logic                      lane_clear,
  input  logic                      lane_failed,
  output logic                      clear_busy,

  output logic                      count_write_executed,
  output logic                      count_flush_executed,
  output logic                      count_nak_sent,
  output logic                      count_duplicate,
  output logic                      flush_wait_valid,
  output logic [31:0]               flush_wait_cycles,
  output logic                      flush_wait_persistent,

  output logic                      probe_dispatch_valid,
  output logic                      probe_dispatch_atomic,
  output logic [QP_BITS-1:0]        probe_dispatch_qp,
  output logic [PSN_BITS-1:0]       probe_dispatch_psn
);

  // --------------------------------------------------------------------------
  // Command state
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_DISPATCH,
    STATE_UPDATE,
    STATE_RELEASE,
    STATE_QUERY,
    STATE_WAIT,
    STATE_ANSWER,
    STATE_ATOMIC,
    STATE_LOOKUP
  } state_t;

  state_t                    state;
  /* verilator lint_off UNUSEDSIGNAL */
  command_t                  current;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                      current_flush;
  logic                      current_persistent;
  logic                      current_answer;
  logic                      current_dropped;
  logic                      current_ring;
  logic                      current_read;
  logic                      current_atomic;
  logic                      current_duplicate_atomic;
  logic                      current_atomic_write;
  atomic_op_t                current_atomic_op;
  logic [8:0]                word_count;
  logic [3:0]                first_enable;
  logic [3:0]                last_enable;
  logic [SEQ_BITS-1:0]       write_seq;
  logic                      update_owed;
  logic                      ack_owed;
  logic                      reserve_owed;
  logic                      query_hit;
  logic [SEQ_BITS-1:0]       query_target;
  logic [31:0]               held_cycles;

  logic                      stop;
  logic                      hold;
  logic                      accept;
  logic                      executed_write;
  logic                      executed_atomic;
  logic                      duplicate_atomic;
  logic                      read_command;
  logic                      flush_command;
  logic                      ring_words;
  logic                      answers;
  logic [1:0]                end_offset;
  logic [3:0]                head_mask;
  logic [3:0]                tail_mask;
  logic [WORD_ADDR_BITS-1:0] pair_word;

  logic                      dispatch_fire;
  logic                      response_fire;
  logic                      track_valid;
  logic                      track_ready;
  logic                      track_free;
  logic                      track_handoff;
  logic                      query_done;
  track_op_t                 track_op;
  logic [WORD_ADDR_BITS-1:0] track_first;
  logic [WORD_ADDR_BITS-1:0] track_last;
  logic                      track_done;
  logic                      track_hit;
  logic [SEQ_BITS-1:0]       track_hit_seq;
  logic                      tracker_clear_busy;
  logic                      insert_ready;
  logic                      table_done_valid;
  logic [31:0]               table_done_wait;
  logic                      table_done_persistent;
  logic [2:0]                zero_wait;
  logic [2:0]                zero_persistent;

  logic                      cache_clear_busy;
  logic                      reserve_valid;
  logic                      reserve_ready;
  logic                      reserve_take;
  logic [QP_BITS+1:0]        reserve_position;
  logic                      lookup_valid;
  logic                      lookup_ready;
  logic                      lookup_issued;
  logic                      lookup_done;
  logic                      lookup_found;
  logic                      lookup_pending;
  logic [RESPONSE_BITS-1:0]  lookup_slot;
  logic [63:0]               lookup_value;
  logic                      fill_ready;
  logic                      result_take;

  // A stopped lane takes and drops every command but still releases its
  // payload, so the units ahead of it can empty for the clear. A power fail
  // without a lane stop only holds.
  assign stop          = power_fail_latched || lane_stop;
  assign hold          = power_fail_latched && !lane_stop;
  assign clear_busy    = tracker_clear_busy || cache_clear_busy;
  assign command_ready = !rst && !lane_clear && state == STATE_IDLE
                       && (lane_stop || (!power_fail_latched && !clear_busy && read_job_ready));
  assign accept        = command_valid && command_ready;

  // Offered command decode
  assign executed_write   = command.action == ACTION_EXECUTE && command.kind == KIND_WRITE
                          && command.request.payload_bytes != '0;
  assign executed_atomic  = command.action == ACTION_EXECUTE && command.kind == KIND_ATOMIC;
  assign duplicate_atomic = command.action == ACTION_DUPLICATE && command.kind == KIND_ATOMIC;
  assign read_command     = (command.action == ACTION_EXECUTE || command.action == ACTION_DUPLICATE)
                          && command.kind == KIND_READ && command.request.dma_length != '0;
  assign flush_command    = (command.action == ACTION_EXECUTE || command.action == ACTION_DUPLICATE)
                          && command.kind == KIND_FLUSH;
  assign ring_words       = command.request.payload_end[PAYLOAD_PTR_BITS-1:0] != command.request.payload_start;
  assign answers          = command.respond && (command.action == ACTION_ZERO || command.action == ACTION_NAK
                          || (command.action == ACTION_DUPLICATE && command.kind == KIND_WRITE));

  // Byte enables, bit 3 is the lowest address
  assign end_offset = command.first_offset + 2'(command.request.payload_bytes - 1'b1);
  assign head_mask  = 4'b1111 >> command.first_offset;
  assign tail_mask  = 4'b1111 << (2'd3 - end_offset);

  // Command capture
  always_ff @(posedge clk) begin
    if (accept) begin
      current                  <= command;
      current_flush            <= flush_command;
      current_persistent       <= command.request.placement != PLACEMENT_GLOBAL;
      current_answer           <= answers;
      current_ring             <= ring_words;
      current_read             <= read_command;
      current_atomic           <= executed_atomic;
      current_duplicate_atomic <= duplicate_atomic;
      current_atomic_write     <= command.request.opcode == OP_ATOMIC_WRITE;
      word_count               <= 9'(command.last_word - command.first_word) + 1'b1;
      if (command.first_word == command.last_word) begin
        first_enable <= head_mask & tail_mask;
        last_enable  <= head_mask & tail_mask;
      end else begin
        first_enable <= head_mask;
        last_enable  <= tail_mask;
      end
      if (command.request.opcode == OP_ATOMIC_WRITE)
        current_atomic_op <= ATOMIC_WRITE;
      else if (command.request.opcode == OP_FETCH_ADD)
        current_atomic_op <= ATOMIC_FADD;
      else
        current_atomic_op <= ATOMIC_CSWAP;
    end
  end

  assign pair_word = {current.first_word[WORD_ADDR_BITS-1:1], 1'b0};

  // Dropped command, never answered
  always_ff @(posedge clk) begin
    if (accept)
      current_dropped <= lane_stop;
    else if (lane_stop || lane_clear)
      current_dropped <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  // At a lane stop a command not yet dispatched is dropped and its payload
  // is still released. A dispatched write or atomic still owes its tracker
  // update and its response, and an atomic its cache entry. A release in
  // progress outlives the clear, so the ring is freed in order.
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= STATE_IDLE;
      lookup_issued <= 1'b0;
    end else if (lane_clear) begin
      if (state == STATE_RELEASE && !dispatch_fire) state <= STATE_RELEASE;
      else                                          state <= STATE_IDLE;
      lookup_issued <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          lookup_issued <= 1'b0;
          if (accept && lane_stop) begin
            if (ring_words) state <= STATE_RELEASE;
          end else if (accept) begin
            if (executed_write)
              state <= STATE_DISPATCH;
            else if (executed_atomic)
              state <= STATE_ATOMIC;
            else if (flush_command && command.request.selectivity == SELECT_RANGE
                     && command.request.dma_length == '0) begin
              if (command.respond) state <= STATE_ANSWER;
            end else if (flush_command)
              state <= STATE_QUERY;
            else if (ring_words)
              state <= STATE_RELEASE;
            else if (read_command)
              state <= STATE_ANSWER;
            else if (duplicate_atomic)
              state <= STATE_LOOKUP;
            else if (answers)
              state <= STATE_ANSWER;
          end
        end

        STATE_DISPATCH: begin
          if (lane_stop) begin
            state <= STATE_RELEASE;
          end else if (dispatch_fire) begin
            state <= STATE_UPDATE;
          end
        end

        STATE_ATOMIC: begin
          if (lane_stop) begin
            if (current_ring) state <= STATE_RELEASE;
            else              state <= STATE_IDLE;
          end else if (dispatch_fire) begin
            state <= STATE_UPDATE;
          end
        end

        STATE_UPDATE: begin
          if ((!update_owed || track_free) && (!ack_owed || response_fire) && (!reserve_owed || reserve_take))
            state <= STATE_IDLE;
        end

        STATE_RELEASE: begin
          if (dispatch_fire) begin
            if (current_dropped || lane_stop)
              state <= STATE_IDLE;
            else if (current_read || current_answer)
              state <= STATE_ANSWER;
            else if (current_duplicate_atomic)
              state <= STATE_LOOKUP;
            else
              state <= STATE_IDLE;
          end
        end

        STATE_QUERY: begin
          if (stop)
            state <= STATE_IDLE;
          else if (track_free)
            state <= STATE_WAIT;
        end

        STATE_WAIT: begin
          if (stop)
            state <= STATE_IDLE;
          else if (query_done && current.respond)
            state <= STATE_ANSWER;
          else if (query_done)
            state <= STATE_IDLE;
        end

        STATE_LOOKUP: begin
          if (lookup_valid && lookup_ready) lookup_issued <= 1'b1;
          if (stop)
            state <= STATE_IDLE;
          else if (lookup_issued && lookup_done && lookup_found)
            state <= STATE_ANSWER;
          else if (lookup_issued && lookup_done)
            state <= STATE_IDLE;
        end

        STATE_ANSWER: begin
          if (stop || response_fire) state <= STATE_IDLE;
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Sequence and owed steps, set by the credited dispatch
  always_ff @(posedge clk) begin
    if (rst || lane_clear) begin
      next_seq     <= '0;
      update_owed  <= 1'b0;
      ack_owed     <= 1'b0;
      reserve_owed <= 1'b0;
    end else if (credit_take) begin
      next_seq     <= next_seq + 1'b1;
      update_owed  <= 1'b1;
      ack_owed     <= current_atomic || current.respond;
      reserve_owed <= current_atomic;
    end else begin
      if (track_handoff)              update_owed  <= 1'b0;
      if (response_fire)              ack_owed     <= 1'b0;
      if (reserve_take)               reserve_owed <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (credit_take) write_seq <= next_seq;

  // Query result and slot wait
  always_ff @(posedge clk) begin
    if (accept) begin
      query_hit   <= 1'b0;
      held_cycles <= 32'd1;
    end else if (state == STATE_WAIT && query_done) begin
      query_hit    <= track_hit;
      query_target <= track_hit_seq;
      held_cycles  <= 32'd1;
    end else if (state == STATE_ANSWER && held_cycles != '1) begin
      held_cycles <= held_cycles + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Channel front end
  // --------------------------------------------------------------------------
  logic atomics_full;
  logic atomic_free;

  // The hold is registered, which keeps the flush table off the dispatch
  // path. Both conditions only clear while an atomic waits, and a FLUSH
  // inserted in cycle t is seen from cycle t + 2, before an atomic taken
  // behind it can dispatch.
  always_ff @(posedge clk) atomic_free <= !flushes_pending && !atomics_full;

  // The credit comparison is registered, so a dispatch waits one cycle in
  // its state. Credits only fall by this sequencer's own takes, and the next
  // dispatch state starts three cycles after a take, when the count already
  // holds it, so a comparison one cycle old never allows too much.
  logic write_credits_ready;
  logic atomic_credits_ready;

  always_ff @(posedge clk)
    if (rst) begin
      write_credits_ready  <= 1'b0;
      atomic_credits_ready <= 1'b0;
    end else begin
      write_credits_ready  <= state == STATE_DISPATCH && !dispatch_fire
                           && credits_available >= CREDIT_BITS'(word_count);
      atomic_credits_ready <= state == STATE_ATOMIC && !dispatch_fire
                           && credits_available >= CREDIT_BITS'(ATOMIC_CREDITS);
    end

  always_comb begin
    dispatch_valid = 1'b0;
    if (!rst && !stop && state == STATE_DISPATCH) dispatch_valid = write_credits_ready;
    if (!rst && !stop && state == STATE_ATOMIC)   dispatch_valid = atomic_free && atomic_credits_ready;
    if (!rst && !hold && state == STATE_RELEASE)  dispatch_valid = 1'b1;
  end

  assign dispatch_fire = dispatch_valid && dispatch_ready;

  // Dispatch record
  always_comb begin
    dispatch                      = '0;
    dispatch.copy                 = state == STATE_DISPATCH;
    dispatch.command.op           = CHANNEL_WRITE;
    dispatch.command.seq          = next_seq;
    dispatch.command.word_addr    = current.first_word;
    dispatch.command.word_count   = word_count;
    dispatch.command.first_enable = first_enable;
    dispatch.command.last_enable  = last_enable;
    dispatch.payload_start        = current.request.payload_start;
    dispatch.payload_end          = current.request.payload_end;
    dispatch.payload_bytes        = current.request.payload_bytes;
    dispatch.first_offset         = current.first_offset;
    if (state == STATE_ATOMIC) begin
      dispatch.command.op           = CHANNEL_ATOMIC;
      dispatch.command.word_addr    = pair_word;
      dispatch.command.word_count   = 9'd2;
      dispatch.command.first_enable = 4'hF;
      dispatch.command.last_enable  = 4'hF;
      dispatch.atomic_op            = current_atomic_op;
      dispatch.swap_add             = current.request.swap_add;
      dispatch.compare              = current.request.compare;
    end
  end

  // Credits and probe
  assign credit_take           = dispatch_fire && (state == STATE_DISPATCH || state == STATE_ATOMIC);
  assign credit_count          = state == STATE_ATOMIC ? CREDIT_BITS'(ATOMIC_CREDITS) : CREDIT_BITS'(word_count);
  assign probe_dispatch_valid  = credit_take;
  assign probe_dispatch_atomic = credit_take && state == STATE_ATOMIC;
  assign probe_dispatch_qp     = current.request.qp;
  assign probe_dispatch_psn    = current.request.psn;

  // --------------------------------------------------------------------------
  // Range tracker
  // --------------------------------------------------------------------------
  assign track_valid = !rst && ((state == STATE_UPDATE && update_owed) || (state == STATE_QUERY && !stop));

  // An atomic covers its pair
  always_comb begin
    track_op    = TRACK_UPDATE;
    track_first = current.first_word;
    track_last  = current.last_word;
    if (state == STATE_QUERY) track_op = TRACK_QUERY;
    if (current_atomic) begin
      track_first = pair_word;
      track_last  = pair_word | WORD_ADDR_BITS'(1);
    end
  end

  // The tracker takes its requests from this register, so neither its
  // acceptance nor the enables behind it depend on the sequencer's state,
  // and the sequencer sees the register's own full flag as its ready. A
  // request waits here while the tracker finishes the one before, and the
  // tracker serves them in order, so a query never overtakes an update.
  logic                      track_held;
  track_op_t                 track_held_op;
  logic [QP_BITS-1:0]        track_held_qp;
  logic [WORD_ADDR_BITS-1:0] track_held_first;
  logic [WORD_ADDR_BITS-1:0] track_held_last;
  logic [SEQ_BITS-1:0]       track_held_seq;
  logic                      query_in_tracker;

  assign track_free    = !track_held;
  assign track_handoff = track_valid && track_free;

  always_ff @(posedge clk) begin
    if (rst || lane_clear)
      track_held <= 1'b0;
    else if (track_handoff)
      track_held <= 1'b1;
    else if (track_ready)
      track_held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (track_handoff) begin
      track_held_op    <= track_op;
      track_held_qp    <= current.request.qp;
      track_held_first <= track_first;
      track_held_last  <= track_last;
      track_held_seq   <= write_seq;
    end
  end

  // Updates also give done, and the one ahead of a query can end while
  // the query waits, so the query's answer is told apart by its operation
  always_ff @(posedge clk) begin
    if (rst)
      query_in_tracker <= 1'b0;
    else if (track_held && track_ready)
      query_in_tracker <= track_held_op == TRACK_QUERY;
    else if (track_done)
      query_in_tracker <= 1'b0;
  end

  assign query_done = track_done && query_in_tracker;

  range_tracker tracker (
    .clk           (clk),
    .rst           (rst),
    .request_valid (track_held),
    .request_ready (track_ready),
    .request_op    (track_held_op),
    .request_qp    (track_held_qp),
    .request_first (track_held_first),
    .request_last  (track_held_last),
    .request_seq   (track_held_seq),
    .done          (track_done),
    .hit           (track_hit),
    .hit_seq       (track_hit_seq),
    .retired_seq   (retired_seq),
    .clear         (lane_clear),
    .clear_busy    (tracker_clear_busy)
  );

  // --------------------------------------------------------------------------
  // Atomics in flight
  // --------------------------------------------------------------------------
  // Results return in dispatch order. An entry is added once the atomic's
  // response entry and cache entry exist, so a result that arrives earlier
  // waits in the channel.
  typedef struct packed {
    logic [RESPONSE_BITS-1:0] slot;
    logic [QP_BITS+1:0]       position;
    logic [PSN_BITS-1:0]      psn;
  } flight_t;

  flight_t                  flight [RESPONSE_SLOTS];
  flight_t                  flight_head;
  logic [RESPONSE_BITS-1:0] flight_first;
  logic [RESPONSE_BITS-1:0] flight_next;
  logic [RESPONSE_BITS:0]   flight_count;
  logic                     flight_any;
  logic [RESPONSE_BITS-1:0] atomic_slot;

  assign atomics_full = flight_count == (RESPONSE_BITS + 1)'(RESPONSE_SLOTS);
  assign flight_head  = flight[flight_first];
  assign reserve_take = reserve_valid && reserve_ready;

  // Own slot, taken with the response
  always_ff @(posedge clk)
    if (state == STATE_UPDATE && current_atomic && response_fire) atomic_slot <= response_slot;

  always_ff @(posedge clk)
    if (reserve_take) flight[flight_next] <= {atomic_slot, reserve_position, current.request.psn};

  always_ff @(posedge clk) begin
    if (rst || lane_clear) begin
      flight_first <= '0;
      flight_next  <= '0;
      flight_count <= '0;
      flight_any   <= 1'b0;
    end else begin
      if (reserve_take) flight_next <= flight_next + 1'b1;
      if (result_take)  flight_first <= flight_first + 1'b1;
      if (reserve_take && !result_take) begin
        flight_count <= flight_count + 1'b1;
        flight_any   <= 1'b1;
      end else if (result_take && !reserve_take) begin
        flight_count <= flight_count - 1'b1;
        flight_any   <= flight_count != (RESPONSE_BITS + 1)'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result cache
  // --------------------------------------------------------------------------
  assign reserve_valid = !rst && state == STATE_UPDATE && reserve_owed && !ack_owed;
  assign lookup_valid  = !rst && state == STATE_LOOKUP && !lookup_issued && !stop;

  result_cache cache (
    .clk              (clk),
    .rst              (rst),
    .reserve_valid    (reserve_valid),
    .reserve_ready    (reserve_ready),
    .reserve_qp       (current.request.qp),
    .reserve_psn      (current.request.psn),
    .reserve_slot     (atomic_slot),
    .reserve_position (reserve_position),
    .lookup_valid     (lookup_valid),
    .lookup_ready     (lookup_ready),
    .lookup_qp        (current.request.qp),
    .lookup_psn       (current.request.psn),
    .lookup_done      (lookup_done),
    .lookup_found     (lookup_found),
    .lookup_pending   (lookup_pending),
    .lookup_slot      (lookup_slot),
    .lookup_value     (lookup_value),
    .fill_valid       (result_take),
    .fill_ready       (fill_ready),
    .fill_position    (flight_head.position),
    .fill_psn         (flight_head.psn),
    .fill_value       (atomic_result),
    .clear            (lane_clear),
    .clear_busy       (cache_clear_busy)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  // A result is written into the cache and passed to the response queue in
  // the same cycle. The cache takes no lookup before the fill is written.
  assign atomic_result_ready = !rst && !lane_clear && flight_any && !atomic_fill_valid && fill_ready;
  assign result_take         = atomic_result_valid && atomic_result_ready;

  always_ff @(posedge clk) begin
    if (rst || lane_clear) begin
      atomic_fill_valid <= 1'b0;
    end else if (result_take) begin
      atomic_fill_valid <= 1'b1;
    end else if (atomic_fill_ready) begin
      atomic_fill_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_take) begin
      atomic_fill_slot  <= flight_head.slot;
      atomic_fill_value <= atomic_result;
    end
  end

  // --------------------------------------------------------------------------
  // Duplicate atomic
  // --------------------------------------------------------------------------
  // A result that returns after the lookup found its entry pending, and
  // before the duplicate's response is enqueued, is copied into the
  // duplicate, because the response queue would fill only entries that it
  // already holds.
  logic                     duplicate_pending;
  logic [RESPONSE_BITS-1:0] duplicate_slot;
  logic [63:0]              duplicate_value;
  logic                     duplicate_filled;
  logic                     lookup_filled;

  assign lookup_filled    = result_take && flight_head.slot == lookup_slot;
  assign duplicate_filled = result_take && flight_head.slot == duplicate_slot && duplicate_pending;

  always_ff @(posedge clk) begin
    if (rst || lane_clear) begin
      duplicate_pending <= 1'b0;
      duplicate_slot    <= '0;
    end else if (state == STATE_LOOKUP && lookup_issued && lookup_done) begin
      duplicate_pending <= lookup_pending && !lookup_filled;
      duplicate_slot    <= lookup_slot;
      duplicate_value   <= lookup_pending ? atomic_result : lookup_value;
    end else if (duplicate_filled) begin
      duplicate_pending <= 1'b0;
      duplicate_value   <= atomic_result;
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  // The response offer is registered, so the flush table and the tracker
  // reach the response queue only from flops. An offer that is not owed is
  // gated by the latch and the stop inputs themselves, which the lane loads
  // into registers of the sequencer's own. A READ's offer waits for the read
  // engine, and its job and response entry move together.
  response_t offer_next;
  logic      offer_valid;
  logic      offer_load;
  logic      offer_owed;
  logic      offer_read;
  logic      offer_wait_own;
  logic      offer_filled;
  logic [RESPONSE_BITS-1:0] offer_wait_slot;

  assign offer_load = !rst && !offer_valid
                    && ((state == STATE_UPDATE && ack_owed)
                     || (state == STATE_ANSWER && !stop && (!query_hit || insert_ready)
                         && (!current_read || read_job_ready)));

  assign response_valid     = offer_valid && !rst && (offer_owed || !stop) && (!offer_read || read_job_ready);
  assign response_fire      = response_valid && response_ready;
  assign response_wait_slot = offer_wait_own ? response_slot : offer_wait_slot;
  assign offer_filled       = result_take && response_wait && !offer_wait_own
                            && flight_head.slot == offer_wait_slot;

  // Response record
  always_comb begin
    offer_next              = '0;
    offer_next.qp           = current.request.qp;
    offer_next.psn          = current.request.psn;
    offer_next.msn          = current.msn;
    offer_next.vlan_present = current.request.vlan_present;
    offer_next.vlan_tci     = current.request.vlan_tci;
    offer_next.syndrome     = AETH_ACK;
    offer_next.kind         = RESPONSE_ACK;
    if (current.action == ACTION_NAK) begin
      offer_next.kind     = RESPONSE_NAK;
      offer_next.syndrome = current.nak_syndrome;
    end else if (current.kind == KIND_ATOMIC) begin
      if (current_atomic_write) offer_next.kind = RESPONSE_FLUSH;
      else                      offer_next.kind = RESPONSE_ATOMIC;
      if (current_duplicate_atomic)
        offer_next.atomic_value = duplicate_filled ? atomic_result : duplicate_value;
    end else if (current_read) begin
      offer_next.kind = RESPONSE_READ;
    end else if (current_flush || (current.action == ACTION_ZERO && current.kind == KIND_READ)) begin
      offer_next.kind = RESPONSE_FLUSH;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || lane_clear)
      offer_valid <= 1'b0;
    else if (response_fire)
      offer_valid <= 1'b0;
    else if (offer_load)
      offer_valid <= 1'b1;
    else if (state == STATE_ANSWER && stop)
      offer_valid <= 1'b0;
  end

  // The record follows the command until an offer is made and then holds,
  // so the load decision drives offer_valid alone and not the record's
  // enables
  always_ff @(posedge clk) begin
    if (rst) begin
      response_pending <= 1'b0;
      response_wait    <= 1'b0;
      offer_wait_own   <= 1'b0;
      offer_wait_slot  <= '0;
      offer_owed       <= 1'b0;
      offer_read       <= 1'b0;
    end else if (!offer_valid) begin
      response         <= offer_next;
      response_pending <= current_flush && query_hit;
      response_wait    <= current_atomic || (current_duplicate_atomic && duplicate_pending && !duplicate_filled);
      offer_wait_own   <= current_atomic;
      offer_wait_slot  <= duplicate_slot;
      offer_owed       <= state == STATE_UPDATE;
      offer_read       <= current_read;
    end else if (offer_filled && !response_fire) begin
      response.atomic_value <= atomic_result;
      response_wait         <= 1'b0;
    end
  end

  // READ job, moving with its response entry
  assign read_job_valid    = offer_valid && offer_read && !rst && !stop && response_ready;
  assign read_job.slot     = response_slot;
  assign read_job.qp       = current.request.qp;
  assign read_job.psn      = current.request.psn;
  assign read_job.byte_addr = {current.first_word, current.first_offset};
  assign read_job.length   = current.request.dma_length[BYTE_ADDR_BITS:0];
  assign read_job.wait_seq = next_seq - 1'b1;

  // --------------------------------------------------------------------------
  // Pending flushes
  // --------------------------------------------------------------------------
  logic miss_answered;

  assign miss_answered = response_fire && state == STATE_ANSWER && current_flush && !query_hit;

  flush_table pending_flushes (
    .clk               (clk),
    .rst               (rst),
    .insert_valid      (response_fire && state == STATE_ANSWER && current_flush && query_hit),
    .insert_ready      (insert_ready),
    .insert_slot       (response_slot),
    .insert_target     (query_target),
    .insert_persistent (current_persistent),
    .insert_wait       (held_cycles),
    .visible_seq       (visible_seq),
    .retired_seq       (retired_seq),
    .report_hold       (zero_wait[0]),
    .done_valid        (table_done_valid),
    .done_slot         (flush_done_slot),
    .done_wait         (table_done_wait),
    .done_persistent   (table_done_persistent),
    .pending           (flushes_pending),
    .lane_failed       (lane_failed),
    .lane_clear        (lane_clear)
  );

  assign flush_done_valid = table_done_valid;

`ifdef VERILATOR
  // A pending FLUSH is offered only with a free slot, which no one else takes
  insertion_promised : assert property (@(posedge clk) disable iff (rst)
    !(response_fire && state == STATE_ANSWER && current_flush && query_hit) || insert_ready);

  // The registered comparison never takes more credits than are free
  credits_covered : assert property (@(posedge clk) disable iff (rst)
    credit_take |-> credits_available >= credit_count);

  // The flag of the list of atomics follows its count
  flight_flag : assert property (@(posedge clk) disable iff (rst)
    flight_any == (flight_count != '0));
`endif

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  // A FLUSH that finds no live range waits zero cycles. The table holds its
  // report in the cycle after the miss, which leaves free the cycle three
  // after the miss for the zero wait.
  always_ff @(posedge clk) begin
    if (rst || lane_clear) begin
      zero_wait            <= '0;
      count_write_executed <= 1'b0;
      count_flush_executed <= 1'b0;
      count_nak_sent       <= 1'b0;
      count_duplicate      <= 1'b0;
    end else begin
      zero_wait            <= {zero_wait[1:0], miss_answered};
      zero_persistent      <= {zero_persistent[1:0], current_persistent};
      count_write_executed <= credit_take && state == STATE_DISPATCH;
      count_flush_executed <= response_fire && current_flush;
      count_nak_sent       <= response_fire && current.action == ACTION_NAK;
      count_duplicate      <= accept && !lane_stop && command.action == ACTION_DUPLICATE;
    end
  end

  // Zero wait or table wait
  assign flush_wait_valid      = zero_wait[2] || table_done_valid;
  assign flush_wait_cycles     = zero_wait[2] ? 32'd0 : table_done_wait;
  assign flush_wait_persistent = zero_wait[2] ? zero_persistent[2] : table_done_persistent;

endmodule
