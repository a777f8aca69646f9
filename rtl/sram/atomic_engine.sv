// ============================================================================
// atomic_engine.sv : atomics at the write queue tail
// ============================================================================

module atomic_engine
  import rnic_pkg::*;
#(
  parameter int QUEUE_WORDS = 2048,
  parameter int ENTRY_DEPTH = 16,

  localparam int QUEUE_BITS  = $clog2(QUEUE_WORDS),
  localparam int ENTRY_BITS  = $clog2(ENTRY_DEPTH),
  localparam int PAIR_BITS   = WORD_ADDR_BITS - 1,
  localparam int SEARCH_BITS = QUEUE_BITS + 2 * WORD_ADDR_BITS + 1
) (
  input  logic                   sram_clk,
  input  logic                   sram_rst,

  // From the mover
  input  logic                   begin_valid,
  input  logic [PAIR_BITS-1:0]   begin_pair,
  input  logic [1:0]             begin_op,
  input  logic                   abort,
  input  logic                   operand_valid,
  input  logic [31:0]            operand_word,

  // Entry list search
  output logic [ENTRY_BITS-1:0]  search_slot,
  input  logic [SEARCH_BITS-1:0] search_record,
  input  logic [ENTRY_BITS-1:0]  entry_tail,
  input  logic [ENTRY_BITS:0]    unretired,
  input  logic                   unretired_none,

  // Original value, forwarded from the queue or read from the SRAM
  output logic                   forward_request,
  output logic                   read_request,
  output logic [PAIR_BITS-1:0]   read_pair,
  output logic [QUEUE_BITS-1:0]  forward_address,
  input  logic                   grant,
  input  logic                   data_valid,
  input  logic [31:0]            data,

  // Entry words to the mover
  output logic                   word_valid,
  output logic [35:0]            word,
  input  logic                   word_take,

  // Result and credits
  output logic                   result_push,
  output logic [63:0]            result,
  input  logic                   retire_credit,
  input  logic                   clear_credits,
  output logic                   credit_step,
  output logic                   busy
);

  // --------------------------------------------------------------------------
  // States
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_SEARCH,
    ENGINE_WAIT,
    ENGINE_FORWARD,
    ENGINE_READ,
    ENGINE_DATA,
    ENGINE_COMPUTE,
    ENGINE_WRITE
  } engine_state_t;

  engine_state_t        state;
  logic [1:0]           op;
  logic [127:0]         operands;
  logic [2:0]           operand_count;
  logic                 data_second;
  logic [63:0]          original;
  logic [PAIR_BITS-1:0] pair;

  // busy is high while the state is not idle or the result is pushed. It
  // is a flop, because the lane clear waits for it. The state leaves idle
  // only with a start and returns to it only at the push or an abort.
  always_ff @(posedge sram_clk)
    busy <= !(sram_rst || abort) && (state != ENGINE_IDLE || begin_valid);

  // --------------------------------------------------------------------------
  // Search, youngest entry first
  // --------------------------------------------------------------------------
  // Every unretired entry is read from the search copy of the entry list,
  // one per cycle, and compared over the next two cycles. The tail is held,
  // so no slot changes meanwhile, and an entry that retires during the
  // search is still read correctly because its queue words are not
  // overwritten either.
  logic [ENTRY_BITS:0]    walk_left;
  logic                   walk_any;
  logic                   walking;
  logic [ENTRY_BITS-1:0]  walk_depth;
  logic                   record_valid;
  logic [ENTRY_BITS-1:0]  record_depth;
  logic [SEARCH_BITS-1:0] record;
  logic [QUEUE_BITS-1:0]  record_start;
  logic                   record_last_whole;
  logic                   record_first_whole;
  logic [PAIR_BITS-1:0]   record_last_pair;
  logic [PAIR_BITS-1:0]   record_first_pair;
  logic                   record_first_odd;
  logic                   compare_valid;
  logic [PAIR_BITS:0]     first_less_pair;
  logic [PAIR_BITS:0]     pair_less_first;
  logic [PAIR_BITS:0]     last_less_pair;
  logic [PAIR_BITS:0]     pair_less_last;
  logic                   first_before;
  logic                   first_after;
  logic                   last_before;
  logic                   last_after;
  logic                   compare_first_whole;
  logic                   compare_last_whole;
  logic                   compare_overlap;
  logic                   compare_cover;
  logic [ENTRY_BITS-1:0]  compare_depth;
  logic [QUEUE_BITS-1:0]  compare_start;
  logic [QUEUE_BITS-1:0]  compare_offset;
  logic                   found;
  logic                   found_cover;
  logic [ENTRY_BITS-1:0]  found_depth;
  logic                   walk_done;

  assign {record_start, record_last_whole, record_first_whole, record_last_pair, record_first_pair,
          record_first_odd} = record;

  // The magnitude compares are registered before they are combined. Each
  // is the borrow of a subtraction of its own, a plain carry chain, because
  // a compare that also tests equality ends in a wide AND.
  assign search_slot     = entry_tail - 1'b1 - walk_depth;
  assign walk_done       = !walk_any && !record_valid && !compare_valid;
  assign first_less_pair = {1'b0, record_first_pair} - {1'b0, pair};
  assign pair_less_first = {1'b0, pair} - {1'b0, record_first_pair};
  assign last_less_pair  = {1'b0, record_last_pair} - {1'b0, pair};
  assign pair_less_last  = {1'b0, pair} - {1'b0, record_last_pair};
  assign compare_overlap = !first_after && !last_before;
  assign compare_cover   = compare_overlap && (first_before || compare_first_whole) &&
                           (last_after || compare_last_whole);

  // walk_any is high while entries are left to read. Once an entry is found
  // or the walk ends the engine leaves the search, and an abort clears the
  // walk, so a walk with nothing found runs only in the search state.
  assign walking = walk_any && !found;

  always_ff @(posedge sram_clk)
    if (sram_rst || abort) begin
      record_valid  <= 1'b0;
      compare_valid <= 1'b0;
      found         <= 1'b0;
      walk_left     <= '0;
      walk_any      <= 1'b0;
    end else if (begin_valid) begin
      walk_left     <= unretired;
      walk_any      <= !unretired_none;
      found         <= 1'b0;
      record_valid  <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      record_valid <= walking;
      if (walking) begin
        walk_left <= walk_left - 1'b1;
        walk_any  <= walk_left[ENTRY_BITS:1] != '0;
      end

      compare_valid <= record_valid && !found;
      if (compare_valid && compare_overlap && !found) begin
        found           <= 1'b1;
        found_cover     <= compare_cover;
        found_depth     <= compare_depth;
        forward_address <= compare_start + compare_offset;
      end
    end

  // The walk position and the compare stages load without a reset or an
  // enable of their own, because record_valid and compare_valid tell when
  // they hold an entry
  always_ff @(posedge sram_clk) begin
    if (begin_valid)  walk_depth <= '0;
    else if (walking) walk_depth <= walk_depth + 1'b1;

    record       <= search_record;
    record_depth <= walk_depth;

    first_before        <= first_less_pair[PAIR_BITS];
    first_after         <= pair_less_first[PAIR_BITS];
    last_before         <= last_less_pair[PAIR_BITS];
    last_after          <= pair_less_last[PAIR_BITS];
    compare_first_whole <= record_first_whole;
    compare_last_whole  <= record_last_whole;
    compare_depth       <= record_depth;
    compare_start       <= record_start;
    compare_offset      <= QUEUE_BITS'({pair, 1'b0} - {record_first_pair, record_first_odd});
  end

  // --------------------------------------------------------------------------
  // Sequence of one atomic
  // --------------------------------------------------------------------------
  // A whole cover is forwarded. A partial overlap waits until the youngest
  // overlapping entry has retired, then the SRAM is read, so the read never
  // meets a queued write to the pair.
  logic [1:0] compute_step;
  logic       word_second;
  logic       overlap_retired;

  // The count compare is registered, a cycle late, which only delays the
  // read after a partial overlap
  always_ff @(posedge sram_clk) overlap_retired <= unretired <= {1'b0, found_depth};

  engine_state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      // With nothing unretired the read is requested in the start cycle
      ENGINE_IDLE:
        if (begin_valid && !unretired_none) state_next = ENGINE_SEARCH;
        else if (begin_valid)               state_next = ENGINE_READ;

      ENGINE_SEARCH:
        if (found && found_cover) state_next = ENGINE_FORWARD;
        else if (found)           state_next = ENGINE_WAIT;
        else if (walk_done)       state_next = ENGINE_READ;

      ENGINE_WAIT:
        if (overlap_retired) state_next = ENGINE_READ;

      ENGINE_FORWARD, ENGINE_READ:
        if (grant) state_next = ENGINE_DATA;

      ENGINE_DATA:
        if (data_valid && data_second) state_next = ENGINE_COMPUTE;

      ENGINE_COMPUTE:
        if (compute_step == 2'd1) state_next = ENGINE_WRITE;

      ENGINE_WRITE:
        if (word_take && word_second) state_next = ENGINE_IDLE;

      default:
        state_next = ENGINE_IDLE;
    endcase
  end

  always_ff @(posedge sram_clk)
    if (sram_rst || abort) state <= ENGINE_IDLE;
    else                   state <= state_next;

  // The grant comes in the first cycle of the pair, a cycle after the
  // decision, and the arbiter takes no decision in that cycle, so the
  // request still standing then is not seen. The pair register loads in the
  // start cycle, so the mover's copy is given to the arbiter then.
  logic reading;
  logic forwarding;

  always_ff @(posedge sram_clk)
    if (sram_rst || abort) begin
      reading    <= 1'b0;
      forwarding <= 1'b0;
    end else begin
      reading    <= (begin_valid && unretired_none) ||
                    (state == ENGINE_SEARCH && !found && walk_done) ||
                    (state == ENGINE_WAIT && overlap_retired) ||
                    (reading && !grant);
      forwarding <= (state == ENGINE_SEARCH && found && found_cover) || (forwarding && !grant);
    end

  assign read_pair       = begin_valid ? begin_pair : pair;
  assign forward_request = forwarding;
  assign read_request    = reading || (begin_valid && unretired_none);

  // Data comes only when requested, which an assertion checks
  always_ff @(posedge sram_clk)
    if (begin_valid) begin
      pair        <= begin_pair;
      op          <= begin_op;
      data_second <= 1'b0;
    end else if (data_valid) begin
      data_second <= 1'b1;
      original    <= {original[31:0], data};
    end

  // Operands arrive while the search runs, swap or add value first
  always_ff @(posedge sram_clk)
    if (begin_valid) begin
      operand_count <= '0;
    end else if (operand_valid) begin
      operands      <= {operands[95:0], operand_word};
      operand_count <= operand_count + 1'b1;
    end

  // --------------------------------------------------------------------------
  // Compare and add, two stages
  // --------------------------------------------------------------------------
  // The bytes are compared and the low halves added in the first stage,
  // the high half of the sum goes straight into the entry word in the
  // second.
  logic [63:0] swap_add;
  logic [63:0] compare;
  logic [7:0]  equal_bytes;
  logic [32:0] sum_low;
  logic [31:0] high_word;
  logic [31:0] low_word;
  logic        success;
  logic [35:0] first_word;
  logic [35:0] second_word;

  assign {swap_add, compare} = operands;

  always_ff @(posedge sram_clk)
    if (state != ENGINE_COMPUTE) begin
      compute_step <= '0;
    end else if (compute_step != 2'd0 || operand_count == 3'd4) begin
      compute_step <= compute_step + 1'b1;
    end

  always_ff @(posedge sram_clk) begin
    for (int b = 0; b < 8; b++) equal_bytes[b] <= original[8*b +: 8] == compare[8*b +: 8];
    sum_low <= {1'b0, original[31:0]} + {1'b0, swap_add[31:0]};
  end

  assign success   = op != ATOMIC_CSWAP || &equal_bytes;
  assign high_word = (op == ATOMIC_FADD) ? original[63:32] + swap_add[63:32] + {31'd0, sum_low[32]}
                                         : swap_add[63:32];
  assign low_word  = (op == ATOMIC_FADD) ? sum_low[31:0] : swap_add[31:0];

  // --------------------------------------------------------------------------
  // Entry words
  // --------------------------------------------------------------------------
  // A failed compare sends the empty entry, two words with no byte enabled.
  // Both words are loaded together and word_second selects between them,
  // so the take reaches no data enable. word_second falls with the second
  // take and is low again for the next atomic.
  always_ff @(posedge sram_clk)
    if (sram_rst || abort) begin
      word_valid  <= 1'b0;
      word_second <= 1'b0;
    end else begin
      if (state == ENGINE_COMPUTE && compute_step == 2'd1) word_valid <= 1'b1;
      else if (word_take && word_second)                    word_valid <= 1'b0;
      if (word_take) word_second <= !word_second;
    end

  always_ff @(posedge sram_clk)
    if (state == ENGINE_COMPUTE && compute_step == 2'd1) begin
      first_word  <= {{4{success}}, high_word};
      second_word <= {{4{success}}, low_word};
    end

  assign word = word_second ? second_word : first_word;

  // The entry is appended in the cycle after its second word is taken
  always_ff @(posedge sram_clk)
    if (sram_rst) result_push <= 1'b0;
    else          result_push <= state == ENGINE_WRITE && word_take && word_second && !abort;

  assign result = original;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // Retirement returns two credits of each atomic, the engine the rest, one
  // in each cycle in which retirement returns none. The three sums are
  // kept apart and formed from the count alone, and owed_any is a flop, so
  // the retirement step only selects among them.
  logic [CREDIT_BITS-1:0]            owed;
  logic                              owed_any;
  logic                              owed_return;
  (* keep *) logic [CREDIT_BITS-1:0] owed_add;
  (* keep *) logic [CREDIT_BITS-1:0] owed_add_return;
  (* keep *) logic [CREDIT_BITS-1:0] owed_less;

  assign owed_add        = owed + CREDIT_BITS'(ATOMIC_CREDITS - 2);
  assign owed_add_return = owed + CREDIT_BITS'(ATOMIC_CREDITS - 3);
  assign owed_less       = owed - 1'b1;
  assign owed_return     = !retire_credit && owed_any;
  assign credit_step     = retire_credit || owed_any;

  always_ff @(posedge sram_clk)
    if (sram_rst || clear_credits) begin
      owed     <= '0;
      owed_any <= 1'b0;
    end else begin
      case ({result_push, owed_return})
        2'b01:   owed <= owed_less;
        2'b10:   owed <= owed_add;
        2'b11:   owed <= owed_add_return;
        default: owed <= owed;
      endcase
      owed_any <= result_push || owed[CREDIT_BITS-1:1] != '0 || (owed[0] && retire_credit);
    end

`ifdef VERILATOR
  operands_in_order: assert property (
    @(posedge sram_clk) disable iff (sram_rst) operand_valid |-> operand_count < 3'd4
  ) else $error("%m: more than four operand words");

  walk_in_search: assert property (
    @(posedge sram_clk) disable iff (sram_rst)
      walk_any == (walk_left != '0) && (begin_valid || !walking || state == ENGINE_SEARCH)
  ) else $error("%m: entry walk outside the search or walk_any wrong");

  busy_flop: assert property (
    @(posedge sram_clk) disable iff (sram_rst) !$past(sram_rst) |-> busy == (state != ENGINE_IDLE || result_push)
  ) else $error("%m: busy differs from the state and the push");

  owed_flag: assert property (
    @(posedge sram_clk) disable iff (sram_rst) owed_any == (owed != '0)
  ) else $error("%m: owed_any differs from the owed count");

  data_expected: assert property (
    @(posedge sram_clk) disable iff (sram_rst) data_valid |-> state == ENGINE_DATA
  ) else $error("%m: original data arrived while none was requested");
`endif

endmodule
