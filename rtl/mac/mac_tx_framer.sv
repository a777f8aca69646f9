// ============================================================================
// mac_tx_framer.sv : RGMII transmit framing, padding and FCS
// ============================================================================

module mac_tx_framer #(
  parameter int MIN_DATA_BYTES = 60,
  parameter int GAP_BYTES      = 12
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        discard_request,
  input  logic [10:0] frame_length,
  input  logic        frame_valid,
  output logic        frame_take,
  input  logic [31:0] word_data,
  output logic        word_next,

  output logic        ctl_rise,
  output logic        ctl_fall,
  output logic [3:0]  data_rise,
  output logic [3:0]  data_fall,
  output logic        frame_sent
);

  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE      = 8'hD5;

  // --------------------------------------------------------------------------
  // Byte sequence
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    PREAMBLE = 3'd1,
    DATA     = 3'd2,
    PAD      = 3'd3,
    FCS      = 3'd4
  } state_t;

  state_t      state;
  logic [3:0]  gap;
  logic [2:0]  preamble_count;
  logic [1:0]  fcs_index;
  logic [10:0] last_index;
  logic [10:0] byte_index;
  logic [23:0] shift;
  logic        discard;

  logic        next_enable;
  logic [7:0]  next_byte;
  logic        next_crc_start;
  logic        next_crc_step;
  logic        next_fcs;
  logic [1:0]  next_fcs_index;

  // The FIFO answers word_next two cycles later, and the next word is needed
  // four cycles later.
  assign frame_take = state == IDLE && gap == '0 && frame_valid;
  assign word_next  = state == DATA && byte_index[1:0] == 2'd0;
  assign frame_sent = state == FCS && fcs_index == 2'd3 && !discard;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      gap            <= '0;
      preamble_count <= '0;
      fcs_index      <= '0;
      last_index     <= '0;
      byte_index     <= '0;
      shift          <= '0;
      discard        <= 1'b0;
      next_enable    <= 1'b0;
      next_byte      <= '0;
      next_crc_start <= 1'b0;
      next_crc_step  <= 1'b0;
      next_fcs       <= 1'b0;
      next_fcs_index <= '0;
    end else begin
      next_enable    <= state != IDLE && !discard;
      next_byte      <= 8'h00;
      next_crc_start <= 1'b0;
      next_crc_step  <= state == DATA || state == PAD;
      next_fcs       <= state == FCS;
      next_fcs_index <= fcs_index;

      unique case (state)
        IDLE: begin
          if (gap != '0) gap <= gap - 1'b1;
          preamble_count <= '0;
          fcs_index      <= '0;
          byte_index     <= '0;
          last_index     <= frame_length - 1'b1;
          if (frame_take) begin
            state   <= PREAMBLE;
            discard <= discard_request;
          end
        end

        PREAMBLE: begin
          preamble_count <= preamble_count + 1'b1;
          if (preamble_count == 3'd7) begin
            next_byte      <= SFD_BYTE;
            next_crc_start <= 1'b1;
            state          <= DATA;
          end else begin
            next_byte <= PREAMBLE_BYTE;
          end
        end

        DATA: begin
          if (byte_index[1:0] == 2'd0) begin
            next_byte <= word_data[31:24];
            shift     <= word_data[23:0];
          end else begin
            next_byte <= shift[23:16];
            shift     <= {shift[15:0], 8'h00};
          end
          byte_index <= byte_index + 1'b1;
          if (byte_index == last_index) begin
            if (byte_index < 11'(MIN_DATA_BYTES - 1)) state <= PAD;
            else                                      state <= FCS;
          end
        end

        PAD: begin
          byte_index <= byte_index + 1'b1;
          if (byte_index == 11'(MIN_DATA_BYTES - 1)) state <= FCS;
        end

        FCS: begin
          fcs_index <= fcs_index + 1'b1;
          if (fcs_index == 2'd3) begin
            gap   <= 4'(GAP_BYTES - 1);
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end

  // --------------------------------------------------------------------------
  // FCS and output registers
  // --------------------------------------------------------------------------
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [7:0]  fcs_byte;

  mac_crc32 crc_step (.crc(crc), .data(next_byte), .crc_next(crc_next));

  // Least significant byte of the complemented CRC goes first
  always_comb
    unique case (next_fcs_index)
      2'd0: fcs_byte = ~crc[7:0];
      2'd1: fcs_byte = ~crc[15:8];
      2'd2: fcs_byte = ~crc[23:16];
      2'd3: fcs_byte = ~crc[31:24];
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc       <= '1;
      ctl_rise  <= 1'b0;
      ctl_fall  <= 1'b0;
      data_rise <= '0;
      data_fall <= '0;
    end else begin
      if (next_crc_start)     crc <= '1;
      else if (next_crc_step) crc <= crc_next;

      ctl_rise               <= next_enable;
      ctl_fall               <= next_enable;
      {data_fall, data_rise} <= next_fcs ? fcs_byte : next_byte;
    end

endmodule
