// ============================================================================
// mac_tx_fifo.sv : store-and-forward transmit FIFO, core to tx clock
// ============================================================================

module mac_tx_fifo
  import rnic_pkg::*;
#(
  parameter int DEPTH_WORDS     = 1024,
  parameter int LENGTH_FRAMES   = 32,
  parameter int MAX_FRAME_BYTES = 1518
) (
  input  logic        transmit_reset,

  // Core clock
  input  logic        clk,
  input  logic        rst,
  input  logic        write_rst,
  input  frame_beat_t beat,
  input  logic        beat_valid,
  output logic        beat_ready,
  output logic        frame_room,

  // Transmit clock
  input  logic        read_clk,
  input  logic        read_rst,
  output logic [10:0] frame_length,
  output logic        frame_valid,
  input  logic        frame_take,
  output logic [31:0] word_data,
  input  logic        word_next
);

  localparam int ADDR_BITS = $clog2(DEPTH_WORDS);

  function automatic logic [ADDR_BITS:0] gray_to_binary(logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  logic [31:0] memory [DEPTH_WORDS];

  // --------------------------------------------------------------------------
  // Frame lengths, one entry per committed frame
  // --------------------------------------------------------------------------
  logic [10:0] commit_length;
  logic        commit;
  logic        length_ready;

  async_fifo #(.WIDTH(11), .DEPTH(LENGTH_FRAMES)) lengths (
    .rst_async   (transmit_reset),
    .write_clk   (clk),
    .write_data  (commit_length),
    .write_valid (commit),
    .write_ready (length_ready),
    .read_clk    (read_clk),
    .read_data   (frame_length),
    .read_valid  (frame_valid),
    .read_ready  (frame_take)
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_address_synced;
  logic [ADDR_BITS:0] write_address;
  logic [ADDR_BITS:0] frame_start;
  logic [ADDR_BITS:0] words_used;
  logic               space;
  logic [10:0]        frame_bytes;
  logic [10:0]        room;
  logic               frame_open;
  logic               too_long;
  logic               producer_in_frame;

  (* async_reg = "true" *) logic [ADDR_BITS:0] read_gray_meta;
  (* async_reg = "true" *) logic [ADDR_BITS:0] read_gray_synced;
  (* async_reg = "true" *) logic [1:0]         read_running;

  always_ff @(posedge clk or posedge write_rst)
    if (write_rst) begin
      read_gray_meta      <= '0;
      read_gray_synced    <= '0;
      read_address_synced <= '0;
      read_running        <= '0;
    end else begin
      read_gray_meta      <= read_gray;
      read_gray_synced    <= read_gray_meta;
      read_address_synced <= gray_to_binary(read_gray_synced);
      read_running        <= {read_running[0], ~read_rst};
    end

  logic        accept;
  logic        starting;
  logic        storing;
  logic        over;
  logic [10:0] bytes_total;

  assign words_used  = write_address - read_address_synced;
  assign starting    = !producer_in_frame;
  assign storing     = starting || (frame_open && !too_long);
  assign bytes_total = (starting ? 11'd0 : frame_bytes) + 11'(beat.bytes);
  assign over        = !starting && room[10:3] == '0 && room[2:0] < beat.bytes;

  // Space is registered for timing and keeps one word in reserve, which
  // covers the word written in the cycle it was computed.
  always_ff @(posedge clk or posedge write_rst)
    if (write_rst) space <= 1'b0;
    else           space <= words_used < (ADDR_BITS + 1)'(DEPTH_WORDS - 1);

  // Room for a whole frame of the largest size, with the same reserve. The
  // builder starts a frame only with this room, so a frame waits behind at
  // most the frames already queued and the one being built.
  localparam int FRAME_WORDS = (MAX_FRAME_BYTES + 3) / 4;

  always_ff @(posedge clk or posedge write_rst)
    if (write_rst) frame_room <= 1'b1;
    else           frame_room <= words_used < (ADDR_BITS + 1)'(DEPTH_WORDS - FRAME_WORDS);

  // The tail of a frame whose head was lost in a reset, or of an oversize
  // frame, is taken and dropped.
  assign beat_ready = !write_rst && read_running[1] && length_ready && (!storing || space);
  assign accept     = beat_valid && beat_ready;

  assign commit        = accept && storing && !over && beat.last;
  assign commit_length = bytes_total;

  always_ff @(posedge clk)
    if (rst)         producer_in_frame <= 1'b0;
    else if (accept) producer_in_frame <= !beat.last;

  always_ff @(posedge clk or posedge write_rst)
    if (write_rst) begin
      write_address <= '0;
      frame_start   <= '0;
      frame_bytes   <= '0;
      room          <= '0;
      frame_open    <= 1'b0;
      too_long      <= 1'b0;
    end else if (accept) begin
      if (storing && !over) begin
        write_address <= write_address + 1'b1;
        frame_bytes   <= bytes_total;
        room          <= (starting ? 11'(MAX_FRAME_BYTES) : room) - 11'(beat.bytes);
        if (beat.last) frame_start <= write_address + 1'b1;
      end else if (storing) begin
        write_address <= frame_start;
        too_long      <= 1'b1;
      end

      if (beat.last) begin
        frame_open <= 1'b0;
        too_long   <= 1'b0;
      end else if (starting) begin
        frame_open <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (accept && storing && !over) memory[write_address[ADDR_BITS-1:0]] <= beat.data;

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [ADDR_BITS:0] read_address;
  logic [31:0]        memory_word;

  gray_counter #(.WIDTH(ADDR_BITS + 1)) read_pointer (
    .clk       (read_clk),
    .rst       (read_rst),
    .increment (word_next),
    .binary    (read_address),
    .gray      (read_gray)
  );

  // Two register stages, so word_data follows read_address after two cycles
  always_ff @(posedge read_clk) begin
    memory_word <= memory[read_address[ADDR_BITS-1:0]];
    word_data   <= memory_word;
  end

endmodule
