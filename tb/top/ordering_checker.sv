// ============================================================================
// ordering_checker.sv : flush, atomic and power-fail ordering rules
// ============================================================================

module ordering_checker #(
  parameter real DRAIN_BOUND_NS = 20000.0,
  parameter real LATCH_BOUND_NS = 1000.0     // assumed input filter and latch delay
) (
  // RGMII transmit pins
  input wire [1:0]       txc,
  input wire [1:0]       tx_ctl,
  input wire [1:0][3:0]  txd,

  // SRAM pins
  input wire [1:0]       sram_clk,
  input wire [1:0][20:0] sram_a,
  input wire [1:0][35:0] sram_dq,
  input wire [1:0][3:0]  sram_bw_n,
  input wire [1:0]       sram_ce_n,
  input wire [1:0]       sram_we_n,
  input wire [1:0]       sram_adv,
  input wire [1:0]       sram_cen_n,
  input wire [1:0]       sram_zz,

  input wire             power_fail_n,

  // probes inside the design
  input wire             probes_bound,
  input wire             core_clk,
  input wire             channel_clk,
  input wire [1:0]       append_valid,
  input wire [1:0][20:0] append_word_addr,
  input wire [1:0][31:0] append_data,
  input wire [1:0][3:0]  append_enable,
  input wire [1:0]       dispatch_valid,
  input wire             dispatch_atomic_bound,
  input wire [1:0]       dispatch_atomic,
  input wire [1:0][7:0]  dispatch_qp,
  input wire [1:0][23:0] dispatch_psn
);

  import report_pkg::*;

  typedef byte unsigned byte_list_t[$];

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  typedef class write_entry;

  class byte_record;
    write_entry  owner;
    logic [7:0]  value;
    bit          any_value;         // atomic result, not known here
    realtime     visible    = -1.0;
    realtime     persistent = -1.0;
  endclass

  class write_entry;
    int          id;
    int          lane;
    int          qp;
    logic [23:0] psn;
    int          epoch;
    longint      arrival;
    bit          atomic;
    bit          may_store;         // atomic may write its pair
    bit          may_skip;          // atomic may append an empty entry
    int          empty_words;
    int unsigned first_byte;
    byte_record  bytes[$];
    realtime     dispatched = -1.0;
    realtime     executed   = -1.0;
    bit          may_forward;       // its pair was in the queue at dispatch
    int          unpersisted;
    realtime     persisted  = -1.0;

    function string describe();
      string kind = "write";
      if (atomic)
        kind = "atomic";
      return $sformatf("%s lane %0d QP %0d PSN %06h bytes %06h+%0d", kind, lane, qp, psn,
                       first_byte, bytes.size());
    endfunction
  endclass

  class flush_entry;
    int          lane;
    int          qp;
    logic [23:0] psn;
    int          placement;         // 1 global visibility, 2 persistence
    bit          covers_bytes;
    int unsigned range_first;
    int unsigned range_last;
    int          epoch;
    longint      arrival;

    function string describe();
      string target = "global visibility";
      string range  = "no bytes";
      if (placement == 2)
        target = "persistence";
      if (covers_bytes)
        range = $sformatf("bytes %06h..%06h", range_first, range_last);
      return $sformatf("flush lane %0d QP %0d PSN %06h %s %s", lane, qp, psn, target, range);
    endfunction
  endclass

  class address_history;
    byte_record at[int unsigned][$];
  endclass

  class qp_history;
    write_entry writes[$];
  endclass

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  address_history pending_bytes[2];
  qp_history      by_qp[512];
  write_entry     awaiting_dispatch[longint][$];
  flush_entry     flush_by_key[longint][$];
  int             plain_by_key[longint];
  write_entry     atomics_in_flight[2][$];
  write_entry     atomics_unread[2][$];
  flush_entry     open_flushes[2][$];
  write_entry     outstanding[int];
  int             epoch[2];
  longint         arrival_count = 0;
  int             next_id       = 0;

  realtime        power_fail_time = -1.0;

  int             rule_violations[1:3];
  int             other_errors    = 0;
  longint         flush_responses_checked = 0;
  longint         atomics_checked         = 0;
  longint         atomics_read_at_pins    = 0;
  longint         bytes_appended[2]       = '{0, 0};
  longint         bytes_persisted[2]      = '{0, 0};
  bit             checking_enabled        = 1;

  // Without the dispatch probe's atomic flag, atomics are judged at the SRAM
  // pins. +pin_atomics turns that on beside the probe.
  bit             pin_atomics_forced;
  initial pin_atomics_forced = $test$plusargs("pin_atomics");

  function automatic bit pin_atomics();
    return !dispatch_atomic_bound || pin_atomics_forced;
  endfunction

  initial begin
    foreach (pending_bytes[i])
      pending_bytes[i] = new;
    foreach (by_qp[i])
      by_qp[i] = new;
    foreach (rule_violations[i])
      rule_violations[i] = 0;
  end

  function automatic void violation(int rule, string message);
    rule_violations[rule]++;
    error($sformatf("ordering rule %0d", rule), $sformatf("rule %0d violated: %s", rule, message));
  endfunction

  function automatic void fault(string message);
    other_errors++;
    error("ordering", message);
  endfunction

  function automatic longint write_key(int lane, int qp, logic [23:0] psn);
    return (longint'(lane) << 40) | (longint'(qp) << 24) | longint'(psn);
  endfunction

  function automatic longint flush_key(int lane, logic [23:0] remote_qpn, logic [23:0] psn);
    return (longint'(lane) << 48) | (longint'(remote_qpn) << 24) | longint'(psn);
  endfunction

  // --------------------------------------------------------------------------
  // What the bench says the lanes execute
  // --------------------------------------------------------------------------
  function automatic write_entry add_entry(int lane, int qp, logic [23:0] psn,
                                           int unsigned first_byte, int count, bit atomic);
    write_entry entry = new;
    entry.id          = next_id++;
    entry.lane        = lane;
    entry.qp          = qp;
    entry.psn         = psn;
    entry.epoch       = epoch[lane];
    entry.arrival     = arrival_count++;
    entry.atomic      = atomic;
    entry.first_byte  = first_byte;
    entry.unpersisted = count;
    for (int i = 0; i < count; i++) begin
      byte_record record = new;
      record.owner     = entry;
      record.any_value = atomic;
      entry.bytes.push_back(record);
    end
    awaiting_dispatch[write_key(lane, qp, psn)].push_back(entry);
    by_qp[lane * 256 + qp].writes.push_back(entry);
    prune(lane, qp);
    return entry;
  endfunction

  function automatic void note_write(int lane, int qp, logic [23:0] psn, int unsigned first_byte,
                                     byte_list_t data);
    write_entry entry;
    entry = add_entry(lane, qp, psn, first_byte, data.size(), 0);
    foreach (data[i])
      entry.bytes[i].value = data[i];
  endfunction

  // An atomic whose outcome is known stores exact bytes or appends an empty
  // entry. Otherwise either may happen, with any value.
  function automatic void note_atomic(int lane, int qp, logic [23:0] psn, int unsigned first_byte,
                                      byte_list_t data, bit stores, bit known);
    write_entry entry;
    entry = add_entry(lane, qp, psn, first_byte, 8, 1);
    entry.may_store = stores || !known;
    entry.may_skip  = !stores || !known;
    foreach (entry.bytes[i]) begin
      entry.bytes[i].any_value = !known;
      if (known && i < data.size())
        entry.bytes[i].value = data[i];
    end
  endfunction

  // A READ RESPONSE ONLY without payload that answers no FLUSH
  function automatic void note_plain_response(int lane, logic [23:0] remote_qpn, logic [23:0] psn);
    longint key;
    key = flush_key(lane, remote_qpn, psn);
    if (plain_by_key.exists(key))
      plain_by_key[key]++;
    else
      plain_by_key[key] = 1;
  endfunction

  function automatic void note_flush(int lane, int qp, logic [23:0] psn, logic [23:0] remote_qpn,
                                     int placement, bit covers_bytes, int unsigned range_first,
                                     int unsigned range_last);
    flush_entry flush = new;
    flush.lane         = lane;
    flush.qp           = qp;
    flush.psn          = psn;
    flush.placement    = placement;
    flush.covers_bytes = covers_bytes;
    flush.range_first  = range_first;
    flush.range_last   = range_last;
    flush.epoch        = epoch[lane];
    flush.arrival      = arrival_count++;
    flush_by_key[flush_key(lane, remote_qpn, psn)].push_back(flush);
    open_flushes[lane].push_back(flush);
  endfunction

  // A lane reset or board reset starts a new epoch, so later flushes cover
  // nothing from before it. An earlier FLUSH keeps its record, because its
  // response may already wait in the MAC transmit FIFO, which a lane reset
  // does not empty (beadwork-rnic Specification, section 13.1).
  function automatic void new_epoch(int lane);
    epoch[lane]++;
    open_flushes[lane].delete();
    atomics_in_flight[lane].delete();
    atomics_unread[lane].delete();
  endfunction

  function automatic void power_restored();
    power_fail_time = -1.0;
  endfunction

  // A board reset may lose what was dispatched
  function automatic void forget_outstanding(int lane);
    int ids[$];
    foreach (outstanding[id])
      if (outstanding[id].lane == lane)
        ids.push_back(id);
    foreach (ids[i])
      outstanding.delete(ids[i]);
  endfunction

  // Dispatched and not yet in SRAM, by kind
  function automatic void count_outstanding(int lane, output int writes, output int atomics);
    writes  = 0;
    atomics = 0;
    foreach (outstanding[id])
      if (outstanding[id].lane == lane) begin
        if (outstanding[id].atomic)
          atomics++;
        else
          writes++;
      end
  endfunction

  function automatic void prune(int lane, int qp);
    write_entry kept[$];
    qp_history  history;
    history = by_qp[lane * 256 + qp];
    if (history.writes.size() < 64)
      return;
    foreach (history.writes[i]) begin
      write_entry entry = history.writes[i];
      if (entry.epoch != epoch[lane])
        continue;
      if (entry.persisted >= 0.0 && entry.persisted < $realtime - 100000.0)
        continue;
      kept.push_back(entry);
    end
    history.writes = kept;
  endfunction

  // --------------------------------------------------------------------------
  // Coverage
  // --------------------------------------------------------------------------
  function automatic bit coverage_holds(flush_entry flush, realtime at, output string why);
    qp_history   history;
    write_entry  entry;
    byte_record  record;
    int unsigned address;
    realtime     reached;

    why = "";
    if (!flush.covers_bytes)
      return 1;
    history = by_qp[flush.lane * 256 + flush.qp];
    foreach (history.writes[i]) begin
      entry = history.writes[i];
      if (entry.epoch != flush.epoch || entry.arrival > flush.arrival)
        continue;
      if (entry.first_byte > flush.range_last
          || entry.first_byte + entry.bytes.size() <= flush.range_first)
        continue;
      foreach (entry.bytes[j]) begin
        address = entry.first_byte + j;
        if (address < flush.range_first || address > flush.range_last)
          continue;
        record  = entry.bytes[j];
        reached = (flush.placement == 2) ? record.persistent : record.visible;
        if (reached < 0.0 || reached > at) begin
          if (reached < 0.0)
            why = $sformatf("byte %06h of %s not yet placed", address, entry.describe());
          else
            why = $sformatf("byte %06h of %s placed only at %0.3f us", address, entry.describe(),
                            reached / 1000.0);
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Placement of bytes
  // --------------------------------------------------------------------------
  // The oldest unplaced byte record holding the value is placed. Older
  // unplaced records of the same byte count as placed by this later write.
  function automatic void place(int lane, int unsigned address, logic [7:0] value, bit persistent);
    address_history history;
    byte_record     record;
    int             found;
    realtime        reached;

    history = pending_bytes[lane];
    found = -1;
    if (history.at.exists(address)) begin
      for (int i = 0; i < history.at[address].size(); i++) begin
        record  = history.at[address][i];
        reached = persistent ? record.persistent : record.visible;
        if (reached >= 0.0 || (record.owner.atomic && !record.owner.may_store))
          continue;
        if (record.any_value || record.value == value) begin
          found = i;
          break;
        end
      end
    end
    if (found < 0) begin
      fault($sformatf("lane %0d %s byte %06h = %02h matches no dispatched write", lane,
                      pick(persistent, "SRAM", "appended"), address, value));
      return;
    end

    for (int i = 0; i <= found; i++) begin
      record = history.at[address][i];
      if (record.visible < 0.0) begin
        record.visible = $realtime;
        if (record.owner.atomic && record.owner.executed < 0.0)
          atomic_executed(record.owner);
      end
      if (persistent && record.persistent < 0.0) begin
        record.persistent = $realtime;
        record.owner.unpersisted--;
        if (record.owner.unpersisted == 0) begin
          record.owner.persisted = $realtime;
          if (record.owner.atomic)
            atomic_completed(record.owner);
          if (outstanding.exists(record.owner.id))
            outstanding.delete(record.owner.id);
        end
      end
    end

    while (history.at[address].size() > 0 && history.at[address][0].persistent >= 0.0)
      void'(history.at[address].pop_front());
    if (history.at[address].size() == 0)
      history.at.delete(address);
  endfunction

  // A failed compare appends two words without enables. They complete the
  // oldest atomic in flight on that pair, which writes nothing.
  function automatic void empty_entry(int lane, int unsigned word_address);
    write_entry atomic;
    int         found = -1;
    while (atomics_in_flight[lane].size() > 0 && atomics_in_flight[lane][0].executed >= 0.0
           && atomics_in_flight[lane][0].empty_words == 0)
      void'(atomics_in_flight[lane].pop_front());
    foreach (atomics_in_flight[lane][i]) begin
      atomic = atomics_in_flight[lane][i];
      if (atomic.executed >= 0.0 && atomic.empty_words == 0)
        continue;
      if (atomic.first_byte / 8 == word_address / 2) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fault($sformatf("lane %0d empty entry at word %06h, which no atomic in flight explains",
                      lane, word_address));
      return;
    end
    if (!atomic.may_skip)
      fault($sformatf("%s appended an empty entry, but its compare succeeds", atomic.describe()));
    if (atomic.executed < 0.0)
      atomic_executed(atomic);
    atomic.empty_words++;
    if (atomic.empty_words < 2)
      return;
    foreach (atomic.bytes[i]) begin
      if (atomic.bytes[i].visible < 0.0)
        atomic.bytes[i].visible = $realtime;
      if (atomic.bytes[i].persistent < 0.0)
        atomic.bytes[i].persistent = $realtime;
    end
    atomic.unpersisted = 0;
    atomic.persisted   = $realtime;
    atomic_completed(atomic);
    if (outstanding.exists(atomic.id))
      outstanding.delete(atomic.id);
    atomics_in_flight[lane].delete(found);
  endfunction

  // The bench keeps the last RECENT_VALUES values of a byte distinct, so no
  // byte placed at the pins can belong to two unplaced writes. A record that
  // repeats the value of an older unplaced record, with another value
  // between them, would make the placement ambiguous and is reported.
  function automatic void check_identity(int lane, int unsigned address, byte_record record);
    byte_record older;
    int         latest = -1;
    if (record.any_value || !pending_bytes[lane].at.exists(address))
      return;
    for (int i = pending_bytes[lane].at[address].size() - 1; i >= 0; i--) begin
      older = pending_bytes[lane].at[address][i];
      if (older.persistent >= 0.0 || older.any_value)
        continue;
      if (latest < 0) begin
        latest = i;
        if (older.value == record.value)
          return;
      end else if (older.value == record.value) begin
        fault($sformatf("lane %0d byte %06h = %02h of %s repeats the unplaced %s, so the bench cannot tell them apart",
                        lane, address, record.value, record.owner.describe(),
                        older.owner.describe()));
        return;
      end
    end
  endfunction

  // An append to the pair of an atomic in flight is the atomic's own once
  // every earlier record of the pair is visible, because the queue appends
  // in lane order. Rule 2 is judged there, whatever value the atomic stores.
  // A wrong value is reported once and then taken as the atomic's, so the
  // placement of its bytes does not fail every later check of the pair.
  function automatic void atomic_append(int lane, int unsigned word_address, logic [31:0] data,
                                        logic [3:0] enable);
    write_entry  atomic;
    byte_record  record;
    int unsigned address;
    bit          earlier_pending;
    bit          own_pending;
    foreach (atomics_in_flight[lane][i]) begin
      atomic = atomics_in_flight[lane][i];
      if (atomic.first_byte / 8 != word_address / 2)
        continue;

      own_pending = 0;
      for (int b = 0; b < 4; b++)
        if (atomic.bytes[word_address * 4 + b - atomic.first_byte].visible < 0.0)
          own_pending = 1;
      if (!own_pending)
        continue;

      earlier_pending = 0;
      for (int k = 0; k < 8; k++) begin
        address = atomic.first_byte + k;
        if (!pending_bytes[lane].at.exists(address))
          continue;
        foreach (pending_bytes[lane].at[address][j]) begin
          record = pending_bytes[lane].at[address][j];
          if (record.owner == atomic)
            break;
          if (record.visible < 0.0)
            earlier_pending = 1;
        end
      end
      if (earlier_pending)
        return;

      if (atomic.executed < 0.0)
        atomic_executed(atomic);
      if (!atomic.may_store) begin
        fault($sformatf("%s stores its pair, but its compare fails", atomic.describe()));
        atomic.may_store = 1;
      end
      for (int b = 0; b < 4; b++) begin
        if (!enable[b])
          continue;
        address = word_address * 4 + (3 - b);
        record  = atomic.bytes[address - atomic.first_byte];
        if (!record.any_value && record.value != data[8*b +: 8])
          fault($sformatf("%s stores %02h at byte %06h, predicted %02h", atomic.describe(),
                          data[8*b +: 8], address, record.value));
        record.value = data[8*b +: 8];
      end
      return;
    end
  endfunction

  // Rule 2: an atomic runs only when every earlier flush of its lane holds
  function automatic void atomic_executed(write_entry atomic);
    flush_entry kept[$];
    string      why;
    atomic.executed = $realtime;
    atomics_checked++;
    foreach (open_flushes[atomic.lane][i]) begin
      flush_entry flush = open_flushes[atomic.lane][i];
      if (coverage_holds(flush, $realtime, why))
        continue;
      kept.push_back(flush);
      if (flush.arrival < atomic.arrival && flush.epoch == atomic.epoch)
        violation(2, $sformatf("%s ran ahead of %s: %s", atomic.describe(), flush.describe(), why));
    end
    open_flushes[atomic.lane] = kept;
  endfunction

  // --------------------------------------------------------------------------
  // Atomics at the SRAM pins
  // --------------------------------------------------------------------------
  // The atomic engine reads the pair from the SRAM unless an unretired entry
  // of the queue overlaps it, and a write never reads. So each atomic must
  // show a read of the first word of its pair at the pins between its
  // dispatch and its completion, unless an earlier write or atomic of the
  // pair was still short of the SRAM when it was dispatched. The read
  // happens while the atomic runs, so rule 2 is judged there as well.
  //
  // An entry stays unretired until its last word is in the SRAM, so a write
  // counts as queued until all of its bytes are, not only those of the pair.
  function automatic bit pair_queued(int lane, int unsigned first_byte, string what);
    write_entry entry;
    foreach (outstanding[id]) begin
      entry = outstanding[id];
      if (entry.lane == lane && entry.first_byte < first_byte + 8
          && entry.first_byte + entry.bytes.size() > first_byte) begin
        debug("ordering", $sformatf("%s may find %s in the queue", what, entry.describe()));
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void pin_read(int lane, logic [20:0] word_address);
    write_entry atomic;
    string      why;
    if (word_address[0])
      return;
    foreach (atomics_unread[lane][i]) begin
      atomic = atomics_unread[lane][i];
      if (atomic.first_byte / 8 != word_address / 2)
        continue;
      atomics_read_at_pins++;
      atomics_unread[lane].delete(i);
      foreach (open_flushes[lane][k]) begin
        flush_entry flush = open_flushes[lane][k];
        if (flush.arrival < atomic.arrival && flush.epoch == atomic.epoch
            && !coverage_holds(flush, $realtime, why))
          violation(2, $sformatf("%s read its pair at the SRAM pins ahead of %s: %s",
                                 atomic.describe(), flush.describe(), why));
      end
      return;
    end
  endfunction

  function automatic void atomic_completed(write_entry atomic);
    int found = -1;
    if (!pin_atomics())
      return;
    foreach (atomics_unread[atomic.lane][i])
      if (atomics_unread[atomic.lane][i] == atomic)
        found = i;
    if (found < 0)
      return;
    atomics_unread[atomic.lane].delete(found);
    debug("ordering", $sformatf("%s completed unread", atomic.describe()));
    if (!atomic.may_forward)
      fault($sformatf("%s completed without a read of its pair at the SRAM pins, and no earlier write or atomic of the pair was queued",
                      atomic.describe()));
  endfunction

  // --------------------------------------------------------------------------
  // Dispatch and append probes
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < 2; lane++) begin : probe_lane

    always @(posedge core_clk) begin
      if (dispatch_valid[lane] && checking_enabled) begin
        longint     key;
        write_entry entry;
        key = write_key(lane, dispatch_qp[lane], dispatch_psn[lane]);
        if (!awaiting_dispatch.exists(key) || awaiting_dispatch[key].size() == 0) begin
          fault($sformatf("lane %0d dispatched QP %0d PSN %06h, which no executed request explains",
                          lane, dispatch_qp[lane], dispatch_psn[lane]));
        end else begin
          entry = awaiting_dispatch[key].pop_front();
          if (awaiting_dispatch[key].size() == 0)
            awaiting_dispatch.delete(key);
          entry.dispatched = $realtime;
          if (dispatch_atomic_bound && dispatch_atomic[lane] != entry.atomic)
            fault($sformatf("lane %0d dispatch of %s shows the atomic probe %0d", lane,
                            entry.describe(), dispatch_atomic[lane]));
          if (entry.atomic)
            atomics_in_flight[lane].push_back(entry);
          if (entry.atomic && pin_atomics()) begin
            entry.may_forward = pair_queued(lane, entry.first_byte, entry.describe());
            atomics_unread[lane].push_back(entry);
            debug("ordering", $sformatf("%s dispatched, pair queued %0d", entry.describe(), entry.may_forward));
          end
          foreach (entry.bytes[i]) begin
            check_identity(lane, entry.first_byte + i, entry.bytes[i]);
            pending_bytes[lane].at[entry.first_byte + i].push_back(entry.bytes[i]);
          end
          if (entry.unpersisted > 0)
            outstanding[entry.id] = entry;
          if (power_fail_time >= 0.0 && $realtime > power_fail_time + LATCH_BOUND_NS)
            violation(3, $sformatf("%s dispatched %0.3f us after power fail", entry.describe(),
                                   ($realtime - power_fail_time) / 1000.0));
        end
      end
    end

    always @(posedge channel_clk) begin
      if (append_valid[lane] && checking_enabled && append_enable[lane] == 4'b0000)
        empty_entry(lane, append_word_addr[lane]);
      else if (append_valid[lane] && checking_enabled)
        atomic_append(lane, append_word_addr[lane], append_data[lane], append_enable[lane]);
      if (append_valid[lane] && checking_enabled) begin
        for (int b = 0; b < 4; b++) begin
          if (append_enable[lane][b]) begin
            place(lane, {append_word_addr[lane], 2'(3 - b)}, append_data[lane][8*b +: 8], 0);
            bytes_appended[lane]++;
          end
        end
      end
    end

  end

  // --------------------------------------------------------------------------
  // SRAM pins
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [20:0] a;
    logic [35:0] dq;
    logic [3:0]  bw_n;
    logic        ce_n;
    logic        we_n;
    logic        adv;
    logic        cen_n;
    logic        zz;
  } sram_pins_t;

  typedef struct packed {
    logic        write;
    logic [20:0] address;
    logic [3:0]  enable;
  } sram_command_t;

  for (genvar channel = 0; channel < 2; channel++) begin : sram_channel

    sram_pins_t    pins;
    sram_pins_t    pins_current;
    sram_pins_t    pins_before;
    realtime       pins_changed = -1.0;
    sram_command_t stage [2];
    sram_command_t burst;
    logic [1:0]    burst_count;

    assign pins = '{a: sram_a[channel], dq: sram_dq[channel], bw_n: sram_bw_n[channel],
                    ce_n: sram_ce_n[channel], we_n: sram_we_n[channel], adv: sram_adv[channel],
                    cen_n: sram_cen_n[channel], zz: sram_zz[channel]};

    // inputs as they stood before the edge
    always @(pins) begin
      if ($realtime != pins_changed) begin
        pins_before  = pins_current;
        pins_changed = $realtime;
      end
      pins_current = pins;
    end

    initial begin
      stage[0] = '0;
      stage[1] = '0;
      burst    = '0;
      burst_count = 0;
    end

    always @(posedge sram_clk[channel]) begin
      sram_pins_t    sampled;
      sram_command_t command;
      sampled = ($realtime == pins_changed) ? pins_before : pins;
      if (!sampled.zz && !sampled.cen_n) begin
        if (stage[1].write && checking_enabled) begin
          for (int b = 0; b < 4; b++) begin
            if (stage[1].enable[b]) begin
              place(channel, {stage[1].address, 2'(3 - b)}, sampled.dq[9*b +: 8], 1);
              bytes_persisted[channel]++;
            end
          end
        end

        if (!sampled.adv && !sampled.ce_n && sampled.we_n && checking_enabled && pin_atomics())
          pin_read(channel, sampled.a);

        if (sampled.adv) begin
          burst_count++;
          command = burst;
          command.address = {burst.address[20:2], burst.address[1:0] + burst_count};
          command.enable  = ~sampled.bw_n;
        end else begin
          command = '{write: !sampled.ce_n && !sampled.we_n, address: sampled.a,
                      enable: ~sampled.bw_n};
          burst = command;
          burst_count = 0;
        end
        stage[1] = stage[0];
        stage[0] = command;
      end
    end

  end

  // --------------------------------------------------------------------------
  // RGMII transmit pins
  // --------------------------------------------------------------------------
  function automatic logic [31:0] fcs_of(const ref byte_list_t data, input int first, input int count);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= {24'd0, data[i]};
      for (int k = 0; k < 8; k++)
        crc = (crc >> 1) ^ (32'hEDB88320 & {32{crc[0]}});
    end
    return ~crc;
  endfunction

  function automatic int field(const ref byte_list_t data, input int offset, input int count);
    int value = 0;
    for (int i = 0; i < count; i++)
      value = (value << 8) | data[offset + i];
    return value;
  endfunction

  // Rule 1 is judged at the first byte of the response on the wire
  function automatic void frame_seen(int port, byte_list_t data, realtime started);
    int          offset;
    int          ip_first;
    int          ip_length;
    int          header_length;
    int          bth;
    logic [23:0] qpn;
    logic [23:0] psn;
    longint      key;
    flush_entry  flush;
    string       why;

    if (power_fail_time >= 0.0 && started > power_fail_time + LATCH_BOUND_NS)
      violation(3, $sformatf("port %0d frame started %0.3f us after power fail", port,
                             (started - power_fail_time) / 1000.0));

    if (data.size() < 8 + 60 + 4)
      return;
    if (fcs_of(data, 8, data.size() - 12) != {data[data.size()-1], data[data.size()-2],
                                              data[data.size()-3], data[data.size()-4]})
      return;

    offset = 8 + 12;
    if (field(data, offset, 2) == 16'h8100)
      offset += 4;
    if (field(data, offset, 2) != 16'h0800)
      return;
    ip_first = offset + 2;
    header_length = (data[ip_first] & 8'h0F) * 4;
    ip_length = field(data, ip_first + 2, 2);
    if (data[ip_first + 9] != 8'd17 || field(data, ip_first + header_length + 2, 2) != 4791)
      return;
    bth = ip_first + header_length + 8;
    if (data[bth] != 8'h10 || ip_length != header_length + 8 + 12 + 4 + 4)
      return;

    qpn = field(data, bth + 5, 3);
    psn = field(data, bth + 9, 3);
    key = flush_key(port, qpn, psn);
    if ((!flush_by_key.exists(key) || flush_by_key[key].size() == 0)
        && plain_by_key.exists(key)) begin
      plain_by_key[key]--;
      if (plain_by_key[key] == 0)
        plain_by_key.delete(key);
      return;
    end
    flush_responses_checked++;
    if (!flush_by_key.exists(key) || flush_by_key[key].size() == 0) begin
      fault($sformatf("port %0d flush response to QPN %06h PSN %06h answers no executed flush",
                      port, qpn, psn));
      return;
    end
    flush = flush_by_key[key].pop_front();
    if (flush_by_key[key].size() == 0)
      flush_by_key.delete(key);
    if (!coverage_holds(flush, started, why))
      violation(1, $sformatf("%s acknowledged at %0.3f us before %s", flush.describe(),
                             started / 1000.0, why));
  endfunction

  for (genvar port = 0; port < 2; port++) begin : tx_port

    byte_list_t bytes;
    bit         in_frame = 0;
    realtime    started;
    realtime    rising_time;
    logic [3:0] low_nibble;
    logic       low_valid;

    always @(posedge txc[port]) begin
      low_nibble  = txd[port];
      low_valid   = tx_ctl[port];
      rising_time = $realtime;
      if (!tx_ctl[port] && in_frame) begin
        in_frame = 0;
        if (checking_enabled)
          frame_seen(port, bytes, started);
      end
    end

    always @(negedge txc[port]) begin
      if (low_valid) begin
        if (!in_frame) begin
          in_frame = 1;
          started  = rising_time;
          bytes.delete();
        end
        bytes.push_back({txd[port], low_nibble});
      end
    end

  end

  // --------------------------------------------------------------------------
  // Power fail
  // --------------------------------------------------------------------------
  // Rule 3: every dispatched write is in SRAM within the bound of the pin
  // The drain is measured from the pin to the last write outstanding at the
  // fall, and reported with the writes and atomics it held.
  always @(negedge power_fail_n) begin
    realtime    fall;
    realtime    drained;
    write_entry held[$];
    int         atomics_held;
    if (checking_enabled && power_fail_time < 0.0) begin
      fall = $realtime;
      power_fail_time = fall;
      atomics_held = 0;
      foreach (outstanding[id]) begin
        held.push_back(outstanding[id]);
        atomics_held += outstanding[id].atomic;
      end
      #(DRAIN_BOUND_NS);
      if (power_fail_time == fall) begin
        foreach (outstanding[id])
          violation(3, $sformatf("%s dispatched at %0.3f us not in SRAM %0.1f us after power fail",
                                 outstanding[id].describe(), outstanding[id].dispatched / 1000.0,
                                 DRAIN_BOUND_NS / 1000.0));
        drained = fall;
        foreach (held[i])
          if (held[i].persisted < 0.0)
            drained = -1.0;
          else if (drained >= 0.0 && held[i].persisted > drained)
            drained = held[i].persisted;
        if (drained < 0.0)
          note("ordering", $sformatf("power fail: %0d writes and atomics outstanding at the pin, %0d of them atomics, not drained within %0.1f us",
                                     held.size(), atomics_held, DRAIN_BOUND_NS / 1000.0));
        else
          note("ordering", $sformatf("power fail: %0d writes and atomics outstanding at the pin, %0d of them atomics, drained %0.2f us after it",
                                     held.size(), atomics_held, (drained - fall) / 1000.0));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin
    #1;
    if (!probes_bound)
      fault("design probes are not bound, so dispatch and append points cannot be watched");
  end

  // Every dispatched write must have reached SRAM by the end
  function automatic int final_check();
    foreach (outstanding[id])
      fault($sformatf("%s dispatched at %0.3f us never reached SRAM", outstanding[id].describe(),
                      outstanding[id].dispatched / 1000.0));
    outstanding.delete();
    return rule_violations[1] + rule_violations[2] + rule_violations[3] + other_errors;
  endfunction

  function automatic string summary();
    string text;
    text = $sformatf("flush responses %0d, atomics %0d, ", flush_responses_checked,
                     atomics_checked);
    if (pin_atomics())
      text = {text, $sformatf("atomics read at the SRAM pins %0d, ", atomics_read_at_pins)};
    text = {text, $sformatf("bytes appended %0d/%0d, in SRAM %0d/%0d, ", bytes_appended[0],
                            bytes_appended[1], bytes_persisted[0], bytes_persisted[1])};
    return {text, $sformatf("violations %0d/%0d/%0d, other %0d", rule_violations[1],
                            rule_violations[2], rule_violations[3], other_errors)};
  endfunction

endmodule
