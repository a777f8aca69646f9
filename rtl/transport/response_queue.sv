// ============================================================================
// response_queue.sv : per-QP ordered response slots for the egress
// ============================================================================

module response_queue
  import rnic_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // Entries from the sequencer, whose READ fields the queue sets itself
  /* verilator lint_off UNUSEDSIGNAL */
  input  response_t                response,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     response_valid,
  output logic                     response_ready,
  input  logic                     response_pending,
  input  logic                     response_wait,
  input  logic [RESPONSE_BITS-1:0] response_wait_slot,
  output logic [RESPONSE_BITS-1:0] response_slot,

  // FLUSH completion
  input  logic                     flush_done_valid,
  input  logic [RESPONSE_BITS-1:0] flush_done_slot,

  // Atomic results
  input  logic                     atomic_fill_valid,
  output logic                     atomic_fill_ready,
  input  logic [RESPONSE_BITS-1:0] atomic_fill_slot,
  input  logic [63:0]              atomic_fill_value,

  // READ packets from the read engine
  input  logic                     read_packet_valid,
  input  logic [RESPONSE_BITS-1:0] read_packet_slot,
  input  logic [PSN_BITS-1:0]      read_packet_psn,
  input  read_part_t               read_packet_part,
  input  logic [10:0]              read_packet_bytes,
  output logic                     read_packet_take,
  output logic [RESPONSE_SLOTS-1:0] response_head,

  // Remote addressing from the transport
  output logic                     remote_lookup,
  output logic [QP_BITS-1:0]       remote_qp,
  input  remote_t                  remote,

  // Egress builder
  output response_t                egress_response,
  output remote_t                  egress_remote,
  output logic                     egress_valid,
  input  logic                     egress_ready,
  input  logic                     egress_empty,

  input  logic                     power_fail_latched,
  input  logic                     lane_stop,
  input  logic                     lane_clear
);

  localparam int SLOTS = RESPONSE_SLOTS;

  // --------------------------------------------------------------------------
  // Entry words, four 36-bit words per slot in one EBR
  // --------------------------------------------------------------------------
  // Words 0 and 1 hold the header. Words 2 and 3 hold the atomic value and
  // nothing else, so a result is copied in without reading the entry.
  typedef struct packed {
    logic [23:0] psn;
    logic [7:0]  syndrome;
    logic [23:0] msn;
    logic [15:0] vlan_tci;
  } header_t;

  logic        store_write;
  logic [6:0]  store_write_address;
  logic [35:0] store_write_data;
  logic        store_read;
  logic [6:0]  store_read_address;
  logic [35:0] store_read_data;

  transport_ram #(.WIDTH(36), .DEPTH(128)) store_ram (
    .clk           (clk),
    .write_enable  (store_write),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .read_enable   (store_read),
    .read_address  (store_read_address),
    .read_data     (store_read_data)
  );

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0]                    valid;
  logic [SLOTS-1:0]                    ready;           // sendable, READ entries excepted
  logic [SLOTS-1:0]                    is_read;         // sent once per presented packet
  logic [SLOTS-1:0]                    waiting;         // waits for an atomic result
  logic [SLOTS-1:0][RESPONSE_BITS-1:0] wait_slot;
  logic [SLOTS-1:0][2:0]               slot_kind;
  logic [SLOTS-1:0]                    slot_vlan;
  logic [SLOTS-1:0][QP_BITS-1:0]       slot_qp;
  logic [SLOTS-1:0]                    has_earlier;     // an older entry of the QP is queued
  logic [SLOTS-1:0][RESPONSE_BITS-1:0] earlier;         // the next older entry of the QP
  logic [SLOTS-1:0]                    has_later;       // a younger entry of the QP is queued

  // Bit SLOTS * i + j, for i < j, is set when slot i arrived before slot j.
  // A READ entry that sends a packet other than its last arrives again, so
  // READs of different QPs take turns packet by packet.
  logic [SLOTS*SLOTS-1:0]              arrived_first;

  function automatic logic arrived_before(int i, int j);
    return i < j ? arrived_first[SLOTS*i + j] : !arrived_first[SLOTS*j + i];
  endfunction

  function automatic logic [RESPONSE_BITS-1:0] encode(logic [SLOTS-1:0] one_hot);
    logic [RESPONSE_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++)
      if (one_hot[i]) index = index | RESPONSE_BITS'(i);
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Presented READ packet
  // --------------------------------------------------------------------------
  // The packet is registered before it reaches the choice. The view is
  // cleared by the take, because the read engine moves to its next packet
  // in the cycle after.
  logic [SLOTS-1:0]         read_named;      // one-hot slot of the presented packet
  logic [PSN_BITS-1:0]      read_view_psn;
  read_part_t               read_view_part;
  logic [10:0]              read_view_bytes;

  always_ff @(posedge clk) begin
    read_named      <= read_packet_valid && !read_packet_take && !rst && !lane_clear
                     ? SLOTS'(1) << read_packet_slot : '0;
    read_view_psn   <= read_packet_psn;
    read_view_part  <= read_packet_part;
    read_view_bytes <= read_packet_bytes;
  end

  // --------------------------------------------------------------------------
  // Choice of the next entry
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] sendable;
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] oldest;
  logic             others_sendable;
  logic             stop;
  logic             pick_valid;

  // Every other kind of entry goes before a READ packet, so a long READ
  // response never holds back a single-packet response. The flag is a
  // cycle late, which only delays a choice or lets one READ packet pass a
  // response that turned sendable in the cycle of the choice.
  assign sendable = valid & ~has_earlier & (ready | (is_read & read_named));
  assign eligible = sendable & ~(is_read & {SLOTS{others_sendable}});

  always_ff @(posedge clk)
    others_sendable <= |(sendable & ~is_read);
  assign stop     = power_fail_latched || lane_stop;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic older_eligible;
      older_eligible = 1'b0;
      for (int j = 0; j < SLOTS; j++)
        if (j != i && eligible[j] && arrived_before(j, i))
          older_eligible = 1'b1;
      oldest[i] = eligible[i] && !older_eligible;
    end
  end

  // --------------------------------------------------------------------------
  // Output sequence
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    OUT_IDLE,
    OUT_ENCODE,
    OUT_READ,
    OUT_FILL,
    OUT_PRESENT
  } out_step_t;

  out_step_t                out_step;
  logic [SLOTS-1:0]         choice;
  logic [RESPONSE_BITS-1:0] choice_slot;
  logic                     choice_read;
  logic [1:0]               read_word;
  logic [1:0]               fill_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [143:0]             fill;
  /* verilator lint_on UNUSEDSIGNAL */
  header_t                  header;
  logic                     presented;
  logic                     packet_held;
  logic                     taken;
  logic                     freeing;
  logic                     releasing;       // the entry taken last cycle leaves
  logic                     rotating;        // the READ entry taken last cycle goes behind
  logic [RESPONSE_BITS-1:0] release_slot;
  logic [SLOTS-1:0]         freed;

  // Some entry is the oldest whenever one is eligible, so the choice needs
  // no wait for the age comparison. While the last entry taken is being
  // released, the chains are not yet up to date and no choice is made. The
  // choice also waits until the egress stage is empty, so that a response
  // that turns ready while a packet waits there is chosen next.
  assign pick_valid   = out_step == OUT_IDLE && !releasing && !rotating && egress_empty
                     && !stop && !lane_clear && |eligible;
  assign header       = header_t'(fill[143:72]);
  assign egress_valid = presented && !stop && packet_held;
  assign taken        = egress_valid && egress_ready;

  // A READ entry leaves with its last packet
  assign freeing          = taken && (!choice_read || read_view_part == PART_LAST
                                                   || read_view_part == PART_ONLY);
  assign freed            = releasing ? SLOTS'(1) << release_slot : '0;
  assign read_packet_take = taken && choice_read;

  assign egress_response.kind         = response_kind_t'(slot_kind[choice_slot]);
  assign egress_response.qp           = slot_qp[choice_slot];
  assign egress_response.psn          = choice_read ? read_view_psn : header.psn;
  assign egress_response.syndrome     = header.syndrome;
  assign egress_response.msn          = header.msn;
  assign egress_response.vlan_present = slot_vlan[choice_slot];
  assign egress_response.vlan_tci     = header.vlan_tci;
  assign egress_response.atomic_value = {fill[67:36], fill[31:0]};
  assign egress_response.read_part    = choice_read ? read_view_part : PART_FIRST;
  assign egress_response.read_bytes   = choice_read ? read_view_bytes : 11'd0;

  // The lookup goes out with the first word read, and its answer comes two
  // cycles later with the second word
  assign remote_lookup = out_step == OUT_READ && read_word == 2'd0;
  assign remote_qp     = slot_qp[choice_slot];

  always_ff @(posedge clk) begin
    case (out_step)
      OUT_IDLE: begin
        choice <= oldest;
        if (pick_valid)
          out_step <= OUT_ENCODE;
      end

      OUT_ENCODE: begin
        choice_slot <= encode(choice);
        choice_read <= |(choice & is_read);
        read_word   <= 2'd0;
        out_step    <= OUT_READ;
      end

      OUT_READ: begin
        read_word <= read_word + 2'd1;
        fill_word <= read_word;
        if (read_word == 2'd3)
          out_step <= OUT_FILL;
      end

      OUT_FILL: begin
        presented <= 1'b1;
        out_step  <= OUT_PRESENT;
      end

      // A READ packet that is no longer presented gives up the choice
      OUT_PRESENT:
        if (taken || !packet_held) begin
          presented <= 1'b0;
          out_step  <= OUT_IDLE;
        end

      default: out_step <= OUT_IDLE;
    endcase

    if (out_step == OUT_READ && read_word != 2'd0 || out_step == OUT_FILL)
      case (fill_word)
        2'd0: fill[143:108] <= store_read_data;
        2'd1: fill[107:72]  <= store_read_data;
        2'd2: fill[71:36]   <= store_read_data;
        2'd3: fill[35:0]    <= store_read_data;
      endcase
    if (out_step == OUT_READ && read_word == 2'd2)
      egress_remote <= remote;

    // Registered, so no comparison sits in front of the take. The read
    // engine holds a packet until it is taken, so the flag only falls when
    // a packet is withdrawn.
    packet_held <= !choice_read || read_named[choice_slot];

    // The slot state and the chains are updated one cycle after the take,
    // so that the take decision does not reach every slot's chain flags.
    releasing    <= freeing;
    rotating     <= taken && choice_read && !freeing;
    release_slot <= choice_slot;

    if (rst || lane_clear) begin
      out_step  <= OUT_IDLE;
      presented <= 1'b0;
      releasing <= 1'b0;
      rotating  <= 1'b0;
    end
  end

  // Oldest entry of each QP, for the read engine
  always_ff @(posedge clk)
    response_head <= valid & ~has_earlier;

  // --------------------------------------------------------------------------
  // Push
  // --------------------------------------------------------------------------
  // A push is only registered in the cycle it is taken. Its words are
  // written in the four cycles after, the QP comparison is registered in
  // the first and the entry is linked into its chain in the second. The
  // next slot is found from registers, so neither the slot search nor the
  // chain sits behind the handshake.
  logic                     accept;
  logic                     take;
  logic [2:0]               push_count;
  logic [143:0]             staged;
  logic [RESPONSE_BITS-1:0] staged_slot;
  logic [QP_BITS-1:0]       staged_qp;
  logic [2:0]               staged_kind;
  logic                     staged_vlan;
  logic                     staged_pending;
  logic                     staged_wait;
  logic [RESPONSE_BITS-1:0] staged_wait_slot;
  logic                     linking;
  logic                     slot_free;
  logic [SLOTS-1:0]         reserved;        // pushed, kept until the next push
  logic [SLOTS-1:0]         linked;
  logic [SLOTS-1:0]         arriving;        // linked, or a READ entry sent round again
  logic [SLOTS-1:0]         same_qp_staged;
  logic [SLOTS-1:0]         tail;
  logic                     staged_done;
  logic                     tail_any;
  logic                     tail_chosen;
  header_t                  incoming;

  assign response_ready = accept && !lane_clear && !rst;
  assign take           = response_valid && response_ready;
  assign linking        = push_count == 3'd2;
  assign linked         = linking ? SLOTS'(1) << staged_slot : '0;
  assign arriving       = linked | (rotating ? SLOTS'(1) << release_slot : '0);
  assign tail           = same_qp_staged & valid & ~has_later;
  assign tail_any       = |tail;
  assign tail_chosen    = tail[release_slot];
  assign staged_done    = flush_done_valid && flush_done_slot == staged_slot;

  assign incoming.psn      = response.psn;
  assign incoming.syndrome = response.syndrome;
  assign incoming.msn      = response.msn;
  assign incoming.vlan_tci = response.vlan_tci;

  // The lowest free slot is isolated with a carry chain, so no priority
  // chain of 32 stages forms
  logic [SLOTS-1:0] candidates;
  logic [SLOTS-1:0] lowest_free;

  assign candidates  = ~valid & ~reserved;
  assign lowest_free = candidates & (~candidates + SLOTS'(1));

  // --------------------------------------------------------------------------
  // Atomic result copy
  // --------------------------------------------------------------------------
  // A result waits until the push in progress has been linked, so an entry
  // taken up to the cycle of the result's handshake is found. Pushes are
  // held off while the result is copied.
  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_WAIT,
    FILL_MATCH,
    FILL_PICK,
    FILL_HIGH,
    FILL_LOW
  } fill_step_t;

  fill_step_t               fill_step;
  logic                     fill_take;
  logic [RESPONSE_BITS-1:0] fill_slot;
  logic [63:0]              fill_value;
  logic [SLOTS-1:0]         waiters;
  logic [SLOTS-1:0]         lowest_waiter;
  logic [RESPONSE_BITS-1:0] fill_target;

  assign atomic_fill_ready = fill_step == FILL_IDLE && !lane_clear && !rst;
  assign fill_take         = atomic_fill_valid && atomic_fill_ready;
  assign lowest_waiter     = waiters & (~waiters + SLOTS'(1));

  always_ff @(posedge clk) begin
    case (fill_step)
      FILL_IDLE:
        if (fill_take) begin
          fill_slot  <= atomic_fill_slot;
          fill_value <= atomic_fill_value;
          fill_step  <= FILL_WAIT;
        end

      FILL_WAIT:  if (push_count == 3'd0) fill_step <= FILL_MATCH;

      FILL_MATCH: begin
        for (int i = 0; i < SLOTS; i++)
          waiters[i] <= valid[i] && waiting[i] && wait_slot[i] == fill_slot;
        fill_step <= FILL_PICK;
      end

      FILL_PICK: begin
        fill_target <= encode(lowest_waiter);
        if (|waiters)
          fill_step <= FILL_HIGH;
        else
          fill_step <= FILL_IDLE;
      end

      FILL_HIGH: fill_step <= FILL_LOW;

      FILL_LOW: begin
        waiters[fill_target] <= 1'b0;
        fill_step            <= FILL_PICK;
      end

      default: fill_step <= FILL_IDLE;
    endcase

    if (rst || lane_clear)
      fill_step <= FILL_IDLE;
  end

  // --------------------------------------------------------------------------
  // Entry memory port
  // --------------------------------------------------------------------------
  always_comb begin
    store_write         = push_count != 3'd0 || fill_step == FILL_HIGH || fill_step == FILL_LOW;
    store_write_address = {staged_slot, 2'(push_count - 3'd1)};
    case (push_count)
      3'd1:    store_write_data = staged[143:108];
      3'd2:    store_write_data = staged[107:72];
      3'd3:    store_write_data = staged[71:36];
      default: store_write_data = staged[35:0];
    endcase
    if (fill_step == FILL_HIGH) begin
      store_write_address = {fill_target, 2'd2};
      store_write_data    = {4'd0, fill_value[63:32]};
    end else if (fill_step == FILL_LOW) begin
      store_write_address = {fill_target, 2'd3};
      store_write_data    = {4'd0, fill_value[31:0]};
    end
    store_read          = out_step == OUT_READ;
    store_read_address  = {choice_slot, read_word};
  end

  // --------------------------------------------------------------------------
  // Push sequence and slot state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (take) begin
      staged           <= {incoming, 4'd0, response.atomic_value[63:32], 4'd0, response.atomic_value[31:0]};
      staged_slot      <= response_slot;
      reserved         <= SLOTS'(1) << response_slot;
      staged_qp        <= response.qp;
      staged_kind      <= response.kind;
      staged_vlan      <= response.vlan_present;
      staged_pending   <= response_pending && !(flush_done_valid && flush_done_slot == response_slot);
      staged_wait      <= response_wait;
      staged_wait_slot <= response_wait_slot;
      push_count       <= 3'd1;
    end else if (push_count != 3'd0) begin
      push_count <= push_count == 3'd4 ? 3'd0 : push_count + 3'd1;
    end

    // A FLUSH may complete before its entry is linked
    if (push_count != 3'd0 && staged_done)
      staged_pending <= 1'b0;

    if (push_count == 3'd1) begin
      for (int i = 0; i < SLOTS; i++)
        same_qp_staged[i] <= valid[i] && slot_qp[i] == staged_qp;
    end

    // The next slot moves only after a push, or while none is free
    if (push_count == 3'd1 || !slot_free) begin
      response_slot <= encode(lowest_free);
      slot_free     <= |candidates;
    end

    // Pushes take turns with the copy of a result
    accept <= (push_count == 3'd0 && !take || push_count == 3'd4)
           && fill_step == FILL_IDLE && !fill_take && slot_free;

    // Slot state
    for (int i = 0; i < SLOTS; i++) begin
      if (freed[i]) begin
        valid[i]     <= 1'b0;
        ready[i]     <= 1'b0;
        has_later[i] <= 1'b0;
      end
      if (has_earlier[i] && releasing && earlier[i] == release_slot)
        has_earlier[i] <= 1'b0;
      if (flush_done_valid && flush_done_slot == RESPONSE_BITS'(i) && valid[i])
        ready[i] <= 1'b1;
      if (fill_step == FILL_LOW && fill_target == RESPONSE_BITS'(i)) begin
        waiting[i] <= 1'b0;
        ready[i]   <= 1'b1;
      end
      if (linking && tail[i])
        has_later[i] <= 1'b1;
      if (linked[i]) begin
        valid[i]       <= 1'b1;
        ready[i]       <= staged_kind != 3'(RESPONSE_READ) && !staged_wait
                       && (!staged_pending || staged_done);
        is_read[i]     <= staged_kind == 3'(RESPONSE_READ);
        waiting[i]     <= staged_wait;
        wait_slot[i]   <= staged_wait_slot;
        slot_kind[i]   <= staged_kind;
        slot_vlan[i]   <= staged_vlan;
        slot_qp[i]     <= staged_qp;
        // An entry that leaves in this cycle holds back nothing. The tail
        // is one entry at most, so the take joins only at the end.
        has_earlier[i] <= tail_any && !(releasing && tail_chosen);
        earlier[i]     <= encode(tail);
        has_later[i]   <= 1'b0;
      end
      for (int j = 0; j < SLOTS; j++) begin
        if (j > i && arriving[j])
          arrived_first[SLOTS*i + j] <= 1'b1;
        else if (j > i && arriving[i])
          arrived_first[SLOTS*i + j] <= 1'b0;
      end
    end

    if (rst || lane_clear) begin
      valid         <= '0;
      ready         <= '0;
      waiting       <= '0;
      has_earlier   <= '0;
      has_later     <= '0;
      push_count    <= 3'd0;
      reserved      <= '0;
      response_slot <= '0;
      slot_free     <= 1'b1;
      accept        <= 1'b1;
    end
  end

endmodule
