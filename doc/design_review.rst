===========================
beadwork-rnic Design Review
===========================

1 Findings
==========

The architecture was reviewed before design work by reviewers who had no
part in it. They worked concrete cases through it and recomputed its
budgets, and each fault they could show is listed below with its failing
case. DR-1 to DR-8 come from that review. DR-9 to DR-12 were found in later
work that changed the architecture, and DR-13 while the drain bound was
derived. DR-14 to DR-19 are the counterexamples of the protocol models that
are not already covered by an earlier row, DR-20 to DR-22 were found by the
top-level testbench on the integrated design, DR-23 and DR-24 by the unit
benches of READ, DR-25 by the review of the READ job queue, DR-26 by the
top-level check of the first access after each reset, DR-27 by the
top-level check of the flush wait histograms, and DR-28 by top-level
simulations of lane resets and power fails during READ responses. The table gives the fix now in
the design, or the reason there is none, and the test or run that covers the
case.

A test named by its target runs in that target. Each counterexample of the
protocol models is held by a directed case of a unit or top-level bench,
and the case file in ``tests/cases`` that the row names describes it. "Not
yet covered" means that no test in the repository exercises the case.

===== ============================================== ======== ======================================== ========================================
ID    Failing case                                   Severity Fix, or reason for none                  Test or run
===== ============================================== ======== ======================================== ========================================
DR-1  Port 0 takes 1 KiB WRITEs on 32 QPs at line    high     READs stay out of the write queue. A     make sram-atomic-test (write retirement
      rate while QP 40 reads 1 MiB. The READ sits at          READ waits for the writes dispatched     keeps 50.0 % of the SRAM cycles while
      the head of the write queue for 9.1 ms while            before it to retire, then is fetched a   fetches and writes both wait). make
      the egress drains it. The 2,048 credits are             packet at a time as the egress reserves  read-test (buffer_room, interleave).
      gone after eight writes, the ingress fills in           buffers. Retirement keeps at least half  make tb-long (top_long_read_write).
      0.3 ms and frames are dropped for the rest,             of the SRAM cycles.
      and persistence FLUSHes wait 9 ms.
DR-2  With one in-order response queue per lane,     high     Responses are ordered per QP, and the    make transport-test
      ACKs of other QPs wait 9.1 ms behind a 1 MiB            egress interleaves QPs at packet         (queue_pending_flush). make
      READ response, a 64-entry queue fills in 0.57           boundaries. A pending FLUSH holds back   transport-new-test
      ms, and a 16 MiB READ holds them past a 67 ms           only its own QP. Atomics update the      (queue_read_interleave,
      requester timeout. FLUSH coverage of an                 tracker as 8-byte writes.                queue_read_named, queue_mixed_order).
      earlier ATOMIC WRITE relied on lane order,                                                       make read-test (interleave). make
      because atomics did not update the tracker.                                                      tb-short (top_read_sizes.txt).
DR-3  With a filter in each clock domain, a pulse    high     The input is filtered and latched once,  make mgmt-test (tb_management power-fail
      one sample short of the threshold trips the             in the core clock. In the latch cycle    pulses and latency). make sram-test
      SRAM-side filter only. The channel parks while          dispatch and responses stop, and a drain (sram_power_fail_full.txt,
      the core goes on dispatching and                        marker follows the last dispatched write sram_power_fail_traffic.txt). make
      acknowledging, so writes accepted later are             in each command FIFO.                    sequencer-test (power_fail,
      never retired. Even when both trip, a write                                                      power_fail_dispatched). make tb-short
      dispatched in the 30 ns between the decisions                                                    (top_power_fail.txt).
      reaches a parked channel.
DR-4  The SRAM domain resets alone with writes 1,001 high     The two sides of a lane clear only       make sram-test (sram_sram_reset.txt,
      to 1,007 queued and a persistence FLUSH                 together, through the lane reset         sram_core_reset.txt,
      pending on 1,007. The retired sequence falls            handshake. A reset that reaches one side sram_board_reset.txt,
      from 1,000 to 0, several Gray bits at once, a           alone marks the lane failed, and its     sram_lane_reset.txt). make
      mixed sample decodes to 1,023, and the FLUSH            pending FLUSHes are never acknowledged.  sequencer-test (failed_lane,
      is acknowledged for writes that never reached                                                    lane_stop_clear, reset). make
      the SRAM. A core reset alone restarts the                                                        tracker-test (clear_mid_traffic,
      credits full while the queue is full.                                                            reset_mid_traffic). make tb-short
                                                                                                       (top_lane_reset.txt,
                                                                                                       top_board_reset.txt).
DR-5  Returning a 1 KiB write's 257 credits in one   high     Every Gray-coded value steps at most     make mac-test and make sram-test
      step moves the count from 255 to 512, and a             once per source clock. Credits return    (sram_gray_drift.txt), where every Gray
      mixed sample reads 767. A committed RX pointer          one per retired cycle, each queue entry  register asserts the rule. make
      that jumps a whole frame can point 465 bytes            retires in its own cycle, and the RX     tb-checker-test shows gray_step_checker
      past it. A failed compare's empty entry                 FIFO publishes a frame count with the    rejecting a binary counter.
      retiring with a write moves the retired                 lengths in a side FIFO.
      sequence by two, and a mixed sample
      acknowledges a FLUSH early. Simulation without
      skew shows none of these.
DR-6  Two fetch-adds are outstanding on one QP (PSN  medium   The cache keeps four results per QP, the make sequencer-atomic-test
      100 and 101) and the first response is lost.            advertised depth, in 6 EBRs per lane. An (duplicate_filled, duplicate_pending,
      With one result per QP, the retry of 100 finds          entry is pending from dispatch, and a    duplicate_dropped, replaced_fill,
      the result of 101 and returns a wrong value or          retry of a pending atomic waits for its  reused_psn). make tb-short
      executes again. One QP is also held to about            result.                                  (top_atomic_retry.txt).
      200,000 atomics per second.
DR-7  A power failure cancels a half-sent READ. Its  medium   The channel returns a cancel marker for  make model (message_events). make
      response entry waits for data that never                every READ it did not finish, and the    sram-atomic-test (power fail during
      comes, and after the event every QP of the              egress retires the job. The lanes resume fetches, cancel words). make read-test
      lane stays silent.                                      only after a lane reset.                 (power_fail, power_fail_streaming). make
                                                                                                       tb-short (top_power_fail_atomic.txt).
DR-8  A WRITE with DMA length 0, R_Key 0 and VA 0 is medium   A zero-length WRITE or READ skips        make roce-test (zero-length packets in
      legal, but no region matches R_Key 0. It was            translation, the checks, the tracker and roce_rx_opcodes.txt).
      answered with a remote access error, which              the sequence number and is answered in   tb/unit/transport/transport_tb.sv
      moves the requester's QP to the error state.            order. A FLUSH keeps its checks.         (zero_length). make tb-short
                                                                                                       (top_load.txt, top_short_frames.txt).
DR-9  An atomic takes two credits, but the empty     high     The empty entry occupies two retirement  Pipeline model run with EMPTY_TWO false.
      entry of a failed compare retired in one cycle          cycles and returns both credits, so      make sram-atomic-test (2,100 failed
      and returned one. A requester spinning on a             every credit taken is returned.          compares, two retirement cycles each,
      lock held elsewhere fails a COMPARE SWAP every                                                   every credit back). make tb-short
      0.88 µs at line rate, and after 2,048 failures                                                   (top_failed_compares.txt). The case is
      (1.8 ms) no credit is left, dispatch stops and                                                   that of pipeline_empty_credit.txt.
      the lane hangs.
DR-10 The transport accepts WRITE PSN 10 and         high     A lane reset invalidates every QP        make model (message_old_connection).
      advances the expected PSN, then a lane reset            context, tracker entry, pending FLUSH,   make transport-test
      stops dispatch and the write is dropped. The            response and cached result of the lane.  (model_old_connection_write,
      QP context survives the reset, so the retry of          A QP is provisioned again as a new       model_old_connection_flush,
      PSN 10 is a duplicate and is acknowledged               connection with an empty duplicate       model_old_connection_atomic). make
      unexecuted, and the retried FLUSH finds an              window, so the old connection's retries  sequencer-atomic-test (clear_cache).
      empty tracker and is acknowledged at once. The          are dropped.                             make tb-short
      host is told that data is persistent that was                                                    (top_lane_reset_atomic.txt).
      never written.
DR-11 A READ fetches an aligned 8-byte pair as two   high     The SRAM arbiter treats an aligned       make model (message_split_pair). make
      words, and the arbiter retires the two write            8-byte pair as indivisible. An atomic's  sram-atomic-test (fetch and atomic pairs
      cycles of an ATOMIC WRITE to that pair between          two write cycles stay together, and so   unsplit at the pins). make read-test
      the fetches. The READ returns the old high              do a READ's two fetches of one pair.     (each pair fetched once). make tb-short
      word and the new low word, a value that was                                                      (top_read_atomic_pair.txt). The case is
      never stored.                                                                                    that of model_split_pair.txt.
DR-12 A 720 MHz VCO for the 90 MHz core clock needs  high     The VCO runs at 450 MHz with reference   make skeleton, where nextpnr-ecp5
      a reference divider of 5 (CLKI_DIV 5,                   divider 1 and feedback from a 25 MHz     derives 90 MHz for core_clk from the PLL
      CLKFB_DIV 18, CLKOP_DIV 8), so the phase                CLKOS (divide 18). CLKOP divides by 5 to settings and the clock meets its
      detector runs at 5 MHz, below the minimum of            90 MHz.                                  constraint. Lock is not confirmed on a
      the device. The PLL may fail to lock, and the                                                    device.
      whole core stops.
DR-13 An atomic's credits count its two write cycles medium   An atomic takes 32 credits, at least its make sram-atomic-test (worst channel
      but not its SRAM reads. If 1,024 atomics were           worst channel time from the head of the  time 30 of 32 cycles, asserted in
      dispatched and unexecuted at a power failure,           command FIFO through its search, reads   sram_channel). make tb-short
      their reads would add about 8,192 cycles to             and turnaround to its retirement, so the (top_power_fail_atomic.txt, three
      the drain, 54.6 µs in all.                              credits alone bound the drain to 14.91   atomics outstanding at the pin, drain
                                                              µs.                                      to the last SRAM write measured against
                                                                                                       14.91 µs).
DR-14 A requester receives the answer of atomic PSN  medium   Every response entry holds its own copy  make model (message_value_by_reference).
      5 and sends atomic PSN 6, which replaces PSN 5          of the result. A duplicate copies it     make transport-test
      in a cache of the atomic depth. A stale                 from the cache at lookup, or when the    (model_value_by_reference). make
      duplicate of PSN 5 is still queued behind               pending entry fills.                     transport-new-test (queue_fill_copies).
      other responses, and a response entry that
      reads the cache when it is sent finds no
      result for PSN 5.
DR-15 PLL lock is lost with writes queued, so the    high     A handshake on a failed lane does not    make model (message_failed_drain,
      SRAM side resets, the writes are lost and the           wait for retirement.                     deadlock). make sram-test
      lane fails. The lane reset handshake then                                                        (sram_model_failed_drain.txt).
      waits for the retired sequence to reach the
      last dispatched write, which never happens,
      and the lane can never be recovered.
DR-16 A global-visibility FLUSH is answered while    low      No design change. The property is judged make model (message_events). The
      its write sits in the write queue. PLL lock is          when the response leaves, and the        top-level scenario top_pll_loss.txt
      then lost and the SRAM reset discards the               specification states that a              fails lanes with traffic in flight, but
      write before the response arrives. The first            global-visibility acknowledgement        no bench run is known to hit this case.
      coverage property of the message model, judged          promises nothing once the lane fails.
      when the response arrived, failed.
DR-17 A scrub step reads QP 3 and marks its retired  high     A request accepted between the read and  make sequencer-test (scrub_race), the
      entry 0. Before the write-back an update of QP          the write-back of a scrub step cancels   case of pipeline_scrub_pause.txt.
      3 allocates entry 0, the lowest free one, for           the step, and the scrubber reads that QP Pipeline model run with SCRUB_CANCEL
      a new write. The write-back clears the live             again later.                             false.
      entry, and a FLUSH of that range is
      acknowledged at once, before the write
      retires.
DR-18 Updates on QP 0 back to back leave the tracker medium   A scrub step is forced after 64 requests make tracker-test (scrub_starvation),
      no idle cycle, so a retired entry of QP 1               without one. The bound 2,048 + lag + 256 the case of pipeline_scrub_starved.txt
      stays valid. Once the retired sequence is half          x 64 < 2^23 holds with a left side of    and pipeline_scrub_limit.txt. Pipeline
      the space past it, the entry reads as live              about 18,500.                            model runs with SCRUB_FORCED false and
      again, and a FLUSH that overlaps it waits a                                                      SCRUB_LIMIT 3.
      whole wrap, or forever if traffic stops.
DR-19 In a sequence space of 8 with a synchronizer   low      No change. The design uses 2,048 credits make sram-test
      lag of 3 steps, the credits and the lag exceed          and a lag of at most 9 steps against     (sram_model_live_window.txt), the case
      half the space, and an unretired write reads            half of a 24-bit space, 8,388,608, and   of pipeline_live_window.txt. Pipeline
      as retired, so a FLUSH completes early.                 the specification states the bound.      model run with SEQ_SPACE 8 and SYNC_LAG
                                                                                                       3.
DR-20 After a power fail the lane reset never        high     While a lane is stopped the sequencer    make tb-short (top_power_fail), make
      finishes. The transport's clear waits for its           drops every command and releases its     sequencer-test (power_fail_reset), make
      command in flight, but the sequencer holds              payload in order, and the channel front  sram-test (sram_power_fail_reset.txt).
      every command while stopped and the channel             end takes release records in every state
      front end takes no record after the drain               in which it does not copy.
      marker, so nothing drains.
DR-21 At the first SRAM clock edge after             high     The pin controls carry an inactive       make tb-short (every scenario checks
      configuration the chip and write enables are            initial value, which synthesis           that no SRAM write happens without a
      still low, because their flops reset only               implements as the flops' set state. The  dispatched write).
      synchronously, and word 0 of the                        board must pull both enables up while
      battery-backed SRAM is overwritten.                     the FPGA configures.
DR-22 Three 1 KiB READ responses sit complete in the high     The MAC discards every frame that has    make tb-short
      MAC transmit FIFO when the power-fail latch             not started on the wire once the latched (top_power_fail_atomic.txt, rule 3).
      sets. They start on the wire 7.0, 15.8 and              level reaches the transmit clock, and
      21.8 µs after the pin, so the port still                completes only the frame in progress.
      answers after 20 µs.
DR-23 A READ packet of QP A is presented while an    low      The read engine fetches a READ only      make read-test (response_head). make
      earlier response of QP A still waits. READ              while its response entry is the oldest   transport-test (response_head checked
      packets of other QPs wait behind it, because            of its QP (response_head), so a          against the model). Not reached at the
      the read engine presents packets in fetch               presented packet can always be taken at  top level, because a READ is released
      order.                                                  once.                                    only once every earlier write has
                                                                                                       retired.
DR-24 Four READs of 1 MiB fill the read engine's job medium   A job queue of 32 entries in the lane    make tb-long (top_long_read_write,
      list. The sequencer takes no request until the          takes the READs behind the job list, so  where runs of 1 KiB READs at line rate
      first has fetched its last packet, about 8 ms,          the sequencer goes on with WRITEs. Every filled the list and the ingress dropped
      and WRITEs of other QPs wait meanwhile.                 queued READ holds a response entry, so   frames from 4.0 ms without the queue).
                                                              the queue never fills, which a Verilator make tb-short (top_read_backlog, eight
                                                              assertion checks.                        READs of 16 KiB ahead of WRITEs, which
                                                                                                       fails with the queue bypassed).
DR-25 PLL A loses lock while a READ response frame   high     The egress builder takes the lane        make roce-read-test (lane clear at the
      is being built. The SRAM reset empties the              clear. A frame in progress is finished   take, in the header, stalled on and
      read return FIFO at both ends, and the lane             at its full length with zero payload     after each payload word and at the
      reset of the failed lane clears the read                words and an inverted ICRC, so the       ICRC, on READ ONLY and MIDDLE, which
      engine, but the egress builder keeps waiting            requester drops it, and it takes no      fail with the clear ignored). At the
      for the frame's payload. The next READ packets          more payload words.                      top level, make tb-short
      after provisioning finish the old frame, and                                                     (top_first_pll_a.txt, PLL A lost in a
      every later READ response carries bytes of                                                       READ payload, abandon seen on the probe,
      another packet.                                                                                  later READs of both lanes checked; a
                                                                                                       listed miss for DR-26).
DR-26 PLL A loses lock in mid-traffic. Its outputs   medium   The SRAM end's alive flag clears         make tb-short (top_first_pll_a.txt,
      stop, so the SRAM clock stops with the SRAM             asynchronously on the domain reset, so   which failed before the fix on a write
      reset asserted, and the channel's own reset             the core sees it fall within three core  dispatched 0.32 µs after the loss that
      copy, a flop on that clock, stays low until             cycles of the loss and fails the lane    never reached SRAM).
      the clock returns. The lane is failed only              while the SRAM clock is stopped. Writes
      then, and for the whole loss the core goes              dispatched in those cycles are lost, as
      on dispatching writes into a channel whose              the specification allows for an SRAM
      SRAM end is in reset, against the rules that            reset.
      no port accepts a transfer in reset and that
      an SRAM reset fails both lanes at once.
DR-27 A READ of 16 KiB on QP 0 is sending while the  medium   A READ entry is eligible only while no   make tb-short (top_read_answers, WRITE,
      FLUSH response of QP 1 becomes ready. The               other kind of entry is sendable,         FETCH ADD and ARP probes at four points
      response queue sends the oldest ready entry,            registered a cycle earlier, it arrives   of a READ packet time on both ports,
      and the READ entry stays ready while the read           again after each packet but its last,    which failed before the fix with 7 or 8
      engine presents its packets, so six more READ           and the queue chooses only while the     READ packets ahead of every answer).
      packets leave before the FLUSH response,                egress stage is empty. The egress        make transport-new-test
      against the bound on the wait of a response             builder starts a frame only when the     (queue_read_priority, queue_read_turns).
      behind other QPs.                                       whole of it fits in the transmit FIFO.   make roce-test (no frame started without
                                                              An answer waits for at most the frames   room).
                                                              in that FIFO, the frame being built and
                                                              one staged response.
DR-28 A READ of 4 KiB is sending on lane 0 when      high     The read engine streams a packet only    make tb-short (top_read_reset,
      LANE_RESET = 1 is written, or the power-fail            after the egress builder has started its top_read_reset_points,
      latch sets while READs are sending on both              frame (read_frame_start). Under a stop   top_power_fail_reads,
      lanes. The egress stage holds a READ packet             it discards every packet whose frame has top_power_fail_pulse, which failed
      that the response queue has taken, the stopped          not started, those waiting in the egress before the fix with the lanes busy 100
      egress never starts its frame, and the read             stage included. The sequencer, the       µs after the write). make read-test
      engine streams its payload into its buffer and          channel and the response queue were read (stop_staged, power_fail_staged,
      waits. read_idle stays low, so the handshake            for the same wait on the egress and have stop_frame_start,
      never ends, STATUS shows the lane busy and the          none.                                    stop_frame_start_same_cycle).
      power-fail recovery never clears the latch.
===== ============================================== ======== ======================================== ========================================
