// ============================================================================
// mgmt_statistics.sv : per-port event counters and flush wait figures
// ============================================================================

module mgmt_statistics #(
  parameter int PORTS        = 2,
  parameter int EVENTS       = 19,
  parameter int PENDING_BITS = 6
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic [PORTS-1:0][EVENTS-1:0] events,
  input  logic [PORTS-1:0][31:0]       flush_wait_cycles,
  input  logic [PORTS-1:0]             flush_wait_valid,
  input  logic [PORTS-1:0]             flush_wait_persistent,

  input  logic                         read_enable,
  input  logic [11:2]                  read_address,
  output logic [31:0]                  read_data,
  output logic                         read_valid
);

  localparam logic [31:0] UNMAPPED     = 32'hDEAD_BEEF;
  localparam int          ENTRIES      = PORTS * EVENTS;
  localparam int          PORT_BITS    = PORTS > 1 ? $clog2(PORTS) : 1;
  localparam int          INDEX_BITS   = $clog2(ENTRIES);
  localparam int          BIN_BITS     = 5;
  localparam int          BINS         = 1 << BIN_BITS;

  // Word offsets within a port. The first 14 events are followed by the
  // flush wait maximum, the histograms take 0x40 to 0xBC, and the later
  // events start at 0xC0.
  localparam int          FIRST_EVENTS = 14;
  localparam logic [5:0]  MAXIMUM_WORD = 6'h0E;
  localparam logic [5:0]  LATER_WORD   = 6'h30;

  // --------------------------------------------------------------------------
  // Read request
  // --------------------------------------------------------------------------
  // Counter e of port p sits in entry EVENTS * p + e. The request is
  // registered before it selects an accumulator, to keep the decode off the
  // accumulator multiplexer.
  logic [3:0]            address_port;
  logic [5:0]            address_word;
  logic [5:0]            address_event;
  logic                  address_counter;
  logic                  port_valid;
  logic                  read_request;
  logic                  read_request_counter;
  logic                  read_request_maximum;
  logic                  read_request_histogram;
  logic [PORT_BITS-1:0]  read_port;
  logic [INDEX_BITS-1:0] read_index;
  logic [BIN_BITS-1:0]   read_bin;
  logic                  counter_read;
  logic                  maximum_read;

  assign address_port = read_address[11:8];
  assign address_word = read_address[7:2];
  assign port_valid   = address_port < 4'(PORTS);

  always_comb begin
    address_counter = 1'b0;
    address_event   = address_word;
    if (address_word < 6'(FIRST_EVENTS)) begin
      address_counter = 1'b1;
    end else if (address_word >= LATER_WORD
                 && address_word < LATER_WORD + 6'(EVENTS - FIRST_EVENTS)) begin
      address_counter = 1'b1;
      address_event   = address_word - LATER_WORD + 6'(FIRST_EVENTS);
    end
  end

  assign counter_read = read_request && read_request_counter;
  assign maximum_read = read_request && read_request_maximum;

  always_ff @(posedge clk) begin
    if (rst)
      read_request <= 1'b0;
    else
      read_request <= read_enable;
  end

  always_ff @(posedge clk) begin
    read_request_counter   <= port_valid && address_counter;
    read_request_maximum   <= port_valid && address_word == MAXIMUM_WORD;
    read_request_histogram <= port_valid && address_word[5] != address_word[4];
    read_port              <= address_port[PORT_BITS-1:0];
    read_index             <= INDEX_BITS'(address_port[PORT_BITS-1:0]) * INDEX_BITS'(EVENTS)
                            + INDEX_BITS'(address_event);
    read_bin               <= {address_word[5], address_word[3:0]};
  end

  // --------------------------------------------------------------------------
  // Pending increments
  // --------------------------------------------------------------------------
  // A scan adds one accumulator per cycle to its count in the RAM. A bus read
  // stalls the scan for a cycle, and reads must be at least three cycles
  // apart to keep every accumulator below 2**PENDING_BITS, with a visit at
  // least every 1.5 * ENTRIES cycles.
  logic [ENTRIES-1:0]                   event_flat;
  logic [ENTRIES-1:0][PENDING_BITS-1:0] pending;
  logic [INDEX_BITS-1:0]                scan_index;
  logic [INDEX_BITS-1:0]                select_index;
  logic [PENDING_BITS-1:0]              pending_selected;
  logic                                 snapshot;

  assign event_flat = events;

  // Both accumulators are chosen from registered indices, and the late bus
  // read only picks one of the two
  assign snapshot         = !counter_read;
  assign select_index     = counter_read ? read_index : scan_index;
  assign pending_selected = counter_read ? pending[read_index] : pending[scan_index];

  // An event in the cycle of a snapshot or read stays in the accumulator
  always_ff @(posedge clk) begin
    if (rst) begin
      pending    <= '0;
      scan_index <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (snapshot && scan_index == INDEX_BITS'(i))
          pending[i] <= PENDING_BITS'(event_flat[i]);
        else if (event_flat[i])
          pending[i] <= pending[i] + 1'b1;
      end

      if (snapshot)
        scan_index <= scan_index == INDEX_BITS'(ENTRIES - 1) ? '0 : scan_index + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Count memory
  // --------------------------------------------------------------------------
  // A counter reads as zero until the scan has written it after reset,
  // because the memory is not reset. Distributed RAM is used because block
  // RAM's unregistered output is too slow ahead of the adder.
  (* ram_style = "distributed" *)
  logic [31:0]             memory [ENTRIES];
  logic [31:0]             memory_read_data;
  logic [ENTRIES-1:0]      written;

  logic                    update_valid;
  logic [INDEX_BITS-1:0]   update_index;
  logic [PENDING_BITS-1:0] update_pending;
  logic                    update_written;
  logic [31:0]             update_data;
  logic [31:0]             update_last;

  assign update_data = update_written ? memory_read_data + 32'(update_pending) : 32'(update_pending);

  always_ff @(posedge clk) begin
    memory_read_data <= memory[select_index];
    if (update_valid)
      memory[update_index] <= update_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      written      <= '0;
    end else begin
      update_valid <= snapshot;
      if (update_valid)
        written[update_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    update_index   <= scan_index;
    update_pending <= pending_selected;
    update_written <= written[scan_index];
    update_last    <= update_data;
  end

  // --------------------------------------------------------------------------
  // Flush wait maximum
  // --------------------------------------------------------------------------
  logic [PORTS-1:0][31:0] flush_wait_max;

  always_ff @(posedge clk) begin
    if (rst)
      flush_wait_max <= '0;
    else
      for (int port = 0; port < PORTS; port++)
        if (flush_wait_valid[port] && flush_wait_cycles[port] > flush_wait_max[port])
          flush_wait_max[port] <= flush_wait_cycles[port];
  end

  // --------------------------------------------------------------------------
  // Flush wait bins
  // --------------------------------------------------------------------------
  // Bin {persistent, k} counts the waits of histogram word k. Word 0 takes
  // waits below 32 cycles, word k takes 2**(k+4) up to 2**(k+5) - 1 and
  // word 15 every wait from 2**19.
  function automatic logic [3:0] wait_bin(input logic [31:0] cycles);
    wait_bin = 4'd0;
    for (int position = 5; position < 19; position++)
      if (cycles[position])
        wait_bin = 4'(position - 4);
    if (|cycles[31:19])
      wait_bin = 4'd15;
  endfunction

  logic [PORTS-1:0]               bin_valid;
  logic [PORTS-1:0][BIN_BITS-1:0] bin;

  always_ff @(posedge clk) begin
    if (rst)
      bin_valid <= '0;
    else
      bin_valid <= flush_wait_valid;
  end

  always_ff @(posedge clk)
    for (int port = 0; port < PORTS; port++)
      bin[port] <= {flush_wait_persistent[port], wait_bin(flush_wait_cycles[port])};

  // --------------------------------------------------------------------------
  // Histogram memory
  // --------------------------------------------------------------------------
  // Each port counts in its own distributed RAM. A bin is read in the cycle
  // after the event and written one cycle later. A bin still waiting for its
  // write is forwarded to the next event and to a bus read. The RAM has a
  // second read port for the bus, and a bin reads as zero until it is
  // written after reset.
  logic [PORT_BITS-1:0]   read_histogram_port;
  logic [BIN_BITS-1:0]    read_histogram_bin;
  logic [PORTS-1:0][31:0] histogram_value;

  for (genvar port = 0; port < PORTS; port++) begin : histogram
    (* ram_style = "distributed" *)
    logic [31:0]         bin_memory [BINS];
    logic [BINS-1:0]     bin_written;
    logic [31:0]         bin_count;
    logic                increment_valid;
    logic [BIN_BITS-1:0] increment_bin;
    logic [31:0]         increment_count;
    logic [31:0]         increment_value;

    assign bin_count       = bin_written[bin[port]] ? bin_memory[bin[port]] : 32'd0;
    assign increment_value = increment_count + 1'b1;

    always_ff @(posedge clk) begin
      if (rst)
        increment_valid <= 1'b0;
      else
        increment_valid <= bin_valid[port];
    end

    always_ff @(posedge clk) begin
      increment_bin   <= bin[port];
      increment_count <= increment_valid && increment_bin == bin[port] ? increment_value : bin_count;
      if (increment_valid)
        bin_memory[increment_bin] <= increment_value;
    end

    always_ff @(posedge clk) begin
      if (rst)
        bin_written <= '0;
      else if (increment_valid)
        bin_written[increment_bin] <= 1'b1;
    end

    // Bus read
    always_comb begin
      if (increment_valid && increment_bin == read_histogram_bin)
        histogram_value[port] = increment_value;
      else if (bin_written[read_histogram_bin])
        histogram_value[port] = bin_memory[read_histogram_bin];
      else
        histogram_value[port] = 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Bus read
  // --------------------------------------------------------------------------
  // The value is the count before any event of the cycle after the request,
  // in which the RAM is read. When the scan writes the same counter in that
  // cycle, the RAM output is stale and the value being written is used. A
  // histogram word is read one cycle later, when the flush of the request
  // cycle waits in the increment stage and every earlier one is written.
  logic                    read_stage;
  logic                    read_counter_stage;
  logic                    read_histogram_stage;
  logic                    read_bypass;
  logic                    read_written;
  logic [PENDING_BITS-1:0] read_pending;
  logic [31:0]             read_other;
  logic [31:0]             read_base;

  assign read_base = read_bypass ? update_last : read_written ? memory_read_data : 32'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_stage <= read_request;
      read_valid <= read_stage;
    end
  end

  always_ff @(posedge clk) begin
    read_counter_stage   <= counter_read;
    read_histogram_stage <= read_request && read_request_histogram;
    read_histogram_port  <= read_port;
    read_histogram_bin   <= read_bin;
    read_pending         <= pending_selected;
    read_bypass          <= update_valid && update_index == read_index;
    read_written         <= written[read_index];
    read_other           <= maximum_read ? flush_wait_max[read_port] : UNMAPPED;

    // Count, histogram, maximum or UNMAPPED
    if (read_stage)
      read_data <= read_counter_stage   ? read_base + 32'(read_pending)
                 : read_histogram_stage ? histogram_value[read_histogram_port]
                 : read_other;
  end

endmodule
