`verilator_config
// =============================================================================
// lint.vlt : Verilator waivers for the top level and cell models
// =============================================================================

// -----------------------------------------------------------------------------
// Top level
// -----------------------------------------------------------------------------
// Unused PLL outputs are listed open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/beadwork_top.sv"

// core_rst is released synchronously and also asserts the RX reset synchronizers
lint_off -rule SYNCASYNCNET -file "*rtl/top/beadwork_top.sv" -match "*core_rst*"

// -----------------------------------------------------------------------------
// Cell models
// -----------------------------------------------------------------------------
// Several cells share one file, pins that a model does not use keep their
// device names, and the PLL model schedules edges with blocking assignments
// and computed delays.
lint_off -rule DECLFILENAME -file "*tb/models/ecp5_cells.sv"
lint_off -rule UNUSEDPARAM  -file "*tb/models/ecp5_cells.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/models/ecp5_cells.sv"
lint_off -rule BLKSEQ       -file "*tb/models/ecp5_cells.sv"
lint_off -rule ZERODLY      -file "*tb/models/ecp5_cells.sv"

// -----------------------------------------------------------------------------
// Full design
// -----------------------------------------------------------------------------
// Domain resets assert asynchronously at their synchronizers. FIFO pointers
// and the SRAM pin controls use them as asynchronous resets, other flops as
// synchronous ones.
lint_off -rule SYNCASYNCNET -file "*rtl/*" -match "*rst*"

// Package constants used by some units only
lint_off -rule UNUSEDPARAM -file "*rtl/common/rnic_pkg.sv"

// Probe outputs, read by the testbench through the hierarchy
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/beadwork_core.sv" -match "*probe_*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/mac/mac_event_crossing.sv" -match "*binary*"

// The lane's units take the stop and the clear from their own copies
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/lane_core.sv" -match "*'lane_stop'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/lane_core.sv" -match "*'lane_clear'*"

// Outputs of the units that the lane does not use
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/lane_core.sv" -match "*connection_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/lane_core.sv" -match "*flushes_pending*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/lane_core.sv" -match "*drained*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/lane_core.sv" -match "*credit_count*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/beadwork_core.sv" -match "*sram_capture_clk*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram/sram_channel.sv" -match "*sram_dq_in*"

// Wrap bits of FIFO pointers that address the memory without them
lint_off -rule UNUSEDSIGNAL -file "*rtl/common/async_fifo.sv" -match "*_binary*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mac/mac_*x_fifo.sv" -match "*read_address*"

// The result FIFO's level has no consumer, the sequencer counts its atomics
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram/sram_channel.sv" -match "*result_level*"

// The fetch FIFO keeps no copy of its head word's top bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram/sram_channel.sv" -match "*fetch_read_top*"

// Parity is not checked on reads
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram/zbt_controller.sv" -match "*sram_dq_in*"
