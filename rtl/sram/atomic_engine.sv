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

  assign busy = state != ENGINE_IDLE || result_push;

  // --------------------------------------------------------------------------
  // Search, youngest entry first
  // --------------------------------------------------------------------------
  // Every unretired entry is read from the search copy of the entry list,
  // one per cycle, and compared over the next two cycles. The tail is held,
  // so no slot changes meanwhile, and an entry that retires during the
  // search is still read correctly because its queue words are not
  // overwritten either.
  logic [ENTRY_BITS:0]    walk_left;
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
  logic                   first_not_after;
  logic                   last_not_before;
  logic                   first_at;
  logic                   last_at;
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

  // The magnitude compares are registered before they are combined
  assign search_slot     = entry_tail - 1'b1 - walk_depth;
  assign walk_done       = walk_left == '0 && !record_valid && !compare_valid;
  assign compare_overlap = first_not_after && last_not_before;
  assign compare_cover   = compare_overlap && (!first_at || compare_first_whole) &&
                           (!last_at || compare_last_whole);

  always_ff @(posedge sram_clk)
    if (sram_rst || abort) begin
      record_valid  <= 1'b0;
      compare_valid <= 1'b0;
      found         <= 1'b0;
      walk_left     <= '0;
    end else if (begin_valid) begin
      walk_left     <= unretired;
      walk_depth    <= '0;
      found         <= 1'b0;
      record_valid  <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      record_valid <= state == ENGINE_SEARCH && walk_left != '0 && !found;
      if (state == ENGINE_SEARCH && walk_left != '0 && !found) begin
        walk_left  <= walk_left - 1'b1;
        walk_depth <= walk_depth + 1'b1;
      end
      record       <= search_record;
      record_depth <= walk_depth;

      compare_valid       <= record_valid && !found;
      first_not_after     <= record_first_pair <= pair;
      last_not_before     <= record_last_pair >= pair;
      first_at            <= record_first_pair == pair;
      last_at             <= record_last_pair == pair;
      compare_first_whole <= record_first_whole;
      compare_last_whole  <= record_last_whole;
      compare_depth       <= record_depth;
      compare_start   <= record_start;
      compare_offset  <= QUEUE_BITS'({pair, 1'b0} - {record_first_pair, record_first_odd});

      if (compare_valid && compare_overlap && !found) begin
        found           <= 1'b1;
        found_cover     <= compare_cover;
        found_depth     <= compare_depth;
        forward_address <= compare_start + compare_offset;
      end
    end

  // --------------------------------------------------------------------------
  // Sequence of one atomic
  // --------------------------------------------------------------------------
  // A whole cover is forwarded. A partial overlap waits until the youngest
  // overlapping entry has retired, then the SRAM is read, so the read never
  // meets a queued write to the pair.
  logic [1:0] compute_step;
  logic [1:0] words_sent;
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
        if (word_take && words_sent == 2'd1) state_next = ENGINE_IDLE;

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
  // A failed compare sends the empty entry, two words with no byte enabled
  always_ff @(posedge sram_clk)
    if (sram_rst || abort) begin
      word_valid <= 1'b0;
      words_sent <= '0;
    end else if (state == ENGINE_COMPUTE && compute_step == 2'd1) begin
      word_valid  <= 1'b1;
      words_sent  <= '0;
      word        <= {{4{success}}, high_word};
      second_word <= {{4{success}}, low_word};
    end else if (word_take) begin
      word_valid <= words_sent == 2'd0;
      words_sent <= words_sent + 1'b1;
      word       <= second_word;
    end

  // The entry is appended in the cycle after its second word is taken
  always_ff @(posedge sram_clk)
    if (sram_rst) result_push <= 1'b0;
    else          result_push <= state == ENGINE_WRITE && word_take && words_sent == 2'd1 && !abort;

  assign result = original;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // Retirement returns two credits of each atomic, the engine the rest, one
  // in each cycle in which retirement returns none.
  logic [CREDIT_BITS-1:0] owed;

  assign credit_step = retire_credit || owed != '0;

  always_ff @(posedge sram_clk)
    if (sram_rst || clear_credits) owed <= '0;
    else owed <= owed + (result_push ? CREDIT_BITS'(ATOMIC_CREDITS - 2) : '0) -
                 CREDIT_BITS'(!retire_credit && owed != '0);

`ifdef VERILATOR
  operands_in_order: assert property (
    @(posedge sram_clk) disable iff (sram_rst) operand_valid |-> operand_count < 3'd4
  ) else $error("%m: more than four operand words");

  data_expected: assert property (
    @(posedge sram_clk) disable iff (sram_rst) data_valid |-> state == ENGINE_DATA
  ) else $error("%m: original data arrived while none was requested");
`endif

endmodule
