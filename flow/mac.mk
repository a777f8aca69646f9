# ============================================================================
# mac.mk : MAC unit test and out-of-context timing
# ============================================================================

MAC_BUILD := build/mac

MAC_RTL := rtl/common/rnic_pkg.sv \
           rtl/common/reset_sync.sv \
           rtl/common/sync_bit.sv \
           rtl/common/gray_counter.sv \
           rtl/common/async_fifo.sv \
           rtl/mac/mac_crc32.sv \
           rtl/mac/mac_rx_monitor.sv \
           rtl/mac/mac_event_crossing.sv \
           rtl/mac/mac_rx_framer.sv \
           rtl/mac/mac_length_fifo.sv \
           rtl/mac/mac_rx_fifo.sv \
           rtl/mac/mac_tx_fifo.sv \
           rtl/mac/mac_tx_framer.sv \
           rtl/mac/mac_port.sv

MAC_TB   := tb/unit/mac/mac_port_tb.sv
MAC_SEED ?= 1

.PHONY: mac-lint mac-test mac-ooc

# ----------------------------------------------------------------------------
# Lint and simulation
# ----------------------------------------------------------------------------
mac-lint:
	verilator --lint-only -Wall tb/unit/mac/mac_lint.vlt $(MAC_RTL) --top-module mac_port

$(MAC_BUILD)/cases/index.hex: tb/unit/mac/make_frames.py
	python3 tb/unit/mac/make_frames.py $(MAC_BUILD)/cases

$(MAC_BUILD)/sim/Vmac_port_tb: $(MAC_RTL) $(MAC_TB)
	mkdir -p $(MAC_BUILD)/sim
	verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(MAC_BUILD)/sim --top-module mac_port_tb -o Vmac_port_tb $(MAC_RTL) $(MAC_TB) \
	  > $(MAC_BUILD)/sim/build.log 2>&1 || (cat $(MAC_BUILD)/sim/build.log; false)

mac-test: mac-lint $(MAC_BUILD)/cases/index.hex $(MAC_BUILD)/sim/Vmac_port_tb
	$(MAC_BUILD)/sim/Vmac_port_tb +cases=$(MAC_BUILD)/cases > $(MAC_BUILD)/mac-test.log 2>&1; \
	  status=$$?; cat $(MAC_BUILD)/mac-test.log; \
	  grep -q "^[0-9][0-9]* passed, 0 failed$$" $(MAC_BUILD)/mac-test.log && test $$status -eq 0

# ----------------------------------------------------------------------------
# Out-of-context synthesis and place and route
# ----------------------------------------------------------------------------
$(MAC_BUILD)/ooc/mac_port.json: $(MAC_RTL)
	mkdir -p $(MAC_BUILD)/ooc
	yosys -q -l $(MAC_BUILD)/ooc/synth.log \
	  -p "read_slang -D SYNTHESIS $(MAC_RTL) --top mac_port" \
	  -p "synth_ecp5 -nowidelut -top mac_port -json $@" \
	  -p "tee -o $(MAC_BUILD)/ooc/stat.txt stat"

mac-ooc: $(MAC_BUILD)/ooc/mac_port.json
	rm -f $(MAC_BUILD)/ooc/report_seed$(MAC_SEED).json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --json $< --sdc rtl/mac/mac_port_ooc.sdc --seed $(MAC_SEED) \
	  --report $(MAC_BUILD)/ooc/report_seed$(MAC_SEED).json \
	  --log $(MAC_BUILD)/ooc/pnr_seed$(MAC_SEED).log > /dev/null 2>&1; \
	  status=$$?; \
	  python3 tb/unit/mac/ooc_summary.py $(MAC_BUILD)/ooc/report_seed$(MAC_SEED).json $(MAC_BUILD)/ooc/stat.txt \
	  && test $$status -eq 0 || (grep -E "ERROR|Max frequency" $(MAC_BUILD)/ooc/pnr_seed$(MAC_SEED).log; false)
