# =============================================================================
# flow.mk : pin check, lint, synthesis, place and route, packing
# =============================================================================

FLOW_PYTHON    ?= python3
FLOW_TOP       := beadwork_top
FLOW_FILE_LIST ?= flow/skeleton.f
FLOW_DIR       ?= $(BUILD)/flow
FLOW_SEED      ?= 1
FLOW_PLACER    ?= static
FLOW_DEVICE    := --85k --package CABGA554 --speed 8
FLOW_LPF       := constraints/pins.lpf constraints/clocks.lpf
FLOW_STAGE     := $(FLOW_PYTHON) flow/stage.py

# Capture flop to sram_clk flop: one period less the 0.83 ns capture phase,
# 0.3 ns of skew, 0.1 ns of jitter and 0.1 ns of setup (budgets, 3.3)
FLOW_CAPTURE_BOUND := 5.3

# A design without SRAM reads has no capture flops: FLOW_CAPTURE=absent
# skips the capture bound, and the timing check reports it as not checked
FLOW_CAPTURE ?= present
ifeq ($(FLOW_CAPTURE),absent)
FLOW_CAPTURE_CHECK := --absent sram_capture_clk
else
FLOW_CAPTURE_CHECK := --bound sram_capture_clk:sram_clk:$(FLOW_CAPTURE_BOUND)
endif

# FLOW_FLOORPLAN=lanes holds each lane on the side of its SRAM channel
FLOW_FLOORPLAN ?= none

FLOW_NETLIST := $(FLOW_DIR)/$(FLOW_TOP).json
FLOW_CONFIG  := $(FLOW_DIR)/$(FLOW_TOP).config
FLOW_BIT     := $(FLOW_DIR)/$(FLOW_TOP).bit
FLOW_REPORT  := $(FLOW_DIR)/pnr_report.json
FLOW_ROUTED  := $(FLOW_DIR)/routed.json



.PHONY: pinplan pinplan-check lint synth pnr pack floorplan skeleton skeleton-record

# -----------------------------------------------------------------------------
# Pin plan
# -----------------------------------------------------------------------------
pinplan:
	$(FLOW_PYTHON) flow/pinplan.py write

pinplan-check:
	$(FLOW_PYTHON) flow/pinplan.py check

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------
FLOW_ICARUS ?= 1

lint:
	mkdir -p $(FLOW_DIR)
	verilator --lint-only -Wall --timing --timescale 1ns/1ps flow/lint.vlt \
	  --top-module $(FLOW_TOP) -f $(FLOW_FILE_LIST) tb/models/ecp5_cells.sv
	if [ "$(FLOW_ICARUS)" = 1 ]; then \
	  iverilog -g2012 -o $(FLOW_DIR)/elaborate.vvp -s $(FLOW_TOP) -c $(FLOW_FILE_LIST) tb/models/ecp5_cells.sv; \
	else echo "lint: Icarus elaboration not run for $(FLOW_FILE_LIST)"; fi

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synth:
	mkdir -p $(FLOW_DIR)
	$(FLOW_STAGE) --name synth --stamp $(FLOW_DIR)/synth.stamp \
	  --list $(FLOW_FILE_LIST) --input flow/synth.tcl --input flow/pinplan.py --input constraints/pins.csv \
	  --input constraints/io_settings.csv \
	  --tool "yosys -V" --output $(FLOW_NETLIST) --timeout 1800 \
	  "SYNTH_FILE_LIST=$(FLOW_FILE_LIST) SYNTH_TOP=$(FLOW_TOP) SYNTH_JSON=$(FLOW_NETLIST) \
	   SYNTH_REPORT=$(FLOW_DIR)/synth_stat.txt yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl \
	   && grep -q 'Build succeeded: 0 errors, 0 warnings' $(FLOW_DIR)/synth.log \
	   && $(FLOW_PYTHON) flow/pinplan.py check --netlist $(FLOW_NETLIST)"

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
pnr: synth
	$(FLOW_STAGE) --name pnr --stamp $(FLOW_DIR)/pnr.stamp \
	  --input $(FLOW_NETLIST) $(addprefix --input ,$(FLOW_LPF)) \
	  --input flow/place_capture.py --input flow/route_capture.py --input flow/check_timing.py \
	  --tool "nextpnr-ecp5 --version" --output $(FLOW_CONFIG) --output $(FLOW_REPORT) --output $(FLOW_ROUTED) \
	  --timeout 3600 \
	  "FLOW_CAPTURE=$(FLOW_CAPTURE) FLOW_FLOORPLAN=$(FLOW_FLOORPLAN) nextpnr-ecp5 -q $(FLOW_DEVICE) --json $(FLOW_NETLIST) $(addprefix --lpf ,$(FLOW_LPF)) \
	   --pre-place flow/place_capture.py --pre-route flow/route_capture.py \
	   --placer $(FLOW_PLACER) --seed $(FLOW_SEED) --threads 1 \
	   --textcfg $(FLOW_CONFIG) --report $(FLOW_REPORT) --detailed-timing-report --write $(FLOW_ROUTED) \
	   -l $(FLOW_DIR)/pnr.log \
	   && $(FLOW_PYTHON) flow/check_timing.py --log $(FLOW_DIR)/pnr.log --report $(FLOW_REPORT) \
	      $(addprefix --lpf ,$(FLOW_LPF)) --reference clk_ref_25 \
	      $(FLOW_CAPTURE_CHECK)"

# -----------------------------------------------------------------------------
# Bitstream and floorplan
# -----------------------------------------------------------------------------
pack: pnr
	$(FLOW_STAGE) --name pack --stamp $(FLOW_DIR)/pack.stamp \
	  --input $(FLOW_CONFIG) --tool "ecppack --version" --output $(FLOW_BIT) --timeout 600 \
	  "ecppack --input $(FLOW_CONFIG) --bit $(FLOW_BIT)"

floorplan: pnr
	$(FLOW_PYTHON) flow/placement_png.py $(FLOW_ROUTED) $(FLOW_DIR)/placement.png

# -----------------------------------------------------------------------------
# Skeleton image
# -----------------------------------------------------------------------------
skeleton:
	$(MAKE) --no-print-directory pack floorplan FLOW_FILE_LIST=flow/skeleton.f FLOW_DIR=$(BUILD)/skeleton

skeleton-record: skeleton
	cp $(BUILD)/skeleton/placement.png runs/skeleton/placement.png

# -----------------------------------------------------------------------------
# Full design
# -----------------------------------------------------------------------------
.PHONY: design design-synth

design-synth:
	$(MAKE) --no-print-directory synth FLOW_FILE_LIST=flow/design.f FLOW_DIR=$(BUILD)/design

design:
	$(MAKE) --no-print-directory pack floorplan FLOW_FILE_LIST=flow/design.f FLOW_DIR=$(BUILD)/design

# Lint of the full design, and packing of its netlist for the device
.PHONY: design-lint design-pack-check

design-lint:
	$(MAKE) --no-print-directory lint FLOW_FILE_LIST=flow/design.f FLOW_DIR=$(BUILD)/design-lint

design-pack-check:
	test -s $(BUILD)/design/$(FLOW_TOP).json
	nextpnr-ecp5 -q $(FLOW_DEVICE) --json $(BUILD)/design/$(FLOW_TOP).json $(addprefix --lpf ,$(FLOW_LPF)) \
	  --pack-only --threads 1 -l $(BUILD)/design/pack_only.log
	grep -q "Program finished normally" $(BUILD)/design/pack_only.log
	grep -A 40 "Device utilisation" $(BUILD)/design/pack_only.log | grep -E "TRELLIS_(COMB|FF|IO|RAMW)|DP16KD|EHXPLLL|MULT18"
