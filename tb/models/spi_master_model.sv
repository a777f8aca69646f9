// ============================================================================
// spi_master_model.sv : board controller SPI master, mode 0
// ============================================================================

module spi_master_model #(
  parameter real SCK_PERIOD_NS = 100.0
) (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  import report_pkg::*;

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  semaphore bus = new(1);
  longint   transfers = 0;
  realtime  frame_end = -1.0;      // chip select rise of the latest frame

  initial begin
    sck  = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  task automatic shift_bits(input logic [31:0] out_bits, input int count,
                            output logic [31:0] in_bits);
    in_bits = '0;
    for (int i = count - 1; i >= 0; i--) begin
      mosi = out_bits[i];
      #(SCK_PERIOD_NS / 2.0);
      sck = 1'b1;
      in_bits = {in_bits[30:0], miso};
      #(SCK_PERIOD_NS / 2.0);
      sck = 1'b0;
    end
  endtask

  task automatic transfer(input logic write, input logic [19:0] address,
                          input logic [31:0] write_data, output logic [31:0] read_data);
    logic [31:0] ignored;
    bus.get(1);
    cs_n = 1'b0;
    #(SCK_PERIOD_NS / 2.0);
    shift_bits({write ? COMMAND_WRITE : COMMAND_READ, 4'h0, address}, 32, ignored);
    if (!write)
      shift_bits(32'd0, 8, ignored);             // dummy byte of a read
    shift_bits(write_data, 32, read_data);
    #(SCK_PERIOD_NS / 2.0);
    cs_n = 1'b1;
    mosi = 1'b0;
    frame_end = $realtime;
    #(SCK_PERIOD_NS);
    transfers++;
    bus.put(1);
  endtask

  task automatic write_register(input logic [19:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored);
    debug("spi", $sformatf("write %05h = %08h", address, data));
  endtask

  task automatic read_register(input logic [19:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'd0, data);
    debug("spi", $sformatf("read %05h = %08h", address, data));
  endtask

endmodule
