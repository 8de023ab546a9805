# lyssa_lpd build

# Reference model and test cases

# Regenerates tests/cases from the model
cases:
	python3 model/gen_cases.py

# The model's own examples, and the committed cases against a fresh generation
model-check:
	python3 model/lpd_model.py --selftest
	python3 model/gen_cases.py --check

# Flow from synthesis to placement

THREADS ?= 4
LANES ?= 4
CORE_WIDTH ?= 3870
CORE_HEIGHT ?= 1290
DESIGN ?= design.json
FLOW_DIR ?= build/flow
OPENROAD ?= openroad -exit -no_init -threads $(THREADS)
SIGNOFF_CONFIG ?= signoff/lyssa_lpd.toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= 8
MODES ?= func shift mbist

export THREADS LANES FLOW_DIR CORE_WIDTH CORE_HEIGHT
export TMPDIR ?= /tmp

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
SETTINGS := flow/settings.tcl
FENCES := flow/fences.tcl
SDC := constraints/func.sdc constraints/clocks.sdc constraints/ports.sdc
RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

SYNTH := $(FLOW_DIR)/1_synth.v
FLOORPLAN := $(FLOW_DIR)/2_floorplan.odb
PDN := $(FLOW_DIR)/3_pdn.odb
GLOBAL_PLACE := $(FLOW_DIR)/4_1_global_place.odb
DETAIL_PLACE := $(FLOW_DIR)/4_2_detail_place.odb

.PHONY: cases model-check synth floorplan pdn global-place place check-constraints check-floorplan check-floorplan-selftest ci ci-flow clean FORCE

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
global-place: $(GLOBAL_PLACE)
place: $(DETAIL_PLACE)

# A stage runs again only when the sha256 of its inputs and settings differs from the one that its last good run
# left in OUTPUT.sha256, so dates play no part. A log that shows a constraint matching nothing fails the stage.
# $(1) output, $(2) input files, $(3) settings, $(4) command
define run_stage
	@mkdir -p $(dir $(1))
	@sum=$$( (sha256sum $(2); echo '$(3)') | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$sum" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(1).sha256; \
	    echo "$(1): $(4) > $(1).log"; \
	    if ! $(4) > $(1).log 2>&1; then tail -n 40 $(1).log; echo "FAIL: $(1), see $(1).log"; exit 1; fi; \
	    if grep -E 'WARNING STA-[0-9]+\].*(not found|no valid objects)' $(1).log; then echo "FAIL: a constraint matches nothing"; exit 1; fi; \
	    echo $$sum > $(1).sha256; \
	fi
endef

$(SYNTH): FORCE
	@mkdir -p $(FLOW_DIR)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) > $(FLOW_DIR)/rtl_files.txt
	$(call run_stage,$@,$(FLOW_DIR)/rtl_files.txt $(RTL_FILES) flow/synth.tcl $(SETTINGS),LANES=$(LANES),env RTL_LIST=$(FLOW_DIR)/rtl_files.txt yosys -c flow/synth.tcl)
	@grep -A3 'Chip area' $(FLOW_DIR)/synth_stat.txt

$(FLOORPLAN): $(SYNTH) FORCE
	$(call run_stage,$@,$(SYNTH) flow/floorplan.tcl $(SETTINGS) $(SDC),CORE=$(CORE_WIDTH)x$(CORE_HEIGHT),$(OPENROAD) flow/floorplan.tcl)

$(PDN): $(FLOORPLAN) FORCE
	$(call run_stage,$@,$(FLOORPLAN) flow/pdn.tcl $(SETTINGS),,$(OPENROAD) flow/pdn.tcl)

$(GLOBAL_PLACE): $(PDN) FORCE
	$(call run_stage,$@,$(PDN) flow/global_place.tcl $(FENCES) $(SETTINGS) $(SDC) $(RC),,$(OPENROAD) flow/global_place.tcl)

$(DETAIL_PLACE): $(GLOBAL_PLACE) FORCE
	$(call run_stage,$@,$(GLOBAL_PLACE) flow/detail_place.tcl $(FENCES) $(SETTINGS) $(SDC) $(RC),,$(OPENROAD) flow/detail_place.tcl)
	@grep -E '^(timing|worst slack|tns|placed cells)' $(DETAIL_PLACE).log

# Back end from the placed database to GDS

ROUTE_THREADS ?= 14
SCAN := $(FLOW_DIR)/5_scan.odb
CTS := $(FLOW_DIR)/6_cts.odb
GLOBAL_ROUTE := $(FLOW_DIR)/7_global_route.odb
DETAIL_ROUTE := $(FLOW_DIR)/8_detail_route.odb
ECO := $(FLOW_DIR)/9_eco.odb
FIX := $(FLOW_DIR)/9_fix.odb
FIX_LAST := $(FLOW_DIR)/9_fix_last.odb
SHIFT_PINS := $(FLOW_DIR)/9_shift_pins.txt
FIX_HOLD := $(FLOW_DIR)/9_fix_hold.odb
FINAL := $(FLOW_DIR)/final.odb
LIBERTY := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)

.PHONY: scan cts global-route detail-route eco fix fix-last fix-hold final timing-report

scan: $(SCAN)
cts: $(CTS)
global-route: $(GLOBAL_ROUTE)
detail-route: $(DETAIL_ROUTE)
eco: $(ECO)
fix: $(FIX)
fix-last: $(FIX_LAST)
fix-hold: $(FIX_HOLD)
final: $(FINAL)

$(SCAN): $(DETAIL_PLACE) FORCE
	$(call run_stage,$@,$(DETAIL_PLACE) flow/scan.tcl $(FENCES) $(SETTINGS) $(SDC) $(RC),,$(OPENROAD) flow/scan.tcl)
	@grep -E '^(chain|scan:|placed cells)' $(SCAN).log

$(CTS): $(SCAN) FORCE
	$(call run_stage,$@,$(SCAN) flow/cts.tcl $(FENCES) $(SETTINGS) $(SDC) $(RC) $(LIBERTY),,$(OPENROAD) flow/cts.tcl)
	@grep -E '^(axi_clk|clock|macro clock|registers|timing|worst slack|tns|placed cells)' $(CTS).log

$(GLOBAL_ROUTE): $(CTS) FORCE
	$(call run_stage,$@,$(CTS) flow/global_route.tcl $(FENCES) $(SETTINGS) $(SDC) $(RC) $(LIBERTY),,$(OPENROAD) flow/global_route.tcl)
	@grep -E '^(spares|decap|global route|timing|worst slack|tns|placed cells)|GRT-0096|ANT-0002' $(GLOBAL_ROUTE).log

# Detailed routing, the ECO, which routes again, and the fix after it run on ROUTE_THREADS
$(DETAIL_ROUTE): $(GLOBAL_ROUTE) FORCE
	$(call run_stage,$@,$(GLOBAL_ROUTE) flow/detail_route.tcl $(FENCES) $(SETTINGS) $(SDC) $(RC),,env THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl)
	@grep -E '^detailed routing|ANT-0002' $(DETAIL_ROUTE).log

$(ECO): $(DETAIL_ROUTE) FORCE
	$(call run_stage,$@,$(DETAIL_ROUTE) flow/eco.tcl flow/parasitics.tcl $(FENCES) $(SETTINGS) $(SDC) $(RC) $(LIBERTY),,env THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco.tcl)
	@grep -E '^(eco|timing|worst slack|tns|placed cells)' $(ECO).log

$(FIX): $(ECO) FORCE
	$(call run_stage,$@,$(ECO) flow/fix.tcl flow/parasitics.tcl $(FENCES) $(SETTINGS) $(SDC) $(RC) $(LIBERTY),,env THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/fix.tcl)
	@grep -E '^(fix|timing|worst slack|tns|antenna|placed cells)' $(FIX).log

# The fix stage again on its own result, one timing round on the routes with the port registers' and SRAM taps' clock
# steps, and the electrical round (flow/fix.tcl)
$(FIX_LAST): $(FIX) FORCE
	$(call run_stage,$@,$(FIX) flow/fix.tcl flow/parasitics.tcl $(FENCES) $(SETTINGS) $(SDC) $(RC) $(LIBERTY),,env THREADS=$(ROUTE_THREADS) FIX_INPUT=9_fix FIX_OUTPUT=9_fix_last FIX_FIRST_ROUND=4 FIX_ROUNDS=1 FIX_CLOCK_STEPS=1 openroad -exit -no_init -threads $(ROUTE_THREADS) flow/fix.tcl)
	@grep -E '^(fix|timing|worst slack|tns|antenna|decap|port registers|macro tap|clock gates|placed cells)' $(FIX_LAST).log

# Pins short of hold or removal in shift mode on the second run's routes, and the fix stage a third time for hold alone
$(SHIFT_PINS): $(FIX_LAST) FORCE
	$(call run_stage,$@,$(FIX_LAST) flow/shift_hold.tcl $(SETTINGS) constraints/shift.sdc constraints/clocks.sdc constraints/ports.sdc $(LIBERTY),,env SHIFT_INPUT=9_fix_last SHIFT_PINS=$@ $(OPENROAD) flow/shift_hold.tcl)
	@grep -E '^shift hold' $(SHIFT_PINS).log

$(FIX_HOLD): $(SHIFT_PINS) FORCE
	$(call run_stage,$@,$(FIX_LAST) $(SHIFT_PINS) flow/fix.tcl flow/parasitics.tcl $(FENCES) $(SETTINGS) $(SDC) $(RC) $(LIBERTY),,env THREADS=$(ROUTE_THREADS) FIX_INPUT=9_fix_last FIX_OUTPUT=9_fix_hold FIX_FIRST_ROUND=6 FIX_ROUNDS=1 FIX_SHIFT_PINS=$(SHIFT_PINS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/fix.tcl)
	@grep -E '^(fix|timing|worst slack|tns|antenna|placed cells)' $(FIX_HOLD).log

$(FINAL): $(FIX_HOLD) FORCE
	$(call run_stage,$@,$(FIX_HOLD) flow/finish.tcl flow/metal_fill.json flow/fill_front.py flow/fill_metal.py $(SETTINGS),,$(OPENROAD) flow/finish.tcl)

# Hand-off views
# Cut from the final database, which they build first. Each view runs again only when its inputs change, as a stage
# does.
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# One SPEF for each RC corner, written in one session; the slow one stands for the three in the stage's checksum
VIEW_SPEF := $(VIEWS_DIR)/lyssa_lpd_slow.spef
VIEW_SPEFS := $(VIEW_SPEF) $(VIEWS_DIR)/lyssa_lpd_typical.spef $(VIEWS_DIR)/lyssa_lpd_fast.spef
VIEW_MODEL_SDC := $(FLOW_DIR)/views_model.sdc
VIEW_FILES := $(VIEWS_DIR)/lyssa_lpd.gds $(VIEWS_DIR)/lyssa_lpd.lef $(VIEWS_DIR)/lyssa_lpd.v $(VIEW_SPEFS) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lyssa_lpd_$(corner).lib) $(foreach mode,$(MODES),$(VIEWS_DIR)/lyssa_lpd_$(mode).sdc)
VIEW_INPUTS := $(FINAL) flow/views.tcl flow/parasitics.tcl $(SETTINGS)
VIEW_RUN := env VIEWS_DIR=$(VIEWS_DIR) DATABASE=$(FINAL) $(OPENROAD) flow/views.tcl
mode_sdc = $(shell python3 -c 'import sys, tomllib; print(" ".join(next(mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2])))' $(SIGNOFF_CONFIG) $(1))

.PHONY: views

views: $(VIEW_FILES)

$(VIEW_FILES): | $(FINAL)

$(VIEWS_DIR)/lyssa_lpd.gds: FORCE
	$(call run_stage,$@,$(FLOW_DIR)/final.gds,,cp $(FLOW_DIR)/final.gds $@)

$(VIEWS_DIR)/lyssa_lpd.lef: FORCE
	$(call run_stage,$@,$(VIEW_INPUTS),,env VIEW=lef $(VIEW_RUN))

$(VIEWS_DIR)/lyssa_lpd.v: FORCE
	$(call run_stage,$@,$(VIEW_INPUTS),,env VIEW=netlist $(VIEW_RUN))

$(VIEW_SPEF): FORCE
	$(call run_stage,$@,$(VIEW_INPUTS) $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules,,env VIEW=spef $(VIEW_RUN))

$(filter-out $(VIEW_SPEF),$(VIEW_SPEFS)): $(VIEW_SPEF)
	@test -s $@ || { echo "FAIL: $@ was not written with $(VIEW_SPEF)"; exit 1; }

# The timing models take the functional constraints without input drivers and output loads. The chip supplies both,
# and a load left in was counted twice at the chip (20 fF, 47 ps on res_tdata[0] at slow).
$(VIEW_MODEL_SDC): FORCE
	@mkdir -p $(dir $@)
	@sed -E '/^[[:space:]]*(set_driving_cell|set_load)[[:space:]]/d' $(call mode_sdc,func) > $@

$(VIEWS_DIR)/lyssa_lpd_%.lib: $(VIEW_SPEF) $(VIEW_MODEL_SDC) FORCE
	$(call run_stage,$@,$(VIEW_INPUTS) $(VIEW_SPEF) $(VIEW_MODEL_SDC) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$*.lib,,env VIEW=liberty CORNER=$* MODEL_SDC=$(VIEW_MODEL_SDC) $(VIEW_RUN))

$(VIEWS_DIR)/lyssa_lpd_%.sdc: $(VIEW_SPEF) FORCE
	$(call run_stage,$@,$(VIEW_INPUTS) $(VIEW_SPEF) $(SIGNOFF_CONFIG) $(call mode_sdc,$*),,env VIEW=sdc MODE=$* MODE_SDC="$(call mode_sdc,$*)" $(VIEW_RUN))

# Every mode at the slow and fast corners on the final database, with extracted parasitics
timing-report: $(FINAL)
	@for mode in $(MODES); do \
	    echo "timing: $$mode"; \
	    if ! MODE=$$mode DATABASE=$(FINAL) $(OPENROAD) flow/report_timing.tcl > $(FLOW_DIR)/timing_$$mode.log 2>&1; then \
	        tail -n 20 $(FLOW_DIR)/timing_$$mode.log; echo "FAIL: timing of $$mode"; exit 1; fi; \
	    grep -E '^(timing|tns|worst slack)' $(FLOW_DIR)/timing_$$mode.log; \
	done

# Worst slack between core_clk and axi_clk at slow and fast on the final database, for the integration notes
.PHONY: crossing-slack
crossing-slack: views
	@if ! DATABASE=$(FINAL) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) scripts/crossing_slack.tcl > $(FLOW_DIR)/crossing_slack.log 2>&1; then \
	    tail -n 5 $(FLOW_DIR)/crossing_slack.log; echo "FAIL: crossing slack"; exit 1; fi
	@grep '^crossing' $(FLOW_DIR)/crossing_slack.log

# Floorplan picture
# Outline, macros, cells by unit, supply straps and taps, and pins, drawn from a database without fill. It reads the
# database as it stands and builds nothing. PICTURE_DATABASE names another stage's database.
PICTURE_DATABASE ?= $(FINAL)
PICTURE ?= $(FLOW_DIR)/floorplan.png
PICTURE_GEOMETRY := $(basename $(PICTURE))_geometry.txt

.PHONY: floorplan-png
floorplan-png:
	@mkdir -p $(dir $(PICTURE))
	@if ! DATABASE=$(PICTURE_DATABASE) GEOMETRY=$(PICTURE_GEOMETRY) $(OPENROAD) scripts/floorplan_dump.tcl > $(basename $(PICTURE)).log 2>&1; then \
	    grep '^FAIL' $(basename $(PICTURE)).log || tail -n 5 $(basename $(PICTURE)).log; exit 1; fi
	klayout -zz -r scripts/floorplan_png.py -rd geometry=$(PICTURE_GEOMETRY) -rd database=$(PICTURE_DATABASE) \
	    -rd config=$(SIGNOFF_CONFIG) -rd out=$(PICTURE)

# Full sign-off
# Rebuilds every stage to the filled GDS, runs the sign-off command in every mode and then the own checks. A failing
# sign-off run still lets the own checks run, and the target fails if either failed.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_RECORD ?= --record

.PHONY: signoff
signoff: $(FINAL) views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory -k checks checks-selftest || status=1; \
	exit $$status

# Every mode's constraints on the placed netlist, with no name that matches nothing and no unconstrained endpoint
check-constraints: $(DETAIL_PLACE)
	@for mode in $(MODES); do \
	    echo "constraints: $$mode"; \
	    if ! MODE=$$mode DATABASE=$(DETAIL_PLACE) $(OPENROAD) flow/check_constraints.tcl > $(FLOW_DIR)/constraints_$$mode.log 2>&1; then \
	        tail -n 20 $(FLOW_DIR)/constraints_$$mode.log; echo "FAIL: constraints of $$mode"; exit 1; fi; \
	    if grep -E 'WARNING STA-[0-9]+\].*(not found|no valid objects)' $(FLOW_DIR)/constraints_$$mode.log; then \
	        echo "FAIL: a constraint of $$mode matches nothing"; exit 1; fi; \
	done

# Floorplan and scan targets on the legal placement (keep-outs mean little before legalization)
PLACED ?= $(DETAIL_PLACE)
check-floorplan: $(PLACED)
	@DATABASE=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|OPEN|NOTE)' $(FLOW_DIR)/check_floorplan.log; \
	if [ $$status -ne 0 ]; then tail -n 5 $(FLOW_DIR)/check_floorplan.log; exit 1; fi

# The check must fail on a database with one macro flipped
check-floorplan-selftest: $(PLACED)
	DATABASE=$(PLACED) FLIPPED=$(FLOW_DIR)/selftest_flipped.odb $(OPENROAD) flow/flip_macro.tcl > $(FLOW_DIR)/selftest_flip.log 2>&1
	@if DATABASE=$(FLOW_DIR)/selftest_flipped.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/selftest_check.log 2>&1; then \
	    echo "FAIL: check_floorplan passed a flipped macro"; exit 1; \
	fi
	@grep -E '^FAIL' $(FLOW_DIR)/selftest_check.log
	@echo "PASS: check_floorplan rejects a flipped macro"

# CI runs the sign-off checks that need no layout, the flow through placement, the early sign-off run and the
# floorplan check
ci: model-check
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci
	$(MAKE) ci-flow
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(DETAIL_PLACE) --out build/signoff/early
	$(MAKE) check-floorplan check-floorplan-selftest

ci-flow: place check-constraints

clean:
	rm -rf $(FLOW_DIR)

FORCE:

# Own checks beside sign-off
-include scripts/checks.mk

# Equivalence proofs of the mutants that no bench case reaches, outside CI (about 4 minutes). UNDECIDED fails.
.PHONY: mutant-proofs mutant-proofs-selftest
mutant-proofs:
	python3 tests/equiv/prove_mutants.py

mutant-proofs-selftest:
	python3 tests/equiv/prove_mutants.py --selftest
