# =============================================================================
# release.mk : full-size release runs, outside CI
# =============================================================================

RELEASE_DIR          := $(BUILD)/release
RELEASE_FILE_LIST    := flow/design.f
RELEASE_PYTHON       := python3
RELEASE_SYNTH        := $(RELEASE_DIR)/synth
RELEASE_NETLIST      := $(RELEASE_SYNTH)/$(FLOW_TOP).json
RELEASE_CELLS_SIM     = $(shell yosys-config --datdir)/ecp5

# Committed seed first, then three others
RELEASE_SEEDS        := $(FLOW_SEED) $(wordlist 1,3,$(filter-out $(FLOW_SEED),2 3 4 5))

# Bars of a release, each a target below that fails when its bar is not met.
# The bars without a netlist start at once, beside synthesis, and the netlist
# bars follow it, place and route and the checks of its results in turn, and
# the traffic comparison after the netlist smoke test. The netlist bars are
# skipped when synthesis fails.
RELEASE_NETLIST_BARS := pnr hold capture pins crossings netlist traffic pack
RELEASE_BARS         := crossings-test coverage four-state four-state-test long budgets

.PHONY: release release-synth release-pnr release-hold-probe release-hold release-capture-test release-capture \
        release-pins release-crossings release-crossings-test release-coverage release-netlist release-traffic \
        release-four-state release-four-state-test release-long release-pack release-budgets

# -----------------------------------------------------------------------------
# Synthesis, once for every seed
# -----------------------------------------------------------------------------
release-synth:
	$(MAKE) --no-print-directory synth FLOW_FILE_LIST=$(RELEASE_FILE_LIST) FLOW_DIR=$(RELEASE_SYNTH)

# -----------------------------------------------------------------------------
# Place and route, four seeds side by side
# -----------------------------------------------------------------------------
# Each seed writes its exit status instead of failing, so that the other
# seeds finish and the summary reports all four. FLOW_CAPTURE=absent runs a
# design without SRAM reads, and the summary then says that the capture
# bound was not checked.
release-seed-%:
	rm -rf $(RELEASE_DIR)/seed-$* && mkdir -p $(RELEASE_DIR)/seed-$*
	FLOW_CAPTURE=$(FLOW_CAPTURE) FLOW_FLOORPLAN=$(FLOW_FLOORPLAN) CLOCK_DELAYS=$(RELEASE_DIR)/seed-$*/clock_delays.json \
	  timeout 5400 nextpnr-ecp5 -q $(FLOW_DEVICE) --json $(RELEASE_NETLIST) $(addprefix --lpf ,$(FLOW_LPF)) \
	  --pre-place flow/place_capture.py --pre-route flow/route_capture.py --post-route tools/clock_delays.py \
	  --placer $(FLOW_PLACER) --seed $* --threads 1 \
	  --textcfg $(RELEASE_DIR)/seed-$*/$(FLOW_TOP).config --write $(RELEASE_DIR)/seed-$*/routed.json \
	  --report $(RELEASE_DIR)/seed-$*/pnr_report.json --detailed-timing-report \
	  -l $(RELEASE_DIR)/seed-$*/pnr.log > $(RELEASE_DIR)/seed-$*/nextpnr.out 2>&1 \
	&& $(RELEASE_PYTHON) flow/check_timing.py --log $(RELEASE_DIR)/seed-$*/pnr.log \
	  --report $(RELEASE_DIR)/seed-$*/pnr_report.json $(addprefix --lpf ,$(FLOW_LPF)) \
	  --reference clk_ref_25 $(FLOW_CAPTURE_CHECK) > $(RELEASE_DIR)/seed-$*/timing.txt 2>&1; \
	echo $$? > $(RELEASE_DIR)/seed-$*/status

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------
# nextpnr reports no hold result, so the slack at every register input is
# taken from the minimum arrival of its detailed report, the routed delay to
# the capturing clock pin and the hold times of the Trellis timing database.
# The clock skew within one clock is an assumed figure (beadwork-rnic Release
# Flow, section 3.2).
RELEASE_HOLD_CELLS := $(or $(TRELLIS_TIMING),/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json)
RELEASE_HOLD_SKEW  := 0.30
RELEASE_HOLD_CHECK := $(RELEASE_PYTHON) tools/hold_check.py --cells $(RELEASE_HOLD_CELLS)
RELEASE_HOLD_PROBE := $(RELEASE_DIR)/hold_probe

# Flop pairs with known hold violations, each for one rule of the check
release-hold-probe:
	rm -rf $(RELEASE_HOLD_PROBE) && mkdir -p $(RELEASE_HOLD_PROBE)
	for probe in hold_probe hold_probe_skew hold_probe_ram; do \
	  yosys -q -p "read_verilog -sv tests/cases/$$probe.sv; synth_ecp5 -top $$probe; \
	    write_json $(RELEASE_HOLD_PROBE)/$$probe.json" || exit 1; \
	  CLOCK_DELAYS=$(RELEASE_HOLD_PROBE)/$$probe.clocks.json nextpnr-ecp5 -q $(FLOW_DEVICE) \
	    --json $(RELEASE_HOLD_PROBE)/$$probe.json --lpf tests/cases/$$probe.lpf --seed 1 --threads 1 \
	    --post-route tools/clock_delays.py --report $(RELEASE_HOLD_PROBE)/$$probe.report.json \
	    --detailed-timing-report -l $(RELEASE_HOLD_PROBE)/$$probe.log || exit 1; \
	done

# Each same-clock probe is also checked at two skews around its slack before
# skew, 0.264 ns for the fabric clock pair and 0.116 ns for the block RAM.
# Rejected at the upper and met at the lower, its slack as computed by the
# check is held to the window between them.
RELEASE_HOLD_WINDOWS := hold_probe_skew:0.25:0.30 hold_probe_ram:0.10:0.15

# Met on the committed seed and on one of the others, each probe rejected by its own rule
release-hold: release-hold-probe
	@probes=0; \
	probe() { \
	  name=$$1; skew=$$2; shift 2; \
	  $(RELEASE_HOLD_CHECK) --skew $$skew "$$@" \
	    $$name=$(RELEASE_HOLD_PROBE)/$$name.report.json,$(RELEASE_HOLD_PROBE)/$$name.clocks.json || probes=1; \
	}; \
	probe hold_probe $(RELEASE_HOLD_SKEW) --expect-violation derived; \
	probe hold_probe_skew $(RELEASE_HOLD_SKEW) --expect-violation same-clock; \
	probe hold_probe_ram $(RELEASE_HOLD_SKEW) --expect-violation same-clock; \
	for window in $(RELEASE_HOLD_WINDOWS); do \
	  name=$${window%%:*}; lower=$$(echo $$window | cut -d: -f2); upper=$${window##*:}; \
	  probe $$name $$lower; \
	  probe $$name $$upper --expect-violation same-clock; \
	done; \
	met=""; \
	for seed in $(RELEASE_SEEDS); do \
	  $(RELEASE_HOLD_CHECK) --skew $(RELEASE_HOLD_SKEW) \
	    seed-$$seed=$(RELEASE_DIR)/seed-$$seed/pnr_report.json,$(RELEASE_DIR)/seed-$$seed/clock_delays.json \
	    && met="$$met $$seed"; \
	done; \
	echo "hold met on seeds:$${met:- none}, probes $$([ $$probes = 0 ] && echo 'as expected' || echo 'NOT as expected')"; \
	[ $$probes = 0 ] && echo " $$met " | grep -q " $(FLOW_SEED) " && [ $$(echo $$met | wc -w) -ge 2 ]

# -----------------------------------------------------------------------------
# SRAM read capture
# -----------------------------------------------------------------------------
# Every DQ input must reach its capture flop within the pad-to-flop figures of
# the read window (beadwork-rnic Interface Timing Budgets, section 3.3). The
# check reads both figures from that table row, so the budget and the check
# cannot drift apart.
RELEASE_CAPTURE_PORTS := --port sram0_dq:36 --port sram1_dq:36

# Parity is not checked on reads, so the ninth bit of each byte lane has no
# capture flop. The check fails if one of these is captured after all.
RELEASE_CAPTURE_UNREAD := $(foreach port,sram0_dq sram1_dq,$(foreach bit,8 17 26 35,--unread=$(port)[$(bit)]))
RELEASE_CAPTURE_CHECK  := $(RELEASE_PYTHON) tools/capture_check.py --budgets doc/budgets.rst \
                          $(RELEASE_CAPTURE_PORTS) $(RELEASE_CAPTURE_UNREAD) --clock sram_capture_clk
RELEASE_CAPTURE_TEST  := $(RELEASE_DIR)/capture_test
RELEASE_CAPTURE_SEED  := $(RELEASE_DIR)/seed-$(FLOW_SEED)
RELEASE_CAPTURE_RUN   := $(RELEASE_CAPTURE_SEED)/routed.json

# The check must fail on every fault planted in the committed seed's report.
# Its pass on a clean report is the bar itself.
release-capture-test:
	rm -rf $(RELEASE_CAPTURE_TEST) && mkdir -p $(RELEASE_CAPTURE_TEST)
	$(RELEASE_PYTHON) tools/plant_report.py --report $(RELEASE_CAPTURE_SEED)/pnr_report.json \
	  --routed $(RELEASE_CAPTURE_RUN) $(RELEASE_CAPTURE_PORTS) \
	  $(RELEASE_CAPTURE_TEST)/long.json=add-delay:longest:0.60 \
	  $(RELEASE_CAPTURE_TEST)/short.json=set-delay:sram0_dq[0]:0.10 \
	  $(RELEASE_CAPTURE_TEST)/missing.json=drop-input:sram0_dq[16] \
	  $(RELEASE_CAPTURE_TEST)/unparsed.json=corrupt:sram1_dq[0] \
	  $(RELEASE_CAPTURE_TEST)/section.json=drop-section:detailed_net_timings > $(RELEASE_CAPTURE_TEST)/plant.txt
	grep -v '^Pad to capture flop, routed' doc/budgets.rst > $(RELEASE_CAPTURE_TEST)/no_row.rst
	sed -E '/^Pad to capture flop, routed/s/[0-9.]+ ns( +R *)$$/0.50 ns\1/' doc/budgets.rst > $(RELEASE_CAPTURE_TEST)/tight.rst
	@passed=0; failed=0; \
	longest=$$(sed -n 's/.*add-delay on \([^ ]*\) by.*/\1/p' $(RELEASE_CAPTURE_TEST)/plant.txt | sed 's/[][]/\\&/g'); \
	expect() { \
	  label=$$1; text=$$2; shift 2; \
	  if "$$@" > $(RELEASE_CAPTURE_TEST)/$$label.txt 2>&1; then status=0; else status=1; fi; \
	  if [ $$status = 1 ] && grep -q "$$text" $(RELEASE_CAPTURE_TEST)/$$label.txt; then \
	    echo "ok   $$label"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$label (see $(RELEASE_CAPTURE_TEST)/$$label.txt)"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	expect long "^long: $$longest: .* above the budget" $(RELEASE_CAPTURE_CHECK) \
	  long=$(RELEASE_CAPTURE_RUN),$(RELEASE_CAPTURE_TEST)/long.json; \
	expect tight "above the budget's 0.50 ns" $(RELEASE_PYTHON) tools/capture_check.py \
	  --budgets $(RELEASE_CAPTURE_TEST)/tight.rst $(RELEASE_CAPTURE_PORTS) $(RELEASE_CAPTURE_UNREAD) \
	  --clock sram_capture_clk tight=$(RELEASE_CAPTURE_RUN),$(RELEASE_CAPTURE_SEED)/pnr_report.json; \
	expect short "sram0_dq\[0\]: .* below the budget" $(RELEASE_CAPTURE_CHECK) \
	  short=$(RELEASE_CAPTURE_RUN),$(RELEASE_CAPTURE_TEST)/short.json; \
	expect missing "sram0_dq\[16\]: no capture flop" $(RELEASE_CAPTURE_CHECK) \
	  missing=$(RELEASE_CAPTURE_RUN),$(RELEASE_CAPTURE_TEST)/missing.json; \
	expect unparsed "cannot parse net entry" $(RELEASE_CAPTURE_CHECK) \
	  unparsed=$(RELEASE_CAPTURE_RUN),$(RELEASE_CAPTURE_TEST)/unparsed.json; \
	expect section "no detailed_net_timings section" $(RELEASE_CAPTURE_CHECK) \
	  section=$(RELEASE_CAPTURE_RUN),$(RELEASE_CAPTURE_TEST)/section.json; \
	expect port "no port sram2_dq" $(RELEASE_CAPTURE_CHECK) --port sram2_dq:36 \
	  port=$(RELEASE_CAPTURE_RUN),$(RELEASE_CAPTURE_SEED)/pnr_report.json; \
	expect row "0 rows start with" $(RELEASE_PYTHON) tools/capture_check.py --budgets $(RELEASE_CAPTURE_TEST)/no_row.rst \
	  $(RELEASE_CAPTURE_PORTS) $(RELEASE_CAPTURE_UNREAD) --clock sram_capture_clk \
	  row=$(RELEASE_CAPTURE_RUN),$(RELEASE_CAPTURE_SEED)/pnr_report.json; \
	expect parity "sram1_dq\[35\]: no capture flop" $(RELEASE_PYTHON) tools/capture_check.py --budgets doc/budgets.rst \
	  $(RELEASE_CAPTURE_PORTS) $(filter-out --unread=sram1_dq[35],$(RELEASE_CAPTURE_UNREAD)) --clock sram_capture_clk \
	  parity=$(RELEASE_CAPTURE_RUN),$(RELEASE_CAPTURE_SEED)/pnr_report.json; \
	expect captured "sram0_dq\[0\]: listed as unread, but captured" $(RELEASE_CAPTURE_CHECK) --unread=sram0_dq[0] \
	  captured=$(RELEASE_CAPTURE_RUN),$(RELEASE_CAPTURE_SEED)/pnr_report.json; \
	echo "capture test: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# Met on the committed seed and on one of the others, with every planted fault caught
release-capture:
	@if [ "$(FLOW_CAPTURE)" = absent ]; then echo "capture: not checked, FLOW_CAPTURE=absent"; exit 1; fi; \
	$(MAKE) --no-print-directory release-capture-test; test=$$?; \
	met=""; \
	for seed in $(RELEASE_SEEDS); do \
	  $(RELEASE_CAPTURE_CHECK) --table $(RELEASE_DIR)/seed-$$seed/capture.txt \
	    seed-$$seed=$(RELEASE_DIR)/seed-$$seed/routed.json,$(RELEASE_DIR)/seed-$$seed/pnr_report.json \
	    && met="$$met $$seed"; \
	done; \
	echo "DQ pad to capture flop within the read budget on seeds:$${met:- none}, self-test $$([ $$test = 0 ] && echo passed || echo FAILED)"; \
	[ $$test = 0 ] && echo " $$met " | grep -q " $(FLOW_SEED) " && [ $$(echo $$met | wc -w) -ge 2 ]

release-pnr: release-synth
	$(MAKE) --no-print-directory -j4 $(addprefix release-seed-,$(RELEASE_SEEDS))
	$(RELEASE_PYTHON) tools/release_summary.py seeds --dir $(RELEASE_DIR) --capture $(FLOW_CAPTURE) \
	  $(RELEASE_SEEDS)

# -----------------------------------------------------------------------------
# Pins and crossings
# -----------------------------------------------------------------------------
release-pins: release-synth
	$(RELEASE_PYTHON) flow/pinplan.py check --netlist $(RELEASE_NETLIST)

release-crossings: release-synth
	$(RELEASE_PYTHON) tools/crossings.py --netlist $(RELEASE_NETLIST) --table constraints/crossings.csv \
	  $(addprefix --lpf ,$(FLOW_LPF)) --found $(RELEASE_DIR)/crossings_found.txt \
	  $(foreach seed,$(RELEASE_SEEDS),--report seed-$(seed)=$(RELEASE_DIR)/seed-$(seed)/pnr_report.json)

# The check must pass the clean design and catch every planted fault
RELEASE_CROSSING_TEST := $(RELEASE_DIR)/crossing_test
RELEASE_CROSSING_CASE := tests/cases/crossing_planted
RELEASE_CROSSING_RUN  := $(RELEASE_PYTHON) tools/crossings.py --lpf $(RELEASE_CROSSING_CASE).lpf

release-crossings-test:
	rm -rf $(RELEASE_CROSSING_TEST) && mkdir -p $(RELEASE_CROSSING_TEST)
	for variant in CLEAN PLANT_UNSYNCHRONIZED PLANT_UNLISTED; do \
	  yosys -q -p "read_slang -D $$variant rtl/common/sync_bit.sv rtl/common/gray_counter.sv \
	    $(RELEASE_CROSSING_CASE).sv --top crossing_planted; synth_ecp5 -top crossing_planted; \
	    write_json $(RELEASE_CROSSING_TEST)/$$variant.json" || exit 1; \
	done
	nextpnr-ecp5 -q $(FLOW_DEVICE) --json $(RELEASE_CROSSING_TEST)/CLEAN.json --lpf $(RELEASE_CROSSING_CASE).lpf \
	  --seed 1 --threads 1 --report $(RELEASE_CROSSING_TEST)/report.json --detailed-timing-report \
	  -l $(RELEASE_CROSSING_TEST)/pnr.log
	sed 's/,fast,Gray count/,0.5,Gray count/' $(RELEASE_CROSSING_CASE).csv > $(RELEASE_CROSSING_TEST)/tight.csv
	sed '$$a K03,rgmii0_rxc,rgmii1_rxc,level*' $(RELEASE_CROSSING_CASE).csv > $(RELEASE_CROSSING_TEST)/broken.csv
	$(RELEASE_PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  del report['detailed_net_timings']; json.dump(report, open(sys.argv[2], 'w'))" \
	  $(RELEASE_CROSSING_TEST)/report.json $(RELEASE_CROSSING_TEST)/partial.json
	@passed=0; failed=0; \
	expect() { \
	  label=$$1; text=$$2; shift 2; \
	  if "$$@" > $(RELEASE_CROSSING_TEST)/$$label.txt 2>&1; then status=0; else status=1; fi; \
	  if { [ -z "$$text" ] && [ $$status = 0 ]; } \
	     || { [ -n "$$text" ] && [ $$status = 1 ] && grep -q "$$text" $(RELEASE_CROSSING_TEST)/$$label.txt; }; then \
	    echo "ok   $$label"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$label (see $(RELEASE_CROSSING_TEST)/$$label.txt)"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	expect clean "" $(RELEASE_CROSSING_RUN) --table $(RELEASE_CROSSING_CASE).csv \
	  --netlist $(RELEASE_CROSSING_TEST)/CLEAN.json --report seed1=$(RELEASE_CROSSING_TEST)/report.json; \
	expect unsynchronized "destination is not a synchronizer" $(RELEASE_CROSSING_RUN) \
	  --table $(RELEASE_CROSSING_CASE).csv --netlist $(RELEASE_CROSSING_TEST)/PLANT_UNSYNCHRONIZED.json; \
	expect unlisted "unlisted: rgmii0_rxc -> rgmii1_rxc" $(RELEASE_CROSSING_RUN) \
	  --table $(RELEASE_CROSSING_CASE).csv --netlist $(RELEASE_CROSSING_TEST)/PLANT_UNLISTED.json; \
	expect bound "bound 0.50 ns" $(RELEASE_CROSSING_RUN) --table $(RELEASE_CROSSING_TEST)/tight.csv \
	  --netlist $(RELEASE_CROSSING_TEST)/CLEAN.json --report seed1=$(RELEASE_CROSSING_TEST)/report.json; \
	expect section "no detailed_net_timings section" $(RELEASE_CROSSING_RUN) \
	  --table $(RELEASE_CROSSING_CASE).csv --netlist $(RELEASE_CROSSING_TEST)/CLEAN.json \
	  --report seed1=$(RELEASE_CROSSING_TEST)/partial.json; \
	expect unparsed "cannot run" $(RELEASE_CROSSING_RUN) --table $(RELEASE_CROSSING_TEST)/broken.csv \
	  --netlist $(RELEASE_CROSSING_TEST)/CLEAN.json; \
	echo "crossings test: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# -----------------------------------------------------------------------------
# Line coverage of the short scenarios
# -----------------------------------------------------------------------------
RELEASE_COVERAGE := $(RELEASE_DIR)/coverage

release-coverage:
	rm -rf $(RELEASE_COVERAGE) && mkdir -p $(RELEASE_COVERAGE)/data $(RELEASE_COVERAGE)/logs
	$(call TB_COVERAGE_BUILD,$(RELEASE_COVERAGE)) > $(RELEASE_COVERAGE)/build.log 2>&1 \
	  || { tail -40 $(RELEASE_COVERAGE)/build.log; exit 1; }
	echo $(TB_SHORT_CASES) | tr ' ' '\n' | xargs -P $(TB_JOBS) -I{} sh -c \
	  'name=$$(basename {} .txt); timeout 1800 $(RELEASE_COVERAGE)/obj/tb_top +scenario={} +verilator+quiet \
	   +verilator+coverage+file+$(RELEASE_COVERAGE)/data/$$name.dat > $(RELEASE_COVERAGE)/logs/$$name.log 2>&1; \
	   echo "$$name: $$(grep -h "^SCENARIO" $(RELEASE_COVERAGE)/logs/$$name.log || echo no verdict)"'
	verilator_coverage --write-info $(RELEASE_COVERAGE)/coverage.info $(RELEASE_COVERAGE)/data/*.dat
	@$(RELEASE_PYTHON) tools/coverage_report.py --info $(RELEASE_COVERAGE)/coverage.info \
	  --files $(RELEASE_FILE_LIST) --minimum 90 --missed $(RELEASE_COVERAGE)/missed.txt \
	  --compiled $(TB_RTL_FILES); covered=$$?; \
	failed=""; \
	for case in $(TB_SHORT_CASES); do \
	  name=$$(basename $$case .txt); \
	  grep -q "^SCENARIO [^:]*: PASS" $(RELEASE_COVERAGE)/logs/$$name.log 2>/dev/null || failed="$$failed $$name"; \
	done; \
	echo "coverage scenarios: $$(echo $(TB_SHORT_CASES) | wc -w) run, failed:$${failed:- none}"; \
	[ $$covered = 0 ] && [ -z "$$failed" ]

# -----------------------------------------------------------------------------
# Basic scenario on the synthesized netlist
# -----------------------------------------------------------------------------
RELEASE_GATES := $(RELEASE_DIR)/netlist

# Synthesis writes every EHXPLLL setting, and Verilator stops on one that the
# PLL model of the bench does not declare. These are left at their defaults
# in beadwork_top, so they are removed before the netlist is written.
RELEASE_PLL_DEFAULTS := CLKOP_TRIM_DELAY CLKOP_TRIM_POL CLKOS_TRIM_DELAY CLKOS_TRIM_POL DPHASE_SOURCE \
                        INTFB_WAKE INT_LOCK_STICKY OUTDIVIDER_MUXA OUTDIVIDER_MUXB OUTDIVIDER_MUXC \
                        OUTDIVIDER_MUXD PLL_LOCK_DELAY PLL_LOCK_MODE REFIN_RESET STDBY_ENABLE SYNC_ENABLE

# Nothing in the design reads the atomic flag of the dispatch probe, so
# synthesis removes it. The header ties it low and marks it unbound, and the
# ordering checker then judges each atomic at the SRAM pins.
RELEASE_GATES_ABSENT := TB_PROBE_DISPATCH_ATOMIC

# The read return FIFO's write side never tests for full, so synthesis
# removes its copy of the fetch pointer and no Gray checker is bound there.
RELEASE_GATES_SKIP  := return_fifo.fetch_gray

# The netlist model is compiled by many jobs at -O1, because some of its
# files take more than twenty minutes each at the default -Os
RELEASE_GATES_JOBS  := 10

release-netlist: release-synth
	rm -rf $(RELEASE_GATES) && mkdir -p $(RELEASE_GATES)/include
	yosys -q -p "read_json $(RELEASE_NETLIST); setparam $(addprefix -unset ,$(RELEASE_PLL_DEFAULTS)) t:EHXPLLL; \
	  write_verilog -noattr $(RELEASE_GATES)/$(FLOW_TOP).v"
	$(RELEASE_PYTHON) tb/netlist/netlist_probes.py --probes tb/top/probes.svh \
	  --netlist $(RELEASE_GATES)/$(FLOW_TOP).v --json $(RELEASE_NETLIST) --files $(RELEASE_FILE_LIST) \
	  $(addprefix --absent ,$(RELEASE_GATES_ABSENT)) $(addprefix --skip-bind ,$(RELEASE_GATES_SKIP)) \
	  --output $(RELEASE_GATES)/include/probes.svh
	$(filter-out -Itb/top,$(TB_VERILATOR)) --build-jobs $(RELEASE_GATES_JOBS) -MAKEFLAGS OPT_FAST=-O1 \
	  -I$(RELEASE_GATES)/include -Itb/top \
	  +define+NO_INCLUDES -I$(RELEASE_CELLS_SIM) -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-MODDUP \
	  --top-module tb_top -Mdir $(RELEASE_GATES)/obj -o tb_top \
	  $(TB_BENCH) $(TB_CELLS) tb/netlist/trellis_io_model.sv tb/netlist/dp16kd_model.sv \
	  $(RELEASE_CELLS_SIM)/cells_sim.v tb/netlist/mult18x18d_model.sv \
	  $(RELEASE_GATES)/$(FLOW_TOP).v > $(RELEASE_GATES)/build.log 2>&1 \
	  || { tail -40 $(RELEASE_GATES)/build.log; exit 1; }
	$(TB_RUNNER) --binary $(RELEASE_GATES)/obj/tb_top --logs $(RELEASE_GATES)/logs --jobs 1 \
	  --time-limit 7200 --plusarg +traffic_digest tests/cases/top_basic.txt
	grep -q "atomics read at the SRAM pins [1-9]" $(RELEASE_GATES)/logs/top_basic.traffic_digest.log

# -----------------------------------------------------------------------------
# Same traffic in the normal, coverage and netlist builds
# -----------------------------------------------------------------------------
# The top_basic digest of the netlist smoke test is compared with the normal
# build's, so release-netlist must have run first.
RELEASE_TRAFFIC := $(RELEASE_DIR)/traffic

release-traffic:
	@test -f $(RELEASE_GATES)/logs/top_basic.traffic_digest.log \
	  || { echo "release-traffic: no netlist digest in $(RELEASE_GATES)/logs, run make release-netlist first"; exit 1; }
	$(MAKE) --no-print-directory -j2 tb-traffic TB_BUILD=$(RELEASE_TRAFFIC) TB_TRAFFIC_NETLIST=$(RELEASE_GATES)/logs

# -----------------------------------------------------------------------------
# Four-state run in Icarus
# -----------------------------------------------------------------------------
RELEASE_FOUR_STATE := $(RELEASE_DIR)/four_state
RELEASE_FOUR_STATE_TEST := $(RELEASE_DIR)/four_state_test
RELEASE_ICARUS     := iverilog -g2012 -Itb/four_state -s tb_four_state

release-four-state:
	rm -rf $(RELEASE_FOUR_STATE) && mkdir -p $(RELEASE_FOUR_STATE)
	$(RELEASE_ICARUS) -o $(RELEASE_FOUR_STATE)/design.vvp -c $(RELEASE_FILE_LIST) \
	  $(TB_CELLS) tb/four_state/tb_four_state.sv
	timeout 3600 vvp -n $(RELEASE_FOUR_STATE)/design.vvp > $(RELEASE_FOUR_STATE)/design.log 2>&1; \
	  status=$$?; tail -20 $(RELEASE_FOUR_STATE)/design.log; \
	  [ $$status = 0 ] && grep -q "^four-state: [0-9]* passed, 0 failed" $(RELEASE_FOUR_STATE)/design.log

# The bench must pass the skeleton image and fail on a planted unknown
release-four-state-test:
	mkdir -p $(RELEASE_FOUR_STATE_TEST)
	$(RELEASE_ICARUS) -DFOUR_STATE_SKELETON -o $(RELEASE_FOUR_STATE_TEST)/skeleton.vvp -c flow/skeleton.f \
	  $(TB_CELLS) tb/four_state/tb_four_state.sv
	@passed=0; failed=0; \
	vvp -n $(RELEASE_FOUR_STATE_TEST)/skeleton.vvp > $(RELEASE_FOUR_STATE_TEST)/skeleton.log 2>&1; \
	if [ $$? = 0 ] && grep -q "^four-state: [0-9]* passed, 0 failed" $(RELEASE_FOUR_STATE_TEST)/skeleton.log; then \
	  echo "ok   skeleton without unknowns"; passed=$$((passed + 1)); \
	else echo "FAIL skeleton without unknowns"; failed=$$((failed + 1)); fi; \
	vvp -n $(RELEASE_FOUR_STATE_TEST)/skeleton.vvp +plant_x > $(RELEASE_FOUR_STATE_TEST)/planted.log 2>&1; \
	if [ $$? != 0 ] && grep -q "^FAIL no unknown from" $(RELEASE_FOUR_STATE_TEST)/planted.log; then \
	  echo "ok   planted unknown caught"; passed=$$((passed + 1)); \
	else echo "FAIL planted unknown caught"; failed=$$((failed + 1)); fi; \
	echo "four-state test: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# -----------------------------------------------------------------------------
# Full-length runs at line rate
# -----------------------------------------------------------------------------
# Each scenario fails by itself below its expected rate, and a rate line per
# port of each scenario shows that it measured both ports.
release-long:
	mkdir -p $(RELEASE_DIR)/long
	$(MAKE) --no-print-directory tb-long TB_BUILD=$(RELEASE_DIR)/long > $(RELEASE_DIR)/long/tb-long.out 2>&1; \
	  status=$$?; tail -20 $(RELEASE_DIR)/long/tb-long.out; \
	  ports=$$(grep -c "\[rate\] port [01]: achieved" $(RELEASE_DIR)/long/tb-long.out); \
	  expected=$$((2 * $(words $(TB_LONG_CASES)))); \
	  echo "line rate: exit $$status, $$ports of $$expected port rates measured"; \
	  [ $$status = 0 ] && [ $$ports = $$expected ]

# -----------------------------------------------------------------------------
# Interface budgets
# -----------------------------------------------------------------------------
# Every port is under a budget section with a table, assumed figures and a
# margin, or is listed as untimed. The check must also fail on a copy of the
# budgets without the assumed marks of one section.
RELEASE_BUDGETS      := $(RELEASE_DIR)/budgets
RELEASE_BUDGET_CHECK := $(RELEASE_PYTHON) tools/budget_check.py --pins constraints/pins.csv

release-budgets:
	rm -rf $(RELEASE_BUDGETS) && mkdir -p $(RELEASE_BUDGETS)
	sed '/^5 MDIO/,/^6 Configuration/{/ A *$$/d}' doc/budgets.rst > $(RELEASE_BUDGETS)/unmarked.rst
	@$(RELEASE_BUDGET_CHECK) --budgets $(RELEASE_BUDGETS)/unmarked.rst > $(RELEASE_BUDGETS)/unmarked.txt; \
	if [ $$? = 1 ] && grep -q "^FAIL section 'MDIO' lacks a figure marked A" $(RELEASE_BUDGETS)/unmarked.txt; then \
	  echo "ok   unmarked MDIO budget caught"; \
	else echo "FAIL unmarked MDIO budget not caught (see $(RELEASE_BUDGETS)/unmarked.txt)"; exit 1; fi
	$(RELEASE_BUDGET_CHECK) --budgets doc/budgets.rst

# -----------------------------------------------------------------------------
# Bitstream of the committed seed
# -----------------------------------------------------------------------------
release-pack:
	ecppack --input $(RELEASE_DIR)/seed-$(FLOW_SEED)/$(FLOW_TOP).config \
	  --bit $(RELEASE_DIR)/seed-$(FLOW_SEED)/$(FLOW_TOP).bit

# -----------------------------------------------------------------------------
# Release
# -----------------------------------------------------------------------------
# A release is made from a clean checkout, which must stay clean and on one
# commit for the whole run. RELEASE_DIRTY=1 runs every bar on a modified
# tree, and the summary then says that it is not a release.
RELEASE_DIRTY ?= 0

release:
	@if [ -n "$$(git status --porcelain)" ] && [ "$(RELEASE_DIRTY)" != 1 ]; then \
	  echo "release: the checkout has changes (git status --porcelain), so this is not a release"; \
	  echo "release: commit them, or give RELEASE_DIRTY=1 for a run that is marked as no release"; \
	  exit 1; \
	fi
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)/bars
	git rev-parse HEAD > $(RELEASE_DIR)/commit
	git status --porcelain > $(RELEASE_DIR)/changes
	@if [ -n "$(findstring n,$(firstword -$(MAKEFLAGS)))" ]; then \
	  echo "release: no dry run, because make runs this line anyway and the bars would overwrite their logs"; \
	  exit 1; \
	fi; \
	bar() { $(MAKE) --no-print-directory release-$$1 > $(RELEASE_DIR)/bars/$$1.log 2>&1; \
	        echo $$? > $(RELEASE_DIR)/bars/$$1.status; echo "== release-$$1 ended"; \
	        tail -3 $(RELEASE_DIR)/bars/$$1.log; }; \
	skip() { echo "skipped: synthesis failed, see bars/synth.log" > $(RELEASE_DIR)/bars/$$1.status; }; \
	for name in $(RELEASE_BARS); do bar $$name & done; \
	$(MAKE) --no-print-directory release-synth > $(RELEASE_DIR)/bars/synth.log 2>&1; \
	if [ $$? = 0 ]; then \
	  { bar pnr; bar hold; bar capture; bar crossings; bar pack; } & bar pins & { bar netlist; bar traffic; } & \
	else \
	  for name in $(RELEASE_NETLIST_BARS); do skip $$name; done; \
	fi; \
	wait
	$(RELEASE_PYTHON) tools/release_summary.py bars --dir $(RELEASE_DIR) --commit "$$(cat $(RELEASE_DIR)/commit)" \
	  --clean $$([ ! -s $(RELEASE_DIR)/changes ] && [ -z "$$(git status --porcelain)" ] \
	             && [ "$$(git rev-parse HEAD)" = "$$(cat $(RELEASE_DIR)/commit)" ] && echo 1 || echo 0)

# -----------------------------------------------------------------------------
# Runs from a clone
# -----------------------------------------------------------------------------
# Full-size runs and releases are made in a fresh clone of HEAD, so that
# nothing edited in this tree while they run can reach them. For example,
# make clone-release or make clone-design.
CLONE_DIR := $(BUILD)/clone

clone-%:
	rm -rf $(CLONE_DIR)/$* && mkdir -p $(CLONE_DIR)
	git clone -q --no-hardlinks . $(CLONE_DIR)/$*
	$(MAKE) -C $(CLONE_DIR)/$* --no-print-directory $*
