// ============================================================================
// mac_rx_fifo.sv : store-and-forward receive FIFO, rx to core clock
// ============================================================================

module mac_rx_fifo
  import rnic_pkg::*;
#(
  parameter int DEPTH_WORDS   = 1024,
  parameter int LENGTH_FRAMES = 32
) (
  // Receive clock
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        word_write,
  input  logic [31:0] word_data,
  output logic        word_space,
  input  logic        frame_commit,
  input  logic        frame_drop,
  input  logic [10:0] frame_length,
  output logic        commit_ready,
  input  logic        frame_open,

  // Core clock
  input  logic        clk,
  input  logic        rst,
  input  logic        clock_active,
  output logic        receive_reset,
  output frame_beat_t beat,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic        frame_delivered,
  output logic        frame_lost
);

  localparam int ADDR_BITS = $clog2(DEPTH_WORDS);

  localparam logic [3:0] QUIET_CYCLES = 4'd15;

  // Each bit is its own XOR reduction, which maps to a shallow LUT tree
  // rather than a chain through the bits above it
  function automatic logic [ADDR_BITS:0] gray_to_binary(logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    for (int i = 0; i <= ADDR_BITS; i++)
      binary[i] = ^(gray >> i);
    return binary;
  endfunction

  logic [31:0] memory [DEPTH_WORDS];

  // --------------------------------------------------------------------------
  // Frame lengths, one entry per committed frame
  // --------------------------------------------------------------------------
  logic        hold;
  logic [10:0] length_head;
  logic        length_valid;
  logic        length_take;
  logic        length_ready;
  logic        commit_pulse;
  logic [10:0] commit_length;

  assign receive_reset = rst | hold;

  // The length is written one cycle after the commit, from flops, so that
  // the commit decision stays off the pointer step inside the FIFO.
  always_ff @(posedge write_clk) begin
    if (frame_commit) commit_length <= frame_length;
    if (write_rst) commit_pulse <= 1'b0;
    else           commit_pulse <= frame_commit;
  end

  mac_length_fifo #(.WIDTH(11), .DEPTH(LENGTH_FRAMES)) lengths (
    .rst_async   (receive_reset),
    .write_clk   (write_clk),
    .write_data  (commit_length),
    .write_valid (commit_pulse),
    .write_room  (length_ready),
    .read_clk    (clk),
    .read_data   (length_head),
    .read_valid  (length_valid),
    .read_ready  (length_take)
  );

  // The room is a register of the length FIFO. It lags only in the cycles
  // right after a commit, and the next commit comes at least 64 cycles
  // later.
  assign commit_ready = length_ready;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] write_address;
  logic [ADDR_BITS:0] write_address_next;
  logic [ADDR_BITS:0] frame_start;
  logic [ADDR_BITS:0] words_used;

  (* async_reg = "true" *) logic [ADDR_BITS:0] read_gray_meta;
  (* async_reg = "true" *) logic [ADDR_BITS:0] read_gray_synced;
  logic [ADDR_BITS:0] read_address_synced;

  // These flops have no reset. The write side loads its restart address from
  // them while it is held in reset, so they must keep sampling.
  always_ff @(posedge write_clk) begin
    read_gray_meta      <= read_gray;
    read_gray_synced    <= read_gray_meta;
    read_address_synced <= gray_to_binary(read_gray_synced);
  end

  assign words_used = write_address - read_address_synced;

  // Registered for timing, with one word in reserve for the word written in
  // the cycle it was computed
  always_ff @(posedge write_clk)
    if (write_rst) word_space <= 1'b0;
    else           word_space <= words_used < (ADDR_BITS + 1)'(DEPTH_WORDS - 1);

  assign write_address_next = write_address + 1'b1;

  always_ff @(posedge write_clk)
    if (write_rst) begin
      write_address <= read_address_synced;
      frame_start   <= read_address_synced;
    end else if (frame_drop) begin
      write_address <= frame_start;
    end else begin
      if (word_write)   write_address <= write_address_next;
      if (frame_commit) frame_start   <= word_write ? write_address_next : write_address;
    end

  always_ff @(posedge write_clk)
    if (word_write && !write_rst) memory[write_address[ADDR_BITS-1:0]] <= word_data;

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [ADDR_BITS:0] read_address;
  logic [31:0]        read_word;
  logic [10:0]        fetch_bytes;
  logic               fetch;
  logic               in_flight;
  logic [2:0]         in_flight_bytes;
  logic               in_flight_last;

  frame_beat_t        skid [4];
  logic [1:0]         skid_head;
  logic [1:0]         skid_tail;
  logic [2:0]         skid_count;
  logic               skid_take;

  gray_counter #(.WIDTH(ADDR_BITS + 1)) read_pointer (
    .clk       (clk),
    .rst       (rst),
    .increment (fetch),
    .binary    (read_address),
    .gray      (read_gray)
  );

  always_ff @(posedge clk) read_word <= memory[read_address[ADDR_BITS-1:0]];

  // One fetch per cycle while the skid buffer can take every word in flight
  assign fetch       = fetch_bytes != '0 && (skid_count + 3'(in_flight)) <= 3'd2;
  assign length_take = fetch_bytes == '0;

  always_ff @(posedge clk)
    if (rst) begin
      fetch_bytes <= '0;
      in_flight   <= 1'b0;
    end else begin
      in_flight <= fetch;

      if (length_valid && length_take) begin
        fetch_bytes <= length_head;
      end else if (fetch) begin
        in_flight_bytes <= fetch_bytes >= 11'd4 ? 3'd4 : fetch_bytes[2:0];
        in_flight_last  <= fetch_bytes <= 11'd4;
        fetch_bytes     <= fetch_bytes >= 11'd4 ? fetch_bytes - 11'd4 : '0;
      end
    end

  assign beat       = skid[skid_head];
  assign beat_valid = skid_count != '0;
  assign skid_take  = beat_valid && beat_ready;

  always_ff @(posedge clk)
    if (in_flight) skid[skid_tail] <= {read_word, in_flight_bytes, in_flight_last};

  always_ff @(posedge clk)
    if (rst) begin
      skid_head       <= '0;
      skid_tail       <= '0;
      skid_count      <= '0;
      frame_delivered <= 1'b0;
    end else begin
      if (in_flight) skid_tail <= skid_tail + 1'b1;
      if (skid_take) skid_head <= skid_head + 1'b1;
      skid_count      <= skid_count + 3'(in_flight) - 3'(skid_take);
      frame_delivered <= skid_take && beat.last;
    end

  // --------------------------------------------------------------------------
  // Receive hold
  // --------------------------------------------------------------------------
  // The write side samples read_gray for its restart address, so the hold
  // ends only after the read pointer has been still for QUIET_CYCLES.
  logic [3:0] quiet;

  always_ff @(posedge clk)
    if (rst || !clock_active) begin
      hold  <= 1'b1;
      quiet <= '0;
    end else if (hold) begin
      if (fetch_bytes != '0 || in_flight) quiet <= '0;
      else if (quiet != QUIET_CYCLES)     quiet <= quiet + 1'b1;

      if (quiet == QUIET_CYCLES) hold <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Frames lost to a receive clock loss
  // --------------------------------------------------------------------------
  // The loss is declared 64 cycles after the last receive clock edge, so the
  // commit count and the open flag have settled by then. The frames still
  // waiting in the length FIFO and a frame being received are lost with the
  // receive reset, and one pulse per frame follows.
  logic       commit_seen;
  logic       length_pop;
  logic [5:0] waiting;
  logic [5:0] waiting_next;
  logic [5:0] lost;
  logic       active_seen;
  logic       loss;
  logic       loss_seen;

  (* async_reg = "true" *) logic [1:0] open_synced;

  mac_event_crossing commit_count (
    .rst_async    (receive_reset),
    .source_clk   (write_clk),
    .source_event (commit_pulse),
    .target_clk   (clk),
    .target_event (commit_seen)
  );

  assign length_pop   = length_valid && length_take;
  assign waiting_next = waiting + 6'(commit_seen) - 6'(length_pop);
  assign loss         = active_seen && !clock_active;

  always_ff @(posedge clk)
    if (rst || hold) waiting <= '0;
    else             waiting <= waiting_next;

  // The frames are added up a cycle after the loss, when the hold has
  // stopped the reader and the waiting count holds its last value.
  always_ff @(posedge clk)
    if (rst) begin
      open_synced <= '0;
      active_seen <= 1'b0;
      loss_seen   <= 1'b0;
      lost        <= '0;
      frame_lost  <= 1'b0;
    end else begin
      open_synced <= {open_synced[0], frame_open};
      active_seen <= clock_active;
      loss_seen   <= loss;
      frame_lost  <= lost != '0;
      if (loss_seen)
        lost <= lost + waiting + 6'(open_synced[1]);
      else if (lost != '0)
        lost <= lost - 1'b1;
    end

endmodule
