# Release 1.1, from release 1.0's sources and the patches of eco/

# Fixed, since the patched testbench reads its cases from the copy in build/eco1/src
ECO1_DIR := build/eco1
ECO1_SOURCES := $(ECO1_DIR)/src
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_bench.patch
ECO1_INPUTS := design.json $(wildcard rtl/*.sv tb/*.sv model/*.py tests/equiv/*) $(ECO1_PATCHES) eco/eco1_sources.sh
ECO1_SIGNOFF := signoff/lyssa_lpd_eco1.toml
ECO1_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: eco1-sources eco1-synth eco1-bench

eco1-sources: $(ECO1_DESIGN)

$(ECO1_DESIGN): FORCE
	$(call run_stage,$@,$(ECO1_INPUTS),,sh eco/eco1_sources.sh $(ECO1_SOURCES) $@ $(ECO1_PATCHES))

# The synth rule of the Makefile, on the patched RTL list, writing $(ECO1_DIR)/1_synth.v
eco1-synth: $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO1_DIR) DESIGN=$(ECO1_DESIGN)

eco1-bench: $(ECO1_DESIGN)
	signoff run $(ECO1_SIGNOFF) -j $(SIGNOFF_JOBS) --only $(ECO1_CHECKS) --out build/signoff/eco1_bench

# Layout
# Release 1.0's final database and GDS with the change on spare cells and metal alone (eco/eco1.tcl). ECO1_START names
# another release database, with its final.gds and final.lyt beside it.
ECO1_FLOW_DIR := $(ECO1_DIR)/flow
ECO1_FINAL := $(ECO1_FLOW_DIR)/final.odb
ECO1_START ?= $(FINAL)
ECO1_START_DIR = $(patsubst %/,%,$(dir $(ECO1_START)))
ECO1_LAYOUT_INPUTS = $(ECO1_START) $(ECO1_START_DIR)/final.gds $(ECO1_START_DIR)/final.lyt eco/eco1.tcl eco/eco1_fill.py \
    eco/eco1_gds.py $(SETTINGS)

.PHONY: eco1-layout eco1-compare eco1-compare-selftest eco1-timing

eco1-layout: $(ECO1_FINAL)

$(ECO1_FINAL): $(ECO1_START) FORCE
	$(call run_stage,$@,$(ECO1_LAYOUT_INPUTS),,env ECO1_START=$(ECO1_START) ECO1_FLOW_DIR=$(ECO1_FLOW_DIR) $(OPENROAD) eco/eco1.tcl)
	@grep -E '^eco1:' $@.log

# Every layer of the two GDS files: only metal and via masks may differ, and new metal keeps 0.42 um from fill
eco1-compare: $(ECO1_FINAL)
	klayout -zz -r eco/eco1_compare.py -rd release=$(ECO1_START_DIR)/final.gds -rd eco=$(ECO1_FLOW_DIR)/final.gds \
	    -rd report=$(ECO1_FLOW_DIR)/reports/eco1_compare.txt

# The comparison must fail on a GDS with one Activ shape added beside release 1.0's
eco1-compare-selftest: $(ECO1_FINAL)
	klayout -zz -r eco/eco1_break.py -rd in=$(ECO1_FLOW_DIR)/final.gds -rd out=$(ECO1_FLOW_DIR)/selftest_broken.gds
	@if klayout -zz -r eco/eco1_compare.py -rd release=$(ECO1_START_DIR)/final.gds -rd eco=$(ECO1_FLOW_DIR)/selftest_broken.gds \
	    -rd report=$(ECO1_FLOW_DIR)/reports/eco1_compare_selftest.txt; then \
	    echo "FAIL: eco1_compare passed a GDS with an added Activ shape"; exit 1; fi
	@echo "PASS: eco1_compare rejects an added Activ shape"

# Every mode at the slow and fast corners on the ECO's database, with extracted parasitics
eco1-timing: $(ECO1_FINAL)
	@for mode in $(MODES); do \
	    echo "timing: $$mode"; \
	    if ! MODE=$$mode DATABASE=$(ECO1_FINAL) FLOW_DIR=$(ECO1_FLOW_DIR) $(OPENROAD) flow/report_timing.tcl \
	        > $(ECO1_FLOW_DIR)/timing_$$mode.log 2>&1; then \
	        tail -n 20 $(ECO1_FLOW_DIR)/timing_$$mode.log; echo "FAIL: timing of $$mode"; exit 1; fi; \
	    grep -E '^(timing|tns|worst slack)' $(ECO1_FLOW_DIR)/timing_$$mode.log; \
	done
