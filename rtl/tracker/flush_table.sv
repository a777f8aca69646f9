// ============================================================================
// flush_table.sv : pending flushes waiting on the visible or retired sequence
// ============================================================================

module flush_table
  import rnic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      insert_valid,
  output logic                      insert_ready,
  input  logic [RESPONSE_BITS-1:0]  insert_slot,
  input  logic [SEQ_BITS-1:0]       insert_target,
  input  logic                      insert_persistent,
  input  logic [31:0]               insert_wait,

  input  logic [SEQ_BITS-1:0]       visible_seq,
  input  logic [SEQ_BITS-1:0]       retired_seq,

  input  logic                      report_hold,
  output logic                      done_valid,
  output logic [RESPONSE_BITS-1:0]  done_slot,
  output logic [31:0]               done_wait,
  output logic                      done_persistent,
  output logic                      pending,

  input  logic                      lane_failed,
  input  logic                      lane_clear
);

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  logic [FLUSH_SLOTS-1:0]   slot_valid;
  logic [FLUSH_SLOTS-1:0]   slot_reached;
  logic [FLUSH_SLOTS-1:0]   slot_persistent;
  logic [FLUSH_SLOTS-1:0][RESPONSE_BITS-1:0] slot_response;
  logic [FLUSH_SLOTS-1:0][SEQ_BITS-1:0]      slot_target;
  logic [FLUSH_SLOTS-1:0][31:0]              slot_wait;

  logic                     blocked;
  logic                     insert;
  logic                     free_any;
  logic [FLUSH_SLOTS-1:0]   free_one;
  logic [FLUSH_SLOTS-1:0]   store_one;
  logic [FLUSH_SLOTS-1:0]   report_one;
  logic [FLUSH_SLOTS-1:0]   complete;
  logic [FLUSH_SLOTS-1:0]   valid_kept;
  logic [FLUSH_SLOTS-1:0]   valid_next;
  logic [FLUSH_SLOTS-1:0]   valid_held;
  logic                     inserted;
  logic                     report;

  logic                     incoming;
  logic [RESPONSE_BITS-1:0] incoming_slot;
  logic [SEQ_BITS-1:0]      incoming_target;
  logic                     incoming_persistent;
  logic [31:0]              incoming_wait;

  // lowest set bit
  function automatic logic [FLUSH_SLOTS-1:0] lowest(logic [FLUSH_SLOTS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // An insertion is registered and written into its slot in the next cycle,
  // which keeps the slot search and the slot enables off the path from
  // insert_valid. The free slot found in that cycle is already promised, so
  // insert_ready is low in the cycle after an insertion.
  assign insert_ready = !rst && !lane_clear && free_any && !inserted;
  assign insert       = insert_valid && insert_ready;
  assign store_one    = incoming ? free_one : '0;
  assign pending      = |slot_valid || incoming;

  // Blocked until lane_clear
  assign complete     = slot_valid & slot_reached;
  assign report       = |complete && !report_hold && !blocked && !lane_failed && !lane_clear;
  assign report_one   = report ? lowest(complete) : '0;

  // The failed state outlasts the clear pulse by a few cycles, so only a
  // failure with a flush pending sets the block, and the table emptied by
  // the clear stays open.
  always_ff @(posedge clk) begin
    if (rst || lane_clear)           blocked <= 1'b0;
    else if (lane_failed && pending) blocked <= 1'b1;
  end

  // Slot valid and free slot. The search ignores the slot reported in the
  // same cycle, which is found free one cycle later, so the choice of the
  // report and the search for a free slot never follow each other.
  assign valid_kept = slot_valid & ~report_one;
  assign valid_next = (rst || lane_clear) ? '0 : valid_kept | store_one;
  assign valid_held = (rst || lane_clear) ? '0 : slot_valid | store_one;

  always_ff @(posedge clk) begin
    slot_valid <= valid_next;
    free_one   <= lowest(~valid_held);
    free_any   <= !(&valid_held);
    inserted   <= insert;
    incoming   <= insert;
  end

  // Fields need no enable, wait plus one
  always_ff @(posedge clk) begin
    incoming_slot       <= insert_slot;
    incoming_target     <= insert_target;
    incoming_persistent <= insert_persistent;
    incoming_wait       <= insert_wait + 1'b1;
  end

  // Registered compare, frozen wait
  always_ff @(posedge clk) begin
    for (int n = 0; n < FLUSH_SLOTS; n++) begin
      if (store_one[n]) begin
        slot_response[n]   <= incoming_slot;
        slot_target[n]     <= incoming_target;
        slot_persistent[n] <= incoming_persistent;
        slot_wait[n]       <= incoming_wait;
        slot_reached[n]    <= 1'b0;
      end else begin
        slot_reached[n] <= slot_reached[n]
                         || seq_reached(slot_persistent[n] ? retired_seq : visible_seq, slot_target[n]);
        if (!slot_reached[n] && slot_wait[n] != '1) slot_wait[n] <= slot_wait[n] + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completion report
  // --------------------------------------------------------------------------
  // The slot is chosen and freed in one cycle and its fields leave in the
  // next. A slot freed this way is not written again before its fields have
  // been read, because an insertion takes effect at the end of a cycle.
  logic [FLUSH_SLOTS-1:0]   reported;
  logic [RESPONSE_BITS-1:0] chosen_response;
  logic [31:0]              chosen_wait;
  logic                     chosen_persistent;

  // Fields of the chosen slot
  always_comb begin
    chosen_response   = '0;
    chosen_wait       = '0;
    chosen_persistent = 1'b0;
    for (int n = 0; n < FLUSH_SLOTS; n++) begin
      if (reported[n]) begin
        chosen_response   = chosen_response | slot_response[n];
        chosen_wait       = chosen_wait | slot_wait[n];
        chosen_persistent = chosen_persistent | slot_persistent[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || lane_clear) begin
      reported   <= '0;
      done_valid <= 1'b0;
    end else begin
      reported   <= report_one;
      done_valid <= |reported;
    end
    done_slot       <= chosen_response;
    done_wait       <= chosen_wait;
    done_persistent <= chosen_persistent;
  end

endmodule
