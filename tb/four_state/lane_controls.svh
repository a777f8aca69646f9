// ============================================================================
// lane_controls.svh : lane unit control signals checked for unknowns
// ============================================================================

`define FOUR_STATE_LANE(n) \
  dut.core.lanes[n].rx_valid,                          dut.core.lanes[n].rx_ready, \
  dut.core.lanes[n].tx_valid,                          dut.core.lanes[n].tx_ready, \
  dut.core.lanes[n].lane.request_valid,                dut.core.lanes[n].lane.request_ready, \
  dut.core.lanes[n].lane.arp_valid,                    dut.core.lanes[n].lane.arp_ready, \
  dut.core.lanes[n].lane.transport_command_valid,      dut.core.lanes[n].lane.transport_command_ready, \
  dut.core.lanes[n].lane.error_valid, \
  dut.core.lanes[n].lane.checked_command_valid,        dut.core.lanes[n].lane.checked_command_ready, \
  dut.core.lanes[n].lane.dispatch_valid,               dut.core.lanes[n].lane.dispatch_ready, \
  dut.core.lanes[n].lane.response_valid,               dut.core.lanes[n].lane.response_ready, \
  dut.core.lanes[n].lane.flush_done_valid, \
  dut.core.lanes[n].lane.egress_valid,                 dut.core.lanes[n].lane.egress_ready, \
  dut.core.lanes[n].lane.qp_register_valid,            dut.core.lanes[n].lane.qp_register_ready, \
  dut.core.lanes[n].lane.qp_register_read_valid, \
  dut.core.lanes[n].lane.region_register_valid,        dut.core.lanes[n].lane.region_register_ready, \
  dut.core.lanes[n].lane.region_register_read_valid, \
  dut.core.lanes[n].lane.register_ready,               dut.core.lanes[n].lane.register_read_valid, \
  dut.core.lanes[n].lane.flush_wait_valid, \
  dut.core.lanes[n].lane.probe_dispatch_valid,         dut.core.lanes[n].lane.probe_append_valid, \
  dut.core.lanes[n].lane.lane_stop_copy,               dut.core.lanes[n].lane.lane_clear_copy, \
  dut.core.lanes[n].lane.lane_failed_copy,             dut.core.lanes[n].lane.power_fail_copy, \
  dut.core.lanes[n].lane.clear_request, \
  dut.core.lanes[n].lane.lane_reset_busy,              dut.core.lanes[n].lane.lane_failed, \
  dut.core.lanes[n].lane.sram_chip_enable_n,           dut.core.lanes[n].lane.sram_write_enable_n, \
  dut.core.lanes[n].lane.sram_output_enable_n,         dut.core.lanes[n].lane.sram_advance, \
  dut.core.lanes[n].lane.sram_clock_enable_n,          dut.core.lanes[n].lane.sram_sleep, \
  dut.core.lanes[n].lane.sram_byte_write_n,            dut.core.lanes[n].lane.sram_dq_drive

wire [2*64-1:0] lane_controls = {`FOUR_STATE_LANE(1), `FOUR_STATE_LANE(0)};
