// ============================================================================
// channel_dispatch.sv : payload copy, alignment, drain marker and credits
// ============================================================================

module channel_dispatch
  import rnic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  dispatch_t             dispatch,
  input  logic                  dispatch_valid,
  output logic                  dispatch_ready,

  output logic [10:0]           payload_address,
  input  logic [31:0]           payload_data,
  output logic [11:0]           payload_free,

  input  logic                  credit_take,
  input  logic [8:0]            credit_count,
  input  logic [11:0]           credits_returned,
  output logic [11:0]           credits_available,

  input  logic                  power_fail_latched,
  input  logic                  channel_open,
  input  logic                  clear,

  output logic [35:0]           fifo_data,
  output logic                  fifo_valid,
  input  logic                  fifo_ready,

  output logic                  front_idle,
  output logic [SEQ_BITS-1:0]   last_seq
);

  // --------------------------------------------------------------------------
  // Record state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HEADER,
    STATE_DATA,
    STATE_MARKER,
    STATE_STOPPED
  } state_t;

  state_t                      state;
  logic [1:0]                  op;
  logic                        atomic;
  logic [1:0]                  atomic_op;
  logic [127:0]                operands;
  logic [WORD_ADDR_BITS-1:0]   word_addr;
  logic [8:0]                  word_count;
  logic [8:0]                  last_index;
  logic [3:0]                  first_enable;
  logic [3:0]                  last_enable;
  logic [PAYLOAD_PTR_BITS:0]   record_end;
  logic [1:0]                  offset;
  logic [8:0]                  word_index;
  logic [PAYLOAD_PTR_BITS-1:0] fetch_current;
  logic [PAYLOAD_PTR_BITS-1:0] fetch_next;
  logic [23:0]                 previous;
  logic                        copying;
  logic                        sending;
  logic                        take;
  logic                        push;
  logic                        last_word;

  // A release is taken in every state that copies nothing, so the ring
  // drains after the marker and during a clear. An atomic record copies no
  // payload but sends its operands, so it is taken like a copy record. A
  // release must therefore never carry CHANNEL_ATOMIC.
  assign copying        = state == STATE_HEADER || state == STATE_DATA;
  assign sending        = dispatch.copy || dispatch.command.op == CHANNEL_ATOMIC;
  assign dispatch_ready = !rst && !copying && (!sending || (state == STATE_IDLE && !power_fail_latched));
  assign take           = dispatch_valid && dispatch_ready;
  assign push           = fifo_valid && fifo_ready;
  assign last_word      = word_index == last_index;

  always_ff @(posedge clk)
    if (rst) begin
      state        <= STATE_IDLE;
      payload_free <= '0;
      last_seq     <= '1;
    end else begin
      case (state)
        STATE_IDLE:
          if (power_fail_latched) begin
            state <= STATE_MARKER;
          end else if (take && sending) begin
            last_seq <= dispatch.command.seq;
            if (channel_open) state <= STATE_HEADER;
          end

        STATE_HEADER, STATE_DATA:
          // A lane that stops pairing mid-record releases the rest unsent
          if (!channel_open) begin
            payload_free <= record_end;
            state        <= STATE_IDLE;
          end else if (push && state == STATE_HEADER) begin
            state <= STATE_DATA;
          end else if (push && last_word) begin
            payload_free <= record_end;
            state        <= STATE_IDLE;
          end

        STATE_MARKER:
          if (!channel_open || push) state <= STATE_STOPPED;

        STATE_STOPPED:
          if (!power_fail_latched) state <= STATE_IDLE;

        default:
          state <= STATE_IDLE;
      endcase

      if (take && !(dispatch.copy && channel_open)) payload_free <= dispatch.payload_end;
      if (clear) last_seq <= '1;
    end

  // An atomic sends four operand words in place of data words
  always_ff @(posedge clk)
    if (take) begin
      op           <= dispatch.command.op;
      atomic       <= dispatch.command.op == CHANNEL_ATOMIC;
      atomic_op    <= dispatch.atomic_op;
      operands     <= {dispatch.swap_add, dispatch.compare};
      word_addr    <= dispatch.command.word_addr;
      word_count   <= dispatch.command.word_count;
      last_index   <= (dispatch.command.op == CHANNEL_ATOMIC) ? 9'd3 : dispatch.command.word_count - 9'd1;
      first_enable <= dispatch.command.first_enable;
      last_enable  <= dispatch.command.last_enable;
      record_end   <= dispatch.payload_end;
      offset       <= dispatch.first_offset;
    end else if (state == STATE_DATA && push) begin
      operands     <= operands << 32;
    end

  assign front_idle = (state == STATE_IDLE && !power_fail_latched && !(dispatch_valid && sending)) ||
                      state == STATE_STOPPED;

  // --------------------------------------------------------------------------
  // Payload reads and alignment
  // --------------------------------------------------------------------------
  // The ring answers one cycle after the address, so the address of the next
  // word goes out in the cycle the current word is pushed.
  assign payload_address = (state == STATE_DATA && push) ? fetch_next : fetch_current;

  always_ff @(posedge clk)
    if (take) begin
      fetch_current <= dispatch.payload_start;
      fetch_next    <= dispatch.payload_start + 1'b1;
      word_index    <= '0;
      previous      <= '0;
    end else if (state == STATE_DATA && push) begin
      fetch_current <= fetch_next;
      fetch_next    <= fetch_next + 1'b1;
      word_index    <= word_index + 1'b1;
      previous      <= payload_data[23:0];
    end

  logic [31:0] aligned;
  logic [3:0]  enable;

  always_comb begin
    case (offset)
      2'd0: aligned = payload_data;
      2'd1: aligned = {previous[7:0],  payload_data[31:8]};
      2'd2: aligned = {previous[15:0], payload_data[31:16]};
      2'd3: aligned = {previous[23:0], payload_data[31:24]};
    endcase

    enable = 4'hF;
    if (word_index == '0) enable = enable & first_enable;
    if (last_word)        enable = enable & last_enable;
  end

  // --------------------------------------------------------------------------
  // Command FIFO words
  // --------------------------------------------------------------------------
  always_comb begin
    case (state)
      STATE_HEADER: fifo_data = atomic ? {CHANNEL_ATOMIC, atomic_op, 2'd0, 9'd2, word_addr}
                                       : {op, 4'd0, word_count, word_addr};
      STATE_MARKER: fifo_data = {CHANNEL_DRAIN, 34'd0};
      default:      fifo_data = atomic ? {4'd0, operands[127:96]} : {enable, aligned};
    endcase
  end

  assign fifo_valid = channel_open &&
                      (state == STATE_HEADER || state == STATE_DATA || state == STATE_MARKER);

  // --------------------------------------------------------------------------
  // Drain credits
  // --------------------------------------------------------------------------
  // A take reaches the count one cycle late, so the take decision ends in a
  // register. The stale count is never used for a take, because a credited
  // record is copied or sent for at least one cycle, and the front end takes
  // no record meanwhile (asserted below).
  logic [11:0] taken;
  logic [11:0] take_count;
  logic [11:0] headroom;

  assign headroom = 12'(DRAIN_CREDITS) - taken + credits_returned;

  always_ff @(posedge clk)
    if (rst || clear) begin
      take_count        <= '0;
      taken             <= '0;
      credits_available <= 12'(DRAIN_CREDITS);
    end else begin
      take_count        <= credit_take ? {3'd0, credit_count} : 12'd0;
      taken             <= taken + take_count;
      credits_available <= headroom - take_count;
    end

`ifdef VERILATOR
  // --------------------------------------------------------------------------
  // Sequencer contract
  // --------------------------------------------------------------------------
  function automatic logic [3:0] first_mask(logic [1:0] first_offset);
    return 4'hF >> first_offset;
  endfunction

  function automatic logic [3:0] last_mask(logic [1:0] first_offset, logic [10:0] bytes);
    logic [1:0] end_offset;
    end_offset = 2'(11'(first_offset) + bytes - 11'd1);
    return 4'hF << (2'd3 - end_offset);
  endfunction

  logic [9:0] words_expected;
  assign words_expected = 10'((12'(dispatch.first_offset) + 12'(dispatch.payload_bytes) + 12'd3) >> 2);

  copy_is_write: assert property (
    @(posedge clk) disable iff (rst) take && dispatch.copy |-> dispatch.command.op == CHANNEL_WRITE
  ) else $error("%m: copy record with an operation that is not built");

  atomic_pair: assert property (
    @(posedge clk) disable iff (rst)
      take && dispatch.command.op == CHANNEL_ATOMIC |->
        !dispatch.copy && dispatch.command.word_count == 9'd2 && !dispatch.command.word_addr[0] &&
        dispatch.atomic_op != 2'd3
  ) else $error("%m: atomic record that is not one aligned pair");

  copy_words: assert property (
    @(posedge clk) disable iff (rst)
      take && dispatch.copy |-> dispatch.payload_bytes != '0 &&
                                10'(dispatch.command.word_count) == words_expected
  ) else $error("%m: word_count does not match the payload");

  copy_enables: assert property (
    @(posedge clk) disable iff (rst)
      take && dispatch.copy |->
        (dispatch.command.word_count == 9'd1)
          ? (dispatch.command.first_enable & dispatch.command.last_enable) ==
            (first_mask(dispatch.first_offset) & last_mask(dispatch.first_offset, dispatch.payload_bytes))
          : dispatch.command.first_enable == first_mask(dispatch.first_offset) &&
            dispatch.command.last_enable == last_mask(dispatch.first_offset, dispatch.payload_bytes)
  ) else $error("%m: byte enables do not match the payload");

  copy_sequence: assert property (
    @(posedge clk) disable iff (rst || clear)
      take && sending |-> dispatch.command.seq == last_seq + 1'b1
  ) else $error("%m: copy record out of sequence");

  credit_take_spaced: assert property (
    @(posedge clk) disable iff (rst || clear) credit_take |=> !credit_take
  ) else $error("%m: credits taken in two cycles in a row");

  credit_take_copied: assert property (
    @(posedge clk) disable iff (rst || clear) credit_take |-> take && sending
  ) else $error("%m: credits taken without a record that is copied or sent");

  credits_in_range: assert property (
    @(posedge clk) disable iff (rst || clear) (taken - credits_returned) <= 12'(DRAIN_CREDITS)
  ) else $error("%m: more than %0d credits outstanding", DRAIN_CREDITS);
`endif

endmodule
