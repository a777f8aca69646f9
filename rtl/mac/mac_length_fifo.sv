// ============================================================================
// mac_length_fifo.sv : receive frame lengths, registered room
// ============================================================================

module mac_length_fifo #(
  parameter int WIDTH = 11,
  parameter int DEPTH = 32
) (
  input  logic             rst_async,

  input  logic             write_clk,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_valid,
  output logic             write_room,

  input  logic             read_clk,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid,
  input  logic             read_ready
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  localparam logic [ADDR_BITS:0] FULL_MASK = (ADDR_BITS + 1)'(3) << (ADDR_BITS - 1);

  if (DEPTH < 2 || DEPTH != 2 ** ADDR_BITS) begin : depth_check
    $error("mac_length_fifo DEPTH must be a power of two, at least 2");
  end

  // --------------------------------------------------------------------------
  // Reset halves
  // --------------------------------------------------------------------------
  logic write_rst;
  logic read_rst;

  reset_sync write_reset (.clk(write_clk), .rst_async(rst_async), .rst(write_rst));
  reset_sync read_reset  (.clk(read_clk),  .rst_async(rst_async), .rst(read_rst));

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  // The wrap bits of the binary pointers do not address the memory
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] read_binary;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] read_gray;
  logic               push;
  logic               pop;

  gray_counter #(.WIDTH(ADDR_BITS + 1)) write_pointer (
    .clk       (write_clk),
    .rst       (write_rst),
    .increment (push),
    .binary    (write_binary),
    .gray      (write_gray)
  );

  gray_counter #(.WIDTH(ADDR_BITS + 1)) read_pointer (
    .clk       (read_clk),
    .rst       (read_rst),
    .increment (pop),
    .binary    (read_binary),
    .gray      (read_gray)
  );

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  (* async_reg = "true" *) logic [ADDR_BITS:0] read_gray_meta;
  (* async_reg = "true" *) logic [ADDR_BITS:0] read_gray_synced;
  (* async_reg = "true" *) logic [1:0]         read_running;
  (* async_reg = "true" *) logic [ADDR_BITS:0] write_gray_meta;
  (* async_reg = "true" *) logic [ADDR_BITS:0] write_gray_synced;

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) begin
      read_gray_meta   <= '0;
      read_gray_synced <= '0;
      read_running     <= '0;
    end else begin
      read_gray_meta   <= read_gray;
      read_gray_synced <= read_gray_meta;
      read_running     <= {read_running[0], ~read_rst};
    end

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) begin
      write_gray_meta   <= '0;
      write_gray_synced <= '0;
    end else begin
      write_gray_meta   <= write_gray;
      write_gray_synced <= write_gray_meta;
    end

  // --------------------------------------------------------------------------
  // Storage and handshakes
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] memory [DEPTH];
  logic             room;

  always_ff @(posedge write_clk)
    if (push) memory[write_binary[ADDR_BITS-1:0]] <= write_data;

  assign read_data = memory[read_binary[ADDR_BITS-1:0]];

  // The room is registered and the writer must write only on it, so the
  // Gray compare stays off the write. The compare of a write cycle does not
  // see that write, so the room is withheld for one cycle after it.
  assign room = read_running[1] && write_gray != (read_gray_synced ^ FULL_MASK);
  assign push = write_valid && !write_rst;

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) write_room <= 1'b0;
    else           write_room <= room && !push;

  assign read_valid = ~read_rst & (read_gray != write_gray_synced);
  assign pop        = read_valid & read_ready;

`ifdef VERILATOR
  write_with_room: assert property (
    @(posedge write_clk) disable iff (write_rst) write_valid |-> room
  ) else $error("%m: length written without room");
`endif

endmodule
