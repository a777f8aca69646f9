// ============================================================================
// mdio_phy_model.sv : clause 22 management interface of one PHY
// ============================================================================

module mdio_phy_model #(
  parameter logic [4:0] ADDRESS       = 5'd1,
  parameter real        READ_DELAY_NS = 300.0
) (
  input wire mdc,
  inout wire mdio,
  input wire reset_n
);

  import report_pkg::*;

  // Clause 22 limits at the PHY pins
  localparam real MDC_PERIOD_NS = 400.0;
  localparam real MDC_PULSE_NS  = 160.0;
  localparam real SETUP_NS      = 10.0;
  localparam real HOLD_NS       = 10.0;
  localparam int  PREAMBLE_ONES = 32;

  localparam logic [1:0] OPERATION_READ  = 2'b10;
  localparam logic [1:0] OPERATION_WRITE = 2'b01;

  string name;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [15:0] registers [32];
  longint      frames_read    = 0;
  longint      frames_written = 0;

  function automatic logic [15:0] reset_value(int index);
    case (index)
      0:       return 16'h1140;                   // 1000 Mb/s, full duplex, autonegotiation
      1:       return 16'h796D;                   // link up, autonegotiation complete
      2:       return 16'h0B3A;
      3:       return 16'hD000 | 16'(ADDRESS);
      default: return 16'h0000;
    endcase
  endfunction

  // Status and identifier registers ignore writes
  function automatic bit read_only(int index);
    return index inside {1, 2, 3};
  endfunction

  initial begin
    name = $sformatf("mdio%0d", ADDRESS);
    for (int index = 0; index < 32; index++)
      registers[index] = reset_value(index);
  end

  always @(negedge reset_n)
    for (int index = 0; index < 32; index++)
      registers[index] = reset_value(index);

  // --------------------------------------------------------------------------
  // Line drive
  // --------------------------------------------------------------------------
  logic drive = 1'b0;
  logic level = 1'b1;

  assign mdio = drive ? level : 1'bz;

  // The PHY answers READ_DELAY_NS after the rising edge, the latest that
  // clause 22 allows, so the master samples at the end of its window.
  task automatic drive_after_edge(bit enable, bit value);
    fork
      begin
        #(READ_DELAY_NS);
        drive = enable;
        level = value;
      end
    join_none
  endtask

  // --------------------------------------------------------------------------
  // MDC and MDIO timing
  // --------------------------------------------------------------------------
  realtime last_rise   = -1.0e9;
  realtime last_fall   = -1.0e9;
  realtime last_change = -1.0e9;
  bit      master_bit  = 1;           // the bit now on the line is the master's

  always @(mdio) begin
    last_change = $realtime;
    if (master_bit && $realtime - last_rise < HOLD_NS)
      error(name, $sformatf("MDIO changed %0.1f ns after MDC rose", $realtime - last_rise));
  end

  always @(negedge mdc) begin
    if ($realtime - last_rise < MDC_PULSE_NS)
      error(name, $sformatf("MDC high for %0.1f ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  // --------------------------------------------------------------------------
  // Frame decode
  // --------------------------------------------------------------------------
  typedef enum {PREAMBLE, HEADER, TURNAROUND, DATA} phase_t;

  phase_t      phase    = PREAMBLE;
  int          ones     = 0;
  int          count    = 0;
  logic [13:0] header   = '0;
  logic [15:0] data     = '0;
  logic [15:0] answer   = '0;
  bit          reading  = 0;
  bit          selected = 0;

  always @(posedge mdc) begin
    logic sampled;
    logic [4:0] register_index;

    if ($realtime - last_rise < MDC_PERIOD_NS)
      error(name, $sformatf("MDC period %0.1f ns", $realtime - last_rise));
    if ($realtime - last_fall < MDC_PULSE_NS)
      error(name, $sformatf("MDC low for %0.1f ns", $realtime - last_fall));
    if (master_bit && $realtime - last_change < SETUP_NS)
      error(name, $sformatf("MDIO set up %0.1f ns before MDC rose", $realtime - last_change));
    last_rise = $realtime;
    sampled   = mdio;
    register_index = header[4:0];

    case (phase)
      PREAMBLE: begin
        if (sampled === 1'b1) begin
          ones++;
        end else if (ones >= PREAMBLE_ONES) begin
          header = 14'd0;
          count  = 1;
          phase  = HEADER;
        end else begin
          error(name, $sformatf("frame started after %0d preamble ones", ones));
          ones = 0;
        end
      end

      // start, operation, PHY address and register address after the first 0
      HEADER: begin
        header = {header[12:0], sampled};
        count++;
        if (count == 14) begin
          reading  = header[11:10] == OPERATION_READ;
          selected = reset_n && header[9:5] == ADDRESS;
          if (header[13:12] !== 2'b01 || !(header[11:10] inside {OPERATION_READ, OPERATION_WRITE}))
          begin
            error(name, $sformatf("bad start or operation bits %04b", header[13:10]));
            phase = PREAMBLE;
            ones  = 0;
          end else begin
            phase = TURNAROUND;
            count = 0;
            if (reading)
              master_bit = 0;
          end
        end
      end

      // A read releases the line for the first bit, and the selected PHY
      // drives the second low.
      TURNAROUND: begin
        count++;
        if (reading && count == 1) begin
          if (sampled !== 1'b1)
            error(name, "MDIO not released in the first turnaround bit of a read");
          if (selected) begin
            answer = registers[register_index];
            drive_after_edge(1, 1'b0);
          end
        end else if (reading) begin
          if (selected && sampled !== 1'b0)
            error(name, "second turnaround bit of a read not low");
          if (selected)
            drive_after_edge(1, answer[15]);
          phase = DATA;
          count = 0;
        end else if ((count == 1 && sampled !== 1'b1) || (count == 2 && sampled !== 1'b0)) begin
          error(name, $sformatf("write turnaround bit %0d is %b", count, sampled));
        end
        if (!reading && count == 2) begin
          phase = DATA;
          count = 0;
        end
      end

      DATA: begin
        data = {data[14:0], sampled};
        count++;
        if (reading && selected) begin
          if (sampled !== answer[16 - count])
            error(name, $sformatf("read data bit %0d is %b on the line, driven %b", 16 - count,
                                  sampled, answer[16 - count]));
          drive_after_edge(count < 16, count < 16 ? answer[15 - count] : 1'b1);
        end
        if (count == 16) begin
          if (selected && reading) begin
            frames_read++;
            debug(name, $sformatf("read register %0d = %04h", register_index, answer));
          end else if (selected) begin
            frames_written++;
            if (!read_only(register_index))
              registers[register_index] = data;
            debug(name, $sformatf("write register %0d = %04h", register_index, data));
          end
          phase      = PREAMBLE;
          ones       = 0;
          master_bit = 1;
        end
      end
    endcase
  end

endmodule
