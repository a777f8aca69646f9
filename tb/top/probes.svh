// ============================================================================
// probes.svh : hierarchical paths of the design probes and Gray checks
// ============================================================================

`ifdef TB_STANDIN

// Behavioural stand-in of the bench self-test
`define TB_DUT_MODULE beadwork_standin
`define TB_PROBES_BOUND 1'b1
`define TB_PROBE_CORE_CLK    tb_top.dut.core_clk
`define TB_PROBE_CHANNEL_CLK tb_top.dut.channel_clk
`define TB_PROBE_APPEND_VALID(lane)     tb_top.dut.append_valid[lane]
`define TB_PROBE_APPEND_WORD_ADDR(lane) tb_top.dut.append_word_addr[lane]
`define TB_PROBE_APPEND_DATA(lane)      tb_top.dut.append_data[lane]
`define TB_PROBE_APPEND_ENABLE(lane)    tb_top.dut.append_enable[lane]
`define TB_PROBE_DISPATCH_VALID(lane)   tb_top.dut.dispatch_valid[lane]
`define TB_PROBE_DISPATCH_ATOMIC(lane)  tb_top.dut.dispatch_atomic[lane]
`define TB_PROBE_DISPATCH_ATOMIC_BOUND  1'b1
`define TB_PROBE_DISPATCH_QP(lane)      tb_top.dut.dispatch_qp[lane]
`define TB_PROBE_DISPATCH_PSN(lane)     tb_top.dut.dispatch_psn[lane]
`define TB_GRAY_BINDS \
  bind beadwork_standin gray_step_checker #(.WIDTH(24)) retired_gray_check_0 \
    (.clk(channel_clk), .rst(resetting), .value(retired_gray[0])); \
  bind beadwork_standin gray_step_checker #(.WIDTH(24)) retired_gray_check_1 \
    (.clk(channel_clk), .rst(resetting), .value(retired_gray[1]));

`else

`define TB_PROBES_BOUND 1'b1

// Clocks of the probe points
`define TB_PROBE_CORE_CLK    tb_top.dut.core_clk
`define TB_PROBE_CHANNEL_CLK tb_top.dut.sram_clk

// Ordered write queue append, per lane (channel clock)
`define TB_PROBE_APPEND_VALID(index)     tb_top.dut.core.lanes[index].lane.probe_append_valid
`define TB_PROBE_APPEND_WORD_ADDR(index) tb_top.dut.core.lanes[index].lane.probe_append_word_addr
`define TB_PROBE_APPEND_DATA(index)      tb_top.dut.core.lanes[index].lane.probe_append_data
`define TB_PROBE_APPEND_ENABLE(index)    tb_top.dut.core.lanes[index].lane.probe_append_enable

// Write and atomic dispatch, per lane (core clock)
`define TB_PROBE_DISPATCH_VALID(index)   tb_top.dut.core.lanes[index].lane.probe_dispatch_valid
`define TB_PROBE_DISPATCH_ATOMIC(index)  tb_top.dut.core.lanes[index].lane.probe_dispatch_atomic
`define TB_PROBE_DISPATCH_ATOMIC_BOUND  1'b1
`define TB_PROBE_DISPATCH_QP(index)      tb_top.dut.core.lanes[index].lane.probe_dispatch_qp
`define TB_PROBE_DISPATCH_PSN(index)     tb_top.dut.core.lanes[index].lane.probe_dispatch_psn

// Every Gray-coded register, by module. Both pointers of a FIFO between
// the core and SRAM clocks clear on either side's reset.
`define TB_GRAY_BINDS \
  bind gray_counter gray_step_checker #(.WIDTH(WIDTH)) gray_check \
    (.clk(clk), .rst(rst), .value(gray)); \
  bind counter_crossing gray_step_checker #(.WIDTH(WIDTH)) gray_check \
    (.clk(source_clk), .rst(source_rst | source_clear), .value(gray)); \
  bind channel_fifo gray_step_checker #(.WIDTH($bits(write_gray))) write_gray_check \
    (.clk(clk), .rst(rst | sram_rst), .value(write_gray)); \
  bind channel_fifo gray_step_checker #(.WIDTH($bits(read_gray))) read_gray_check \
    (.clk(sram_clk), .rst(rst | sram_rst), .value(read_gray)); \
  bind return_fifo gray_step_checker #(.WIDTH($bits(write_gray))) write_gray_check \
    (.clk(sram_clk), .rst(rst | sram_rst), .value(write_gray)); \
  bind return_fifo gray_step_checker #(.WIDTH($bits(fetch_gray))) fetch_gray_check \
    (.clk(clk), .rst(rst | sram_rst), .value(fetch_gray));

`endif

// PLLs and the core domain reset of the RTL, for lock loss and the first
// access. They stay outside the block above, which the netlist bench maps,
// because the netlist keeps none of these names.
`ifndef TB_STANDIN
`define TB_PLL_A      tb_top.dut.pll_a
`define TB_PLL_B      tb_top.dut.pll_b
`define TB_CORE_RESET tb_top.dut.core_rst

// Domain resets, the MAC and the lane of each port, for the first access
// after each reset
`define TB_RESET_PROBES
`define TB_PROBE_TX_CLK        tb_top.dut.tx_clk
`define TB_PROBE_SRAM_CLK      tb_top.dut.sram_clk
`define TB_PROBE_PLL_A_LOCK    tb_top.dut.pll_a_locked
`define TB_PROBE_TX_RESET      tb_top.dut.tx_rst
`define TB_PROBE_SRAM_RESET    tb_top.dut.sram_rst
`define TB_PROBE_LATCH         tb_top.dut.core.power_fail_latched
`define TB_PROBE_MAC(index)    tb_top.dut.core.lanes[index].mac
`define TB_PROBE_LANE(index)   tb_top.dut.core.lanes[index].lane
`endif
