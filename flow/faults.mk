# ============================================================================
# faults.mk : planted-fault draw and check, clock constraint check
# ============================================================================

.PHONY: faults-draw faults-check faults-clock-check

FAULTS_PYTHON  := python3
FAULTS_TIMEOUT := 1200
FAULTS_JOBS    := 3



# ----------------------------------------------------------------------------
# Clock constraints against the clock plan
# ----------------------------------------------------------------------------
faults-clock-check:
	$(FAULTS_PYTHON) tools/check_constraints.py

# ----------------------------------------------------------------------------
# Fault table
# ----------------------------------------------------------------------------
# A draw only appends rows, so each one takes a seed of its own, for example
#   make faults-draw FAULTS_SEED=4 FAULTS_COUNT=1 FAULTS_CHECK=roce-test FAULTS_FILES='rtl/roce/*.sv'
FAULTS_SEED  ?=
FAULTS_COUNT ?=
FAULTS_CHECK ?=
FAULTS_FILES ?=

faults-draw:
	@if [ -z "$(FAULTS_SEED)" ] || [ -z "$(FAULTS_COUNT)" ] || [ -z "$(FAULTS_CHECK)" ] || [ -z "$(FAULTS_FILES)" ]; then \
	  echo "faults-draw: set FAULTS_SEED, FAULTS_COUNT, FAULTS_CHECK and FAULTS_FILES"; exit 1; \
	fi
	$(FAULTS_PYTHON) tools/faults.py draw --seed $(FAULTS_SEED) --count $(FAULTS_COUNT) \
	  --check $(FAULTS_CHECK) --files $(FAULTS_FILES)

# Each copy runs one check at a time and three copies run side by side, so
# the top-level bench builds of the flush wait rows overlap the unit checks.
# roce-test and the bench compile with three jobs each.
faults-check:
	$(FAULTS_PYTHON) tools/faults.py --self-test
	$(FAULTS_PYTHON) tools/faults.py check --timeout $(FAULTS_TIMEOUT) --jobs $(FAULTS_JOBS)
