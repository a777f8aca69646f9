// ============================================================================
// reference_model_pkg.sv : predicted responses and SRAM content per lane
// ============================================================================

package reference_model_pkg;

  import packet_pkg::*;
  import report_pkg::*;

  localparam logic [7:0] SYNDROME_ACK      = 8'h1F;
  localparam logic [7:0] SYNDROME_PSN      = 8'h60;
  localparam logic [7:0] SYNDROME_INVALID  = 8'h61;
  localparam logic [7:0] SYNDROME_ACCESS   = 8'h62;

  localparam int unsigned LANE_WINDOW     = 32'h40000;
  localparam int unsigned QP_WINDOW       = 32'h10000;
  localparam int unsigned REGION_WINDOW   = 32'h20000;

  // Half the PSN space, the longest duplicate window
  localparam int unsigned HALF_SPACE      = 32'h80_0000;

  // Outcome of a request is open from an event until this long after it
  localparam real EVENT_WINDOW_NS = 2000.0;

  function automatic bit serial_before_or_equal(logic [23:0] a, logic [23:0] b);
    logic [23:0] difference;
    difference = b - a;
    return difference[23] == 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  // EXPECT_FLUSH stands for every READ RESPONSE ONLY without payload: a
  // FLUSH, an ATOMIC WRITE or a zero-length READ, told apart by purpose.
  typedef enum int {
    EXPECT_ACK,
    EXPECT_NAK,
    EXPECT_FLUSH,
    EXPECT_READ,
    EXPECT_ATOMIC
  } expect_kind_t;

  localparam int PATH_MTU = 1024;

  // --------------------------------------------------------------------------
  // Data a READ may return
  // --------------------------------------------------------------------------
  // Each byte holds its value at the READ's dispatch or the value of any later
  // write of the lane. A pair that later atomics change and no later plain
  // write touches must equal one whole state of the pair.
  class read_expectation;
    int           lane;
    int           qp;
    logic [23:0]  psn;
    int unsigned  first_byte;
    int           length;
    byte unsigned base[];
    bit           wild[];
    byte unsigned later[int][$];
    bit           seen[];
    byte unsigned returned[];
    logic [63:0]  pair_states[int unsigned][$];   // byte k in bits 63-8k
    logic [23:0]  wait_seq;                       // kept by the behavioural stand-in
    bit           pair_plain[int unsigned];
    bit           pair_checked[int unsigned];

    function bit allowed(int offset, byte unsigned value);
      if (wild[offset] || base[offset] == value)
        return 1;
      if (later.exists(offset))
        foreach (later[offset][i])
          if (later[offset][i] == value)
            return 1;
      return 0;
    endfunction

    function string choices(int offset);
      string text;
      text = $sformatf("%02h", base[offset]);
      if (later.exists(offset))
        foreach (later[offset][i])
          text = {text, $sformatf(" %02h", later[offset][i])};
      return text;
    endfunction
  endclass

  class expected_response;
    expect_kind_t kind;
    logic [23:0]  psn;
    logic [7:0]   syndrome;
    logic [23:0]  msn;
    bit           vlan_present;
    logic [15:0]  vlan_tci;
    bit           optional;
    realtime      request_time;
    realtime      request_start;
    longint       arrival;
    int           placement;
    bit           covers_bytes;
    int unsigned  range_first;
    int unsigned  range_last;
    string        purpose = "FLUSH";
    logic [7:0]   opcode;
    read_expectation read;
    int           packet_offset;
    int           packet_bytes;
    logic [63:0]  atomic_value;
    bit           value_known;

    function string describe();
      string kind_name;
      case (kind)
        EXPECT_ACK:    kind_name = "ACK";
        EXPECT_NAK:    kind_name = "NAK";
        EXPECT_FLUSH:  kind_name = {purpose, " response"};
        EXPECT_READ:   kind_name = $sformatf("READ response %02h of %0d bytes", opcode,
                                             packet_bytes);
        EXPECT_ATOMIC: kind_name = value_known ? $sformatf("ATOMIC ACK %016h", atomic_value)
                                               : "ATOMIC ACK";
      endcase
      return $sformatf("%s psn %06h syndrome %02h msn %06h%s%s", kind_name, psn, syndrome, msn,
                       pick(vlan_present, $sformatf(" vlan %04h", vlan_tci), ""),
                       pick(optional, " (optional)", ""));
    endfunction
  endclass

  // A FLUSH answered on the transmit pins, for the flush wait statistics
  class answered_flush;
    int          qp;
    logic [23:0] psn;
    bit          persistent;
    realtime     request_start;     // first preamble nibble on the receive pins
    realtime     request_end;       // last FCS nibble on the receive pins
    realtime     response_start;    // first preamble nibble on the transmit pins
  endclass

  class expected_arp;
    logic [47:0] mac;
    logic [31:0] ip;
    bit          vlan_present;
    logic [15:0] vlan_tci;
    bit          optional;
    realtime     request_time;
  endclass

  class qp_context;
    bit          valid;
    bit          failed;
    logic [23:0] expected_psn;
    int unsigned history;          // PSNs taken as new, at most 2^23
    logic [23:0] msn;
    bit          sequence_nak_sent;
    bit          write_in_progress;
    logic [63:0] write_va;
    logic [31:0] write_rkey;
    longint      write_remaining;
    logic [7:0]  protection_domain;
    bit          remote_write;
    bit          remote_read;
    bit          remote_atomic;
    logic [23:0] remote_qpn;
    logic [47:0] remote_mac;
    logic [31:0] remote_ip;
    logic [15:0] udp_source;
    expected_response pending[$];

    // result cache, the last four atomics
    bit          cache_valid[4];
    logic [23:0] cache_psn[4];
    logic [63:0] cache_value[4];
    bit          cache_known[4];
    bit          cache_write[4];
    int          cache_next;
  endclass

  class region_entry;
    bit          valid;
    bit          remote_write;
    bit          remote_read;
    bit          remote_atomic;
    bit          flush_global;
    bit          flush_persistent;
    logic [7:0]  protection_domain;
    logic [23:0] key;
    logic [63:0] va;
    int unsigned length;
    int unsigned base;
  endclass

  // What the ordering checker is told about a request the lane executes
  // OUTCOME_RESPONSE names a READ RESPONSE ONLY without payload that answers
  // no FLUSH, so that the checker does not take it for one.
  typedef enum int {
    OUTCOME_WRITE,
    OUTCOME_FLUSH,
    OUTCOME_ATOMIC,
    OUTCOME_RESPONSE
  } outcome_kind_t;

  class request_outcome;
    outcome_kind_t kind;
    int            lane;
    int            qp;
    logic [23:0]   psn;
    logic [23:0]   remote_qpn;
    int unsigned   first_byte;
    byte unsigned  data[$];
    int            placement;      // 1 global visibility, 2 persistence
    bit            covers_bytes;
    int unsigned   range_first;
    int unsigned   range_last;
    bit            stores;         // atomic writes its pair
    bit            known;          // atomic outcome predicted exactly
    bit            empty_response; // also answered by a READ RESPONSE ONLY without payload
  endclass

  class logged_write;
    int           qp;
    longint       arrival;
    int unsigned  first_byte;
    byte unsigned data[$];
    byte unsigned previous[$];
    bit           previous_wild[$];
  endclass

  // --------------------------------------------------------------------------
  // One lane
  // --------------------------------------------------------------------------
  class reference_lane;
    int          lane;
    string       name;

    logic [47:0] local_mac;
    logic [31:0] local_ip;
    logic [15:0] qpn_base;
    qp_context   qps[256];
    region_entry regions[256];
    int          qp_by_remote[int unsigned];

    bit          stopped;
    realtime     open_until   = -1.0;     // outcomes uncertain before this time
    realtime     clear_at     = -1.0;     // contexts are invalidated at this time
    bit          clear_registers;
    bit          stop_at_clear;

    expected_arp  arp_pending[$];
    byte unsigned image[int unsigned];
    byte unsigned alternatives[int unsigned][$];
    bit           wild[int unsigned];          // any value, after an atomic of unknown outcome
    read_expectation live_reads[$];
    logged_write  write_log[$];
    longint       arrivals = 0;

    longint       frames_delivered   = 0;
    longint       writes_executed    = 0;
    longint       bytes_executed     = 0;
    longint       flushes_executed   = 0;
    longint       reads_executed     = 0;
    longint       read_bytes_checked = 0;
    longint       atomics_executed   = 0;
    longint       atomics_failed     = 0;
    longint       naks_predicted     = 0;
    longint       responses_matched  = 0;

    // The egress finishes a frame cut off by a lane clear with a wrong ICRC
    // (beadwork-rnic Specification, section 13.2). The bench allows one
    // such frame per clear that the egress took in the middle of a frame.
    int           abandoned_allowed  = 0;
    int           abandoned_seen     = 0;

    // A lane reset during a READ response may cut the frame being built
    // (beadwork-rnic Specification, section 13.2). The bench allows one per
    // such reset, and the frame must keep its full length, end in zero
    // bytes and carry the ICRC inverted.
    int           cut_allowed        = 0;
    int           cut_seen           = 0;
    realtime      latency_max        = 0.0;

    // FLUSHes answered since the statistics were last cleared, and those
    // whose response an event left open and that never came
    answered_flush flushes_answered[$];
    int            flushes_in_doubt[2] = '{0, 0};
    realtime       statistics_since    = 0.0;

    function new(int index);
      lane = index;
      name = $sformatf("reference%0d", index);
      foreach (qps[i])
        qps[i] = new;
      foreach (regions[i])
        regions[i] = new;
      reset_registers();
    endfunction

    function void reset_registers();
      local_mac = 48'd0;
      local_ip  = 32'd0;
      qpn_base  = 16'h0001;
      foreach (qps[i]) begin
        qps[i].valid  = 0;
        qps[i].failed = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Register writes through the bus
    // ------------------------------------------------------------------------
    function void register_write(int unsigned offset, logic [31:0] data);
      int unsigned index;
      int unsigned field;
      qp_context   state;
      region_entry region;

      if (offset < QP_WINDOW) begin
        case (offset)
          32'h00: local_mac[47:32] = data[15:0];
          32'h04: local_mac[31:0]  = data;
          32'h08: local_ip         = data;
          32'h0C: qpn_base         = data[15:0];
          default: ;
        endcase
      end else if (offset < REGION_WINDOW) begin
        index   = (offset - QP_WINDOW) / 32'h40;
        field   = (offset - QP_WINDOW) % 32'h40;
        state = qps[index & 255];
        debug(name, $sformatf("QP %0d register %02h = %08h", index, field, data));
        case (field)
          32'h00: begin
            // valid rising starts a new connection
            if (data[0] && !state.valid) begin
              state.failed            = 0;
              state.history           = 0;
              state.msn               = 0;
              state.sequence_nak_sent = 0;
              state.write_in_progress = 0;
              state.cache_next        = 0;
              foreach (state.cache_valid[k])
                state.cache_valid[k] = 0;
            end
            state.valid             = data[0];
            state.remote_write      = data[4];
            state.remote_read       = data[5];
            state.remote_atomic     = data[6];
            state.protection_domain = data[15:8];
          end
          32'h04: begin
            state.expected_psn = data[23:0];
            state.history      = 0;
          end
          32'h08: begin
            state.remote_qpn = data[23:0];
            qp_by_remote[data[23:0]] = index & 255;
          end
          32'h0C: state.remote_mac[47:32] = data[15:0];
          32'h10: state.remote_mac[31:0]  = data;
          32'h14: state.remote_ip         = data;
          32'h18: state.udp_source        = data[15:0];
          default: ;
        endcase
      end else begin
        index  = (offset - REGION_WINDOW) / 32'h20;
        field  = (offset - REGION_WINDOW) % 32'h20;
        region = regions[index & 255];
        case (field)
          32'h00: begin
            region.valid             = data[0];
            region.remote_write      = data[1];
            region.remote_read       = data[2];
            region.remote_atomic     = data[3];
            region.flush_global      = data[4];
            region.flush_persistent  = data[5];
            region.protection_domain = data[15:8];
          end
          32'h04: region.key          = data[23:0];
          32'h08: region.va[63:32]    = data;
          32'h0C: region.va[31:0]     = {data[31:3], 3'b000};
          32'h10: region.length       = data[23:0];
          32'h14: region.base         = {data[22:3], 3'b000};
          default: ;
        endcase
      end
    endfunction

    // ------------------------------------------------------------------------
    // Events that leave outcomes open
    // ------------------------------------------------------------------------
    // Writes not yet known to be persistent may or may not land, byte by
    // byte, and responses still due may or may not be sent.
    function void open_outcomes();
      foreach (write_log[i])
        foreach (write_log[i].data[j]) begin
          allow(write_log[i].first_byte + j, write_log[i].previous[j]);
          if (write_log[i].previous_wild[j])
            wild[write_log[i].first_byte + j] = 1;
        end
      write_log.delete();
      foreach (qps[i])
        foreach (qps[i].pending[j])
          qps[i].pending[j].optional = 1;
      foreach (arp_pending[i])
        arp_pending[i].optional = 1;
      open_until = $realtime + EVENT_WINDOW_NS;
    endfunction

    function void lane_reset_requested();
      open_outcomes();
      clear_at        = open_until;
      clear_registers = 0;
      stop_at_clear   = 0;
      note(name, "lane reset requested");
    endfunction

    function void board_reset();
      statistics_cleared();
      open_outcomes();
      clear_at        = open_until;
      clear_registers = 1;
      stop_at_clear   = 0;
    endfunction

    // The lane registers are in the core domain, so a PLL A loss keeps the
    // local addresses that a core reset clears.
    function void sram_reset();
      open_outcomes();
      clear_at        = open_until;
      clear_registers = 0;
      stop_at_clear   = 0;
    endfunction

    function void power_fail();
      open_outcomes();
      clear_at        = open_until;
      clear_registers = 0;
      stop_at_clear   = 1;
    endfunction

    // The lane reset that follows a power fail restarts the lane
    function void lane_reset_done();
      stopped = 0;
    endfunction

    function void apply_pending_clear();
      if (clear_at < 0.0 || $realtime < clear_at)
        return;
      foreach (qps[i]) begin
        qps[i].valid = 0;
        qps[i].write_in_progress = 0;
      end
      live_reads.delete();
      if (clear_registers)
        reset_registers();
      if (stop_at_clear)
        stopped = 1;
      clear_at = -1.0;
    endfunction

    // The bench holds outcomes open while a reset is in progress
    bit hold_open = 0;

    function bit outcome_open();
      return hold_open || $realtime < open_until;
    endfunction

    // ------------------------------------------------------------------------
    // Memory image
    // ------------------------------------------------------------------------
    function void allow(int unsigned address, byte unsigned value);
      if (image.exists(address) && image[address] == value)
        return;
      foreach (alternatives[address][i])
        if (alternatives[address][i] == value)
          return;
      alternatives[address].push_back(value);
    endfunction

    function void apply_write(int qp, int unsigned first_byte, byte_queue_t data, bit open,
                              bit atomic = 0);
      logged_write entry;
      int unsigned address;

      later_write(first_byte, data, atomic, 0);
      if (open) begin
        foreach (data[i])
          allow(first_byte + i, data[i]);
        return;
      end

      entry = new;
      entry.qp         = qp;
      entry.arrival    = arrivals;
      entry.first_byte = first_byte;
      foreach (data[i]) begin
        address = first_byte + i;
        entry.data.push_back(data[i]);
        entry.previous.push_back(current_byte(address));
        entry.previous_wild.push_back(wild.exists(address));
        image[address] = data[i];
        if (alternatives.exists(address))
          alternatives.delete(address);
        if (wild.exists(address))
          wild.delete(address);
      end
      write_log.push_back(entry);
    endfunction

    function byte unsigned current_byte(int unsigned address);
      return image.exists(address) ? image[address] : initial_sram_byte(lane, address);
    endfunction

    // The bytes of an atomic whose original value is not known take any value
    function void make_wild(int unsigned first_byte);
      for (int i = 0; i < 8; i++) begin
        if (!image.exists(first_byte + i))
          image[first_byte + i] = initial_sram_byte(lane, first_byte + i);
        wild[first_byte + i] = 1;
      end
    endfunction

    // A write or atomic after a READ adds its bytes to the READ's choices
    function void later_write(int unsigned first_byte, byte_queue_t data, bit atomic, bit any);
      int          offset;
      int unsigned pair;
      logic [63:0] state;
      foreach (live_reads[r]) begin
        read_expectation read = live_reads[r];
        if (first_byte >= read.first_byte + read.length
            || first_byte + data.size() <= read.first_byte)
          continue;
        foreach (data[i]) begin
          offset = int'(first_byte + i) - int'(read.first_byte);
          if (offset < 0 || offset >= read.length)
            continue;
          if (any)
            read.wild[offset] = 1;
          else
            read.later[offset].push_back(data[i]);
          pair = (first_byte + i) / 8;
          if (!atomic)
            read.pair_plain[pair] = 1;
        end
        if (atomic) begin
          pair = first_byte / 8;
          if (!read.pair_states.exists(pair)) begin
            for (int k = 0; k < 8; k++) begin
              offset = int'(pair * 8 + k) - int'(read.first_byte);
              state[63 - 8*k -: 8] = (offset >= 0 && offset < read.length) ? read.base[offset]
                                                                             : 8'h00;
            end
            read.pair_states[pair].push_back(state);
          end
          state = read.pair_states[pair][$];
          foreach (data[k])
            state[63 - 8*k -: 8] = data[k];
          read.pair_states[pair].push_back(state);
        end
      end
    endfunction

    // Writes of a QP before a persistence flush response are settled
    function void settle_flushed(int qp, expected_response flush);
      logged_write kept[$];
      foreach (write_log[i]) begin
        if (write_log[i].qp == qp && write_log[i].arrival < flush.arrival &&
            (!flush.covers_bytes ||
             (write_log[i].first_byte >= flush.range_first &&
              write_log[i].first_byte + write_log[i].data.size() - 1 <= flush.range_last)))
          continue;
        kept.push_back(write_log[i]);
      end
      write_log = kept;
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    // A new packet advances the expected PSN and the history, which bounds
    // the duplicate window (beadwork-rnic Specification, section 4.3)
    function void take_psns(qp_context state, int unsigned count);
      state.expected_psn += 24'(count);
      state.history       = (state.history + count > HALF_SPACE) ? HALF_SPACE
                                                                 : state.history + count;
    endfunction

    function void expect_response(qp_context state, expect_kind_t kind, logic [23:0] psn,
                                  logic [7:0] syndrome, frame_fields request, realtime time_ns,
                                  bit open);
      expected_response response = new;
      response.kind         = kind;
      response.psn          = psn;
      response.syndrome     = syndrome;
      response.msn          = state.msn;
      response.vlan_present = request.vlan_present;
      response.vlan_tci     = request.vlan_tci;
      response.optional     = open;
      response.request_time = time_ns;
      response.arrival      = arrivals;
      state.pending.push_back(response);
      if (kind == EXPECT_NAK)
        naks_predicted++;
    endfunction

    function logic [7:0] check_access(qp_context state, logic [63:0] va, logic [31:0] rkey,
                                      longint length, bit bounds, bit need_write,
                                      int placement, output region_entry region);
      region = regions[rkey[7:0]];
      if (!region.valid || region.key != rkey[31:8])
        return SYNDROME_ACCESS;
      if (region.protection_domain != state.protection_domain)
        return SYNDROME_ACCESS;
      if (bounds && (va < region.va || va - region.va > 64'(region.length) ||
                     64'(length) > 64'(region.length) - (va - region.va) ||
                     64'(region.base) + (va - region.va) + 64'(length) > 64'h80_0000))
        return SYNDROME_ACCESS;
      if (need_write && (!region.remote_write || !state.remote_write))
        return SYNDROME_ACCESS;
      if ((placement == 1 || placement == 3) && !region.flush_global)
        return SYNDROME_ACCESS;
      if ((placement == 2 || placement == 3) && !region.flush_persistent)
        return SYNDROME_ACCESS;
      return 8'h00;
    endfunction

    // Applies one frame that reached the FPGA whole. Returns what the lane
    // executes, or null.
    function request_outcome deliver(wire_frame frame);
      frame_fields    fields = new;
      string          problem;
      qp_context      state;
      region_entry    region;
      request_outcome outcome;
      logic [23:0]    psn;
      logic [23:0]    behind;
      logic [7:0]     opcode;
      logic [7:0]     syndrome;
      logic [63:0]    va;
      int             length;
      int             placement;
      bit             open;
      bit             is_write;

      apply_pending_clear();
      frames_delivered++;
      arrivals++;
      open = outcome_open();

      problem = decode_frame(frame.bytes, fields);
      if (problem != "")
        return null;

      if (fields.type_of_frame == FRAME_ARP) begin
        if (fields.arp_operation == 16'd1 && local_ip != 0 && fields.arp_target_ip == local_ip
            && (!stopped || open)) begin
          expected_arp reply = new;
          reply.mac          = fields.arp_sender_mac;
          reply.ip           = fields.arp_sender_ip;
          reply.vlan_present = fields.vlan_present;
          reply.vlan_tci     = fields.vlan_tci;
          reply.optional     = open;
          reply.request_time = frame.end_time;
          arp_pending.push_back(reply);
        end
        return null;
      end

      if (stopped || fields.eth_destination != local_mac || fields.ip_destination != local_ip
          || fields.destination_qpn[23:8] != qpn_base)
        return null;

      state = qps[fields.destination_qpn[7:0]];
      debug(name, $sformatf("QP %0d %s valid %0d failed %0d expected %06h msn %06h open %0d",
                            fields.destination_qpn[7:0], fields.describe(), state.valid,
                            state.failed, state.expected_psn, state.msn, open));
      if (!state.valid || state.failed)
        return null;

      psn    = fields.psn;
      opcode = fields.opcode;
      is_write = opcode inside {8'h06, 8'h07, 8'h08, 8'h0A};

      // sequence
      if (psn != state.expected_psn) begin
        behind = state.expected_psn - psn;
        if (behind <= 24'(state.history)) begin
          if (is_write && fields.ack_request)
            expect_response(state, EXPECT_ACK, psn, SYNDROME_ACK, fields, frame.end_time, open);
          if (opcode == 8'h1C)
            return flush_request(state, fields, frame, open, 1);
          if (opcode == 8'h0C)
            return read_request(state, fields, frame, open, 1);
          if (opcode inside {8'h13, 8'h14, 8'h1D})
            return atomic_retry(state, fields, frame, open);
          return null;
        end
        // Behind the history but within half the space, dropped without a NAK
        if (behind <= 24'(HALF_SPACE))
          return null;
        if (!state.sequence_nak_sent) begin
          state.sequence_nak_sent = 1;
          expect_response(state, EXPECT_NAK, state.expected_psn, SYNDROME_PSN, fields,
                          frame.end_time, open);
        end
        return null;
      end
      state.sequence_nak_sent = 0;

      // FLUSH, READ and atomics
      if (opcode == 8'h1C)
        return flush_request(state, fields, frame, open, 0);
      if (opcode == 8'h0C)
        return read_request(state, fields, frame, open, 0);
      if (opcode inside {8'h13, 8'h14, 8'h1D})
        return atomic_request(state, fields, frame, open);

      // SEND and WRITE with immediate are refused
      if (opcode inside {8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h09, 8'h0B, 8'h16, 8'h17}) begin
        refuse(state, fields, frame, SYNDROME_INVALID, open);
        return null;
      end
      if (!is_write) begin
        error(name, $sformatf("no prediction for opcode %02h", opcode));
        return null;
      end

      // opcode sequence and length
      length = fields.payload.size();
      case (opcode)
        8'h06: syndrome = (!state.write_in_progress && length == 1024) ? 8'h00 : SYNDROME_INVALID;
        8'h07: syndrome = (state.write_in_progress && length == 1024
                           && state.write_remaining > 1024) ? 8'h00 : SYNDROME_INVALID;
        8'h08: syndrome = (state.write_in_progress && length == state.write_remaining)
                          ? 8'h00 : SYNDROME_INVALID;
        default: syndrome = (!state.write_in_progress && length == fields.dma_length)
                            ? 8'h00 : SYNDROME_INVALID;
      endcase
      if (syndrome != 0) begin
        refuse(state, fields, frame, syndrome, open);
        return null;
      end

      // zero-length WRITE skips the region check
      if (opcode == 8'h0A && length == 0) begin
        take_psns(state, 1);
        state.msn++;
        if (fields.ack_request)
          expect_response(state, EXPECT_ACK, psn, SYNDROME_ACK, fields, frame.end_time, open);
        return null;
      end

      if (opcode == 8'h06 || opcode == 8'h0A) begin
        va = fields.va;
        state.write_rkey = fields.rkey;
      end else begin
        va = state.write_va;
      end
      // the first packet is checked for the whole message, later ones for their own bytes
      syndrome = check_access(state, va, state.write_rkey,
                              (opcode == 8'h06) ? longint'(fields.dma_length) : longint'(length),
                              1, 1, 0, region);
      if (syndrome != 0) begin
        refuse(state, fields, frame, syndrome, open);
        return null;
      end

      case (opcode)
        8'h06: begin
          state.write_in_progress = 1;
          state.write_remaining   = longint'(fields.dma_length) - 1024;
        end
        8'h07: state.write_remaining -= 1024;
        default: begin
          state.write_in_progress = 0;
          state.msn++;
        end
      endcase
      state.write_va = va + length;
      take_psns(state, 1);
      if (fields.ack_request)
        expect_response(state, EXPECT_ACK, psn, SYNDROME_ACK, fields, frame.end_time, open);

      outcome = new;
      outcome.kind       = OUTCOME_WRITE;
      outcome.lane       = lane;
      outcome.qp         = fields.destination_qpn[7:0];
      outcome.psn        = psn;
      outcome.remote_qpn = state.remote_qpn;
      outcome.first_byte = region.base + int'(va - region.va);
      outcome.data       = fields.payload;
      apply_write(outcome.qp, outcome.first_byte, outcome.data, open);
      writes_executed++;
      bytes_executed += length;
      return outcome;
    endfunction

    function void refuse(qp_context state, frame_fields fields, wire_frame frame,
                         logic [7:0] syndrome, bit open);
      expect_response(state, EXPECT_NAK, fields.psn, syndrome, fields, frame.end_time, open);
      state.failed = 1;
    endfunction

    function request_outcome flush_request(qp_context state, frame_fields fields,
                                           wire_frame frame, bit open, bit duplicate);
      region_entry      region;
      request_outcome   outcome;
      expected_response response;
      logic [7:0]       syndrome;
      int               placement;

      if (!duplicate && state.write_in_progress) begin
        refuse(state, fields, frame, SYNDROME_INVALID, open);
        return null;
      end
      if (!(fields.placement inside {4'd1, 4'd2, 4'd3}) || fields.selectivity > 2'd1) begin
        if (!duplicate)
          refuse(state, fields, frame, SYNDROME_INVALID, open);
        return null;
      end
      syndrome = check_access(state, fields.va, fields.rkey, fields.dma_length,
                              fields.selectivity == 0, 0, fields.placement, region);
      if (syndrome != 0) begin
        if (!duplicate)
          refuse(state, fields, frame, syndrome, open);
        return null;
      end

      if (!duplicate) begin
        take_psns(state, 1);
        state.msn++;
      end
      placement = (fields.placement == 4'd1) ? 1 : 2;
      expect_response(state, EXPECT_FLUSH, fields.psn, SYNDROME_ACK, fields, frame.end_time, open);
      response = state.pending[$];
      response.placement = placement;
      response.request_start = frame.start_time;

      outcome = new;
      outcome.kind       = OUTCOME_FLUSH;
      outcome.lane       = lane;
      outcome.qp         = fields.destination_qpn[7:0];
      outcome.psn        = fields.psn;
      outcome.remote_qpn = state.remote_qpn;
      outcome.placement  = placement;
      if (fields.selectivity == 2'd1) begin
        outcome.covers_bytes = 1;
        outcome.range_first  = region.base;
        outcome.range_last   = region.base + region.length - 1;
      end else begin
        outcome.covers_bytes = fields.dma_length != 0;
        outcome.range_first  = region.base + int'(fields.va - region.va);
        outcome.range_last   = outcome.range_first + fields.dma_length - 1;
      end
      response.covers_bytes = outcome.covers_bytes;
      response.range_first  = outcome.range_first;
      response.range_last   = outcome.range_last;
      flushes_executed++;
      return outcome;
    endfunction

    // READ, new or duplicate. A duplicate is executed again with the current
    // MSN and may return newer data.
    function request_outcome read_request(qp_context state, frame_fields fields,
                                          wire_frame frame, bit open, bit duplicate);
      region_entry      region;
      request_outcome   outcome;
      read_expectation  read;
      expected_response response;
      logic [7:0]       syndrome;
      int               length;
      int               packets;
      int unsigned      address;

      if (!duplicate && state.write_in_progress) begin
        refuse(state, fields, frame, SYNDROME_INVALID, open);
        return null;
      end
      length = fields.dma_length;

      // zero length skips the region check
      if (length == 0) begin
        if (!duplicate) begin
          take_psns(state, 1);
          state.msn++;
        end
        expect_response(state, EXPECT_FLUSH, fields.psn, SYNDROME_ACK, fields, frame.end_time,
                        open);
        state.pending[$].purpose = "zero-length READ";
        outcome = new;
        outcome.kind           = OUTCOME_RESPONSE;
        outcome.lane           = lane;
        outcome.qp             = fields.destination_qpn[7:0];
        outcome.psn            = fields.psn;
        outcome.remote_qpn     = state.remote_qpn;
        outcome.empty_response = 1;
        return outcome;
      end

      syndrome = check_access(state, fields.va, fields.rkey, length, 1, 0, 0, region);
      if (syndrome == 0 && (!region.remote_read || !state.remote_read))
        syndrome = SYNDROME_ACCESS;
      if (syndrome != 0) begin
        if (!duplicate)
          refuse(state, fields, frame, syndrome, open);
        return null;
      end

      packets = (length + PATH_MTU - 1) / PATH_MTU;
      if (!duplicate) begin
        take_psns(state, packets);
        state.msn++;
      end

      read = new;
      read.lane       = lane;
      read.qp         = fields.destination_qpn[7:0];
      read.psn        = fields.psn;
      read.first_byte = region.base + int'(fields.va - region.va);
      read.length     = length;
      read.base       = new[length];
      read.wild       = new[length];
      read.seen       = new[length];
      read.returned   = new[length];
      for (int i = 0; i < length; i++) begin
        address = read.first_byte + i;
        read.base[i] = current_byte(address);
        read.wild[i] = wild.exists(address);
        if (alternatives.exists(address))
          foreach (alternatives[address][k])
            read.later[i].push_back(alternatives[address][k]);
      end
      live_reads.push_back(read);

      for (int k = 0; k < packets; k++) begin
        expect_response(state, EXPECT_READ, fields.psn + 24'(k), SYNDROME_ACK, fields,
                        frame.end_time, open);
        response = state.pending[$];
        response.read          = read;
        response.packet_offset = k * PATH_MTU;
        response.packet_bytes  = (length - k * PATH_MTU > PATH_MTU) ? PATH_MTU
                                                                    : length - k * PATH_MTU;
        if (packets == 1)
          response.opcode = 8'h10;
        else if (k == 0)
          response.opcode = 8'h0D;
        else if (k == packets - 1)
          response.opcode = 8'h0F;
        else
          response.opcode = 8'h0E;
      end
      reads_executed++;
      return null;
    endfunction

    // COMPARE SWAP, FETCH ADD and ATOMIC WRITE execute in lane order on the
    // value left by every earlier write, so their results are exact unless an
    // event left a byte of the pair open.
    function request_outcome atomic_request(qp_context state, frame_fields fields,
                                            wire_frame frame, bit open);
      region_entry      region;
      request_outcome   outcome;
      logic [7:0]       syndrome;
      logic [63:0]      original;
      logic [63:0]      stored;
      bit               known;
      bit               stores;
      bit               need_write;
      int unsigned      first_byte;
      byte_queue_t      data;
      int               slot;

      if (state.write_in_progress) begin
        refuse(state, fields, frame, SYNDROME_INVALID, open);
        return null;
      end
      if (fields.opcode == 8'h1D && (fields.dma_length != 8 || fields.payload.size() != 8)) begin
        refuse(state, fields, frame, SYNDROME_INVALID, open);
        return null;
      end
      need_write = fields.opcode == 8'h1D;
      syndrome = check_access(state, fields.va, fields.rkey, 8, 1, need_write, 0, region);
      if (syndrome == 0 && fields.va[2:0] != 3'd0)
        syndrome = SYNDROME_ACCESS;
      if (syndrome == 0 && !need_write && (!region.remote_atomic || !state.remote_atomic))
        syndrome = SYNDROME_ACCESS;
      if (syndrome != 0) begin
        refuse(state, fields, frame, syndrome, open);
        return null;
      end
      take_psns(state, 1);
      state.msn++;

      first_byte = region.base + int'(fields.va - region.va);
      known = 1;
      for (int i = 0; i < 8; i++) begin
        original[63 - 8*i -: 8] = current_byte(first_byte + i);
        if (wild.exists(first_byte + i) || alternatives.exists(first_byte + i))
          known = 0;
      end
      case (fields.opcode)
        8'h13: begin
          stores = original == fields.compare;
          stored = fields.swap_add;
        end
        8'h14: begin
          stores = 1;
          stored = original + fields.swap_add;
        end
        default: begin
          stores = 1;
          for (int i = 0; i < 8; i++)
            stored[63 - 8*i -: 8] = fields.payload[i];
        end
      endcase
      if (!stores && known)
        atomics_failed++;
      for (int i = 0; i < 8; i++)
        data.push_back(stored[63 - 8*i -: 8]);

      // the image and every READ in flight see the pair's new state
      if (!known) begin
        later_write(first_byte, data, 1, 1);
        make_wild(first_byte);
      end else if (stores) begin
        apply_write(fields.destination_qpn[7:0], first_byte, data, open, 1);
      end

      // result cache, the QP's entries in turn
      slot = state.cache_next;
      state.cache_next = (state.cache_next + 1) % 4;
      state.cache_valid[slot] = 1;
      state.cache_psn[slot]   = fields.psn;
      state.cache_value[slot] = original;
      state.cache_known[slot] = known && !open;
      state.cache_write[slot] = fields.opcode == 8'h1D;
      expect_atomic_answer(state, fields, frame, open, slot);

      outcome = new;
      outcome.kind           = OUTCOME_ATOMIC;
      outcome.lane           = lane;
      outcome.qp             = fields.destination_qpn[7:0];
      outcome.psn            = fields.psn;
      outcome.remote_qpn     = state.remote_qpn;
      outcome.first_byte     = first_byte;
      outcome.data           = data;
      outcome.stores         = stores;
      outcome.known          = known && !open;
      outcome.empty_response = fields.opcode == 8'h1D;
      atomics_executed++;
      return outcome;
    endfunction

    function void expect_atomic_answer(qp_context state, frame_fields fields, wire_frame frame,
                                       bit open, int slot);
      if (state.cache_write[slot]) begin
        expect_response(state, EXPECT_FLUSH, fields.psn, SYNDROME_ACK, fields, frame.end_time,
                        open);
        state.pending[$].purpose = "ATOMIC WRITE";
      end else begin
        expect_response(state, EXPECT_ATOMIC, fields.psn, SYNDROME_ACK, fields, frame.end_time,
                        open);
        state.pending[$].atomic_value = state.cache_value[slot];
        state.pending[$].value_known  = state.cache_known[slot];
      end
    endfunction

    // A retried atomic is answered from the cache with the current MSN, or
    // dropped when its PSN has left the cache.
    function request_outcome atomic_retry(qp_context state, frame_fields fields,
                                          wire_frame frame, bit open);
      request_outcome outcome;
      for (int slot = 0; slot < 4; slot++) begin
        if (!state.cache_valid[slot] || state.cache_psn[slot] != fields.psn)
          continue;
        expect_atomic_answer(state, fields, frame, open, slot);
        if (!state.cache_write[slot])
          return null;
        outcome = new;
        outcome.kind           = OUTCOME_RESPONSE;
        outcome.lane           = lane;
        outcome.qp             = fields.destination_qpn[7:0];
        outcome.psn            = fields.psn;
        outcome.remote_qpn     = state.remote_qpn;
        outcome.empty_response = 1;
        return outcome;
      end
      debug(name, $sformatf("retried atomic PSN %06h is no longer cached", fields.psn));
      return null;
    endfunction

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------
    function bit same_response(expected_response expected, expect_kind_t kind,
                               frame_fields fields);
      if (kind == EXPECT_READ)
        return expected.kind == kind && expected.psn == fields.psn
            && expected.opcode == fields.opcode
            && (fields.opcode == 8'h0E
                || (expected.syndrome == fields.syndrome && expected.msn == fields.msn))
            && expected.vlan_present == fields.vlan_present
            && (!expected.vlan_present || expected.vlan_tci == fields.vlan_tci);
      return expected.kind == kind && expected.psn == fields.psn
          && expected.syndrome == fields.syndrome && expected.msn == fields.msn
          && expected.vlan_present == fields.vlan_present
          && (!expected.vlan_present || expected.vlan_tci == fields.vlan_tci);
    endfunction

    function void observe(wire_frame frame);
      frame_fields       fields = new;
      string             problem;
      qp_context         state;
      expect_kind_t      kind;
      int                qp;
      int                match;
      expected_response  expected;

      problem = decode_frame(frame.bytes, fields);
      if (problem == "ICRC" && cut_seen < cut_allowed) begin
        string why;
        why = cut_by_clear(frame, fields);
        if (why == "") begin
          cut_seen++;
          return;
        end
        error(name, $sformatf("frame with a wrong ICRC is not a READ frame cut by the lane clear: %s",
                              why));
      end
      if (problem == "ICRC" && abandoned_seen < abandoned_allowed) begin
        abandoned_seen++;
        note(name, $sformatf("frame abandoned at a lane clear, %0d bytes with a wrong ICRC",
                             frame.bytes.size()));
        return;
      end
      if (problem != "") begin
        error(name, $sformatf("malformed frame from the FPGA: %s", problem));
        return;
      end

      if (fields.type_of_frame == FRAME_ARP) begin
        observe_arp(frame, fields);
        return;
      end

      if (!qp_by_remote.exists(fields.destination_qpn)) begin
        error(name, $sformatf("response to unknown QPN: %s", fields.describe()));
        return;
      end
      qp      = qp_by_remote[fields.destination_qpn];
      state = qps[qp];

      if (fields.eth_destination != state.remote_mac || fields.eth_source != local_mac
          || fields.ip_source != local_ip || fields.ip_destination != state.remote_ip
          || fields.udp_source != state.udp_source)
        error(name, $sformatf("QP %0d response addressing: eth %h <- %h, ip %h <- %h, udp %0d",
                              qp, fields.eth_destination, fields.eth_source,
                              fields.ip_destination, fields.ip_source, fields.udp_source));
      if (fields.pad_count != 2'((4 - fields.payload.size() % 4) % 4) || fields.ack_request
          || fields.solicited)
        error(name, $sformatf("QP %0d response BTH flags: %s", qp, fields.describe()));

      if (fields.opcode == 8'h11 && fields.syndrome[7:5] == 3'b000)
        kind = EXPECT_ACK;
      else if (fields.opcode == 8'h11 && fields.syndrome[7:5] == 3'b011)
        kind = EXPECT_NAK;
      else if (fields.opcode == 8'h10 && fields.payload.size() == 0)
        kind = EXPECT_FLUSH;
      else if (fields.opcode inside {8'h0D, 8'h0E, 8'h0F, 8'h10})
        kind = EXPECT_READ;
      else if (fields.opcode == 8'h12)
        kind = EXPECT_ATOMIC;
      else begin
        error(name, $sformatf("QP %0d unexpected response kind: %s", qp, fields.describe()));
        return;
      end

      // An ACK stands for every earlier ACK of its QP that was not sent, but
      // never for a NAK or a FLUSH response.
      match = -1;
      foreach (state.pending[i]) begin
        if (same_response(state.pending[i], kind, fields)) begin
          match = i;
          break;
        end
      end
      if (match < 0) begin
        error(name, $sformatf("QP %0d unpredicted %s; next due: %s", qp, fields.describe(),
                              state.pending.size() > 0 ? state.pending[0].describe() : "none"));
        return;
      end
      for (int i = 0; i < match; i++) begin
        expected = state.pending[i];
        if (expected.optional)
          continue;
        if (kind == EXPECT_ACK && expected.kind == EXPECT_ACK
            && serial_before_or_equal(expected.psn, fields.psn))
          continue;
        error(name, $sformatf("QP %0d %s sent before %s", qp, fields.describe(),
                              expected.describe()));
      end

      expected = state.pending[match];
      for (int i = 0; i < match; i++)
        flush_left_open(state.pending[i]);
      if (kind == EXPECT_FLUSH && expected.purpose == "FLUSH")
        flush_answered(qp, expected, frame);
      for (int i = 0; i <= match; i++)
        void'(state.pending.pop_front());
      if (frame.start_time - expected.request_time > latency_max)
        latency_max = frame.start_time - expected.request_time;
      if (kind == EXPECT_FLUSH && expected.purpose == "FLUSH" && expected.placement == 2)
        settle_flushed(qp, expected);
      if (kind == EXPECT_READ)
        check_read_packet(qp, expected, fields);
      if (kind == EXPECT_ATOMIC && expected.value_known
          && fields.atomic_value != expected.atomic_value)
        error(name, $sformatf("QP %0d ATOMIC ACK PSN %06h returns %016h, expected %016h", qp,
                              fields.psn, fields.atomic_value, expected.atomic_value));
      responses_matched++;
    endfunction

    // A READ response packet still due, at its full length, with the bytes
    // before its zero tail allowed by the READ and the ICRC inverted. The
    // packet's entry is taken out, because no other copy of it can come.
    function string cut_by_clear(wire_frame frame, frame_fields fields);
      qp_context        state;
      expected_response expected;
      int               ip_first;
      int               ip_length;
      int               kept;
      int               match = -1;

      if (fields.type_of_frame != FRAME_ROCE || !(fields.opcode inside {8'h0D, 8'h0E, 8'h0F, 8'h10})
          || fields.payload.size() == 0)
        return $sformatf("not a READ response with payload (%s)", fields.describe());
      ip_first  = fields.vlan_present ? 18 : 14;
      ip_length = get_field(frame.bytes, ip_first + 2, 2);
      if (get_le32(frame.bytes, ip_first + ip_length - 4)
          != ~roce_icrc(frame.bytes, ip_first, ip_length - 4))
        return $sformatf("ICRC not inverted (%s)", fields.describe());
      if (!qp_by_remote.exists(fields.destination_qpn))
        return $sformatf("unknown QPN (%s)", fields.describe());

      state = qps[qp_by_remote[fields.destination_qpn]];
      foreach (state.pending[i])
        if (match < 0 && state.pending[i].kind == EXPECT_READ && state.pending[i].psn == fields.psn
            && state.pending[i].opcode == fields.opcode)
          match = i;
      if (match < 0)
        return $sformatf("no READ packet of that PSN due (%s)", fields.describe());
      expected = state.pending[match];
      if (fields.payload.size() != expected.packet_bytes)
        return $sformatf("%0d payload bytes instead of %0d (%s)", fields.payload.size(),
                         expected.packet_bytes, fields.describe());

      kept = fields.payload.size();
      while (kept > 0 && fields.payload[kept - 1] == 8'h00)
        kept--;
      for (int i = 0; i < kept; i++)
        if (!expected.read.allowed(expected.packet_offset + i, fields.payload[i]))
          return $sformatf("byte %0d before the zero tail returns %02h, allowed %s (%s)", i,
                           fields.payload[i], expected.read.choices(expected.packet_offset + i),
                           fields.describe());

      state.pending.delete(match);
      note(name, $sformatf("READ response PSN %06h cut by the lane clear: %0d of %0d payload bytes sent, the rest zero, ICRC inverted",
                           fields.psn, kept, fields.payload.size()));
      return "";
    endfunction

    // Every byte must be one the READ may return, and a pair that only
    // atomics changed must be one whole state of the pair (never torn).
    function void check_read_packet(int qp, expected_response expected, frame_fields fields);
      read_expectation read;
      int          offset;
      int          errors = 0;
      int unsigned pair;
      int unsigned address;
      bit          complete;
      bit          matched;
      read = expected.read;
      if (fields.payload.size() != expected.packet_bytes) begin
        error(name, $sformatf("QP %0d READ response PSN %06h carries %0d bytes, expected %0d", qp,
                              fields.psn, fields.payload.size(), expected.packet_bytes));
        return;
      end
      for (int i = 0; i < expected.packet_bytes; i++) begin
        offset = expected.packet_offset + i;
        read.seen[offset]     = 1;
        read.returned[offset] = fields.payload[i];
        read_bytes_checked++;
        if (!read.allowed(offset, fields.payload[i])) begin
          errors++;
          if (errors <= 4)
            error(name, $sformatf("QP %0d READ PSN %06h byte %06h returns %02h, which no write left there (allowed %s)",
                                  qp, read.psn, read.first_byte + offset, fields.payload[i],
                                  read.choices(offset)));
        end
      end

      foreach (read.pair_states[pair_key]) begin
        pair = pair_key;
        if (read.pair_plain.exists(pair) || read.pair_checked.exists(pair))
          continue;
        complete = 1;
        for (int k = 0; k < 8; k++) begin
          offset = int'(pair * 8 + k) - int'(read.first_byte);
          if (offset >= 0 && offset < read.length && !read.seen[offset])
            complete = 0;
        end
        if (!complete)
          continue;
        read.pair_checked[pair] = 1;
        matched = 0;
        foreach (read.pair_states[pair][n]) begin
          bit same = 1;
          for (int k = 0; k < 8; k++) begin
            offset = int'(pair * 8 + k) - int'(read.first_byte);
            if (offset >= 0 && offset < read.length && !read.wild[offset]
                && read.returned[offset] != read.pair_states[pair][n][63 - 8*k -: 8])
              same = 0;
          end
          if (same)
            matched = 1;
        end
        if (!matched)
          error(name, $sformatf("QP %0d READ PSN %06h returns a torn pair at byte %06h", qp,
                                read.psn, pair * 8));
      end

      if (expected.packet_offset + expected.packet_bytes == read.length)
        foreach (live_reads[r])
          if (live_reads[r] == read) begin
            live_reads.delete(r);
            break;
          end
    endfunction

    function void observe_arp(wire_frame frame, frame_fields fields);
      expected_arp expected;
      int match;

      if (fields.arp_operation != 16'd2 || fields.arp_sender_mac != local_mac
          || fields.arp_sender_ip != local_ip || fields.eth_source != local_mac) begin
        error(name, $sformatf("bad ARP reply: %s from %h", fields.describe(), fields.eth_source));
        return;
      end
      match = -1;
      foreach (arp_pending[i]) begin
        expected = arp_pending[i];
        if (expected.mac == fields.arp_target_mac && expected.ip == fields.arp_target_ip
            && expected.mac == fields.eth_destination
            && expected.vlan_present == fields.vlan_present
            && (!expected.vlan_present || expected.vlan_tci == fields.vlan_tci)) begin
          match = i;
          break;
        end
      end
      if (match < 0) begin
        error(name, $sformatf("unpredicted ARP reply to %h", fields.arp_target_ip));
        return;
      end
      for (int i = 0; i < match; i++)
        if (!arp_pending[i].optional)
          error(name, "ARP replies out of order");
      for (int i = 0; i <= match; i++)
        void'(arp_pending.pop_front());
      responses_matched++;
    endfunction

    // ------------------------------------------------------------------------
    // Flush wait statistics
    // ------------------------------------------------------------------------
    // A reset of the core clock domain clears the statistics and every FLUSH
    // in flight, so only FLUSHes requested after it can be counted again.
    function void statistics_cleared();
      flushes_answered.delete();
      flushes_in_doubt = '{0, 0};
      statistics_since = $realtime;
    endfunction

    function void flush_answered(int qp, expected_response expected, wire_frame frame);
      answered_flush flush;
      if (expected.request_time < statistics_since)
        return;
      flush = new;
      flush.qp             = qp;
      flush.psn            = expected.psn;
      flush.persistent     = expected.placement == 2;
      flush.request_start  = expected.request_start;
      flush.request_end    = expected.request_time;
      flush.response_start = frame.start_time;
      flushes_answered.push_back(flush);
    endfunction

    // An optional FLUSH response passed over by a later response of its QP
    function void flush_left_open(expected_response expected);
      if (expected.kind == EXPECT_FLUSH && expected.purpose == "FLUSH" && expected.optional
          && expected.request_time >= statistics_since)
        flushes_in_doubt[expected.placement == 2]++;
    endfunction

    // FLUSHes that the lane may have counted without answering, the passed
    // over ones and the optional ones still waiting
    function int flushes_open(bit persistent);
      int count;
      count = flushes_in_doubt[persistent];
      foreach (qps[i])
        foreach (qps[i].pending[j])
          if (qps[i].pending[j].kind == EXPECT_FLUSH && qps[i].pending[j].purpose == "FLUSH"
              && qps[i].pending[j].optional && qps[i].pending[j].request_time >= statistics_since
              && (qps[i].pending[j].placement == 2) == persistent)
            count++;
      return count;
    endfunction

    // Responses still owed, not counting optional ones
    function int outstanding();
      int count = 0;
      foreach (qps[i])
        foreach (qps[i].pending[j])
          if (!qps[i].pending[j].optional)
            count++;
      foreach (arp_pending[i])
        if (!arp_pending[i].optional)
          count++;
      return count;
    endfunction

    function int outstanding_on(int qp);
      int count = 0;
      foreach (qps[qp].pending[j])
        if (!qps[qp].pending[j].optional)
          count++;
      return count;
    endfunction

    function void report_missing();
      foreach (qps[i])
        foreach (qps[i].pending[j])
          if (!qps[i].pending[j].optional)
            error(name, $sformatf("QP %0d never answered: %s", i, qps[i].pending[j].describe()));
      foreach (arp_pending[i])
        if (!arp_pending[i].optional)
          error(name, $sformatf("ARP request from %h never answered", arp_pending[i].ip));
    endfunction
  endclass

endpackage
