// ============================================================================
// sram_channel.sv : SRAM channel, core front end to ZBT pins
// ============================================================================

module sram_channel
  import rnic_pkg::*;
#(
  parameter int QUEUE_WORDS = 2048,
  parameter int ENTRY_DEPTH = 16,
  parameter int FIFO_DEPTH  = 32,
  parameter int WAKE_CYCLES = 16,
  parameter int SRAM_READ_LATENCY = 2
) (
  // Core clock
  input  logic                  clk,
  input  logic                  rst,
  input  dispatch_t             dispatch,
  input  logic                  dispatch_valid,
  output logic                  dispatch_ready,
  output logic [10:0]           payload_address,
  input  logic [31:0]           payload_data,
  output logic [11:0]           payload_free,
  output logic [11:0]           credits_available,
  input  logic                  credit_take,
  input  logic [8:0]            credit_count,
  output logic [SEQ_BITS-1:0]   visible_seq,
  output logic [SEQ_BITS-1:0]   retired_seq,
  input  logic                  power_fail_latched,
  input  logic                  clear_request,
  input  logic                  lane_failed,
  output logic                  channel_idle,
  output logic                  link_ack,
  output logic                  link_alive,
  output logic                  link_fresh,
  output logic                  drained,
  input  logic                  fetch_valid,
  output logic                  fetch_ready,
  input  logic [WORD_ADDR_BITS-1:0] fetch_word_addr,
  input  logic [8:0]            fetch_word_count,
  output logic [31:0]           read_return_data,
  output logic                  read_return_cancel,
  output logic                  read_return_valid,
  input  logic                  read_return_ready,
  output logic [10:0]           read_return_level,
  output logic [63:0]           atomic_result,
  output logic                  atomic_result_valid,
  input  logic                  atomic_result_ready,

  // SRAM clock
  input  logic                  sram_clk,
  input  logic                  sram_rst,
  output logic [20:0]           sram_address,
  output logic [3:0]            sram_byte_write_n,
  output logic                  sram_chip_enable_n,
  output logic                  sram_write_enable_n,
  output logic                  sram_output_enable_n,
  output logic                  sram_advance,
  output logic                  sram_clock_enable_n,
  output logic                  sram_sleep,
  output logic [35:0]           sram_dq_out,
  output logic                  sram_dq_drive,
  input  logic [35:0]           sram_dq_in,
  output logic                  probe_append_valid,
  output logic [20:0]           probe_append_word_addr,
  output logic [31:0]           probe_append_data,
  output logic [3:0]            probe_append_enable
);

  localparam int QUEUE_BITS  = $clog2(QUEUE_WORDS);
  localparam int ENTRY_BITS  = $clog2(ENTRY_DEPTH);
  localparam int PAIR_BITS   = WORD_ADDR_BITS - 1;
  localparam int SEARCH_BITS = QUEUE_BITS + 2 * WORD_ADDR_BITS + 1;
  localparam int FETCH_BITS  = 5;

  // --------------------------------------------------------------------------
  // Lane copy of the SRAM reset
  // --------------------------------------------------------------------------
  // The synchronous logic of the channel takes the reset from registers of
  // its own, one SRAM cycle after the domain reset, so the domain's reset net
  // stays out of the channel's decisions. Each unit has its own copy, placed
  // beside it, and all copies release in the same cycle. The FIFOs keep the
  // domain reset, which asserts them asynchronously.
  logic sram_rst_queue;
  logic sram_rst_engine;
  logic sram_rst_fetches;
  logic sram_rst_zbt;
  logic sram_rst_link;
  logic sram_rst_counters;

  (* keep *) always_ff @(posedge sram_clk) sram_rst_queue    <= sram_rst;
  (* keep *) always_ff @(posedge sram_clk) sram_rst_engine   <= sram_rst;
  (* keep *) always_ff @(posedge sram_clk) sram_rst_fetches  <= sram_rst;
  (* keep *) always_ff @(posedge sram_clk) sram_rst_zbt      <= sram_rst;
  (* keep *) always_ff @(posedge sram_clk) sram_rst_link     <= sram_rst;
  (* keep *) always_ff @(posedge sram_clk) sram_rst_counters <= sram_rst;

  // --------------------------------------------------------------------------
  // Link state in the core clock
  // --------------------------------------------------------------------------
  logic ack;
  logic alive;
  logic fresh;
  logic parked;
  logic channel_open;
  logic track;

  sync_bit ack_sync    (.clk(clk), .rst(rst), .data_in(ack),    .data_out(link_ack));
  sync_bit alive_sync  (.clk(clk), .rst(rst), .data_in(alive),  .data_out(link_alive));
  sync_bit fresh_sync  (.clk(clk), .rst(rst), .data_in(fresh),  .data_out(link_fresh));
  sync_bit parked_sync (.clk(clk), .rst(rst), .data_in(parked), .data_out(drained));

  // The copies stop with the alive flag, which falls at the same SRAM edge
  // as a reset jump of the Gray registers but passes one register fewer.
  assign track        = link_alive && !clear_request && !link_ack;
  assign channel_open = track && !lane_failed;

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------
  logic [11:0]         returned_copy;
  logic [35:0]         fifo_write_data;
  logic                fifo_write_valid;
  logic                fifo_write_ready;
  logic                front_idle;
  logic [SEQ_BITS-1:0] last_seq;

  channel_dispatch front (
    .clk                (clk),
    .rst                (rst),
    .dispatch           (dispatch),
    .dispatch_valid     (dispatch_valid),
    .dispatch_ready     (dispatch_ready),
    .payload_address    (payload_address),
    .payload_data       (payload_data),
    .payload_free       (payload_free),
    .credit_take        (credit_take),
    .credit_count       (credit_count),
    .credits_returned   (returned_copy),
    .credits_available  (credits_available),
    .power_fail_latched (power_fail_latched),
    .channel_open       (channel_open),
    .clear              (clear_request),
    .fifo_data          (fifo_write_data),
    .fifo_valid         (fifo_write_valid),
    .fifo_ready         (fifo_write_ready),
    .front_idle         (front_idle),
    .last_seq           (last_seq)
  );

  // An atomic is in the channel until its sequence has retired and the
  // engine has returned its credits, and a fetch until it is answered
  logic [FETCH_BITS-1:0] fetches_sent;
  logic [FETCH_BITS-1:0] fetches_answered;

  always_ff @(posedge clk)
    if (rst) channel_idle <= 1'b0;
    else     channel_idle <= front_idle && visible_seq == retired_seq && retired_seq == last_seq &&
                             (credits_available == 12'(DRAIN_CREDITS) || drained) &&
                             fetches_sent == fetches_answered;

  // --------------------------------------------------------------------------
  // Command FIFO
  // --------------------------------------------------------------------------
  logic [35:0] fifo_read_data;
  logic [14:0] fifo_read_top;
  logic        fifo_read_valid;
  logic        fifo_read_ready;
  logic        fifo_rst;

  channel_fifo #(.WIDTH(36), .DEPTH(FIFO_DEPTH), .TOP_BITS(15)) fifo (
    .clk           (clk),
    .rst           (rst),
    .write_open    (channel_open),
    .write_data    (fifo_write_data),
    .write_valid   (fifo_write_valid),
    .write_ready   (fifo_write_ready),
    .sram_clk      (sram_clk),
    .sram_rst      (sram_rst),
    .read_data     (fifo_read_data),
    .read_valid    (fifo_read_valid),
    .read_top      (fifo_read_top),
    .read_ready    (fifo_read_ready),
    .read_side_rst (fifo_rst)
  );

  // --------------------------------------------------------------------------
  // Fetch FIFO and the FIFOs back to the core
  // --------------------------------------------------------------------------
  // The lane clear empties all three at both ends. The core end sends
  // nothing and drops every word it finds while the clear runs, and the SRAM
  // end drops every fetch and pushes nothing new once it sees the request.
  logic [29:0] fetch_read_data;
  logic        fetch_read_top;
  logic        fetch_read_valid;
  logic        fetch_read_ready;
  logic        fetch_fifo_rst;
  logic        core_flush;
  logic        return_push;
  logic [32:0] return_word;
  logic        result_push;
  logic [63:0] result_word;
  logic [$clog2(RESULT_FIFO_DEPTH):0] result_level;

  assign core_flush = clear_request || link_ack;

  channel_fifo #(.WIDTH(30), .DEPTH(FETCH_FIFO_DEPTH), .TOP_BITS(1)) fetch_fifo (
    .clk           (clk),
    .rst           (rst),
    .write_open    (channel_open),
    .write_data    ({fetch_word_count, fetch_word_addr}),
    .write_valid   (fetch_valid),
    .write_ready   (fetch_ready),
    .sram_clk      (sram_clk),
    .sram_rst      (sram_rst),
    .read_data     (fetch_read_data),
    .read_valid    (fetch_read_valid),
    .read_top      (fetch_read_top),
    .read_ready    (fetch_read_ready),
    .read_side_rst (fetch_fifo_rst)
  );

  always_ff @(posedge clk)
    if (rst || clear_request) fetches_sent <= '0;
    else if (fetch_valid && fetch_ready) fetches_sent <= fetches_sent + 1'b1;

  return_fifo #(.WIDTH(33), .DEPTH(READ_BUFFER_WORDS), .BLOCK(1'b1)) read_return (
    .sram_clk    (sram_clk),
    .sram_rst    (sram_rst),
    .write_data  (return_word),
    .write_valid (return_push),
    .clk         (clk),
    .rst         (rst),
    .flush       (core_flush),
    .read_data   ({read_return_cancel, read_return_data}),
    .read_valid  (read_return_valid),
    .read_ready  (read_return_ready),
    .read_level  (read_return_level)
  );

  return_fifo #(.WIDTH(64), .DEPTH(RESULT_FIFO_DEPTH), .BLOCK(1'b0)) results (
    .sram_clk    (sram_clk),
    .sram_rst    (sram_rst),
    .write_data  (result_word),
    .write_valid (result_push),
    .clk         (clk),
    .rst         (rst),
    .flush       (core_flush),
    .read_data   (atomic_result),
    .read_valid  (atomic_result_valid),
    .read_ready  (atomic_result_ready),
    .read_level  (result_level)
  );

  // --------------------------------------------------------------------------
  // Write queue, atomic engine, fetches and retirement
  // --------------------------------------------------------------------------
  logic                      move_open;
  logic                      move_abort;
  logic                      move_discard;
  logic                      clear_marker;
  logic                      marker_seen;
  logic                      mover_busy;
  logic                      append_step;
  logic                      head_valid;
  logic [WORD_ADDR_BITS-1:0] head_word_addr;
  logic [8:0]                head_word_count;
  logic                      head_single;
  logic                      head_pop;
  logic [QUEUE_BITS-1:0]     read_address;
  logic [35:0]               read_data;
  logic                      credit_step;
  logic                      retire_step;
  logic                      retire_idle;
  logic                      sleep_request;
  logic                      clear_counters;
  logic                      power_fail_seen;
  logic                      queue_busy;
  logic                      head_pair;
  logic                      head_empty;
  logic                      unretired_none;
  logic                      engine_begin;
  logic [PAIR_BITS-1:0]      engine_begin_pair;
  logic [1:0]                engine_op;
  logic                      engine_abort;
  logic                      operand_valid;
  logic [31:0]               operand_word;
  logic                      engine_word_valid;
  logic [35:0]               engine_word;
  logic                      engine_word_take;
  logic [ENTRY_BITS-1:0]     search_slot;
  logic [SEARCH_BITS-1:0]    search_record;
  logic [ENTRY_BITS-1:0]     entry_tail;
  logic [ENTRY_BITS:0]       unretired;
  logic                      engine_forward_request;
  logic                      engine_read_request;
  logic [PAIR_BITS-1:0]      engine_pair;
  logic [QUEUE_BITS-1:0]     engine_forward_address;
  logic                      engine_grant;
  logic                      engine_data_valid;
  logic [31:0]               engine_data;
  logic                      engine_busy;
  logic                      retire_credit;
  logic                      fetch_request;
  logic [PAIR_BITS-1:0]      fetch_pair;
  logic                      fetch_last;
  logic                      fetch_grant;
  logic                      cancel_request;
  logic                      cancel_grant;
  logic                      fetch_answered;

  write_queue #(.QUEUE_WORDS(QUEUE_WORDS), .ENTRY_DEPTH(ENTRY_DEPTH)) queue (
    .sram_clk               (sram_clk),
    .sram_rst               (sram_rst_queue),
    .fifo_data              (fifo_read_data),
    .fifo_top               (fifo_read_top),
    .fifo_valid             (fifo_read_valid),
    .fifo_ready             (fifo_read_ready),
    .move_open              (move_open),
    .move_abort             (move_abort),
    .move_discard           (move_discard),
    .clear_marker           (clear_marker),
    .marker_seen            (marker_seen),
    .mover_busy             (queue_busy),
    .append_step            (append_step),
    .engine_begin           (engine_begin),
    .engine_pair            (engine_begin_pair),
    .engine_op              (engine_op),
    .engine_abort           (engine_abort),
    .operand_valid          (operand_valid),
    .operand_word           (operand_word),
    .engine_word_valid      (engine_word_valid),
    .engine_word            (engine_word),
    .engine_word_take       (engine_word_take),
    .search_slot            (search_slot),
    .search_record          (search_record),
    .entry_tail             (entry_tail),
    .unretired              (unretired),
    .unretired_none         (unretired_none),
    .head_valid             (head_valid),
    .head_word_addr         (head_word_addr),
    .head_word_count        (head_word_count),
    .head_single            (head_single),
    .head_pair              (head_pair),
    .head_empty             (head_empty),
    .head_pop               (head_pop),
    .retire_step            (retire_step),
    .read_address           (read_address),
    .read_data              (read_data),
    .probe_append_valid     (probe_append_valid),
    .probe_append_word_addr (probe_append_word_addr),
    .probe_append_data      (probe_append_data),
    .probe_append_enable    (probe_append_enable)
  );

  atomic_engine #(.QUEUE_WORDS(QUEUE_WORDS), .ENTRY_DEPTH(ENTRY_DEPTH)) engine (
    .sram_clk        (sram_clk),
    .sram_rst        (sram_rst_engine),
    .begin_valid     (engine_begin),
    .begin_pair      (engine_begin_pair),
    .begin_op        (engine_op),
    .abort           (engine_abort),
    .operand_valid   (operand_valid),
    .operand_word    (operand_word),
    .search_slot     (search_slot),
    .search_record   (search_record),
    .entry_tail      (entry_tail),
    .unretired       (unretired),
    .unretired_none  (unretired_none),
    .forward_request (engine_forward_request),
    .read_request    (engine_read_request),
    .read_pair       (engine_pair),
    .forward_address (engine_forward_address),
    .grant           (engine_grant),
    .data_valid      (engine_data_valid),
    .data            (engine_data),
    .word_valid      (engine_word_valid),
    .word            (engine_word),
    .word_take       (engine_word_take),
    .result_push     (result_push),
    .result          (result_word),
    .retire_credit   (retire_credit),
    .clear_credits   (clear_counters),
    .credit_step     (credit_step),
    .busy            (engine_busy)
  );

  assign mover_busy = queue_busy || engine_busy;

  fetch_engine fetches (
    .sram_clk       (sram_clk),
    .sram_rst       (sram_rst_fetches),
    .fifo_data      (fetch_read_data),
    .fifo_valid     (fetch_read_valid),
    .fifo_ready     (fetch_read_ready),
    .power_fail     (power_fail_seen),
    .discard        (move_discard || fetch_fifo_rst),
    .fetch_request  (fetch_request),
    .fetch_pair     (fetch_pair),
    .fetch_last     (fetch_last),
    .fetch_grant    (fetch_grant),
    .cancel_request (cancel_request),
    .cancel_grant   (cancel_grant)
  );

  zbt_controller #(.QUEUE_WORDS(QUEUE_WORDS), .WAKE_CYCLES(WAKE_CYCLES),
                   .SRAM_READ_LATENCY(SRAM_READ_LATENCY)) zbt (
    .sram_clk               (sram_clk),
    .sram_rst               (sram_rst_zbt),
    .head_valid             (head_valid),
    .head_word_addr         (head_word_addr),
    .head_word_count        (head_word_count),
    .head_single            (head_single),
    .head_pair              (head_pair),
    .head_empty             (head_empty),
    .head_pop               (head_pop),
    .read_address           (read_address),
    .read_data              (read_data),
    .fetch_request          (fetch_request),
    .fetch_pair             (fetch_pair),
    .fetch_last             (fetch_last),
    .fetch_grant            (fetch_grant),
    .cancel_request         (cancel_request),
    .cancel_grant           (cancel_grant),
    .return_push            (return_push),
    .return_word            (return_word),
    .fetch_answered         (fetch_answered),
    .engine_read_request    (engine_read_request),
    .engine_forward_request (engine_forward_request),
    .engine_pair            (engine_pair),
    .engine_forward_address (engine_forward_address),
    .engine_grant           (engine_grant),
    .engine_data_valid      (engine_data_valid),
    .engine_data            (engine_data),
    .credit_step            (retire_credit),
    .retire_step          (retire_step),
    .retire_idle          (retire_idle),
    .sleep_request        (sleep_request),
    .parked               (parked),
    .sram_address         (sram_address),
    .sram_byte_write_n    (sram_byte_write_n),
    .sram_chip_enable_n   (sram_chip_enable_n),
    .sram_write_enable_n  (sram_write_enable_n),
    .sram_output_enable_n (sram_output_enable_n),
    .sram_advance         (sram_advance),
    .sram_clock_enable_n  (sram_clock_enable_n),
    .sram_sleep           (sram_sleep),
    .sram_dq_out          (sram_dq_out),
    .sram_dq_drive        (sram_dq_drive),
    .sram_dq_in           (sram_dq_in)
  );

  channel_link link (
    .sram_clk       (sram_clk),
    .sram_rst       (sram_rst_link),
    .domain_rst     (sram_rst),
    .clear_request  (clear_request),
    .power_fail     (power_fail_latched),
    .fifo_rst       (fifo_rst),
    .marker_seen    (marker_seen),
    .mover_busy     (mover_busy),
    .retire_idle    (retire_idle),
    .ack            (ack),
    .alive          (alive),
    .fresh          (fresh),
    .clear_counters (clear_counters),
    .move_open      (move_open),
    .move_abort     (move_abort),
    .move_discard   (move_discard),
    .clear_marker    (clear_marker),
    .sleep_request   (sleep_request),
    .power_fail_seen (power_fail_seen)
  );

  // --------------------------------------------------------------------------
  // Counters back to the core clock
  // --------------------------------------------------------------------------
  counter_crossing #(.WIDTH(SEQ_BITS), .RESET_VALUE('1)) visible_counter (
    .source_clk   (sram_clk),
    .source_rst   (sram_rst_counters),
    .source_clear (clear_counters),
    .source_step  (append_step),
    .dest_clk     (clk),
    .dest_rst     (rst),
    .dest_load    (clear_request),
    .dest_track   (track),
    .dest_value   (visible_seq)
  );

  counter_crossing #(.WIDTH(SEQ_BITS), .RESET_VALUE('1)) retired_counter (
    .source_clk   (sram_clk),
    .source_rst   (sram_rst_counters),
    .source_clear (clear_counters),
    .source_step  (retire_step),
    .dest_clk     (clk),
    .dest_rst     (rst),
    .dest_load    (clear_request),
    .dest_track   (track),
    .dest_value   (retired_seq)
  );

  counter_crossing #(.WIDTH(FETCH_BITS), .RESET_VALUE('0)) answered_counter (
    .source_clk   (sram_clk),
    .source_rst   (sram_rst_counters),
    .source_clear (clear_counters),
    .source_step  (fetch_answered),
    .dest_clk     (clk),
    .dest_rst     (rst),
    .dest_load    (clear_request),
    .dest_track   (track),
    .dest_value   (fetches_answered)
  );

  counter_crossing #(.WIDTH(CREDIT_BITS), .RESET_VALUE('0)) returned_counter (
    .source_clk   (sram_clk),
    .source_rst   (sram_rst_counters),
    .source_clear (clear_counters),
    .source_step  (credit_step),
    .dest_clk     (clk),
    .dest_rst     (rst),
    .dest_load    (clear_request),
    .dest_track   (track),
    .dest_value   (returned_copy)
  );

`ifdef VERILATOR
  // Every queued word still holds its credit, so the queue never overflows
  int queue_words;

  always_ff @(posedge sram_clk)
    if (sram_rst_queue) queue_words <= 0;
    else if (move_abort && queue.moving)
      queue_words <= queue_words - int'(QUEUE_BITS'(queue.queue_write - queue.entry_start)) -
                     (zbt.issue ? 1 : 0);
    else
      queue_words <= queue_words + (queue.word_in ? 1 : 0) - (zbt.issue ? 1 : 0);

  queue_in_range: assert property (
    @(posedge sram_clk) disable iff (sram_rst_queue) queue_words >= 0 && queue_words <= QUEUE_WORDS
  ) else $error("%m: %0d words in the write queue", queue_words);

  // An atomic that reaches the head of the command FIFO with nothing ahead
  // of it retires within the cycles its credits stand for
  logic atomic_timing;
  int   atomic_cycles;
  int   atomic_cycles_most;
  logic atomic_at_head;

  assign atomic_at_head = fifo_read_valid && fifo_read_data[35:34] == CHANNEL_ATOMIC && !queue.moving &&
                          move_open && !marker_seen && unretired == '0 &&
                          !queue.write_valid && zbt.serving;

  always_ff @(posedge sram_clk)
    if (sram_rst_queue || move_abort) begin
      atomic_timing      <= 1'b0;
      atomic_cycles      <= 0;
      atomic_cycles_most <= atomic_cycles_most;
    end else if (!atomic_timing) begin
      atomic_timing <= atomic_at_head;
      atomic_cycles <= 1;
    end else begin
      atomic_cycles <= atomic_cycles + 1;
      if (retire_step) begin
        atomic_timing <= 1'b0;
        if (atomic_cycles > atomic_cycles_most) atomic_cycles_most <= atomic_cycles;
      end
    end

  initial atomic_cycles_most = 0;

  atomic_channel_time: assert property (
    @(posedge sram_clk) disable iff (sram_rst_queue) atomic_timing |-> atomic_cycles <= ATOMIC_CREDITS
  ) else $error("%m: atomic still unretired %0d cycles after reaching the head", atomic_cycles);

  // Once both ends have been idle for longer than the crossing lag, with the
  // engine owing no credit, all of them are back. The SRAM end is sampled
  // directly, which only a simulation can do.
  int   idle_cycles;
  logic sram_end_idle;

  assign sram_end_idle = engine.owed == '0 && retire_idle && !mover_busy && !fifo_read_valid &&
                         !fetch_read_valid && !return_push;

  always_ff @(posedge clk)
    if (rst || !(track && front_idle && visible_seq == retired_seq && retired_seq == last_seq &&
                 fetches_sent == fetches_answered && sram_end_idle))
      idle_cycles <= 0;
    else if (idle_cycles < 16)
      idle_cycles <= idle_cycles + 1;

  credits_back_when_idle: assert property (
    @(posedge clk) disable iff (rst) idle_cycles >= 16 && !drained |-> credits_available == 12'(DRAIN_CREDITS)
  ) else $error("%m: channel idle with %0d credits free", credits_available);
`endif

endmodule
