// =============================================================================
// design.f : source files of the full design
// =============================================================================

rtl/common/rnic_pkg.sv
rtl/roce/roce_check_pkg.sv
rtl/transport/transport_pkg.sv
rtl/common/async_fifo.sv
rtl/common/gray_counter.sv
rtl/common/reset_sync.sv
rtl/common/stream_register.sv
rtl/common/sync_bit.sv
rtl/mac/mac_crc32.sv
rtl/mac/mac_event_crossing.sv
rtl/mac/mac_length_fifo.sv
rtl/mac/mac_port.sv
rtl/mac/mac_rx_fifo.sv
rtl/mac/mac_rx_framer.sv
rtl/mac/mac_rx_monitor.sv
rtl/mac/mac_tx_fifo.sv
rtl/mac/mac_tx_framer.sv
rtl/mgmt/management.sv
rtl/mgmt/mgmt_flash.sv
rtl/mgmt/mgmt_mdio.sv
rtl/mgmt/mgmt_power_fail.sv
rtl/mgmt/mgmt_spi_slave.sv
rtl/mgmt/mgmt_statistics.sv
rtl/mgmt/mgmt_synchronizer.sv
rtl/read/read_engine.sv
rtl/roce/roce_rx.sv
rtl/roce/roce_tx.sv
rtl/sram/atomic_engine.sv
rtl/sram/channel_dispatch.sv
rtl/sram/channel_fifo.sv
rtl/sram/channel_link.sv
rtl/sram/counter_crossing.sv
rtl/sram/fetch_engine.sv
rtl/sram/lane_control.sv
rtl/sram/queue_memory.sv
rtl/sram/return_fifo.sv
rtl/sram/sram_channel.sv
rtl/sram/write_queue.sv
rtl/sram/zbt_controller.sv
rtl/top/beadwork_core.sv
rtl/top/beadwork_top.sv
rtl/top/lane_core.sv
rtl/tracker/flush_table.sv
rtl/tracker/lane_sequencer.sv
rtl/tracker/range_tracker.sv
rtl/tracker/result_cache.sv
rtl/transport/lane_registers.sv
rtl/transport/region_table.sv
rtl/transport/response_queue.sv
rtl/transport/transport.sv
rtl/transport/transport_ram.sv
