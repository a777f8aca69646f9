# ============================================================================
# read_test.mk : READ engine unit testbench
# ============================================================================

READ_TEST_BUILD   := build/read_test
READ_TEST_BENCH   := tb/unit/read
READ_TEST_SEED    ?= 1
READ_TEST_TIMEOUT := 1200

READ_TEST_RTL     := rtl/common/rnic_pkg.sv \
                     rtl/read/read_engine.sv

READ_TEST_SOURCES := $(READ_TEST_RTL) \
                     $(READ_TEST_BENCH)/read_channel_model.sv \
                     $(READ_TEST_BENCH)/read_engine_tb.sv

READ_TEST_BIN     := $(READ_TEST_BUILD)/sim/Vread_engine_tb

.PHONY: read-test

$(READ_TEST_BIN): $(READ_TEST_SOURCES) $(READ_TEST_BENCH)/read_engine_cases.svh
	mkdir -p $(READ_TEST_BUILD)/sim
	verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module read_engine_tb \
	  --Mdir $(READ_TEST_BUILD)/sim -I$(READ_TEST_BENCH) -o Vread_engine_tb $(READ_TEST_SOURCES) \
	  > $(READ_TEST_BUILD)/sim/build.log 2>&1 || (cat $(READ_TEST_BUILD)/sim/build.log; false)

# A run passes only with exit 0 and a closing line that shows no failure.
# A time-out, a crash or a missing closing line fails.
READ_TEST_RUNS := all

read-test: $(READ_TEST_BIN)
	@passed=0; failed=0; \
	for run in $(READ_TEST_RUNS); do \
	  log=$(READ_TEST_BUILD)/read_engine_$$run.log; \
	  if [ $$run = all ]; then select=""; else select="+case=$$run"; fi; \
	  timeout $(READ_TEST_TIMEOUT) $(READ_TEST_BIN) +seed=$(READ_TEST_SEED) $$select > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^(FAIL|FAILED|  unfinished|buffer_room|frame_start_delay|read_engine:)|Assertion failed" $$log | head -n 80; \
	  summary=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ -n "$$summary" ] && [ "$${summary%, 0 failed}" != "$$summary" ]; then \
	    echo "PASS read_engine_tb $$run: $$summary"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL read_engine_tb $$run: exit $$status, $${summary:-no closing line}, log $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
