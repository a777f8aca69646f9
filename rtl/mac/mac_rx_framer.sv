// ============================================================================
// mac_rx_framer.sv : RGMII receive framing and FCS check
// ============================================================================

module mac_rx_framer #(
  parameter int MIN_FRAME_BYTES = 64,
  parameter int MAX_FRAME_BYTES = 1522
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        ctl_rise,
  input  logic        ctl_fall,
  input  logic [3:0]  data_rise,
  input  logic [3:0]  data_fall,

  output logic        word_write,
  output logic [31:0] word_data,
  input  logic        word_space,
  output logic        frame_commit,
  output logic        frame_drop,
  output logic [10:0] frame_length,
  input  logic        commit_ready,

  output logic        frame_open,
  output logic        fcs_event,
  output logic        receive_error_event,
  output logic        runt_event,
  output logic        oversize_event,
  output logic        overflow_event
);

  localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0]  SFD_BYTE      = 8'hD5;
  localparam logic [31:0] CRC_RESIDUE   = 32'hDEBB20E3;

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------
  logic [7:0] in_byte;
  logic       in_valid;
  logic       in_error;

  always_ff @(posedge clk) in_byte <= {data_fall, data_rise};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_valid <= 1'b0;
      in_error <= 1'b0;
    end else begin
      in_valid <= ctl_rise;
      in_error <= ctl_rise ^ ctl_fall;
    end

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    PREAMBLE = 2'd1,
    DATA     = 2'd2,
    DISCARD  = 2'd3
  } state_t;

  state_t      state;
  logic [10:0] byte_count;     // bytes after the SFD, FCS included
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        crc_match;
  logic        long_enough;
  logic        too_long;
  logic        receive_error;
  logic        overflow;
  logic [31:0] delay;          // last four bytes, the FCS at frame end
  logic        delay_full;
  logic [23:0] pack;           // data bytes of the word being built

  mac_crc32 crc_step (.crc(crc), .data(in_byte), .crc_next(crc_next));

  logic data_byte;
  logic word_complete;
  logic frame_end;
  logic frame_close;
  logic partial_word;
  logic frame_good;
  logic frame_fits;
  logic close_commit;
  logic close_drop;
  logic close_write;

  assign data_byte     = state == DATA && in_valid && !too_long;
  assign word_complete = data_byte && delay_full && byte_count[1:0] == 2'd3;
  assign frame_end     = state == DATA && !in_valid;
  assign partial_word  = byte_count[1:0] != 2'd0;

  assign frame_good = !receive_error && !too_long && long_enough && crc_match;
  assign frame_fits = !overflow && (!partial_word || word_space) && commit_ready;

  // The outcome is worked out in the cycle after the frame ends, once the
  // residue compare of the final CRC is registered, and acted on in the
  // cycle after that, so neither the compare nor the outcome reaches the
  // FIFO pointers. The frame flags hold until a new preamble has been seen,
  // and no word is written in the meantime.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_close  <= 1'b0;
      close_commit <= 1'b0;
      close_drop   <= 1'b0;
      close_write  <= 1'b0;
    end else begin
      frame_close  <= frame_end;
      close_commit <= frame_close && frame_good && frame_fits;
      close_drop   <= frame_close && !(frame_good && frame_fits);
      close_write  <= frame_close && frame_good && frame_fits && partial_word;
    end

  // --------------------------------------------------------------------------
  // FIFO write side
  // --------------------------------------------------------------------------
  always_comb begin
    word_write = 1'b0;
    word_data  = {pack, delay[31:24]};

    if (word_complete && !overflow && word_space) word_write = 1'b1;

    // Unused bytes of the last word are zero
    if (close_commit || close_drop) begin
      word_write = close_write;
      unique case (byte_count[1:0])
        2'd1:    word_data = {pack[23:16], 24'd0};
        2'd2:    word_data = {pack[23:8], 16'd0};
        default: word_data = {pack, 8'd0};
      endcase
    end
  end

  assign frame_commit   = close_commit;
  assign frame_drop     = close_drop;
  assign frame_length   = byte_count - 11'd4;

  // Each dropped frame steps one counter, RX_ER first, then the length, then
  // the FCS. The reason is taken from flags that hold until the next
  // preamble, to keep it off the commit decision. The open flag is read in
  // the core clock, so it leaves a flop, and it stays high until the commit
  // is counted.
  logic frame_ended;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_open          <= 1'b0;
      frame_ended         <= 1'b0;
      receive_error_event <= 1'b0;
      oversize_event      <= 1'b0;
      runt_event          <= 1'b0;
      fcs_event           <= 1'b0;
      overflow_event      <= 1'b0;
    end else begin
      frame_open          <= state == DATA || frame_close || close_commit || close_drop;
      frame_ended         <= frame_close;
      receive_error_event <= frame_ended && receive_error;
      oversize_event      <= frame_ended && !receive_error && too_long;
      runt_event          <= frame_ended && !receive_error && !too_long && !long_enough;
      fcs_event           <= frame_ended && !receive_error && !too_long && long_enough && !crc_match;
      overflow_event      <= frame_close && frame_good && !frame_fits;
    end

  // Compared from the register, a cycle after each byte
  always_ff @(posedge clk or posedge rst)
    if (rst) crc_match <= 1'b0;
    else     crc_match <= crc == CRC_RESIDUE;

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      byte_count    <= '0;
      crc           <= '1;
      long_enough   <= 1'b0;
      too_long      <= 1'b0;
      receive_error <= 1'b0;
      overflow      <= 1'b0;
      delay         <= '0;
      delay_full    <= 1'b0;
      pack          <= '0;
    end else begin
      unique case (state)
        IDLE:
          if (in_valid && in_byte == PREAMBLE_BYTE && !in_error) state <= PREAMBLE;
          else if (in_valid)                                     state <= DISCARD;

        PREAMBLE: begin
          byte_count    <= '0;
          crc           <= '1;
          long_enough   <= 1'b0;
          too_long      <= 1'b0;
          receive_error <= 1'b0;
          overflow      <= 1'b0;
          delay_full    <= 1'b0;
          pack          <= '0;

          if (!in_valid)                     state <= IDLE;
          else if (in_error)                 state <= DISCARD;
          else if (in_byte == SFD_BYTE)      state <= DATA;
          else if (in_byte != PREAMBLE_BYTE) state <= DISCARD;
        end

        DATA:
          if (!in_valid) state <= IDLE;
          else begin
            if (in_error) receive_error <= 1'b1;

            if (byte_count == 11'(MAX_FRAME_BYTES)) too_long <= 1'b1;

            if (!too_long) begin
              byte_count  <= byte_count + 1'b1;
              crc         <= crc_next;
              long_enough <= byte_count >= 11'(MIN_FRAME_BYTES - 1);
              delay       <= {delay[23:0], in_byte};
              if (byte_count[1:0] == 2'd3) delay_full <= 1'b1;

              if (delay_full)
                unique case (byte_count[1:0])
                  2'd0: pack[23:16] <= delay[31:24];
                  2'd1: pack[15:8]  <= delay[31:24];
                  2'd2: pack[7:0]   <= delay[31:24];
                  2'd3: ;
                endcase
            end

            if (word_complete && !word_space) overflow <= 1'b1;
          end

        DISCARD:
          if (!in_valid) state <= IDLE;
      endcase
    end

endmodule
