# ============================================================================
# Makefile : beadwork-rnic build and test entry points
# ============================================================================

BUILD ?= build

.PHONY: help ci
help:
	@echo "make ci          the CI test: checks, lint, unit tests, top-level bench, synthesis, packing, planted faults"
	@echo "make model       Murphi protocol models (outside CI)"
	@echo "make design      full design synthesis, place and route, bitstream and floorplan"
	@echo "make skeleton    skeleton image with every port placed"
	@echo "make pinplan     write the LPF and pin table from constraints/pins.csv"

include $(sort $(wildcard flow/*.mk))

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------
# The targets run five at a time, each into its own log, and full design
# synthesis is one of them. The planted faults, the longest target, start
# first. Packing follows once synthesis has passed. Every
# target writes only its own build folder.
CI_TARGETS := faults-check pinplan-check faults-clock-check design-lint design-synth \
              mac-test roce-test roce-read-test mgmt-test sram-test sram-atomic-test \
              tracker-test sequencer-test sequencer-atomic-test read-test \
              transport-test transport-new-test tb-checker-test tb-short \
              tb-early-flush tb-early-atomic tb-slow-drain skeleton
CI_JOBS    := 5
CI_LOG     := $(BUILD)/ci

ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG); \
	echo $(CI_TARGETS) | tr ' ' '\n' | xargs -P $(CI_JOBS) -I{} sh -c \
	  'start=$$(date +%s); $(MAKE) --no-print-directory {} > $(CI_LOG)/{}.log 2>&1; \
	   echo $$? > $(CI_LOG)/{}.status; echo "ci: {} ended with status $$(cat $(CI_LOG)/{}.status) after $$(( $$(date +%s) - start )) s"'; \
	passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  echo "== make $$target"; tail -n 5 $(CI_LOG)/$$target.log; \
	  if [ "$$(cat $(CI_LOG)/$$target.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else echo "ci: make $$target failed, see $(CI_LOG)/$$target.log"; failed=$$((failed + 1)); fi; \
	done; \
	echo "== make design-pack-check"; \
	if [ "$$(cat $(CI_LOG)/design-synth.status 2>/dev/null)" = 0 ] && \
	   $(MAKE) --no-print-directory design-pack-check; then passed=$$((passed + 1)); \
	else echo "ci: make design-pack-check failed or was not run"; failed=$$((failed + 1)); fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
