// ============================================================================
// zbt_controller.sv : SRAM port arbiter, retirement and read capture
// ============================================================================

module zbt_controller
  import rnic_pkg::*;
#(
  parameter int QUEUE_WORDS       = 2048,
  parameter int WAKE_CYCLES       = 16,
  parameter int SRAM_READ_LATENCY = 2,

  localparam int QUEUE_BITS  = $clog2(QUEUE_WORDS),
  localparam int PAIR_BITS   = WORD_ADDR_BITS - 1,
  localparam int READ_CYCLES = SRAM_READ_LATENCY + 3
) (
  input  logic                      sram_clk,
  input  logic                      sram_rst,

  // Oldest appended entry and the queue read port
  input  logic                      head_valid,
  input  logic [WORD_ADDR_BITS-1:0] head_word_addr,
  input  logic [8:0]                head_word_count,
  input  logic                      head_single,
  input  logic                      head_pair,
  input  logic                      head_empty,
  output logic                      head_pop,
  output logic [QUEUE_BITS-1:0]     read_address,
  input  logic [35:0]               read_data,

  // READ fetches
  input  logic                      fetch_request,
  input  logic [PAIR_BITS-1:0]      fetch_pair,
  input  logic                      fetch_last,
  output logic                      fetch_grant,
  input  logic                      cancel_request,
  output logic                      cancel_grant,
  output logic                      return_push,
  output logic [32:0]               return_word,
  output logic                      fetch_answered,

  // Atomic engine
  input  logic                      engine_read_request,
  input  logic                      engine_forward_request,
  input  logic [PAIR_BITS-1:0]      engine_pair,
  input  logic [QUEUE_BITS-1:0]     engine_forward_address,
  output logic                      engine_grant,
  output logic                      engine_data_valid,
  output logic [31:0]               engine_data,

  // Counters and sleep
  output logic                      credit_step,
  output logic                      retire_step,
  output logic                      retire_idle,
  input  logic                      sleep_request,
  output logic                      parked,

  // Pins, before the I/O registers
  output logic [20:0]               sram_address,
  output logic [3:0]                sram_byte_write_n,
  output logic                      sram_chip_enable_n,
  output logic                      sram_write_enable_n,
  output logic                      sram_output_enable_n,
  output logic                      sram_advance,
  output logic                      sram_clock_enable_n,
  output logic                      sram_sleep,
  output logic [35:0]               sram_dq_out,
  output logic                      sram_dq_drive,
  input  logic [35:0]               sram_dq_in
);

  // --------------------------------------------------------------------------
  // Sleep states
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    SLEEP_SERVE,
    SLEEP_PARKING,
    SLEEP_PARKED,
    SLEEP_WAKING
  } sleep_state_t;

  sleep_state_t sleep_state;
  logic [4:0]   sleep_count;
  logic         serving;
  (* keep *) logic serving_next;
  logic         pipeline_busy;

  // --------------------------------------------------------------------------
  // Write words
  // --------------------------------------------------------------------------
  // The oldest entry waits in the next registers, so the slot decision
  // reads only flops and the next entry starts in the cycle after the last
  // word of the current one.
  logic                      next_valid;
  logic [WORD_ADDR_BITS-1:0] next_addr;
  logic [8:0]                next_count;
  logic                      next_single;
  logic                      next_pair;
  logic                      next_empty;
  logic                      active_empty;
  logic                      next_take;
  logic                      active;
  logic [WORD_ADDR_BITS-1:0] current_addr;
  logic [8:0]                current_left;
  logic                      current_last;
  logic [QUEUE_BITS-1:0]     queue_position;
  logic                      write_available;
  logic [WORD_ADDR_BITS-1:0] write_addr;
  logic                      write_last;

  assign write_available = serving && (active || next_valid);
  assign write_addr      = active ? current_addr : next_addr;
  assign write_last      = active ? current_last : next_single;

  // --------------------------------------------------------------------------
  // Slot plan
  // --------------------------------------------------------------------------
  // The use of each cycle is decided one cycle ahead into the mode
  // register, so the issue, the addresses and the queue read port are
  // driven from flops. Reads go in aligned pairs whose two cycles are never
  // split, and an atomic's two write cycles are never split either, so a
  // READ sees a pair entirely before or entirely after an atomic. One idle
  // cycle separates a read from a following write, which lets DQ turn
  // round, and a write from a following read, because the SRAM may launch
  // read data on the edge that samples the write data. After a fetch pair
  // the next pair waits for four write cycles while writes are waiting, so
  // writes keep at least half of the cycles.
  localparam int MODE_WRITE          = 0;
  localparam int MODE_TURN           = 1;
  localparam int MODE_READ_FIRST     = 2;
  localparam int MODE_READ_SECOND    = 3;
  localparam int MODE_FORWARD_FIRST  = 4;
  localparam int MODE_FORWARD_SECOND = 5;

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_WRITE,
    SLOT_FETCH,
    SLOT_ENGINE_READ,
    SLOT_FORWARD
  } slot_t;

  logic [5:0]            mode;
  logic [5:0]            mode_next;
  logic                  mode_engine;
  logic                  engine_next;
  logic [PAIR_BITS-1:0]  plan_fetch_pair;
  logic                  plan_fetch_last;
  logic [PAIR_BITS-1:0]  plan_engine_pair;
  logic [PAIR_BITS-1:0]  second_pair;
  logic                  second_last;
  logic [QUEUE_BITS-1:0] plan_forward_address;
  logic [1:0]            write_run;
  logic                  write_run_full;
  logic                  write_open;
  logic                  forward_slot;
  (* keep *) logic       issue;
  (* keep *) logic       pair_opening;
  (* keep *) logic       plan_open;
  (* keep *) logic       want_engine;
  (* keep *) logic       want_fetch;
  logic                  free;
  logic                  want_read;
  slot_t                 slot;
  logic                  slot_read;
  logic [20:0]           slot_addr;
  logic                  slot_last;
  logic                  slot_empty;

  // The modes are one-hot flops, which keeps the decision shallow.
  // write_open is the write mode while serving, held in a flop of its own,
  // so the issue and the entry list pop are one gate from flops. The terms
  // of the decision are each formed from flops and kept as nets of their
  // own, so the next mode is one or two gates behind them.
  assign issue        = write_open && (active || next_valid);
  assign pair_opening = write_open && next_valid && !active && next_pair;
  assign plan_open    = !mode[MODE_READ_FIRST] && !mode[MODE_FORWARD_FIRST] && !engine_forward_request;
  assign slot_read    = mode[MODE_READ_FIRST] || mode[MODE_READ_SECOND];
  assign free         = !mode[MODE_READ_FIRST] && !mode[MODE_FORWARD_FIRST] && !pair_opening;

  assign want_engine = engine_read_request && serving;
  assign want_fetch  = fetch_request && serving && (write_run_full || !write_available);
  assign want_read   = want_engine || want_fetch;

  always_comb begin
    mode_next                      = '0;
    mode_next[MODE_READ_SECOND]    = mode[MODE_READ_FIRST];
    mode_next[MODE_FORWARD_SECOND] = mode[MODE_FORWARD_FIRST];
    mode_next[MODE_FORWARD_FIRST]  = free && engine_forward_request;
    mode_next[MODE_READ_FIRST]     = plan_open && !pair_opening && want_read && !issue;
    mode_next[MODE_TURN]           = plan_open && !pair_opening &&
                                     ((want_read && issue) || (!want_read && mode[MODE_READ_SECOND]));
    mode_next[MODE_WRITE]          = pair_opening ||
                                     (plan_open && !want_read && !mode[MODE_READ_SECOND]);
    engine_next                    = (mode[MODE_READ_FIRST] && mode_engine) ||
                                     (plan_open && !pair_opening && want_engine);
  end

  // The grants are decoded from the mode flops in the first cycle of the
  // pair, so the decision feeds nothing but the mode
  assign engine_grant = mode[MODE_FORWARD_FIRST] || (mode[MODE_READ_FIRST] && mode_engine);
  assign fetch_grant  = mode[MODE_READ_FIRST] && !mode_engine;
  assign cancel_grant = cancel_request && !slot_read;
  assign next_take    = !next_valid || (issue && !active);
  assign head_pop     = next_take && head_valid;

  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      mode           <= 6'b1 << MODE_WRITE;
      mode_engine    <= 1'b0;
      write_open     <= 1'b1;
      forward_slot   <= 1'b0;
      write_run      <= '0;
      write_run_full <= 1'b0;
    end else begin
      mode        <= mode_next;
      mode_engine <= engine_next;
      write_open   <= mode_next[MODE_WRITE] && serving_next;
      forward_slot <= mode_next[MODE_FORWARD_FIRST] || mode_next[MODE_FORWARD_SECOND];
      if (fetch_grant) begin
        write_run      <= '0;
        write_run_full <= 1'b0;
      end else if (issue && !write_run_full) begin
        write_run      <= write_run + 1'b1;
        write_run_full <= write_run == 2'd2;
      end
    end

  // Both requesters' pairs are copied in every cycle but the first of a
  // pair, so the copies never wait for the decision
  always_ff @(posedge sram_clk) begin
    if (!mode[MODE_READ_FIRST]) begin
      plan_fetch_pair  <= fetch_pair;
      plan_fetch_last  <= fetch_last;
      plan_engine_pair <= engine_pair;
    end else begin
      second_pair <= mode_engine ? plan_engine_pair : plan_fetch_pair;
      second_last <= !mode_engine && plan_fetch_last;
    end
    if (!mode[MODE_FORWARD_FIRST]) plan_forward_address <= engine_forward_address;
    else                           plan_forward_address <= plan_forward_address + 1'b1;
  end

  always_comb begin
    slot = SLOT_IDLE;
    if (issue)                                                  slot = SLOT_WRITE;
    else if (slot_read && mode_engine)                          slot = SLOT_ENGINE_READ;
    else if (slot_read)                                         slot = SLOT_FETCH;
    else if (forward_slot)                                      slot = SLOT_FORWARD;
  end

  assign slot_empty = active ? active_empty : next_empty;

  always_comb begin
    slot_addr = write_addr;
    slot_last = write_last;
    if (mode[MODE_READ_FIRST]) begin
      slot_addr = {mode_engine ? plan_engine_pair : plan_fetch_pair, 1'b0};
      slot_last = 1'b0;
    end else if (mode[MODE_READ_SECOND]) begin
      slot_addr = {second_pair, 1'b1};
      slot_last = second_last;
    end
  end

  // The queue read port serves the retirement, except in the engine's two
  // forwarding slots. forward_slot is the OR of their modes in a flop of
  // its own, so the EBR address is one gate from flops.
  assign read_address = forward_slot ? plan_forward_address : queue_position;

  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      next_valid <= 1'b0;
    end else if (next_take) begin
      next_valid  <= head_valid;
      next_addr   <= head_word_addr;
      next_count  <= head_word_count;
      next_single <= head_single;
      next_pair   <= head_pair;
      next_empty  <= head_empty;
    end

  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      active         <= 1'b0;
      queue_position <= '0;
    end else if (issue) begin
      active         <= !write_last;
      queue_position <= queue_position + 1'b1;
      if (active) begin
        current_addr <= current_addr + 1'b1;
        current_left <= current_left - 1'b1;
        current_last <= current_left == 9'd2;
      end else begin
        current_addr <= next_addr + 1'b1;
        current_left <= next_count - 1'b1;
        current_last <= next_count == 9'd2;
        active_empty <= next_empty;
      end
    end

  // --------------------------------------------------------------------------
  // Command stage, two cycles after the slot while the queue word is read
  // --------------------------------------------------------------------------
  slot_t                     fetch_kind;
  logic                      fetch_empty;
  logic                      fetch_forward;
  logic                      fetch_last_word;
  logic                      fetch_cancel;
  logic [WORD_ADDR_BITS-1:0] fetch_addr;
  slot_t                     command_kind;
  logic                      command_last;
  logic                      command_empty;
  logic                      command_forward;
  logic                      command_cancel;
  logic [WORD_ADDR_BITS-1:0] command_addr;
  logic                      command_count;
  logic                      command_write;
  logic                      command_read;
  logic                      port_read;
  logic                      port_read_delayed;

  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      fetch_kind      <= SLOT_IDLE;
      fetch_forward   <= 1'b0;
      fetch_cancel    <= 1'b0;
      command_kind    <= SLOT_IDLE;
      command_forward <= 1'b0;
      command_cancel  <= 1'b0;
    end else begin
      fetch_kind      <= slot;
      fetch_empty     <= slot_empty;
      fetch_forward   <= forward_slot;
      fetch_last_word <= slot_last;
      fetch_cancel    <= cancel_grant;
      fetch_addr      <= slot_addr;
      command_kind    <= fetch_kind;
      command_last    <= fetch_last_word;
      command_empty   <= fetch_empty;
      command_forward <= fetch_forward;
      command_cancel  <= fetch_cancel;
      command_addr    <= fetch_addr;
    end

  // The empty entry of a failed compare occupies its retirement cycles with
  // CE high. Its flag comes with the entry, so the chip enable does not
  // wait for the queue word.
  assign command_count = command_kind == SLOT_WRITE;
  assign command_write = command_count && !command_empty;
  assign command_read  = command_kind == SLOT_FETCH || command_kind == SLOT_ENGINE_READ;

  // The pin controls start inactive from configuration, because sram_rst
  // takes effect only at the first SRAM clock edge, which the I/O registers
  // pass to the pins in that same edge.
  initial begin
    sram_byte_write_n    = '1;
    sram_chip_enable_n   = 1'b1;
    sram_write_enable_n  = 1'b1;
    sram_output_enable_n = 1'b1;
  end

  // OE is low in the two cycles after each read command, while the SRAM
  // drives its data. The address moves only with a command, because the
  // queue's entry memory is read before its first write and the address of
  // an idle cycle would be unknown in simulation.
  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      sram_address         <= '0;
      sram_byte_write_n    <= '1;
      sram_chip_enable_n   <= 1'b1;
      sram_write_enable_n  <= 1'b1;
      sram_output_enable_n <= 1'b1;
      sram_advance         <= 1'b0;
      sram_clock_enable_n  <= 1'b0;
      port_read            <= 1'b0;
      port_read_delayed    <= 1'b0;
    end else begin
      sram_chip_enable_n   <= !(command_write || command_read);
      sram_write_enable_n  <= !command_write;
      sram_byte_write_n    <= command_count ? ~read_data[35:32] : 4'hF;
      sram_output_enable_n <= !(port_read || port_read_delayed);
      if (command_write || command_read)
        sram_address       <= command_addr;
      port_read            <= command_read;
      port_read_delayed    <= port_read;
    end

  // --------------------------------------------------------------------------
  // Write data, two cycles behind its command
  // --------------------------------------------------------------------------
  // The data stages have no reset, so the data of a command already at the
  // pins is still driven when sram_rst asserts, and the SRAM never writes
  // an undriven bus. Only the command stage starts them.
  logic        data_count;
  logic        data_drive;
  logic        data_last;
  logic [31:0] data_word;
  logic        parity_count;
  logic        parity_drive;
  logic        parity_last;
  logic [35:0] parity_word;
  logic        pin_count;
  logic        pin_last;
  logic        done_count;
  logic        done_retire;

  function automatic logic [35:0] with_parity(logic [31:0] data);
    logic [35:0] word;
    for (int b = 0; b < 4; b++) word[9*b +: 9] = {^data[8*b +: 8], data[8*b +: 8]};
    return word;
  endfunction

  always_ff @(posedge sram_clk) begin
    data_count    <= command_count && !sram_rst;
    data_drive    <= command_write && !sram_rst;
    data_last     <= command_last;
    data_word     <= read_data[31:0];
    parity_count  <= data_count;
    parity_drive  <= data_drive;
    parity_last   <= data_last;
    parity_word   <= with_parity(data_word);
    sram_dq_out   <= parity_word;
    sram_dq_drive <= parity_drive;
    pin_count     <= parity_count;
    pin_last      <= parity_last;
    done_count    <= pin_count;
    done_retire   <= pin_count && pin_last;
  end

  // A word counts as complete in the cycle after the I/O register shows it,
  // once the SRAM clock edge in the middle of that cycle has sampled it.
  // The last word of an entry has its own flop, so the retire step needs
  // no gate but the reset before it leaves for the write queue.
  assign credit_step = done_count && !sram_rst;
  assign retire_step = done_retire && !sram_rst;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // A read command at the port in cycle t reaches the pins at the edge of
  // t + 1. The SRAM launches its word on the edge one less than its read
  // latency after the command, the capture flops take it 0.83 ns after the
  // sram_clk edge of t + 2 plus the latency, and it is registered here at
  // the edge of t + 3 plus the latency (beadwork-rnic Interface Timing
  // Budgets, section 3.3). The tags follow each read and each cancel
  // through the same cycles.
  typedef struct packed {
    logic read;
    logic engine;
    logic last;
    logic cancel;
  } read_tag_t;

  read_tag_t [READ_CYCLES:0] tags;
  read_tag_t                 tag_out;
  logic [31:0]               captured_data;

  always_ff @(posedge sram_clk) begin
    if (sram_rst) begin
      for (int i = 0; i <= READ_CYCLES; i++) tags[i] <= '0;
    end else begin
      tags[0].read   <= command_read;
      tags[0].engine <= command_kind == SLOT_ENGINE_READ;
      tags[0].last   <= command_last;
      tags[0].cancel <= command_cancel;
      for (int i = 1; i <= READ_CYCLES; i++) tags[i] <= tags[i-1];
    end
    captured_data <= {sram_dq_in[34:27], sram_dq_in[25:18], sram_dq_in[16:9], sram_dq_in[7:0]};
  end

  // Parity is not checked on reads, so its bits are not registered
  assign tag_out = tags[READ_CYCLES];

  assign return_push    = (tag_out.read && !tag_out.engine) || tag_out.cancel;
  assign return_word    = {tag_out.cancel, tag_out.cancel ? 32'd0 : captured_data};
  assign fetch_answered = (tag_out.read && !tag_out.engine && tag_out.last) || tag_out.cancel;

  // Forwarded words come from the queue read port, the others from the SRAM
  assign engine_data_valid = command_forward || (tag_out.read && tag_out.engine);
  assign engine_data       = command_forward ? read_data[31:0] : captured_data;

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  logic tags_busy;

  always_comb begin
    tags_busy = 1'b0;
    for (int i = 0; i <= READ_CYCLES; i++) tags_busy |= tags[i].read || tags[i].cancel;
  end

  assign pipeline_busy = fetch_kind != SLOT_IDLE || fetch_cancel || command_kind != SLOT_IDLE ||
                         command_cancel || data_count || parity_count || pin_count || done_count ||
                         tags_busy;
  // The idle flag is registered. Its users, the sleep entry and the clear,
  // see no new work arrive once they wait for it, so a flag a cycle late is
  // only a cycle slower.
  always_ff @(posedge sram_clk)
    if (sram_rst) retire_idle <= 1'b1;
    else          retire_idle <= !active && !next_valid && !head_valid && !pipeline_busy &&
                                 (mode[MODE_WRITE] || mode[MODE_TURN]);

  // --------------------------------------------------------------------------
  // Sleep after a drain
  // --------------------------------------------------------------------------
  // serving is a flop of its own, high exactly in SLEEP_SERVE, and it is
  // loaded in every cycle from the next state, which write_open also takes
  always_comb begin
    serving_next = sleep_state == SLEEP_SERVE;
    case (sleep_state)
      SLEEP_SERVE:   if (sleep_request && retire_idle) serving_next = 1'b0;
      SLEEP_PARKING: if (!sleep_request) serving_next = 1'b1;
      SLEEP_WAKING:  if (sleep_count == 5'(WAKE_CYCLES - 1)) serving_next = 1'b1;
      default: ;
    endcase
  end

  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      sleep_state <= SLEEP_SERVE;
      sleep_count <= '0;
      sram_sleep  <= 1'b0;
      serving     <= 1'b1;
    end else begin
      serving <= serving_next;
      case (sleep_state)
        SLEEP_SERVE:
          if (sleep_request && retire_idle) begin
            sleep_state <= SLEEP_PARKING;
            sleep_count <= '0;
          end

        // CE is already high, two more cycles pass before ZZ rises
        SLEEP_PARKING:
          if (!sleep_request) begin
            sleep_state <= SLEEP_SERVE;
          end else if (sleep_count == 5'd1) begin
            sleep_state <= SLEEP_PARKED;
            sram_sleep  <= 1'b1;
          end else begin
            sleep_count <= sleep_count + 1'b1;
          end

        SLEEP_PARKED:
          if (!sleep_request) begin
            sleep_state <= SLEEP_WAKING;
            sleep_count <= '0;
            sram_sleep  <= 1'b0;
          end

        SLEEP_WAKING:
          if (sleep_count == 5'(WAKE_CYCLES - 1)) begin
            sleep_state <= SLEEP_SERVE;
          end else begin
            sleep_count <= sleep_count + 1'b1;
          end
      endcase
    end

  assign parked = sleep_state == SLEEP_PARKED;

`ifdef VERILATOR
  // Turnaround, pairs kept whole and the atomic's two write cycles adjacent
  write_after_read: assert property (
    @(posedge sram_clk) disable iff (sram_rst) command_read |=> !command_count
  ) else $error("%m: write command right after a read command");

  read_after_write: assert property (
    @(posedge sram_clk) disable iff (sram_rst) command_count |=> !command_read
  ) else $error("%m: read command right after a write command");

  pair_whole: assert property (
    @(posedge sram_clk) disable iff (sram_rst)
      mode[MODE_READ_FIRST] |=> mode[MODE_READ_SECOND] && mode_engine == $past(mode_engine)
  ) else $error("%m: the two reads of a pair were split");

  write_open_flop: assert property (
    @(posedge sram_clk) disable iff (sram_rst)
      write_open == (mode[MODE_WRITE] && serving) &&
      forward_slot == (mode[MODE_FORWARD_FIRST] || mode[MODE_FORWARD_SECOND])
  ) else $error("%m: write_open or forward_slot differs from the modes");

  atomic_whole: assert property (
    @(posedge sram_clk) disable iff (sram_rst) issue && !active && next_pair |=> issue
  ) else $error("%m: the two write cycles of an atomic were split");
`endif

`ifndef SYNTHESIS
  if (WAKE_CYCLES < 1 || WAKE_CYCLES > 32) begin : wake_check
    $error("zbt_controller WAKE_CYCLES must be 1 to 32");
  end
  if (SRAM_READ_LATENCY < 1 || SRAM_READ_LATENCY > 4) begin : latency_check
    $error("zbt_controller SRAM_READ_LATENCY must be 1 to 4");
  end
`endif

endmodule
