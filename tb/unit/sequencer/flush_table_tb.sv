// ============================================================================
// flush_table_tb.sv : unit testbench for the pending-flush table
// ============================================================================

module flush_table_tb;

  import rnic_pkg::*;

  localparam int FAILURE_PRINTS = 40;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic                 clk               = 1'b0;
  logic                 rst               = 1'b1;
  logic                 insert_valid      = 1'b0;
  logic                 insert_ready;
  logic [4:0]           insert_slot       = '0;
  logic [SEQ_BITS-1:0]  insert_target     = '0;
  logic                 insert_persistent = 1'b0;
  logic [31:0]          insert_wait       = '0;
  logic [SEQ_BITS-1:0]  visible_seq       = '1;
  logic [SEQ_BITS-1:0]  retired_seq       = '1;
  logic                 report_hold       = 1'b0;
  logic                 done_valid;
  logic [4:0]           done_slot;
  logic [31:0]          done_wait;
  logic                 done_persistent;
  logic                 pending;
  logic                 lane_failed       = 1'b0;
  logic                 lane_clear        = 1'b0;

  always #5 clk = ~clk;

  flush_table dut (
    .clk               (clk),
    .rst               (rst),
    .insert_valid      (insert_valid),
    .insert_ready      (insert_ready),
    .insert_slot       (insert_slot),
    .insert_target     (insert_target),
    .insert_persistent (insert_persistent),
    .insert_wait       (insert_wait),
    .visible_seq       (visible_seq),
    .retired_seq       (retired_seq),
    .report_hold       (report_hold),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_wait         (done_wait),
    .done_persistent   (done_persistent),
    .pending           (pending),
    .lane_failed       (lane_failed),
    .lane_clear        (lane_clear)
  );

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------
  // Slots are taken lowest free first and reported lowest complete first, so
  // the model follows the table slot by slot. A flush taken at the end of
  // cycle t is written into its slot one cycle later and compares from cycle
  // t + 2. It is complete from the cycle after its comparison holds, is
  // chosen and freed in that cycle, and its report leaves two cycles later.
  // A slot freed at an edge is offered to insertions from the next edge.
  typedef struct {
    bit          used;
    int          response;
    logic [23:0] target;
    bit          persistent;
    longint      query_cycle;
    longint      insert_cycle;
    longint      reached_cycle;
  } slot_t;

  slot_t   slots [FLUSH_SLOTS];
  longint  cycle;
  bit      blocked;
  int      passed;
  int      failed;
  int      reports;
  int      inserts;
  string   case_name;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= FAILURE_PRINTS) $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic longint draw(longint range);
    longint unsigned product;
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return longint'((product >> 11) % longint'(range));
  endfunction

  function automatic int used_count();
    int count = 0;
    foreach (slots[n]) if (slots[n].used) count++;
    return count;
  endfunction

  function automatic bit response_in_use(int response);
    foreach (slots[n]) if (slots[n].used && slots[n].response == response) return 1'b1;
    return 1'b0;
  endfunction

  // Inputs seen at this edge
  logic [23:0] visible_now;
  logic [23:0] retired_now;
  bit          hold_now;
  bit          failed_now;
  bit          clear_now;
  bit          insert_now;
  bit          report_due;
  bit          report_chosen;
  bit          inserted_last;
  int          freed_now;
  int          freed_last;
  slot_t       report_record;
  slot_t       chosen_record;

  always @(posedge clk) begin
    cycle++;
    visible_now = visible_seq;
    retired_now = retired_seq;
    hold_now    = report_hold;
    failed_now  = lane_failed;
    clear_now   = lane_clear;
    insert_now  = insert_valid && insert_ready;

    if (rst) begin
      check(!insert_ready, "insert_ready high during reset");
      foreach (slots[n]) slots[n].used = 1'b0;
      blocked       = 1'b0;
      report_due    = 1'b0;
      report_chosen = 1'b0;
      inserted_last = 1'b0;
      freed_last    = -1;
    end else begin
      // report of the slot chosen two edges ago
      if (report_due) begin
        check(done_valid, $sformatf("no report for response %0d", report_record.response));
        if (done_valid) begin
          check(done_slot == 5'(report_record.response),
                $sformatf("reported response %0d, expected %0d", done_slot, report_record.response));
          check(done_wait == 32'(report_record.reached_cycle - report_record.query_cycle),
                $sformatf("response %0d wait %0d, expected %0d", done_slot, done_wait,
                          report_record.reached_cycle - report_record.query_cycle));
          check(done_persistent == report_record.persistent,
                $sformatf("response %0d placement wrong", done_slot));
          reports++;
        end
      end else begin
        check(!done_valid, $sformatf("unexpected report of response %0d", done_slot));
      end

      report_due    = report_chosen;
      report_record = chosen_record;
      check(pending == (used_count() != 0), "pending does not match the slots in use");
      check(insert_ready == (!clear_now && !inserted_last && used_count() + int'(freed_last >= 0) < FLUSH_SLOTS),
            $sformatf("insert_ready %0d with %0d slots in use, %0d freed last cycle", insert_ready,
                      used_count(), int'(freed_last >= 0)));

      // comparisons of this cycle
      foreach (slots[n]) begin
        if (slots[n].used && slots[n].reached_cycle < 0 && cycle > slots[n].insert_cycle + 1 &&
            seq_reached(slots[n].persistent ? retired_now : visible_now, slots[n].target))
          slots[n].reached_cycle = cycle;
      end

      // slot chosen and freed at this edge, reported two edges later
      blocked       = blocked || failed_now;
      report_chosen = 1'b0;
      freed_now     = -1;
      if (!hold_now && !blocked && !clear_now) begin
        for (int n = 0; n < FLUSH_SLOTS; n++) begin
          if (slots[n].used && slots[n].reached_cycle >= 0 && slots[n].reached_cycle < cycle) begin
            report_chosen  = 1'b1;
            chosen_record  = slots[n];
            slots[n].used  = 1'b0;
            freed_now      = n;
            break;
          end
        end
      end

      if (clear_now) begin
        foreach (slots[n]) slots[n].used = 1'b0;
        blocked       = 1'b0;
        report_due    = 1'b0;
        report_chosen = 1'b0;
        freed_now     = -1;
      end

      inserted_last = insert_now;
      freed_last    = freed_now;
      if (insert_now) begin
        for (int n = 0; n < FLUSH_SLOTS; n++) begin
          if (!slots[n].used && n != freed_now) begin
            slots[n] = '{used:          1'b1,
                         response:      int'(insert_slot),
                         target:        insert_target,
                         persistent:    insert_persistent,
                         query_cycle:   cycle - longint'(insert_wait),
                         insert_cycle:  cycle,
                         reached_cycle: -1};
            break;
          end
        end
        inserts++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------
  // Every task starts and ends on a falling edge.
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic reset(int cycles);
    rst = 1'b1;
    idle(cycles);
    rst = 1'b0;
  endtask

  task automatic set_sequences(logic [23:0] visible, logic [23:0] retired);
    visible_seq = visible;
    retired_seq = retired;
  endtask

  // Insertion, returns one cycle after it
  task automatic insert(int response, logic [23:0] target, bit persistent, int waited);
    int patience = 0;
    insert_valid      = 1'b1;
    insert_slot       = 5'(response);
    insert_target     = target;
    insert_persistent = persistent;
    insert_wait       = 32'(waited);
    #1;
    while (!insert_ready) begin
      @(negedge clk);
      if (++patience > 100000) begin
        check(1'b0, "insert never accepted");
        break;
      end
    end
    @(negedge clk);
    insert_valid = 1'b0;
  endtask

  task automatic step_visible(int steps);
    repeat (steps) begin
      visible_seq = visible_seq + 1'b1;
      @(negedge clk);
    end
  endtask

  task automatic step_retired(int steps);
    repeat (steps) begin
      retired_seq = retired_seq + 1'b1;
      if (!seq_reached(visible_seq, retired_seq)) visible_seq = retired_seq;
      @(negedge clk);
    end
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while ((used_count() != 0 || report_chosen || report_due) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic expect_empty(string label);
    idle(2);
    check(used_count() == 0, $sformatf("%s: %0d flushes still pending", label, used_count()));
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  task automatic case_visible_retired();
    set_sequences(24'h000100, 24'h0000F0);
    insert(3, 24'h000110, 1'b0, 1);
    insert(4, 24'h000110, 1'b1, 2);
    insert(5, 24'h000105, 1'b1, 1);
    idle(20);
    check(used_count() == 3, "flush completed with nothing reached");

    // global completes on the visible sequence alone
    step_visible(16);
    idle(30);
    check(!response_in_use(3), "global flush not completed when visible reached it");
    check(response_in_use(4), "persistent flush completed on the visible sequence");

    step_retired(21);
    idle(5);
    check(!response_in_use(5), "persistent flush not completed when retired reached it");
    check(response_in_use(4), "persistent flush completed before its target retired");
    step_retired(11);
    expect_empty("visible and retired");
  endtask

  // A plain unsigned comparison completes 0x000003 and 0x7FFF00 at once.
  task automatic case_wrap();
    set_sequences(24'hFFFFF0, 24'hFFFFF0);
    insert(1, 24'hFFFFFF, 1'b1, 1);
    insert(2, 24'h000000, 1'b1, 1);
    insert(3, 24'h000003, 1'b0, 1);
    insert(4, 24'h7FFF00, 1'b0, 1);
    insert(5, 24'hFFFFF0, 1'b1, 1);
    idle(10);
    check(!response_in_use(5), "target equal to the retired sequence not completed");
    check(used_count() == 4, "a target after the wrap completed early");
    step_retired(15);
    idle(4);
    check(!response_in_use(1), "0xFFFFFF not completed");
    check(response_in_use(2), "0x000000 completed before the wrap");
    step_retired(1);
    step_visible(3);
    idle(4);
    check(!response_in_use(2) && !response_in_use(3), "targets after the wrap not completed");
    check(response_in_use(4), "target half the space ahead completed");

    // exactly half the space ahead of the reference still waits
    set_sequences(24'h7FFF00 - 24'h800000, 24'h7FFF00 - 24'h800000);
    idle(6);
    check(response_in_use(4), "target 2^23 ahead completed");
    set_sequences(24'h7FFEFF, 24'h7FFEFF);
    idle(6);
    check(response_in_use(4), "target one ahead completed");
    step_visible(1);
    expect_empty("wrap");
  endtask

  task automatic case_full();
    set_sequences(24'h001000, 24'h001000);
    for (int n = 0; n < FLUSH_SLOTS; n++) insert(n, 24'h001100 + 24'(n), 1'b1, 1);
    idle(3);
    check(!insert_ready, "insert_ready high with 16 flushes pending");

    fork
      insert(20, 24'h001001, 1'b1, 1);
      begin
        idle(40);
        check(!response_in_use(20), "17th flush taken while the table was full");
        step_retired(257);
      end
    join
    idle(10);
    check(!response_in_use(20), "17th flush not completed after a slot freed");
    step_retired(20);
    expect_empty("full");
  endtask

  // Every slot reaches its target in one cycle and reports leave one per cycle.
  task automatic case_burst();
    set_sequences(24'h000400, 24'h000400);
    for (int n = 0; n < FLUSH_SLOTS; n++) insert(31 - n, 24'h000401 + 24'(n % 3), n % 2 == 1, 1 + n);
    idle(5);
    set_sequences(24'h000410, 24'h000410);
    idle(3);
    check(reports == 0, "report before the comparison registered");
    idle(30);
    expect_empty("burst");
    check(reports == FLUSH_SLOTS, $sformatf("%0d reports for 16 flushes", reports));
  endtask

  task automatic case_hold();
    set_sequences(24'h000020, 24'h000020);
    for (int n = 0; n < 6; n++) insert(n + 8, 24'h000021, 1'b0, 1);
    report_hold = 1'b1;
    step_visible(1);
    idle(20);
    check(used_count() == 6, "report sent while held");
    report_hold = 1'b0;
    idle(2);
    report_hold = 1'b1;
    idle(3);
    report_hold = 1'b0;
    idle(20);
    expect_empty("hold");
  endtask

  task automatic case_failed();
    set_sequences(24'h000050, 24'h000040);
    insert(1, 24'h000045, 1'b1, 1);
    insert(2, 24'h000055, 1'b0, 1);
    lane_failed = 1'b1;
    step_retired(20);
    step_visible(30);
    idle(100);
    check(used_count() == 2, "failed lane completed a flush");
    insert(3, 24'h000041, 1'b1, 1);
    idle(50);
    check(used_count() == 3, "failed lane completed a flush inserted while failed");

    // completions stay blocked until the clear
    lane_failed = 1'b0;
    idle(50);
    check(used_count() == 3, "flush completed after lane_failed fell, before the clear");
    lane_clear = 1'b1;
    @(negedge clk);
    lane_clear = 1'b0;
    check(used_count() == 0, "clear left flushes");

    // first cycle after the clear
    insert(6, 24'h00005A, 1'b1, 1);
    step_retired(40);
    expect_empty("failed");
  endtask

  task automatic case_clear();
    set_sequences(24'h000200, 24'h000200);
    for (int n = 0; n < 10; n++) insert(n, 24'h000201 + 24'(n), n % 2 == 0, 1);
    step_visible(3);
    lane_clear = 1'b1;
    @(negedge clk);
    lane_clear = 1'b0;
    insert(12, 24'h000203, 1'b0, 1);
    step_visible(1);
    idle(10);
    set_sequences(24'h000300, 24'h000300);
    expect_empty("clear");
  endtask

  task automatic case_reset();
    set_sequences(24'h000200, 24'h000200);
    for (int n = 0; n < 8; n++) insert(n, 24'h000201 + 24'(n), 1'b1, 1);
    step_retired(3);
    insert_valid  = 1'b1;
    insert_slot   = 5'd30;
    insert_target = 24'h000300;
    reset(3);

    // held through the reset, taken in the first cycle after it
    #1 check(insert_ready, "insert_ready low in the first cycle after reset");
    insert(9, 24'h000204, 1'b1, 2);
    step_retired(10);
    expect_empty("reset");
  endtask

  // The sequences move on their own, so an insertion into a full table
  // waits for a completion.
  task automatic case_random();
    int          response = 0;
    int          count    = 4000;
    bit          running  = 1'b1;
    logic [23:0] base     = 24'hFFF000;

    void'($value$plusargs("inserts=%d", count));
    set_sequences(base, base);
    fork
      while (running) begin
        report_hold = draw(6) == 0;
        if (draw(3) == 0) begin
          retired_seq = retired_seq + 1'b1;
          if (!seq_reached(visible_seq, retired_seq)) visible_seq = retired_seq;
        end else if (draw(2) == 0 && visible_seq - retired_seq < 24'd64) begin
          visible_seq = visible_seq + 1'b1;
        end
        @(negedge clk);
      end
    join_none

    for (int k = 0; k < count; k++) begin
      do response = int'(draw(32)); while (response_in_use(response));
      if (used_count() < FLUSH_SLOTS || draw(4) == 0)
        insert(response, retired_seq + 24'(1 + draw(48)), draw(2) == 0, 1 + int'(draw(5)));
      idle(int'(draw(3)));
    end
    running = 1'b0;
    idle(1);
    report_hold = 1'b0;
    step_retired(80);
    idle(40);
    expect_empty("random");
  endtask

  // --------------------------------------------------------------------------
  // Sequence of cases
  // --------------------------------------------------------------------------
  initial begin
    longint seed;
    string  names [$] = '{"visible_retired", "wrap", "full", "burst", "hold", "failed", "clear",
                          "reset", "random"};

    if ($value$plusargs("seed=%d", seed)) random_state ^= 64'(seed) * 64'h0000_0100_0000_01B3;
    if ($value$plusargs("case=%s", case_name)) names = '{case_name};

    @(negedge clk);
    reset(4);
    foreach (names[i]) begin
      $display("case %s", names[i]);
      reports = 0;
      case (names[i])
        "visible_retired": case_visible_retired();
        "wrap":            case_wrap();
        "full":            case_full();
        "burst":           case_burst();
        "hold":            case_hold();
        "failed":          case_failed();
        "clear":           case_clear();
        "reset":           case_reset();
        "random":          case_random();
        default:           check(1'b0, $sformatf("unknown case %s", names[i]));
      endcase
      drain(200);
      reset(2);
    end

    if (passed + failed == 0) check(1'b0, "no check ran");
    $display("flush_table: %0d inserts, %0d cycles", inserts, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "flush_table_tb failed");
    $finish;
  end

endmodule
