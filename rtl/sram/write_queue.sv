// ============================================================================
// write_queue.sv : ordered write queue, entry moves and append probes
// ============================================================================

module write_queue
  import rnic_pkg::*;
#(
  parameter int QUEUE_WORDS = 2048,
  parameter int ENTRY_DEPTH = 16,

  localparam int QUEUE_BITS  = $clog2(QUEUE_WORDS),
  localparam int ENTRY_BITS  = $clog2(ENTRY_DEPTH),
  localparam int SEARCH_BITS = QUEUE_BITS + 2 * WORD_ADDR_BITS + 1
) (
  input  logic                      sram_clk,
  input  logic                      sram_rst,

  // Command FIFO
  input  logic [35:0]               fifo_data,
  input  logic [14:0]               fifo_top,
  input  logic                      fifo_valid,
  output logic                      fifo_ready,

  // Mover control
  input  logic                      move_open,
  input  logic                      move_abort,
  input  logic                      move_discard,
  input  logic                      clear_marker,
  output logic                      marker_seen,
  output logic                      mover_busy,
  output logic                      append_step,

  // Atomic engine
  output logic                      engine_begin,
  output logic [WORD_ADDR_BITS-2:0] engine_pair,
  output logic [1:0]                engine_op,
  output logic                      engine_abort,
  output logic                      operand_valid,
  output logic [31:0]               operand_word,
  input  logic                      engine_word_valid,
  input  logic [35:0]               engine_word,
  output logic                      engine_word_take,
  input  logic [ENTRY_BITS-1:0]     search_slot,
  output logic [SEARCH_BITS-1:0]    search_record,
  output logic [ENTRY_BITS-1:0]     entry_tail,
  output logic [ENTRY_BITS:0]       unretired,
  output logic                      unretired_none,

  // Oldest appended entry and the queue read port
  output logic                      head_valid,
  output logic [WORD_ADDR_BITS-1:0] head_word_addr,
  output logic [8:0]                head_word_count,
  output logic                      head_single,
  output logic                      head_pair,
  output logic                      head_empty,
  input  logic                      head_pop,
  input  logic                      retire_step,
  input  logic [QUEUE_BITS-1:0]     read_address,
  output logic [35:0]               read_data,

  // Append probes
  output logic                      probe_append_valid,
  output logic [WORD_ADDR_BITS-1:0] probe_append_word_addr,
  output logic [31:0]               probe_append_data,
  output logic [3:0]                probe_append_enable
);

  // --------------------------------------------------------------------------
  // Mover, taking one FIFO word per cycle
  // --------------------------------------------------------------------------
  // The states are one-hot flops, which keeps the take decision shallow
  localparam int MOVE_HEADER   = 0;
  localparam int MOVE_DATA     = 1;
  localparam int MOVE_OPERANDS = 2;
  localparam int MOVE_ATOMIC   = 3;

  logic [3:0]                state;
  logic                      moving;
  logic                      header_take;
  logic                      word_in;
  logic [35:0]               word_data;
  logic                      entry_full;
  logic                      header_open;
  logic                      mover_ready;
  logic [QUEUE_BITS-1:0]     queue_write;
  logic [QUEUE_BITS-1:0]     entry_start;
  logic [WORD_ADDR_BITS-1:0] entry_word_addr;
  logic [8:0]                entry_word_count;
  logic                      entry_pair;
  logic [WORD_ADDR_BITS-1:0] word_addr;
  logic [8:0]                words_left;
  logic                      word_last;
  logic [1:0]                operands_left;
  logic                      operand_in;
  logic                      first_pending;
  logic                      header_atomic;

  // A header waits for room in the entry list, a data word never waits.
  // While the SRAM end clears, every word left in the FIFO is dropped. An
  // atomic header is taken only once the entry ahead of it is in the write
  // stage, so the engine starts after every earlier entry has been appended.
  // move_open and move_discard are never high together. header_open is
  // the header state with no marker seen and room in the list, and
  // mover_ready adds the data and operand states.
  assign moving        = !state[MOVE_HEADER];
  assign fifo_ready    = move_discard || (move_open && mover_ready);
  assign header_take   = fifo_valid && move_open && header_open;

  // The header fields come from the FIFO's registered copy of bits 35:21
  logic [1:0] fifo_op;
  logic [8:0] fifo_count;

  assign fifo_op       = fifo_top[14:13];
  assign fifo_count    = fifo_top[8:0];
  assign header_atomic = fifo_op == CHANNEL_ATOMIC;

  // The engine's two words take the place of data words
  assign engine_word_take = state[MOVE_ATOMIC] && engine_word_valid && !move_abort;
  assign word_in          = (fifo_valid && state[MOVE_DATA] && move_open) || engine_word_take;
  assign operand_in       = fifo_valid && state[MOVE_OPERANDS] && move_open;
  assign word_data        = state[MOVE_ATOMIC] ? engine_word : fifo_data;

  // header_open and mover_ready are loaded with the values their terms take
  // in the next cycle, so the pop is one gate from flops. The events below
  // are each formed from a few flops and kept as nets of their own, so the
  // next values are shallow sums of them.
  (* keep *) logic take_data;
  (* keep *) logic take_atomic;
  (* keep *) logic take_drain;
  (* keep *) logic data_end;
  (* keep *) logic operands_end;
  (* keep *) logic atomic_end;
  (* keep *) logic abort_move;
  (* keep *) logic room;
  logic            leave;
  logic [3:0]      state_next;
  logic            header_open_next;

  assign take_data    = fifo_valid && move_open && header_open && fifo_op != CHANNEL_DRAIN && !header_atomic;
  assign take_atomic  = fifo_valid && move_open && header_open && header_atomic;
  assign take_drain   = fifo_valid && move_open && header_open && fifo_op == CHANNEL_DRAIN;
  assign data_end     = fifo_valid && move_open && state[MOVE_DATA] && word_last;
  assign operands_end = fifo_valid && move_open && state[MOVE_OPERANDS] && operands_left == 2'd0;
  assign atomic_end   = engine_word_valid && !move_abort && state[MOVE_ATOMIC] && word_last;
  assign abort_move   = move_abort && moving;
  assign room         = !(marker_seen && !clear_marker) && !entry_full;

  // An abort wins over every other event
  assign leave                     = abort_move || data_end || atomic_end;
  assign state_next[MOVE_HEADER]   = leave || (state[MOVE_HEADER] && !take_data && !take_atomic);
  assign state_next[MOVE_DATA]     = take_data || (state[MOVE_DATA] && !abort_move && !data_end);
  assign state_next[MOVE_OPERANDS] = take_atomic || (state[MOVE_OPERANDS] && !abort_move && !operands_end);
  assign state_next[MOVE_ATOMIC]   = !abort_move && (operands_end || (state[MOVE_ATOMIC] && !atomic_end));
  assign header_open_next          = room && (leave || (state[MOVE_HEADER] && !header_take));

  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      state       <= 4'b1 << MOVE_HEADER;
      marker_seen <= 1'b0;
      header_open <= 1'b1;
      mover_ready <= 1'b1;
    end else begin
      state       <= state_next;
      marker_seen <= take_drain || (marker_seen && !clear_marker);
      header_open <= header_open_next;
      mover_ready <= state_next[MOVE_DATA] || state_next[MOVE_OPERANDS] || header_open_next;
    end

  always_ff @(posedge sram_clk)
    if (sram_rst)                 queue_write <= '0;
    else if (move_abort && moving) queue_write <= entry_start;
    else if (word_in)             queue_write <= queue_write + 1'b1;

  // The entry registers load the FIFO head in every cycle of the header
  // state, so their enables do not wait for the take. Until the take they
  // are unused, and the entry ahead is appended before they change. An
  // atomic header carries the count of its two entry words.
  always_ff @(posedge sram_clk)
    if (state[MOVE_HEADER]) begin
      entry_start      <= queue_write;
      entry_word_addr  <= fifo_data[WORD_ADDR_BITS-1:0];
      entry_word_count <= fifo_count;
      entry_pair       <= header_atomic;
    end

  always_ff @(posedge sram_clk)
    if (state[MOVE_HEADER])  word_addr <= fifo_data[WORD_ADDR_BITS-1:0];
    else if (word_in)        word_addr <= word_addr + 1'b1;

  // word_last flags the entry's last word, ahead of the count
  always_ff @(posedge sram_clk)
    if (state[MOVE_HEADER]) begin
      words_left <= fifo_count;
      word_last  <= fifo_count == 9'd1;
    end else if (word_in) begin
      words_left <= words_left - 1'b1;
      word_last  <= words_left == 9'd2;
    end

  always_ff @(posedge sram_clk)
    if (state[MOVE_HEADER])  operands_left <= 2'd3;
    else if (operand_in)     operands_left <= operands_left - 1'b1;

  always_ff @(posedge sram_clk)
    if (state[MOVE_HEADER])  first_pending <= 1'b1;
    else if (word_in)        first_pending <= 1'b0;

  // Engine start, a cycle after the header so the entry ahead is appended
  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      engine_begin  <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      engine_begin  <= header_take && header_atomic;
      operand_valid <= operand_in;
    end

  always_ff @(posedge sram_clk) begin
    if (state[MOVE_HEADER]) begin
      engine_pair <= fifo_data[WORD_ADDR_BITS-1:1];
      engine_op   <= fifo_top[12:11];
    end
    operand_word <= fifo_data[31:0];
  end

  assign engine_abort = move_abort && (state[MOVE_OPERANDS] || state[MOVE_ATOMIC]);

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------
  // A data word is written one cycle after it leaves the FIFO, which keeps
  // the FIFO compare away from the EBR inputs. The probe shows the word in
  // the cycle it is written, and the entry is appended in the same cycle.
  logic                  write_valid;
  logic                  write_last;
  logic                  write_first;
  logic                  write_full;
  logic [QUEUE_BITS-1:0] write_address;
  logic [35:0]           write_word;
  logic                  entry_first_full;
  logic                  first_full;

  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid            <= word_in;
      write_last             <= word_last;
      write_first            <= first_pending;
      write_full             <= word_data[35:32] == 4'hF;
      write_address          <= queue_write;
      write_word             <= word_data;
      probe_append_word_addr <= word_addr;
    end

  always_ff @(posedge sram_clk)
    if (write_valid && write_first) entry_first_full <= write_full;

  assign first_full             = write_first ? write_full : entry_first_full;
  assign append_step            = write_valid && write_last;
  assign mover_busy             = moving || write_valid;
  assign probe_append_valid     = write_valid;
  assign probe_append_data      = write_word[31:0];
  assign probe_append_enable    = write_word[35:32];

  queue_memory #(.WORDS(QUEUE_WORDS)) storage (
    .clk           (sram_clk),
    .write         (write_valid),
    .write_address (write_address),
    .write_data    (write_word),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // Entry list
  // --------------------------------------------------------------------------
  // The head copy feeds retirement. The search copy gives the atomic engine
  // each entry's pair range, whether its end pairs are written whole, and
  // where its words start in the queue. A slot is reused only once its
  // entry has retired, so the engine can search every unretired entry.
  logic [WORD_ADDR_BITS+11:0] entry_memory  [ENTRY_DEPTH];
  logic [SEARCH_BITS-1:0]     search_memory [ENTRY_DEPTH];
  logic [ENTRY_BITS:0]        entry_write;
  logic [ENTRY_BITS:0]        entry_read;
  logic [ENTRY_BITS:0]        entry_read_next;
  logic                       head_last;
  logic [SEARCH_BITS-1:0]     search_entry;

  assign search_entry = {entry_start,
                         probe_append_word_addr[0] && write_full,
                         !entry_word_addr[0] && first_full,
                         probe_append_word_addr[WORD_ADDR_BITS-1:1],
                         entry_word_addr[WORD_ADDR_BITS-1:1],
                         entry_word_addr[0]};

  always_ff @(posedge sram_clk)
    if (append_step) begin
      entry_memory[entry_write[ENTRY_BITS-1:0]]  <= {entry_pair && !write_full, entry_pair,
                                                     entry_word_count == 9'd1, entry_word_count, entry_word_addr};
      search_memory[entry_write[ENTRY_BITS-1:0]] <= search_entry;
    end

  assign {head_empty, head_pair, head_single, head_word_count, head_word_addr} =
           entry_memory[entry_read[ENTRY_BITS-1:0]];
  assign search_record = search_memory[search_slot];
  assign entry_tail    = entry_write[ENTRY_BITS-1:0];

  // head_valid is a flop. The head entry is the last one when the write
  // pointer equals the read pointer's successor, which is kept in a register.
  assign head_last = entry_write == entry_read_next;

  // The list is full at ENTRY_DEPTH - 3 unretired entries. header_open takes
  // the flag a cycle late, and an entry may be in the write stage, so three
  // slots stay in reserve. The flag steps with the count, and the count's
  // next values are formed ahead of the steps that select them.
  localparam logic [ENTRY_BITS:0] FULL_COUNT = (ENTRY_BITS + 1)'(ENTRY_DEPTH - 3);

  (* keep *) logic [ENTRY_BITS:0] unretired_up;
  (* keep *) logic [ENTRY_BITS:0] unretired_down;
  logic                           full_up;
  logic                           full_down;

  assign unretired_up   = unretired + 1'b1;
  assign unretired_down = unretired - 1'b1;
  assign full_up        = unretired >= FULL_COUNT - 1'b1;
  assign full_down      = unretired > FULL_COUNT;

  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      entry_write     <= '0;
      entry_read      <= '0;
      entry_read_next <= (ENTRY_BITS + 1)'(1);
      head_valid      <= 1'b0;
      unretired       <= '0;
      unretired_none  <= 1'b1;
      entry_full      <= 1'b0;
    end else begin
      if (append_step) entry_write <= entry_write + 1'b1;
      if (head_pop) begin
        entry_read      <= entry_read_next;
        entry_read_next <= entry_read_next + 1'b1;
      end
      head_valid <= append_step || (head_valid && !(head_pop && head_last));
      if (append_step && !retire_step) begin
        unretired  <= unretired_up;
        entry_full <= full_up;
      end else if (!append_step && retire_step) begin
        unretired  <= unretired_down;
        entry_full <= full_down;
      end
      unretired_none <= !append_step && (unretired == '0 || (unretired == (ENTRY_BITS + 1)'(1) && retire_step));
    end

`ifdef VERILATOR
  ready_registered: assert property (
    @(posedge sram_clk) disable iff (sram_rst)
      !$past(sram_rst) |-> header_open == (state[MOVE_HEADER] && !marker_seen && !$past(entry_full)) &&
      mover_ready == (state[MOVE_DATA] || state[MOVE_OPERANDS] || header_open)
  ) else $error("%m: registered header room or mover ready differs from its terms");

  full_flag: assert property (
    @(posedge sram_clk) disable iff (sram_rst) entry_full == (unretired >= FULL_COUNT)
  ) else $error("%m: full flag differs from the unretired count");

  header_copy: assert property (
    @(posedge sram_clk) disable iff (sram_rst) header_take |-> fifo_top == fifo_data[35:21]
  ) else $error("%m: registered header copy differs from the FIFO head");

  header_is_known: assert property (
    @(posedge sram_clk) disable iff (sram_rst)
      header_take && fifo_data[35:34] != CHANNEL_DRAIN |->
        (fifo_data[35:34] == CHANNEL_WRITE && fifo_data[29:21] != '0) ||
        (fifo_data[35:34] == CHANNEL_ATOMIC && fifo_data[29:21] == 9'd2 && !fifo_data[0])
  ) else $error("%m: command header that is neither a write nor an atomic pair");

  entry_list_bounds: assert property (
    @(posedge sram_clk) disable iff (sram_rst)
      head_valid == (entry_write != entry_read) &&
      (ENTRY_BITS + 1)'(entry_write - entry_read) <= (ENTRY_BITS + 1)'(ENTRY_DEPTH) && !(head_pop && !head_valid) &&
      unretired <= (ENTRY_BITS + 1)'(ENTRY_DEPTH) && !(retire_step && unretired == '0)
  ) else $error("%m: entry list overflow or underflow");
`endif

endmodule
