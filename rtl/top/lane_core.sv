// ============================================================================
// lane_core.sv : one port's packet pipeline and SRAM channel
// ============================================================================

module lane_core
  import rnic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      sram_clk,
  input  logic                      sram_rst,

  // MAC streams
  input  frame_beat_t               rx_beat,
  input  logic                      rx_valid,
  output logic                      rx_ready,
  output frame_beat_t               tx_beat,
  output logic                      tx_valid,
  input  logic                      tx_ready,
  input  logic                      tx_frame_room,

  // SRAM channel, single rate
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
  input  logic [35:0]               sram_dq_in,

  // Lane events, the latch straight from the management block
  input  logic                      power_fail_latched,
  input  logic                      lane_reset_request,
  output logic                      lane_reset_busy,
  output logic                      lane_failed,

  // Lane register window
  input  logic                      register_valid,
  output logic                      register_ready,
  input  register_request_t         register_request,
  output logic [31:0]               register_read_data,
  output logic                      register_read_valid,

  // Statistics, bits 4 to 13 of the port's event word
  output logic [13:4]               statistics_event,
  output logic                      count_bad_pkey,
  output logic                      flush_wait_valid,
  output logic [31:0]               flush_wait_cycles,
  output logic                      flush_wait_persistent,

  // Test bench probes
  output logic                      probe_dispatch_valid,
  output logic                      probe_dispatch_atomic,
  output logic [QP_BITS-1:0]        probe_dispatch_qp,
  output logic [PSN_BITS-1:0]       probe_dispatch_psn,
  output logic                      probe_append_valid,
  output logic [20:0]               probe_append_word_addr,
  output logic [31:0]               probe_append_data,
  output logic [3:0]                probe_append_enable
);

  // --------------------------------------------------------------------------
  // Unit copies of the core reset and the power-fail latch
  // --------------------------------------------------------------------------
  // Each packet unit takes the reset and the latch from registers of its
  // own, all loaded in the same cycle, so no long control net sits in front
  // of its decisions. The keep stops synthesis from merging the copies. The
  // lane control and the channel keep the domain reset, which reaches the
  // channel FIFOs asynchronously.
  localparam int RESET_REGISTERS  = 0;
  localparam int RESET_INGRESS    = 1;
  localparam int RESET_TRANSPORT  = 2;
  localparam int RESET_REGIONS    = 3;
  localparam int RESET_SEQUENCER  = 4;
  localparam int RESET_JOBS       = 5;
  localparam int RESET_READS      = 6;
  localparam int RESET_RESPONSES  = 7;
  localparam int RESET_EGRESS     = 8;
  localparam int RESET_COPIES     = 9;

  localparam int POWER_FAIL_SEQUENCER = 0;
  localparam int POWER_FAIL_JOBS      = 1;
  localparam int POWER_FAIL_READS     = 2;
  localparam int POWER_FAIL_CHANNEL   = 3;
  localparam int POWER_FAIL_RESPONSES = 4;
  localparam int POWER_FAIL_EGRESS    = 5;
  localparam int POWER_FAIL_COPIES    = 6;

  logic [RESET_COPIES-1:0]      lane_rst;
  logic [POWER_FAIL_COPIES-1:0] power_fail_copy;

  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : reset_copies
    (* keep *)
    always_ff @(posedge clk) lane_rst[copy] <= rst;
  end

  for (genvar copy = 0; copy < POWER_FAIL_COPIES; copy++) begin : power_fail_copies
    (* keep *)
    always_ff @(posedge clk)
      if (rst) power_fail_copy[copy] <= 1'b0;
      else     power_fail_copy[copy] <= power_fail_latched;
  end

  // --------------------------------------------------------------------------
  // Lane addresses and status
  // --------------------------------------------------------------------------
  logic [47:0]               local_mac;
  logic [31:0]               local_ip;
  logic [15:0]               qpn_base;
  logic [CREDIT_BITS-1:0]    credits_available;
  logic [SEQ_BITS-1:0]       visible_seq;
  logic [SEQ_BITS-1:0]       retired_seq;
  logic [SEQ_BITS-1:0]       next_seq;

  logic                      qp_register_valid;
  logic                      qp_register_ready;
  register_request_t         qp_register_request;
  logic [31:0]               qp_register_read_data;
  logic                      qp_register_read_valid;
  logic                      region_register_valid;
  logic                      region_register_ready;
  register_request_t         region_register_request;
  logic [31:0]               region_register_read_data;
  logic                      region_register_read_valid;

  lane_registers registers (
    .clk                         (clk),
    .rst                         (lane_rst[RESET_REGISTERS]),
    .register_valid              (register_valid),
    .register_ready              (register_ready),
    .register_request            (register_request),
    .register_read_data          (register_read_data),
    .register_read_valid         (register_read_valid),
    .qp_register_valid           (qp_register_valid),
    .qp_register_ready           (qp_register_ready),
    .qp_register_request         (qp_register_request),
    .qp_register_read_data       (qp_register_read_data),
    .qp_register_read_valid      (qp_register_read_valid),
    .region_register_valid       (region_register_valid),
    .region_register_ready       (region_register_ready),
    .region_register_request     (region_register_request),
    .region_register_read_data   (region_register_read_data),
    .region_register_read_valid  (region_register_read_valid),
    .local_mac                   (local_mac),
    .local_ip                    (local_ip),
    .qpn_base                    (qpn_base),
    .credits                     (credits_available),
    .visible_seq                 (visible_seq),
    .retired_seq                 (retired_seq),
    .next_seq                    (next_seq)
  );

  // --------------------------------------------------------------------------
  // Lane reset handshake
  // --------------------------------------------------------------------------
  // The clear pulse, the stop and the failed lane reach each unit that uses
  // them from copies of their own
  localparam int CLEAR_TRANSPORT = 0;
  localparam int CLEAR_REGIONS   = 1;
  localparam int CLEAR_SEQUENCER = 2;
  localparam int CLEAR_READS     = 3;
  localparam int CLEAR_RESPONSES = 4;
  localparam int CLEAR_EGRESS    = 5;
  localparam int CLEAR_JOBS      = 6;
  localparam int CLEAR_COPIES    = 7;

  localparam int STOP_SEQUENCER  = 0;
  localparam int STOP_JOBS       = 1;
  localparam int STOP_READS      = 2;
  localparam int STOP_RESPONSES  = 3;
  localparam int STOP_EGRESS     = 4;
  localparam int STOP_COPIES     = 5;

  localparam int FAILED_SEQUENCER = 0;
  localparam int FAILED_COPIES    = 1;

  logic [CLEAR_COPIES-1:0]  lane_clear_copy;
  logic [STOP_COPIES-1:0]   lane_stop_copy;
  logic [FAILED_COPIES-1:0] lane_failed_copy;
  logic clear_request;
  logic channel_idle;
  logic link_ack;
  logic link_alive;
  logic link_fresh;
  logic transport_clear_busy;
  logic sequencer_clear_busy;
  logic read_idle;

  lane_control #(
    .CLEAR_COPIES  (CLEAR_COPIES),
    .STOP_COPIES   (STOP_COPIES),
    .FAILED_COPIES (FAILED_COPIES)
  ) control (
    .clk                 (clk),
    .rst                 (rst),
    .lane_reset_request  (lane_reset_request),
    .lane_reset_busy     (lane_reset_busy),
    .lane_stop           (),
    .lane_clear          (),
    .lane_clear_copy     (lane_clear_copy),
    .lane_stop_copy      (lane_stop_copy),
    .lane_failed_copy    (lane_failed_copy),
    .clear_busy          (transport_clear_busy | sequencer_clear_busy),
    .lane_failed         (lane_failed),
    .clear_request       (clear_request),
    .channel_idle        (channel_idle && read_idle),
    .link_ack            (link_ack),
    .link_alive          (link_alive),
    .link_fresh          (link_fresh)
  );

  // --------------------------------------------------------------------------
  // Ingress parser
  // --------------------------------------------------------------------------
  request_t                    request;
  logic                        request_valid;
  logic                        request_ready;
  logic [PAYLOAD_PTR_BITS-1:0] payload_address;
  logic [31:0]                 payload_data;
  logic [PAYLOAD_PTR_BITS:0]   payload_free;
  logic                        arp_valid;
  logic                        arp_ready;
  logic [47:0]                 arp_mac;
  logic [31:0]                 arp_ip;
  logic                        arp_vlan_present;
  logic [15:0]                 arp_vlan_tci;
  logic                        count_tx_arp;
  frame_beat_t                 ingress_beat;
  logic                        ingress_valid;
  logic                        ingress_ready;

  // The beat is registered again beside the parser, whose packet checks
  // start on it, so the route from the MAC's stage is a path of its own
  stream_register #(.WIDTH($bits(frame_beat_t))) ingress_stage (
    .clk        (clk),
    .rst        (lane_rst[RESET_INGRESS]),
    .clear      (1'b0),
    .in_data    (rx_beat),
    .in_valid   (rx_valid),
    .in_ready   (rx_ready),
    .out_data   (ingress_beat),
    .out_valid  (ingress_valid),
    .out_ready  (ingress_ready)
  );

  roce_rx ingress (
    .clk               (clk),
    .rst               (lane_rst[RESET_INGRESS]),
    .frame_beat        (ingress_beat),
    .frame_valid       (ingress_valid),
    .frame_ready       (ingress_ready),
    .request           (request),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .payload_address   (payload_address),
    .payload_data      (payload_data),
    .payload_free      (payload_free),
    .arp_valid         (arp_valid),
    .arp_ready         (arp_ready),
    .arp_mac           (arp_mac),
    .arp_ip            (arp_ip),
    .arp_vlan_present  (arp_vlan_present),
    .arp_vlan_tci      (arp_vlan_tci),
    .local_mac         (local_mac),
    .local_ip          (local_ip),
    .qpn_base          (qpn_base),
    .count_accepted    (statistics_event[4]),
    .count_icrc_error  (statistics_event[5]),
    .count_not_ours    (statistics_event[6]),
    .count_malformed   (statistics_event[7]),
    .count_ring_full   (statistics_event[8]),
    .count_bad_pkey    (count_bad_pkey)
  );

  // --------------------------------------------------------------------------
  // Transport and region check
  // --------------------------------------------------------------------------
  command_t           transport_command;
  logic               transport_command_valid;
  logic               transport_command_ready;
  logic               check_done;
  logic               error_valid;
  logic [QP_BITS-1:0] error_qp;
  logic               connection_start;
  logic [QP_BITS-1:0] connection_qp;
  logic               remote_lookup;
  logic [QP_BITS-1:0] remote_qp;
  remote_t            remote;

  transport transport (
    .clk                  (clk),
    .rst                  (lane_rst[RESET_TRANSPORT]),
    .request              (request),
    .request_valid        (request_valid),
    .request_ready        (request_ready),
    .command              (transport_command),
    .command_valid        (transport_command_valid),
    .command_ready        (transport_command_ready),
    .check_done           (check_done),
    .error_valid          (error_valid),
    .error_qp             (error_qp),
    .lane_clear           (lane_clear_copy[CLEAR_TRANSPORT]),
    .clear_busy           (transport_clear_busy),
    .connection_start     (connection_start),
    .connection_qp        (connection_qp),
    .register_valid       (qp_register_valid),
    .register_ready       (qp_register_ready),
    .register_request     (qp_register_request),
    .register_read_data   (qp_register_read_data),
    .register_read_valid  (qp_register_read_valid),
    .remote_lookup        (remote_lookup),
    .remote_qp            (remote_qp),
    .remote               (remote)
  );

  command_t checked_command;
  logic     checked_command_valid;
  logic     checked_command_ready;

  region_table regions (
    .clk                  (clk),
    .rst                  (lane_rst[RESET_REGIONS]),
    .command_in           (transport_command),
    .command_in_valid     (transport_command_valid),
    .command_in_ready     (transport_command_ready),
    .command_out          (checked_command),
    .command_out_valid    (checked_command_valid),
    .command_out_ready    (checked_command_ready),
    .check_done           (check_done),
    .error_valid          (error_valid),
    .error_qp             (error_qp),
    .lane_clear           (lane_clear_copy[CLEAR_REGIONS]),
    .register_valid       (region_register_valid),
    .register_ready       (region_register_ready),
    .register_request     (region_register_request),
    .register_read_data   (region_register_read_data),
    .register_read_valid  (region_register_read_valid)
  );

  // --------------------------------------------------------------------------
  // Sequencer, tracker and pending flushes
  // --------------------------------------------------------------------------
  dispatch_t                 dispatch;
  logic                      dispatch_valid;
  logic                      dispatch_ready;
  logic                      credit_take;
  logic [CREDIT_BITS-1:0]    credit_count;
  response_t                 response;
  logic                      response_valid;
  logic                      response_ready;
  logic                      response_pending;
  logic [RESPONSE_BITS-1:0]  response_slot;
  logic                      flush_done_valid;
  logic [RESPONSE_BITS-1:0]  flush_done_slot;
  logic                      flushes_pending;
  logic                      response_wait;
  logic [RESPONSE_BITS-1:0]  response_wait_slot;
  read_job_t                 read_job;
  logic                      read_job_valid;
  logic                      read_job_ready;
  logic [63:0]               atomic_result;
  logic                      atomic_result_valid;
  logic                      atomic_result_ready;
  logic                      atomic_fill_valid;
  logic                      atomic_fill_ready;
  logic [RESPONSE_BITS-1:0]  atomic_fill_slot;
  logic [63:0]               atomic_fill_value;
  logic                      sequencer_stop;

  // A failed lane drops every request until its lane reset, as a stopped
  // lane does (beadwork-rnic Specification, section 13.3)
  assign sequencer_stop = lane_stop_copy[STOP_SEQUENCER] || lane_failed_copy[FAILED_SEQUENCER];

  lane_sequencer sequencer (
    .clk                    (clk),
    .rst                    (lane_rst[RESET_SEQUENCER]),
    .command_valid          (checked_command_valid),
    .command_ready          (checked_command_ready),
    .command                (checked_command),
    .dispatch_valid         (dispatch_valid),
    .dispatch_ready         (dispatch_ready),
    .dispatch               (dispatch),
    .credits_available      (credits_available),
    .credit_take            (credit_take),
    .credit_count           (credit_count),
    .visible_seq            (visible_seq),
    .retired_seq            (retired_seq),
    .next_seq               (next_seq),
    .response_valid         (response_valid),
    .response_ready         (response_ready),
    .response               (response),
    .response_pending       (response_pending),
    .response_wait          (response_wait),
    .response_wait_slot     (response_wait_slot),
    .response_slot          (response_slot),
    .flush_done_valid       (flush_done_valid),
    .flush_done_slot        (flush_done_slot),
    .flushes_pending        (flushes_pending),
    .read_job               (read_job),
    .read_job_valid         (read_job_valid),
    .read_job_ready         (read_job_ready),
    .atomic_result          (atomic_result),
    .atomic_result_valid    (atomic_result_valid),
    .atomic_result_ready    (atomic_result_ready),
    .atomic_fill_valid      (atomic_fill_valid),
    .atomic_fill_ready      (atomic_fill_ready),
    .atomic_fill_slot       (atomic_fill_slot),
    .atomic_fill_value      (atomic_fill_value),
    .power_fail_latched     (power_fail_copy[POWER_FAIL_SEQUENCER]),
    .lane_stop              (sequencer_stop),
    .lane_clear             (lane_clear_copy[CLEAR_SEQUENCER]),
    .lane_failed            (lane_failed_copy[FAILED_SEQUENCER]),
    .clear_busy             (sequencer_clear_busy),
    .count_write_executed   (statistics_event[9]),
    .count_flush_executed   (statistics_event[10]),
    .count_nak_sent         (statistics_event[11]),
    .count_duplicate        (statistics_event[12]),
    .flush_wait_valid       (flush_wait_valid),
    .flush_wait_cycles      (flush_wait_cycles),
    .flush_wait_persistent  (flush_wait_persistent),
    .probe_dispatch_valid   (probe_dispatch_valid),
    .probe_dispatch_atomic  (probe_dispatch_atomic),
    .probe_dispatch_qp      (probe_dispatch_qp),
    .probe_dispatch_psn     (probe_dispatch_psn)
  );

  // --------------------------------------------------------------------------
  // READ job queue
  // --------------------------------------------------------------------------
  // The read engine frees a job only once its last packet is fetched, which
  // waits for the egress, and a full job list stops the sequencer. The queue
  // keeps WRITEs flowing behind a run of READs. Every queued READ holds a
  // response entry, so RESPONSE_SLOTS entries always suffice.
  localparam int JOB_QUEUE_DEPTH = RESPONSE_SLOTS;

  read_job_t                 job_queue [JOB_QUEUE_DEPTH];
  logic [RESPONSE_BITS:0]    job_queue_head;
  logic [RESPONSE_BITS:0]    job_queue_tail;
  logic [RESPONSE_BITS:0]    job_queue_head_next;
  logic [RESPONSE_BITS:0]    job_queue_tail_next;
  logic                      job_queue_present;
  logic                      job_queue_full;
  logic                      job_queue_clear;
  read_job_t                 engine_job;
  logic                      engine_job_valid;
  logic                      engine_job_ready;

  // Both flags are registered from the next pointers, so the sequencer's
  // command and response handshakes and the read engine's job handshake see
  // flops only
  assign job_queue_clear     = lane_rst[RESET_JOBS] || lane_clear_copy[CLEAR_JOBS];
  assign read_job_ready      = !job_queue_full && !job_queue_clear;
  assign engine_job          = job_queue[job_queue_head[RESPONSE_BITS-1:0]];
  assign engine_job_valid    = job_queue_present && !power_fail_copy[POWER_FAIL_JOBS] && !lane_stop_copy[STOP_JOBS];
  assign job_queue_tail_next = job_queue_tail + (RESPONSE_BITS + 1)'(read_job_valid && read_job_ready);
  assign job_queue_head_next = job_queue_head + (RESPONSE_BITS + 1)'(engine_job_valid && engine_job_ready);

  always_ff @(posedge clk)
    if (read_job_valid && read_job_ready) job_queue[job_queue_tail[RESPONSE_BITS-1:0]] <= read_job;

  // A queued READ waits behind at most 31 READs of up to 8 MiB, about 2.3 s
  // at line rate. Its wait sequence turns stale only after 2^23 later writes,
  // about 5.8 s, so the engine still finds it reached.
  always_ff @(posedge clk) begin
    if (job_queue_clear) begin
      job_queue_head    <= '0;
      job_queue_tail    <= '0;
      job_queue_present <= 1'b0;
      job_queue_full    <= 1'b0;
    end else begin
      job_queue_tail    <= job_queue_tail_next;
      job_queue_head    <= job_queue_head_next;
      job_queue_present <= job_queue_tail_next != job_queue_head_next;
      job_queue_full    <= job_queue_tail_next - job_queue_head_next == (RESPONSE_BITS + 1)'(JOB_QUEUE_DEPTH);
    end
  end

`ifdef VERILATOR
  job_queue_room: assert property (
    @(posedge clk) disable iff (job_queue_clear) !job_queue_full
  ) else $error("%m: READ job queue full, a READ without a response entry");
`endif

  // --------------------------------------------------------------------------
  // READ engine
  // --------------------------------------------------------------------------
  logic                      fetch_valid;
  logic                      fetch_ready;
  logic [WORD_ADDR_BITS-1:0] fetch_word_addr;
  logic [8:0]                fetch_word_count;
  logic [31:0]               read_return_data;
  logic                      read_return_cancel;
  logic                      read_return_valid;
  logic                      read_return_ready;
  logic [10:0]               read_return_level;
  logic                      read_packet_valid;
  logic [RESPONSE_BITS-1:0]  read_packet_slot;
  logic [PSN_BITS-1:0]       read_packet_psn;
  read_part_t                read_packet_part;
  logic [10:0]               read_packet_bytes;
  logic                      read_packet_take;
  logic                      read_frame_start;
  logic [RESPONSE_SLOTS-1:0] response_head;
  logic [31:0]               read_payload_data;
  logic                      read_payload_valid;
  logic                      read_payload_ready;

  read_engine reads (
    .clk                 (clk),
    .rst                 (lane_rst[RESET_READS]),
    .read_job            (engine_job),
    .read_job_valid      (engine_job_valid),
    .read_job_ready      (engine_job_ready),
    .retired_seq         (retired_seq),
    .response_head       (response_head),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_word_addr     (fetch_word_addr),
    .fetch_word_count    (fetch_word_count),
    .read_return_data    (read_return_data),
    .read_return_cancel  (read_return_cancel),
    .read_return_valid   (read_return_valid),
    .read_return_ready   (read_return_ready),
    .read_return_level   (read_return_level),
    .read_packet_valid   (read_packet_valid),
    .read_packet_slot    (read_packet_slot),
    .read_packet_psn     (read_packet_psn),
    .read_packet_part    (read_packet_part),
    .read_packet_bytes   (read_packet_bytes),
    .read_packet_take    (read_packet_take),
    .read_frame_start    (read_frame_start),
    .read_payload_data   (read_payload_data),
    .read_payload_valid  (read_payload_valid),
    .read_payload_ready  (read_payload_ready),
    .read_idle           (read_idle),
    .power_fail_latched  (power_fail_copy[POWER_FAIL_READS]),
    .lane_stop           (lane_stop_copy[STOP_READS]),
    .lane_clear          (lane_clear_copy[CLEAR_READS])
  );

  // --------------------------------------------------------------------------
  // SRAM channel
  // --------------------------------------------------------------------------
  logic drained;

  sram_channel channel (
    .clk                     (clk),
    .rst                     (rst),
    .dispatch                (dispatch),
    .dispatch_valid          (dispatch_valid),
    .dispatch_ready          (dispatch_ready),
    .payload_address         (payload_address),
    .payload_data            (payload_data),
    .payload_free            (payload_free),
    .credits_available       (credits_available),
    .credit_take             (credit_take),
    .credit_count            (credit_count[8:0]),
    .fetch_valid             (fetch_valid),
    .fetch_ready             (fetch_ready),
    .fetch_word_addr         (fetch_word_addr),
    .fetch_word_count        (fetch_word_count),
    .read_return_data        (read_return_data),
    .read_return_cancel      (read_return_cancel),
    .read_return_valid       (read_return_valid),
    .read_return_ready       (read_return_ready),
    .read_return_level       (read_return_level),
    .atomic_result           (atomic_result),
    .atomic_result_valid     (atomic_result_valid),
    .atomic_result_ready     (atomic_result_ready),
    .visible_seq             (visible_seq),
    .retired_seq             (retired_seq),
    .power_fail_latched      (power_fail_copy[POWER_FAIL_CHANNEL]),
    .clear_request           (clear_request),
    .lane_failed             (lane_failed),
    .channel_idle            (channel_idle),
    .link_ack                (link_ack),
    .link_alive              (link_alive),
    .link_fresh              (link_fresh),
    .drained                 (drained),
    .sram_clk                (sram_clk),
    .sram_rst                (sram_rst),
    .sram_address            (sram_address),
    .sram_byte_write_n       (sram_byte_write_n),
    .sram_chip_enable_n      (sram_chip_enable_n),
    .sram_write_enable_n     (sram_write_enable_n),
    .sram_output_enable_n    (sram_output_enable_n),
    .sram_advance            (sram_advance),
    .sram_clock_enable_n     (sram_clock_enable_n),
    .sram_sleep              (sram_sleep),
    .sram_dq_out             (sram_dq_out),
    .sram_dq_drive           (sram_dq_drive),
    .sram_dq_in              (sram_dq_in),
    .probe_append_valid      (probe_append_valid),
    .probe_append_word_addr  (probe_append_word_addr),
    .probe_append_data       (probe_append_data),
    .probe_append_enable     (probe_append_enable)
  );

  // --------------------------------------------------------------------------
  // Responses and egress
  // --------------------------------------------------------------------------
  response_t queued_response;
  remote_t   queued_remote;
  logic      queued_valid;
  logic      queued_ready;
  response_t egress_response;
  remote_t   egress_remote;
  logic      staged_valid;
  logic      egress_valid;
  logic      egress_ready;

  response_queue responses (
    .clk                 (clk),
    .rst                 (lane_rst[RESET_RESPONSES]),
    .response            (response),
    .response_valid      (response_valid),
    .response_ready      (response_ready),
    .response_pending    (response_pending),
    .response_wait       (response_wait),
    .response_wait_slot  (response_wait_slot),
    .response_slot       (response_slot),
    .flush_done_valid    (flush_done_valid),
    .flush_done_slot     (flush_done_slot),
    .atomic_fill_valid   (atomic_fill_valid),
    .atomic_fill_ready   (atomic_fill_ready),
    .atomic_fill_slot    (atomic_fill_slot),
    .atomic_fill_value   (atomic_fill_value),
    .read_packet_valid   (read_packet_valid),
    .read_packet_slot    (read_packet_slot),
    .read_packet_psn     (read_packet_psn),
    .read_packet_part    (read_packet_part),
    .read_packet_bytes   (read_packet_bytes),
    .read_packet_take    (read_packet_take),
    .response_head       (response_head),
    .remote_lookup       (remote_lookup),
    .remote_qp           (remote_qp),
    .remote              (remote),
    .egress_response     (queued_response),
    .egress_remote       (queued_remote),
    .egress_valid        (queued_valid),
    .egress_ready        (queued_ready),
    .egress_empty        (!staged_valid),
    .power_fail_latched  (power_fail_copy[POWER_FAIL_RESPONSES]),
    .lane_stop           (lane_stop_copy[STOP_RESPONSES]),
    .lane_clear          (lane_clear_copy[CLEAR_RESPONSES])
  );

  // The stage keeps the egress take decision out of the queue's ordering
  // logic. A staged response is held back once the lane stops, and the
  // lane clear discards it, as the queue does with its own entries. The
  // read engine streams a READ packet's payload only once its frame starts,
  // so a staged packet that never starts is discarded under the stop.
  stream_register #(.WIDTH($bits(response_t) + $bits(remote_t))) egress_stage (
    .clk        (clk),
    .rst        (lane_rst[RESET_EGRESS]),
    .clear      (lane_clear_copy[CLEAR_EGRESS]),
    .in_data    ({queued_response, queued_remote}),
    .in_valid   (queued_valid),
    .in_ready   (queued_ready),
    .out_data   ({egress_response, egress_remote}),
    .out_valid  (staged_valid),
    .out_ready  (egress_ready && egress_valid)
  );

  assign egress_valid     = staged_valid && !power_fail_copy[POWER_FAIL_EGRESS] && !lane_stop_copy[STOP_EGRESS];
  assign read_frame_start = egress_valid && egress_ready && egress_response.kind == RESPONSE_READ;

  roce_tx egress (
    .clk               (clk),
    .rst               (lane_rst[RESET_EGRESS]),
    .clear             (lane_clear_copy[CLEAR_EGRESS]),
    .response          (egress_response),
    .remote            (egress_remote),
    .response_valid    (egress_valid),
    .response_ready    (egress_ready),
    .read_payload_data   (read_payload_data),
    .read_payload_valid  (read_payload_valid),
    .read_payload_ready  (read_payload_ready),
    .arp_valid         (arp_valid),
    .arp_ready         (arp_ready),
    .arp_mac           (arp_mac),
    .arp_ip            (arp_ip),
    .arp_vlan_present  (arp_vlan_present),
    .arp_vlan_tci      (arp_vlan_tci),
    .frame_beat        (tx_beat),
    .frame_valid       (tx_valid),
    .frame_ready       (tx_ready),
    .frame_room        (tx_frame_room),
    .local_mac         (local_mac),
    .local_ip          (local_ip),
    .count_tx_arp      (count_tx_arp)
  );

  assign statistics_event[13] = count_tx_arp;

endmodule
