# ============================================================================
# roce.mk : RoCEv2 parser and builder tests and out-of-context runs
# ============================================================================

.PHONY: roce-test roce-ooc

ROCE_BUILD := build/roce
ROCE_RTL   := rtl/common/rnic_pkg.sv rtl/roce/roce_check_pkg.sv

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------
ROCE_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -j 3 -Wno-lint -Wno-style

roce-test:
	mkdir -p $(ROCE_BUILD)/cases
	python3 tools/packet.py selftest
	python3 tools/packet.py cases $(ROCE_BUILD)/cases
	for file in $$(cd $(ROCE_BUILD)/cases && ls roce_*); do \
	  cmp $(ROCE_BUILD)/cases/$$file tests/cases/$$file || exit 1; \
	done
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(ROCE_RTL) rtl/roce/roce_rx.sv --top-module roce_rx
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(ROCE_RTL) rtl/roce/roce_tx.sv --top-module roce_tx
	$(ROCE_VERILATOR) --top-module roce_rx_tb -Mdir $(ROCE_BUILD)/rx_obj -o roce_rx_tb \
	  $(ROCE_RTL) rtl/roce/roce_rx.sv tb/unit/roce/roce_rx_tb.sv
	$(ROCE_BUILD)/rx_obj/roce_rx_tb +cases=tests/cases
	$(ROCE_VERILATOR) --top-module roce_tx_tb -Mdir $(ROCE_BUILD)/tx_obj -o roce_tx_tb \
	  $(ROCE_RTL) rtl/roce/roce_tx.sv tb/unit/roce/roce_tx_tb.sv
	rm -f $(ROCE_BUILD)/tx_frames.txt
	$(ROCE_BUILD)/tx_obj/roce_tx_tb +cases=tests/cases +dump=$(ROCE_BUILD)/tx_frames.txt
	python3 tools/packet.py check-tx tests/cases/roce_tx_cases.txt $(ROCE_BUILD)/tx_frames.txt

# ----------------------------------------------------------------------------
# Out-of-context synthesis, placement and routing at 120 MHz
# ----------------------------------------------------------------------------
ROCE_SEED := 1

roce-ooc:
	mkdir -p $(ROCE_BUILD)
	for unit in roce_rx roce_tx; do \
	  yosys -q -l $(ROCE_BUILD)/$$unit.yosys.log \
	    -p "read_slang $(ROCE_RTL) rtl/roce/$$unit.sv --top $$unit" \
	    -p "synth_ecp5 -nowidelut -top $$unit -json $(ROCE_BUILD)/$$unit.json" \
	    -p "tee -o $(ROCE_BUILD)/$$unit.stat.txt stat" || exit 1; \
	done
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 \
	  --seed $(ROCE_SEED) --json $(ROCE_BUILD)/roce_rx.json -l $(ROCE_BUILD)/roce_rx.pnr.log \
	  > /dev/null 2>&1 & rx=$$!; \
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 \
	  --seed $(ROCE_SEED) --json $(ROCE_BUILD)/roce_tx.json -l $(ROCE_BUILD)/roce_tx.pnr.log \
	  > /dev/null 2>&1 & tx=$$!; \
	wait $$rx; rx_status=$$?; wait $$tx; tx_status=$$?; \
	for unit in roce_rx roce_tx; do \
	  echo "$$unit"; \
	  grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD)$$" $(ROCE_BUILD)/$$unit.stat.txt || exit 1; \
	  grep "Max frequency for clock" $(ROCE_BUILD)/$$unit.pnr.log | tail -1 | grep . || exit 1; \
	done; \
	python3 tb/unit/roce/lut_depth.py $(ROCE_BUILD)/roce_rx.json --port rst --port frame_valid \
	  --port frame_beat --flop write_pointer --flop state || exit 1; \
	test $$rx_status -eq 0 && test $$tx_status -eq 0
