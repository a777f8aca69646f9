// ============================================================================
// flush_statistics.svh : flush wait histograms checked against the pins
// ============================================================================

  // --------------------------------------------------------------------------
  // Registers and latency
  // --------------------------------------------------------------------------
  localparam logic [19:0] STATISTICS_BASE      = 20'h01000;
  localparam logic [19:0] WAIT_MAXIMUM         = 20'h038;
  localparam logic [19:0] HISTOGRAM_GLOBAL     = 20'h040;
  localparam logic [19:0] HISTOGRAM_PERSISTENT = 20'h080;

  // Fixed latency from the last FCS nibble of a FLUSH on the receive pins to
  // the first preamble nibble of its response, beside the wait that the
  // design counts (beadwork-rnic Management, section 6.3)
  localparam real CORE_PERIOD_NS       = 1000.0 / 90.0;
  localparam real FLUSH_LATENCY_MIN_NS = 903.1;
  localparam real FLUSH_LATENCY_MAX_NS = 1119.1;

  // A FLUSH is taken as unqueued when neither pin direction of its port
  // carried a frame for this long before it, and no frame left the port
  // from then until its response did
  localparam real QUIET_BEFORE_NS = 30000.0;

  // --------------------------------------------------------------------------
  // Frames at the pins
  // --------------------------------------------------------------------------
  realtime receive_ends[2][$];
  realtime transmit_starts[2][$];

  function automatic void note_receive_pins(int port, wire_frame frame);
    receive_ends[port].push_back(frame.end_time);
  endfunction

  function automatic void note_transmit_pins(int port, wire_frame frame);
    transmit_starts[port].push_back(frame.start_time);
  endfunction

  // Index of the first time at or after the given one, in a sorted list
  function automatic int first_from(ref realtime times[$], input realtime from);
    int low  = 0;
    int high = times.size();
    while (low < high) begin
      int middle = (low + high) / 2;
      if (times[middle] < from)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic bit frame_between(ref realtime times[$], input realtime low_time,
                                       input realtime high_time);
    int index;
    index = first_from(times, low_time);
    if (index < times.size() && times[index] == low_time)
      index++;
    return index < times.size() && times[index] < high_time;
  endfunction

  // No other frame reached the lane for the quiet time before the FLUSH, so
  // nothing held it ahead of its query, and no frame left the port from then
  // until its response, so nothing held the response.
  function automatic bit flush_unqueued(int port, answered_flush flush);
    return !frame_between(receive_ends[port], flush.request_start - QUIET_BEFORE_NS,
                          flush.request_start)
        && !frame_between(transmit_starts[port], flush.request_start - QUIET_BEFORE_NS,
                          flush.response_start);
  endfunction

  // --------------------------------------------------------------------------
  // Bins
  // --------------------------------------------------------------------------
  // Word 0 below 32 cycles, word k from 2**(k+4), word 15 from 2**19
  function automatic int wait_bin(longint cycles);
    int bin = 0;
    for (int k = 1; k < 16; k++)
      if (cycles >= (longint'(1) << (k + 4)))
        bin = k;
    return bin;
  endfunction

  function automatic realtime pin_wait(answered_flush flush);
    return flush.response_start - flush.request_end;
  endfunction

  // The pin wait is at least the fixed latency plus the count, so the count
  // is at most the excess in whole cycles
  function automatic longint wait_ceiling(answered_flush flush);
    real excess;
    excess = pin_wait(flush) - FLUSH_LATENCY_MIN_NS;
    return excess <= 0.0 ? 0 : longint'($floor(excess / CORE_PERIOD_NS));
  endfunction

  // Without queueing the pin wait is at most the fixed latency plus the count
  function automatic longint wait_floor(int port, answered_flush flush);
    real excess;
    if (!flush_unqueued(port, flush))
      return 0;
    excess = pin_wait(flush) - FLUSH_LATENCY_MAX_NS;
    return excess <= 0.0 ? 0 : longint'($ceil(excess / CORE_PERIOD_NS));
  endfunction

  // Each answered FLUSH takes one count of a word inside its own bin range,
  // earliest upper bin first, which places as many as any order can. The
  // counts left over can only belong to FLUSHes that an event left open.
  function automatic void place_flushes(longint counts[16], int lowest[$], int highest[$],
                                        ref int unplaced[$], output longint spare);
    bit taken[];
    taken = new[lowest.size()];
    spare = 0;
    unplaced.delete();
    for (int k = 0; k < 16; k++) begin
      longint free = counts[k];
      while (free > 0) begin
        int best = -1;
        foreach (lowest[i])
          if (!taken[i] && lowest[i] <= k && highest[i] >= k
              && (best < 0 || highest[i] < highest[best]))
            best = i;
        if (best < 0)
          break;
        taken[best] = 1;
        free--;
      end
      spare += free;
      foreach (lowest[i])
        if (!taken[i] && highest[i] == k)
          unplaced.push_back(i);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------
  typedef struct {
    logic [31:0] maximum;
    longint      counts[2][16];
  } flush_figures_t;

  function automatic logic [19:0] histogram_word(int port, bit persistent, int bin);
    return STATISTICS_BASE + 20'(port * 32'h100)
         + (persistent ? HISTOGRAM_PERSISTENT : HISTOGRAM_GLOBAL) + 20'(bin * 4);
  endfunction

  task automatic read_flush_figures(int port, output flush_figures_t figures);
    logic [31:0] value;
    bus_read(STATISTICS_BASE + 20'(port * 32'h100) + WAIT_MAXIMUM, figures.maximum);
    for (int persistent = 0; persistent < 2; persistent++)
      for (int bin = 0; bin < 16; bin++) begin
        bus_read(histogram_word(port, persistent, bin), value);
        figures.counts[persistent][bin] = value;
      end
  endtask

  // Reads made while FLUSHes complete, each with the time its frame started.
  // A read frame lasts 74 SCK periods with the gap behind it.
  localparam real READ_FRAME_NS = 7400.0;

  typedef struct {
    realtime     started;
    int          persistent;        // 2 for the maximum
    int          bin;
    logic [31:0] value;
  } racing_read_t;

  racing_read_t racing_reads[2][$];

  // Word 32 is the maximum, words 0 to 15 and 16 to 31 the two histograms.
  // Every sweep reads the words from first to last.
  task automatic sweep_flush_figures(int port, int sweeps, int first, int last);
    racing_read_t read;
    for (int sweep = 0; sweep < sweeps; sweep++)
      for (int word = first; word <= last; word++) begin
        read.started    = $realtime;
        read.persistent = word == 32 ? 2 : word / 16;
        read.bin        = word % 16;
        bus_read(word == 32 ? STATISTICS_BASE + 20'(port * 32'h100) + WAIT_MAXIMUM
                            : histogram_word(port, word / 16, word % 16), read.value);
        racing_reads[port].push_back(read);
      end
  endtask

  // The QP's latest FLUSH sent again, as a requester does after a lost
  // response. The lane executes it again as a new query.
  task automatic retry_flush(int port, int index);
    requester_qp qp;
    qp = find_qp(port, index);
    if (qp == null)
      return;
    for (int i = qp.history.size() - 1; i >= 0; i--)
      if (qp.history[i].fields.opcode == 8'h1C) begin
        enqueue(port, requesters[port].copy(qp.history[i]));
        return;
      end
    error("scenario", $sformatf("%s: port %0d QP %0d has no FLUSH to retry", command_where, port,
                                index));
  endtask

  // Lowest word that the highest count of a histogram must reach, -1 for none
  int least_top_word[2][2] = '{'{-1, -1}, '{-1, -1}};

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  function automatic string word_text(longint counts[16]);
    string text = "";
    foreach (counts[k])
      text = {text, $sformatf(" %0d", counts[k])};
    return text;
  endfunction

  // A racing read returns a count between what the pins had answered when
  // its frame started and the final count, and never less than the read
  // before it.
  function automatic void check_racing_reads(int port, flush_figures_t final_figures,
                                             answered_flush answered[$]);
    logic [31:0] previous[3][16];
    longint      certain;
    logic [31:0] final_value;
    int          overlapping = 0;
    foreach (previous[h, k])
      previous[h][k] = 0;
    foreach (racing_reads[port][r]) begin
      racing_read_t read = racing_reads[port][r];
      bit           met = 0;
      if (read.started < reference[port].statistics_since)
        continue;
      certain = 0;
      foreach (answered[i]) begin
        if (answered[i].response_start >= read.started
            && answered[i].response_start < read.started + READ_FRAME_NS)
          met = 1;
        if (answered[i].response_start < read.started) begin
          if (read.persistent == 2) begin
            if (wait_floor(port, answered[i]) > certain)
              certain = wait_floor(port, answered[i]);
          end else if (answered[i].persistent == read.persistent
                       && wait_bin(wait_floor(port, answered[i])) == read.bin
                       && wait_bin(wait_ceiling(answered[i])) == read.bin)
            certain++;
        end
      end
      overlapping += met;
      final_value = (read.persistent == 2) ? final_figures.maximum
                                           : 32'(final_figures.counts[read.persistent][read.bin]);
      if (read.value < previous[read.persistent][read.bin] || read.value > final_value
          || read.value < certain)
        error("statistics", $sformatf("port %0d %s read at %0.3f us returns %0d, after %0d, final %0d, at least %0d answered by then",
                                      port, read.persistent == 2 ? "flush wait maximum"
                                      : $sformatf("%s word %0d", read.persistent ? "persistence" : "global", read.bin),
                                      read.started / 1000.0, read.value,
                                      previous[read.persistent][read.bin], final_value, certain));
      previous[read.persistent][read.bin] = read.value;
    end
    if (racing_reads[port].size() > 0)
      note("statistics", $sformatf("port %0d: %0d reads made during traffic, %0d of them with a FLUSH answered during the read frame",
                                   port, racing_reads[port].size(), overlapping));
  endfunction

  task automatic check_flush_statistics();
    flush_figures_t figures;
    answered_flush  answered[$];
    int             lowest[2][$];
    int             highest[2][$];
    int             unplaced[$];
    longint         spare;
    int             open_count[2];
    longint         floor_maximum;
    longint         ceiling_maximum;
    int             top;
    int             unqueued;
    string          reached;
    bit             high_reached;

    if (!setup_done) begin
      error("statistics", "flush wait statistics not checked, the scenario has no setup");
      return;
    end

    for (int port = 0; port < 2; port++) begin
      read_flush_figures(port, figures);
      answered = reference[port].flushes_answered;
      floor_maximum   = 0;
      ceiling_maximum = 0;
      unqueued        = 0;
      for (int h = 0; h < 2; h++) begin
        lowest[h].delete();
        highest[h].delete();
        open_count[h] = reference[port].flushes_open(h);
      end

      // Bin range of each answered FLUSH
      foreach (answered[i]) begin
        longint low_wait;
        longint high_wait;
        low_wait  = wait_floor(port, answered[i]);
        high_wait = wait_ceiling(answered[i]);
        if (flush_unqueued(port, answered[i]))
          unqueued++;
        if (low_wait > high_wait)
          error("statistics", $sformatf("port %0d FLUSH QP %0d PSN %06h: pin wait %0.1f ns outside the latency range",
                                        port, answered[i].qp, answered[i].psn,
                                        pin_wait(answered[i])));
        lowest[answered[i].persistent].push_back(wait_bin(low_wait));
        highest[answered[i].persistent].push_back(wait_bin(high_wait));
        if (low_wait > floor_maximum)
          floor_maximum = low_wait;
        if (high_wait > ceiling_maximum)
          ceiling_maximum = high_wait;
        debug("statistics", $sformatf("port %0d FLUSH QP %0d PSN %06h %s: pin wait %0.1f ns, waits %0d to %0d cycles%s",
                                      port, answered[i].qp, answered[i].psn,
                                      answered[i].persistent ? "persistence" : "global",
                                      pin_wait(answered[i]), low_wait, high_wait,
                                      flush_unqueued(port, answered[i]) ? ", unqueued" : ""));
      end

      // Counts and bins of each histogram
      top = -1;
      reached = "";
      for (int h = 0; h < 2; h++) begin
        string name = h ? "persistence" : "global";
        longint total = 0;
        foreach (figures.counts[h][k]) begin
          total += figures.counts[h][k];
          if (figures.counts[h][k] != 0 && k > top)
            top = k;
          if (figures.counts[h][k] != 0)
            reached = {reached, $sformatf(" %s%0d", h ? "P" : "G", k)};
        end
        place_flushes(figures.counts[h], lowest[h], highest[h], unplaced, spare);
        note("statistics", $sformatf("port %0d %s: %0d answered at the pins, %0d left open, %0d counted, words%s",
                                     port, name, lowest[h].size(), open_count[h], total,
                                     word_text(figures.counts[h])));
        foreach (unplaced[n])
          if (n < 8)
            error("statistics", $sformatf("port %0d %s FLUSH QP %0d PSN %06h fits no counted word, bins %0d to %0d",
                                          port, name, answered[unplaced[n]].qp,
                                          answered[unplaced[n]].psn, lowest[h][unplaced[n]],
                                          highest[h][unplaced[n]]));
        if (unplaced.size() > 0)
          error("statistics", $sformatf("port %0d %s: %0d of %0d answered FLUSHes fit no counted word",
                                        port, name, unplaced.size(), lowest[h].size()));
        if (spare > open_count[h])
          error("statistics", $sformatf("port %0d %s: %0d counts belong to no answered FLUSH, %0d were left open",
                                        port, name, spare, open_count[h]));
        if (least_top_word[port][h] >= 0) begin
          high_reached = 0;
          for (int k = least_top_word[port][h]; k < 16; k++)
            if (figures.counts[h][k] != 0)
              high_reached = 1;
          if (!high_reached)
            error("statistics", $sformatf("port %0d %s: no count at word %0d or above",
                                          port, name, least_top_word[port][h]));
        end
      end

      // Maximum against the highest word and the pins
      if (top < 0 && figures.maximum != 0)
        error("statistics", $sformatf("port %0d flush wait maximum %0d with both histograms empty",
                                      port, figures.maximum));
      if (top >= 0 && wait_bin(figures.maximum) != top)
        error("statistics", $sformatf("port %0d flush wait maximum %0d lies in bin %0d, the highest counted word is %0d",
                                      port, figures.maximum, wait_bin(figures.maximum), top));
      if (figures.maximum < floor_maximum)
        error("statistics", $sformatf("port %0d flush wait maximum %0d below the %0d cycles of an unqueued FLUSH",
                                      port, figures.maximum, floor_maximum));
      if (open_count[0] + open_count[1] == 0 && figures.maximum > ceiling_maximum)
        error("statistics", $sformatf("port %0d flush wait maximum %0d above the longest pin wait, %0d cycles",
                                      port, figures.maximum, ceiling_maximum));
      note("statistics", $sformatf("port %0d: maximum %0d cycles, pins allow %0d to %0d, %0d unqueued FLUSHes, words reached%s, %s",
                                   port, figures.maximum, floor_maximum, ceiling_maximum, unqueued,
                                   reached == "" ? " none" : reached,
                                   open_count[0] + open_count[1] == 0 ? "exact"
                                   : $sformatf("bounded by %0d open FLUSHes",
                                               open_count[0] + open_count[1])));
      check_racing_reads(port, figures, answered);
    end
  endtask
