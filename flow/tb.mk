# ============================================================================
# tb.mk : top-level testbench build, scenarios and checker tests
# ============================================================================

TB_BUILD      := build/tb
TB_JOBS       := 3
TB_RUNNER     := python3 tb/top/run_scenarios.py

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# TB_RTL_DIR may name a copy of rtl/ with a planted fault
TB_RTL_DIR    ?= rtl
TB_RTL_FILES  ?= $(TB_RTL_DIR)/common/rnic_pkg.sv \
                 $(filter-out %/rnic_pkg.sv,$(sort $(wildcard $(TB_RTL_DIR)/*/*_pkg.sv))) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard $(TB_RTL_DIR)/*/*.sv)))
TB_CELLS      := tb/models/ecp5_cells.sv

TB_PACKAGES   := tb/models/report_pkg.sv tb/models/packet_pkg.sv \
                 tb/models/roce_requester_pkg.sv tb/top/tb_gray_pkg.sv \
                 tb/top/reference_model_pkg.sv
TB_MODELS     := tb/models/rgmii_phy_model.sv tb/models/zbt_sram_model.sv \
                 tb/models/spi_master_model.sv tb/models/power_fail_model.sv \
                 tb/models/mdio_phy_model.sv tb/models/spi_flash_model.sv
TB_CHECKERS   := tb/top/gray_step_checker.sv tb/top/ordering_checker.sv
TB_BENCH      := $(TB_PACKAGES) $(TB_MODELS) $(TB_CHECKERS) tb/top/tb_top.sv
TB_HEADERS    := tb/top/probes.svh tb/top/reset_checks.svh tb/top/flush_statistics.svh

# Verilator compiles through ccache where it is installed. Every unit is
# compiled with Verilator's precompiled header, which GCC never writes alike
# twice, so a copy of the design reuses units only when its generated headers
# match and it took that header from the cache as well. The sloppiness lets
# ccache take the precompiled header at all.
TB_OBJCACHE   := $(shell command -v ccache 2>/dev/null)
export CCACHE_SLOPPINESS := pch_defines,time_macros,include_file_mtime,include_file_ctime

TB_VERILATOR  := OBJCACHE=$(TB_OBJCACHE) verilator --binary --timing -j $(TB_JOBS) --timescale 1ns/1ps \
                 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-ZERODLY \
                 -Itb/top

# Line coverage build of the same sources into folder $(1), with a main that
# writes the coverage of failed runs too
TB_COVERAGE_BUILD = $(filter-out --binary,$(TB_VERILATOR)) --cc --exe --build --coverage-line \
                    $(addprefix -I,$(sort $(dir $(TB_RTL_FILES)))) --top-module tb_top \
                    -Mdir $(1)/obj -o tb_top tb/coverage/coverage_main.cpp \
                    $(TB_BENCH) $(TB_CELLS) $(TB_RTL_FILES)

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------
TB_SHORT_CASES := $(addprefix tests/cases/top_,$(addsuffix .txt, \
                  basic multi_packet short_frames crc_errors psn access_errors arp_vlan \
                  load cable_pull lane_reset board_reset power_fail \
                  read_sizes read_race read_atomic_pair atomics atomic_flush atomic_retry \
                  failed_compares power_fail_atomic lane_reset_atomic pll_loss management \
                  read_backlog first_receive first_pll_a first_lane flush_wait_bins \
                  flush_wait_reads read_reset read_reset_points power_fail_reads \
                  power_fail_pulse read_answers))
TB_LONG_CASES  := $(addprefix tests/cases/top_long_,$(addsuffix .txt, \
                  line_rate read_write atomic_mix))
TB_FAULT_TABLE := tests/cases/top_faults.txt
TB_FLUSH_CASES := $(addprefix tests/cases/top_,$(addsuffix .txt, \
                  flush_wait_bins flush_wait_reads basic))

# Scenarios that fail on the design today, each with its reason
TB_KNOWN_MISSES  := tests/cases/top_known_misses.txt
TB_SCENARIO_JOBS := 8

# ----------------------------------------------------------------------------
# Bench on the design
# ----------------------------------------------------------------------------
TB_BIN := $(TB_BUILD)/top/tb_top

.PHONY: tb-build tb-short tb-long tb-flush-waits tb-faults tb-checker-test tb-standin tb-traffic

$(TB_BIN): $(TB_BENCH) $(TB_HEADERS) $(TB_RTL_FILES) $(TB_CELLS)
	@test -f $(TB_RTL_DIR)/top/beadwork_top.sv || { echo "tb-build: $(TB_RTL_DIR)/top/beadwork_top.sv is missing"; exit 1; }
	@test -f $(TB_CELLS) || { echo "tb-build: $(TB_CELLS) is missing"; exit 1; }
	mkdir -p $(TB_BUILD)/top
	$(TB_VERILATOR) $(addprefix -I,$(sort $(dir $(TB_RTL_FILES)))) --top-module tb_top \
	  -Mdir $(TB_BUILD)/top/obj -o ../tb_top \
	  $(TB_BENCH) $(TB_CELLS) $(TB_RTL_FILES) > $(TB_BUILD)/top/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/top/build.log; exit 1; }

tb-build: $(TB_BIN)

tb-short: $(TB_BIN)
	$(TB_RUNNER) --binary $(TB_BIN) --logs $(TB_BUILD)/short --jobs $(TB_SCENARIO_JOBS) \
	  --time-limit 900 --known-misses $(TB_KNOWN_MISSES) $(TB_SHORT_CASES)

# The flush wait scenarios alone, the check of the planted faults in the
# statistics block
tb-flush-waits: $(TB_BIN)
	$(TB_RUNNER) --binary $(TB_BIN) --logs $(TB_BUILD)/flush_waits --jobs 3 \
	  --time-limit 900 $(TB_FLUSH_CASES)

tb-long: $(TB_BIN)
	$(TB_RUNNER) --binary $(TB_BIN) --logs $(TB_BUILD)/long --jobs 3 \
	  --time-limit 14400 $(TB_LONG_CASES)
	grep -h "\[rate\]" $(TB_BUILD)/long/*.log

# ----------------------------------------------------------------------------
# Checker alone on synthetic traces
# ----------------------------------------------------------------------------
TB_CHECKER_BIN := $(TB_BUILD)/checker/ordering_checker_test

$(TB_CHECKER_BIN): tb/models/report_pkg.sv tb/models/packet_pkg.sv tb/top/tb_gray_pkg.sv \
                   $(TB_CHECKERS) tb/top/ordering_checker_test.sv
	mkdir -p $(TB_BUILD)/checker
	$(TB_VERILATOR) --top-module ordering_checker_test -Mdir $(TB_BUILD)/checker/obj \
	  -o ../ordering_checker_test $^ > $(TB_BUILD)/checker/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/checker/build.log; exit 1; }

tb-checker-test: $(TB_CHECKER_BIN)
	$(TB_CHECKER_BIN) +verilator+quiet > $(TB_BUILD)/checker/test.log 2>&1; \
	  status=$$?; grep -v 'Verilog \$$finish' $(TB_BUILD)/checker/test.log; exit $$status

# ----------------------------------------------------------------------------
# Bench self-test on the behavioural stand-in, and planted faults
# ----------------------------------------------------------------------------
TB_STANDIN_BIN := $(TB_BUILD)/standin/tb_top

$(TB_STANDIN_BIN): $(TB_BENCH) $(TB_HEADERS) tb/top/beadwork_standin.sv
	mkdir -p $(TB_BUILD)/standin
	$(TB_VERILATOR) +define+TB_STANDIN --top-module tb_top -Mdir $(TB_BUILD)/standin/obj \
	  -o ../tb_top $(TB_BENCH) tb/top/beadwork_standin.sv > $(TB_BUILD)/standin/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/standin/build.log; exit 1; }

# The stand-in has no PLL, MDIO master or flash master, so the lock-loss and
# management scenarios run on the design only, and neither do those that
# watch the design's resets. It counts every FLUSH with a wait of zero, so
# the scenario that asks for high wait words does not run on it either. It
# sends every response in arrival order and starts a READ response within
# 2 us of its request, so the answers during a long READ and the lane reset
# aimed before a READ's first packet run on the design only.
TB_STANDIN_CASES := $(filter-out %/top_pll_loss.txt %/top_management.txt %/top_first_receive.txt \
                    %/top_first_pll_a.txt %/top_first_lane.txt %/top_power_fail_atomic.txt \
                    %/top_flush_wait_bins.txt %/top_read_answers.txt %/top_read_reset.txt, \
                    $(TB_SHORT_CASES))

tb-standin: $(TB_STANDIN_BIN)
	$(TB_RUNNER) --binary $(TB_STANDIN_BIN) --logs $(TB_BUILD)/standin/short \
	  --jobs $(TB_SCENARIO_JOBS) --time-limit 900 $(TB_STANDIN_CASES)

# Without TB_FAULT_RTL_DIR every planted fault of the stand-in must be
# reported. With it, the bench is built on that copy of rtl/ and passes only
# when at least one scenario fails.
TB_FAULT_RTL_DIR ?=

ifeq ($(TB_FAULT_RTL_DIR),)
tb-faults: $(TB_STANDIN_BIN)
	$(TB_RUNNER) --binary $(TB_STANDIN_BIN) --logs $(TB_BUILD)/standin/faults --jobs $(TB_JOBS) \
	  --time-limit 900 --faults $(TB_FAULT_TABLE)
else
tb-faults:
	$(MAKE) --no-print-directory TB_RTL_DIR=$(TB_FAULT_RTL_DIR) TB_BUILD=$(TB_BUILD)/fault tb-build
	$(TB_RUNNER) --binary $(TB_BUILD)/fault/top/tb_top --logs $(TB_BUILD)/fault/short \
	  --jobs $(TB_JOBS) --time-limit 900 --expect-failure $(TB_SHORT_CASES)
endif

# ----------------------------------------------------------------------------
# Ordering checker against a planted fault in the design itself
# ----------------------------------------------------------------------------
# The flush table of the copy compares persistence flushes with the visible
# sequence, so a persistence FLUSH is acknowledged before its writes reach
# SRAM. The run passes only when the checker reports its first rule.
TB_EARLY_RTL   := $(TB_BUILD)/early_flush/rtl
TB_EARLY_LINE  := seq_reached(slot_persistent[n] ? retired_seq : visible_seq, slot_target[n])
TB_EARLY_FAULT := seq_reached(visible_seq, slot_target[n])

.PHONY: tb-early-flush
tb-early-flush:
	rm -rf $(TB_EARLY_RTL) && mkdir -p $(dir $(TB_EARLY_RTL)) && cp -r rtl $(TB_EARLY_RTL)
	grep -qF '$(TB_EARLY_LINE)' $(TB_EARLY_RTL)/tracker/flush_table.sv
	sed -i 's/$(subst [,\[,$(subst ],\],$(TB_EARLY_LINE)))/$(TB_EARLY_FAULT)/' $(TB_EARLY_RTL)/tracker/flush_table.sv
	! grep -qF '$(TB_EARLY_LINE)' $(TB_EARLY_RTL)/tracker/flush_table.sv
	$(MAKE) --no-print-directory TB_RTL_DIR=$(TB_EARLY_RTL) TB_BUILD=$(TB_BUILD)/early_flush tb-build
	$(TB_RUNNER) --binary $(TB_BUILD)/early_flush/top/tb_top --logs $(TB_BUILD)/early_flush/logs \
	  --jobs 1 --time-limit 900 --expect-failure tests/cases/top_fault_flush.txt
	grep -q "rule 1 violated" $(TB_BUILD)/early_flush/logs/top_fault_flush.log
	@echo "tb-early-flush: rule 1 rejected the early persistence acknowledgement"

# The sequencer of the copy dispatches an atomic without waiting for the
# pending flushes of its lane. The run passes only when the checker reports
# its second rule, and a second run must report it from the atomic's read at
# the SRAM pins alone, as the netlist bench judges it.
TB_ATOMIC_RTL := $(TB_BUILD)/early_atomic/rtl

.PHONY: tb-early-atomic
tb-early-atomic:
	rm -rf $(TB_ATOMIC_RTL) && mkdir -p $(dir $(TB_ATOMIC_RTL)) && cp -r rtl $(TB_ATOMIC_RTL)
	python3 tb/top/plant_fault.py $(TB_ATOMIC_RTL)/tracker/lane_sequencer.sv \
	  --line-with atomic --replace '!flushes_pending &&' ''
	! grep atomic $(TB_ATOMIC_RTL)/tracker/lane_sequencer.sv | grep -qF '!flushes_pending'
	$(MAKE) --no-print-directory TB_RTL_DIR=$(TB_ATOMIC_RTL) TB_BUILD=$(TB_BUILD)/early_atomic tb-build
	$(TB_RUNNER) --binary $(TB_BUILD)/early_atomic/top/tb_top --logs $(TB_BUILD)/early_atomic/logs \
	  --jobs 1 --time-limit 900 --expect-failure tests/cases/top_fault_atomic.txt
	grep -q "rule 2 violated" $(TB_BUILD)/early_atomic/logs/top_fault_atomic.log
	$(TB_RUNNER) --binary $(TB_BUILD)/early_atomic/top/tb_top --logs $(TB_BUILD)/early_atomic/logs \
	  --jobs 1 --time-limit 900 --expect-failure --plusarg +pin_atomics tests/cases/top_fault_atomic.txt
	grep -q "rule 2 violated: .* read its pair at the SRAM pins ahead of" \
	  $(TB_BUILD)/early_atomic/logs/top_fault_atomic.pin_atomics.log
	@echo "tb-early-atomic: rule 2 rejected the atomic run ahead of a pending flush, at the append and at the SRAM pins"

# The SRAM port of the copy starts a new write entry only once in 256 SRAM
# cycles, so the credits no longer bound the drain. The entry's start is
# gated where the write is issued, where a pair opens and where a fetch
# yields to writes. The run passes only when
# the checker reports its third rule for a write not in SRAM 20 us after the
# power-fail pin falls.
TB_DRAIN_RTL := $(TB_BUILD)/slow_drain/rtl

.PHONY: tb-slow-drain
tb-slow-drain:
	rm -rf $(TB_DRAIN_RTL) && mkdir -p $(dir $(TB_DRAIN_RTL)) && cp -r rtl $(TB_DRAIN_RTL)
	python3 tb/top/plant_fault.py $(TB_DRAIN_RTL)/sram/zbt_controller.sv \
	  --line-with 'assign' \
	  --replace '(active || next_valid)' '(active || (next_valid && slow_start == 8'"'"'d0))' \
	  --before 'logic [7:0] slow_start = 8'"'"'d0;\nalways_ff @(posedge sram_clk) slow_start <= slow_start + 8'"'"'d1;'
	python3 tb/top/plant_fault.py $(TB_DRAIN_RTL)/sram/zbt_controller.sv \
	  --line-with 'assign pair_opening' \
	  --replace 'write_open && next_valid' 'write_open && next_valid && slow_start == 8'"'"'d0'
	$(MAKE) --no-print-directory TB_RTL_DIR=$(TB_DRAIN_RTL) TB_BUILD=$(TB_BUILD)/slow_drain tb-build
	$(TB_RUNNER) --binary $(TB_BUILD)/slow_drain/top/tb_top --logs $(TB_BUILD)/slow_drain/logs \
	  --jobs 1 --time-limit 900 --expect-failure tests/cases/top_fault_power.txt
	grep -q "rule 3 violated: .* not in SRAM" $(TB_BUILD)/slow_drain/logs/top_fault_power.log
	@echo "tb-slow-drain: rule 3 rejected the drain past the power-fail bound"

# ----------------------------------------------------------------------------
# Same traffic in every build of the bench
# ----------------------------------------------------------------------------
# The scenarios below run in the normal and the coverage build with
# +traffic_digest, and every port must offer the same frames in the same
# order in both. TB_TRAFFIC_NETLIST names the log folder of a netlist run,
# whose top_basic digest must match too. A copy of top_basic with another
# seed must be reported as different.
TB_TRAFFIC         := $(TB_BUILD)/traffic
TB_TRAFFIC_CASES   := $(addprefix tests/cases/top_,$(addsuffix .txt, basic atomic_retry load lane_reset))
TB_TRAFFIC_COMPARE := python3 tb/top/traffic_digest.py
TB_TRAFFIC_NETLIST ?=
TB_TRAFFIC_BIN     := $(TB_TRAFFIC)/coverage/obj/tb_top

$(TB_TRAFFIC_BIN): $(TB_BENCH) $(TB_HEADERS) $(TB_RTL_FILES) $(TB_CELLS) tb/coverage/coverage_main.cpp
	mkdir -p $(TB_TRAFFIC)/coverage
	$(call TB_COVERAGE_BUILD,$(TB_TRAFFIC)/coverage) > $(TB_TRAFFIC)/coverage/build.log 2>&1 \
	  || { tail -40 $(TB_TRAFFIC)/coverage/build.log; exit 1; }

tb-traffic: $(TB_BIN) $(TB_TRAFFIC_BIN)
	rm -rf $(TB_TRAFFIC)/normal $(TB_TRAFFIC)/coverage/logs $(TB_TRAFFIC)/reseeded
	mkdir -p $(TB_TRAFFIC)/reseeded/cases
	sed 's/^seed .*/seed 7/' tests/cases/top_basic.txt > $(TB_TRAFFIC)/reseeded/cases/top_basic.txt
	! cmp -s tests/cases/top_basic.txt $(TB_TRAFFIC)/reseeded/cases/top_basic.txt
	$(TB_RUNNER) --binary $(TB_BIN) --logs $(TB_TRAFFIC)/normal --jobs $(TB_JOBS) --time-limit 900 \
	  --plusarg +traffic_digest $(TB_TRAFFIC_CASES)
	$(TB_RUNNER) --binary $(TB_BIN) --logs $(TB_TRAFFIC)/reseeded/logs --jobs 1 --time-limit 900 \
	  --plusarg +traffic_digest $(TB_TRAFFIC)/reseeded/cases/top_basic.txt
	$(TB_RUNNER) --binary $(TB_TRAFFIC_BIN) --logs $(TB_TRAFFIC)/coverage/logs --jobs $(TB_JOBS) \
	  --time-limit 900 --plusarg +traffic_digest --plusarg +verilator+coverage+file+/dev/null \
	  $(TB_TRAFFIC_CASES)
	$(TB_TRAFFIC_COMPARE) --first normal=$(TB_TRAFFIC)/normal --second coverage=$(TB_TRAFFIC)/coverage/logs \
	  $(notdir $(basename $(TB_TRAFFIC_CASES)))
	$(TB_TRAFFIC_COMPARE) --first reseeded=$(TB_TRAFFIC)/reseeded/logs --second coverage=$(TB_TRAFFIC)/coverage/logs \
	  --expect-difference top_basic > $(TB_TRAFFIC)/reseeded/compare.txt 2>&1 \
	  || { cat $(TB_TRAFFIC)/reseeded/compare.txt; exit 1; }
	@echo "traffic: the reseeded top_basic is reported as different"
ifneq ($(TB_TRAFFIC_NETLIST),)
	$(TB_TRAFFIC_COMPARE) --first normal=$(TB_TRAFFIC)/normal --second netlist=$(TB_TRAFFIC_NETLIST) top_basic
endif
