// ============================================================================
// spi_flash_model.sv : SPI NOR configuration flash, mode 0
// ============================================================================

module spi_flash_model #(
  parameter logic [23:0] JEDEC_ID   = 24'hBE4018,
  parameter real         PROGRAM_US = 20.0,
  parameter real         OUTPUT_NS  = 8.0
) (
  input  wire sck,
  input  wire cs_n,
  input  wire mosi,
  output wire miso,
  input  wire wp_n
);

  import report_pkg::*;

  // Assumed part figures (beadwork-rnic Interface Timing Budgets, section 6)
  localparam real SETUP_NS       = 2.0;
  localparam real HOLD_NS        = 3.0;
  localparam real CLOCK_PULSE_NS = 9.0;
  localparam real DESELECT_NS    = 100.0;
  localparam int  SECTOR_BYTES   = 4096;

  localparam logic [7:0] COMMAND_PROGRAM      = 8'h02;
  localparam logic [7:0] COMMAND_READ         = 8'h03;
  localparam logic [7:0] COMMAND_WRITE_OFF    = 8'h04;
  localparam logic [7:0] COMMAND_STATUS       = 8'h05;
  localparam logic [7:0] COMMAND_WRITE_ON     = 8'h06;
  localparam logic [7:0] COMMAND_ERASE        = 8'h20;
  localparam logic [7:0] COMMAND_ID           = 8'h9F;

  // --------------------------------------------------------------------------
  // Array and status
  // --------------------------------------------------------------------------
  // Bytes never written read as erased
  logic [7:0] memory [int unsigned];

  bit     write_in_progress = 0;
  bit     write_enabled     = 0;
  longint commands          = 0;
  longint refused           = 0;

  function automatic logic [7:0] stored(int unsigned address);
    return memory.exists(address) ? memory[address] : 8'hFF;
  endfunction

  function automatic logic [7:0] status_value();
    return {6'd0, write_enabled, write_in_progress};
  endfunction

  // --------------------------------------------------------------------------
  // Command
  // --------------------------------------------------------------------------
  int          bits      = 0;
  logic [7:0]  shifter   = '0;
  logic [7:0]  command   = '0;
  logic [23:0] address   = '0;
  logic [7:0]  received [$];
  logic [7:0]  outgoing  = '0;
  int          sent      = 0;         // bytes handed to the output shifter
  bit          ignored   = 0;

  // Byte index of the output stream, starting after the last input byte
  function automatic logic [7:0] answer(int index);
    case (command)
      COMMAND_ID:     return index < 3 ? JEDEC_ID[23 - 8 * index -: 8] : 8'h00;
      COMMAND_STATUS: return status_value();
      COMMAND_READ:   return stored((address + index) % 32'h0100_0000);
      default:        return 8'h00;
    endcase
  endfunction

  // Number of input bytes before the output stream starts
  function automatic int header_bytes();
    return command == COMMAND_READ ? 4 : 1;
  endfunction

  function automatic bit answers();
    return !ignored && command inside {COMMAND_ID, COMMAND_STATUS, COMMAND_READ};
  endfunction

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------
  logic drive = 1'b0;
  logic level = 1'b1;

  assign miso = drive ? level : 1'bz;

  task automatic output_bit(logic value);
    fork
      begin
        #(OUTPUT_NS);
        if (!cs_n) begin
          drive = 1'b1;
          level = value;
        end
      end
    join_none
  endtask

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  realtime last_rise     = -1.0e9;
  realtime last_fall     = -1.0e9;
  realtime last_mosi     = -1.0e9;
  realtime deselected_at = -1.0e9;

  always @(mosi) begin
    last_mosi = $realtime;
    if (!cs_n && $realtime - last_rise < HOLD_NS)
      error("flash", $sformatf("MOSI changed %0.1f ns after the clock rose",
                               $realtime - last_rise));
  end

  always @(negedge cs_n) begin
    if (sck !== 1'b0)
      error("flash", "chip select fell while the clock was not low");
    if ($realtime - deselected_at < DESELECT_NS)
      error("flash", $sformatf("chip select high for %0.1f ns", $realtime - deselected_at));
    bits     = 0;
    command  = '0;
    address  = '0;
    ignored  = 0;
    sent     = 0;
    received.delete();
  end

  always @(posedge sck) begin
    if (!cs_n) begin
      if ($realtime - last_fall < CLOCK_PULSE_NS)
        error("flash", $sformatf("clock low for %0.1f ns", $realtime - last_fall));
      if ($realtime - last_mosi < SETUP_NS)
        error("flash", $sformatf("MOSI set up %0.1f ns before the clock rose",
                                 $realtime - last_mosi));
      shifter = {shifter[6:0], mosi};
      bits++;
      if (bits % 8 == 0)
        take_byte(shifter);
    end
    last_rise = $realtime;
  end

  always @(negedge sck) begin
    if (!cs_n) begin
      if ($realtime - last_rise < CLOCK_PULSE_NS)
        error("flash", $sformatf("clock high for %0.1f ns", $realtime - last_rise));
      if (answers() && bits >= 8 * header_bytes()) begin
        if (bits % 8 == 0) begin
          outgoing = answer(sent);
          sent++;
        end
        output_bit(outgoing[7 - bits % 8]);
      end
    end
    last_fall = $realtime;
  end

  task automatic take_byte(logic [7:0] value);
    if (bits == 8) begin
      command = value;
      commands++;
      // Only READ STATUS is served while a program or erase runs
      if (write_in_progress && value != COMMAND_STATUS) begin
        ignored = 1;
        refused++;
        note("flash", $sformatf("command %02h ignored while busy", value));
      end
    end else if (bits <= 32) begin
      address = {address[15:0], value};
    end
    if (bits > 8)
      received.push_back(value);
  endtask

  // --------------------------------------------------------------------------
  // Completion at chip select high
  // --------------------------------------------------------------------------
  // WP# low protects the whole array in this model, so a program or erase is
  // refused and leaves the write enable latch set.
  always @(posedge cs_n) begin
    drive = 1'b0;
    deselected_at = $realtime;
    if (bits % 8 != 0)
      error("flash", $sformatf("chip select rose after %0d bits", bits));
    if (bits >= 8 && bits % 8 == 0 && !ignored)
      finish_command();
  end

  task automatic finish_command();
    case (command)
      COMMAND_WRITE_ON:  if (bits == 8) write_enabled = 1;
      COMMAND_WRITE_OFF: if (bits == 8) write_enabled = 0;
      COMMAND_PROGRAM, COMMAND_ERASE: begin
        if (!write_enabled) begin
          refused++;
          note("flash", $sformatf("command %02h refused without write enable", command));
        end else if (!wp_n) begin
          refused++;
          note("flash", $sformatf("command %02h refused while WP# is low", command));
        end else if (command == COMMAND_PROGRAM && received.size() > 3) begin
          for (int i = 3; i < received.size(); i++) begin
            int unsigned target;
            target = {address[23:8], 8'(address[7:0] + i - 3)};
            memory[target] = stored(target) & received[i];
          end
          note("flash", $sformatf("page program of %0d bytes at %06h", received.size() - 3,
                                  address));
          start_write();
        end else if (command == COMMAND_ERASE && received.size() == 3) begin
          for (int i = 0; i < SECTOR_BYTES; i++)
            if (memory.exists((address & ~(SECTOR_BYTES - 1)) + i))
              memory.delete((address & ~(SECTOR_BYTES - 1)) + i);
          note("flash", $sformatf("sector erase at %06h", address & ~(SECTOR_BYTES - 1)));
          start_write();
        end
      end
      default: ;
    endcase
  endtask

  task automatic start_write();
    write_in_progress = 1;
    fork
      begin
        #(PROGRAM_US * 1000.0);
        write_in_progress = 0;
        write_enabled     = 0;
      end
    join_none
  endtask

endmodule
