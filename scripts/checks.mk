# Own checks beside sign-off: scan shift, four-state reset, BIST on the netlist, targets

CHECKS_DIR ?= build/checks
SIM_TIMEOUT ?= 1800

# Inputs, each the final view once it exists
FINAL_NETLIST ?= $(FLOW_DIR)/final.v
FINAL_DB ?= $(FLOW_DIR)/final.odb
NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(SYNTH))
SCAN_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST) $(FLOW_DIR)/5_scan.v) $(CHECKS_DIR)/5_scan.v)
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
STAGE_DBS := $(FLOW_DIR)/final.odb $(FLOW_DIR)/9_fix_hold.odb $(FLOW_DIR)/9_fix_last.odb $(FLOW_DIR)/9_fix.odb $(FLOW_DIR)/9_eco.odb $(FLOW_DIR)/8_detail_route.odb $(FLOW_DIR)/7_global_route.odb \
    $(FLOW_DIR)/6_cts.odb $(FLOW_DIR)/5_scan.odb $(DETAIL_PLACE)
TARGETS_DB ?= $(firstword $(wildcard $(STAGE_DBS)) $(FINAL_DB))

# Simulation models
# The kit's SRAM models run with FUNCTIONAL. Netlists use a run-time copy of the cell models whose flops have a
# clock-to-Q delay, because Icarus otherwise lets a flop behind a clock gate or buffer take data of the same edge.
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(foreach size,2P_256x32 2P_512x16 2P_512x32 1P_256x64 1P_512x64 1P_64x64,$(SRAM_VERILOG)/RM_IHPSG13_$(size)_c2_bm_bist.v) \
    $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RTL_MODELS := $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v $(SRAM_MODELS)
SIM_CELLS := $(CHECKS_DIR)/sim/sg13g2_stdcell_delayed.v
NETLIST_MODELS := $(SIM_CELLS) $(KIT_VERILOG)/sg13g2_udp.v $(SRAM_MODELS)
IVERILOG := iverilog -g2012 -DFUNCTIONAL

.PHONY: checks checks-selftest check-reset check-reset-rtl check-reset-netlist check-reset-selftest check-scan \
    check-scan-selftest check-bist check-targets check-targets-selftest

checks: check-reset check-scan check-bist check-targets check-floorplan check-views

checks-selftest: check-reset-selftest check-scan-selftest check-targets-selftest check-views-selftest

$(SIM_CELLS): scripts/check_cells.py
	python3 scripts/check_cells.py $(KIT_VERILOG)/sg13g2_stdcell.v $@

# Netlist of a database, for a check that runs before the flow writes its final netlist
$(CHECKS_DIR)/%.v: $(FLOW_DIR)/%.odb scripts/check_netlist.tcl
	@mkdir -p $(CHECKS_DIR)
	DATABASE=$< NETLIST_OUT=$@ $(OPENROAD) scripts/check_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; rm -f $@; exit 1; }

# $(1) name, $(2) bench top, $(3) sources, $(4) plusargs, $(5) line that a pass prints
# A run passes only on its pass line with no failure or error line, so a crash, a time-out or an assertion fails it.
define run_sim
	@mkdir -p $(CHECKS_DIR)
	@echo "$(1): $(or $(filter %.v,$(filter-out $(RTL_MODELS) $(NETLIST_MODELS),$(3))),RTL)"
	@$(IVERILOG) -s $(2) -o $(CHECKS_DIR)/$(1).vvp $(3) > $(CHECKS_DIR)/$(1).compile.log 2>&1 || \
	    { grep -v -E 'sorry|warning' $(CHECKS_DIR)/$(1).compile.log | head -n 20; echo "FAIL: $(1) does not compile"; exit 1; }
	@timeout $(SIM_TIMEOUT) vvp -n $(CHECKS_DIR)/$(1).vvp $(4) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E 'CHECK|FIGURE|ERROR|Error|fatal|^chain|^good|^stuck|^STATUS' $(CHECKS_DIR)/$(1).log | head -n 40; \
	if [ $$status -ne 0 ]; then echo "FAIL: $(1) exited with $$status (124 is the time-out)"; exit 1; fi; \
	if grep -q -E 'CHECK FAIL|ERROR|Error|fatal' $(CHECKS_DIR)/$(1).log || ! grep -q '^$(5)' $(CHECKS_DIR)/$(1).log; then \
	    echo "FAIL: $(1), see $(CHECKS_DIR)/$(1).log"; exit 1; fi
endef

# $(1) check target and the broken input, $(2) log, $(3) what was broken
define expect_failure
	@if $(MAKE) --no-print-directory $(1) > $(2) 2>&1; then cat $(2); echo "FAIL: the check passed with $(3)"; exit 1; fi
	@grep -E 'CHECK FAIL|^FAIL' $(2) | tail -n 4
	@echo "PASS: the check fails with $(3)"
endef

# Four-state reset

RESET_RUN ?= reset_netlist

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	$(call run_sim,reset_rtl,lpd_reset_check_tb,tb/lpd_reset_check_tb.sv $(RTL_FILES) $(RTL_MODELS),,RESET CHECK PASS)

check-reset-netlist: $(SIM_CELLS) $(filter $(CHECKS_DIR)/%,$(NETLIST))
	$(call run_sim,$(RESET_RUN),lpd_reset_check_tb,tb/lpd_reset_check_tb.sv $(NETLIST) $(NETLIST_MODELS),,RESET CHECK PASS)

check-reset-selftest:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_break.py $(NETLIST) $(CHECKS_DIR)/reset_broken.v --untie-reset axil_bvalid
	$(call expect_failure,check-reset-netlist NETLIST=$(CHECKS_DIR)/reset_broken.v RESET_RUN=reset_broken,$(CHECKS_DIR)/reset_selftest.log,a flop without reset)

# Scan shift

SCAN_RUN ?= scan

$(CHECKS_DIR)/$(SCAN_RUN)_lengths.txt: $(SCAN_CHAINS) $(SCAN_NETLIST) scripts/check_scan_chains.py
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_scan_chains.py $(SCAN_CHAINS) $(SCAN_NETLIST) > $@ || { rm -f $@; exit 1; }

check-scan: $(SIM_CELLS) $(CHECKS_DIR)/$(SCAN_RUN)_lengths.txt
	$(call run_sim,$(SCAN_RUN),lpd_scan_check_tb,tb/lpd_scan_check_tb.sv $(SCAN_NETLIST) $(NETLIST_MODELS),$$(cat $(CHECKS_DIR)/$(SCAN_RUN)_lengths.txt),SCAN CHECK PASS)

check-scan-selftest: $(SCAN_CHAINS) $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_break.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_broken.v \
	    --cut-chain "$$(python3 scripts/check_scan_chains.py $(SCAN_CHAINS) $(SCAN_NETLIST) --middle 3)"
	$(call expect_failure,check-scan SCAN_NETLIST=$(CHECKS_DIR)/scan_broken.v SCAN_RUN=scan_broken,$(CHECKS_DIR)/scan_selftest.log,a cut chain)

# Memory BIST, with a good run and a run with a stuck-at cell in TH

check-bist: $(SIM_CELLS) $(filter $(CHECKS_DIR)/%,$(NETLIST))
	$(call run_sim,bist_netlist,lpd_bist_check_tb,-DNETLIST tb/lpd_bist_check_tb.sv $(NETLIST) $(NETLIST_MODELS),,BIST CHECK PASS)

# Placement targets and the macros' clock offset
# The self-test writes its own log, so that it leaves the finished database's result in place

TARGETS_LOG ?= $(CHECKS_DIR)/targets.log

check-targets:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(TARGETS_DB) || { echo "FAIL: no database $(TARGETS_DB)"; exit 1; }
	@echo "check-targets: $(TARGETS_DB)"
	@DATABASE=$(TARGETS_DB) CHECKS_DIR=$(CHECKS_DIR) timeout $(SIM_TIMEOUT) $(OPENROAD) scripts/check_targets.tcl > $(TARGETS_LOG) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|check_targets)' $(TARGETS_LOG); \
	grep -q '^check_targets: ' $(TARGETS_LOG) || tail -n 5 $(TARGETS_LOG); \
	if [ $$status -ne 0 ] || ! grep -q '^check_targets: all passed' $(TARGETS_LOG); then \
	    echo "FAIL: targets, see $(TARGETS_LOG)"; exit 1; fi

# The placed database has no decap, spares or clock tree, so the targets must fail on it
check-targets-selftest: $(DETAIL_PLACE)
	$(call expect_failure,check-targets TARGETS_DB=$(DETAIL_PLACE) TARGETS_LOG=$(CHECKS_DIR)/targets_placed.log,$(CHECKS_DIR)/targets_selftest.log,the placed database)

# Hand-off views
# VIEWS_CHECKED names the folder under test, so that the self-test can hand in a broken copy. The block's own timing
# at each corner is kept, since it depends only on the final database, the SPEF and the model's constraints.

VIEWS_CHECKED ?= $(VIEWS_DIR)
VIEWS_CHECK_DIR ?= $(FLOW_DIR)/views_check
VIEWS_LOG_NAME ?= check
VIEW_BLOCK_FIGURES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/block_$(corner).txt)
CHECK_VIEWS := env VIEWS=$(VIEWS_CHECKED) WORK=$(VIEWS_CHECK_DIR)
STA ?= sta -no_init -no_splash -exit

.PHONY: check-views check-views-selftest

$(VIEWS_CHECK_DIR)/block_%.txt: $(VIEW_SPEF) $(VIEW_MODEL_SDC) FORCE
	$(call run_stage,$@,$(FINAL_DB) $(VIEW_SPEF) $(VIEW_MODEL_SDC) scripts/check_views.tcl flow/parasitics.tcl $(SETTINGS),CORNER=$*,env CHECK=block CORNER=$* VIEWS=$(VIEWS_DIR) DATABASE=$(FINAL_DB) MODEL_SDC=$(VIEW_MODEL_SDC) FIGURES=$@ $(OPENROAD) scripts/check_views.tcl)

# Every session must end on its own verdict line, so that a crash or an unread view fails
check-views: views $(VIEW_BLOCK_FIGURES)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "check-views: $(VIEWS_CHECKED)"
	@logs=$(VIEWS_CHECK_DIR)/$(VIEWS_LOG_NAME); rm -f $${logs}_*.log; \
	$(CHECK_VIEWS) CHECK=views $(OPENROAD) scripts/check_views.tcl > $${logs}_views.log 2>&1; \
	for mode in $(MODES); do \
	    $(CHECK_VIEWS) CHECK=sdc MODE=$$mode $(OPENROAD) scripts/check_views.tcl > $${logs}_sdc_$$mode.log 2>&1; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	    $(CHECK_VIEWS) CHECK=model CORNER=$$corner FIGURES=$(VIEWS_CHECK_DIR)/block_$$corner.txt $(STA) scripts/check_views.tcl \
	        > $${logs}_model_$$corner.log 2>&1; \
	done; \
	status=0; \
	for log in $${logs}_*.log; do \
	    grep -E '^(PASS|FAIL)' $$log; \
	    if grep -E 'WARNING STA-[0-9]+\].*(not found|no valid objects)' $$log; then echo "FAIL: a name matches nothing, see $$log"; status=1; fi; \
	    if ! grep -q '^check_views: ' $$log; then tail -n 3 $$log; fi; \
	    if ! grep -q '^check_views: all passed' $$log; then echo "FAIL: see $$log"; status=1; fi; \
	done; \
	exit $$status

# One copy of the views loses the pin res_tdata[0] from the LEF, another has that pin's clock-to-output rise arc
# 0.1 ns late in the slow model. Each check must fail on the item that was broken.
check-views-selftest: views $(VIEW_BLOCK_FIGURES)
	@for broken in lef liberty; do \
	    rm -rf $(VIEWS_CHECK_DIR)/broken_$$broken; mkdir -p $(VIEWS_CHECK_DIR)/broken_$$broken; \
	    for view in $(VIEWS_DIR)/lyssa_lpd*; do ln -s $(abspath $(VIEWS_DIR))/$$(basename $$view) $(VIEWS_CHECK_DIR)/broken_$$broken/; done; \
	done
	@rm $(VIEWS_CHECK_DIR)/broken_lef/lyssa_lpd.lef $(VIEWS_CHECK_DIR)/broken_liberty/lyssa_lpd_slow_1p08V_125C.lib
	env CHECK=break BREAK=pin IN=$(VIEWS_DIR)/lyssa_lpd.lef OUT=$(VIEWS_CHECK_DIR)/broken_lef/lyssa_lpd.lef \
	    $(STA) scripts/check_views.tcl
	env CHECK=break BREAK=arc IN=$(VIEWS_DIR)/lyssa_lpd_slow_1p08V_125C.lib OUT=$(VIEWS_CHECK_DIR)/broken_liberty/lyssa_lpd_slow_1p08V_125C.lib \
	    $(STA) scripts/check_views.tcl
	$(call expect_failure,check-views VIEWS_CHECKED=$(VIEWS_CHECK_DIR)/broken_lef VIEWS_LOG_NAME=broken_lef,$(VIEWS_CHECK_DIR)/selftest_lef.log,a pin missing from the LEF)
	@grep -q '^FAIL: every netlist port is a LEF pin' $(VIEWS_CHECK_DIR)/selftest_lef.log || { echo "FAIL: the LEF copy failed for another reason"; exit 1; }
	$(call expect_failure,check-views VIEWS_CHECKED=$(VIEWS_CHECK_DIR)/broken_liberty VIEWS_LOG_NAME=broken_liberty,$(VIEWS_CHECK_DIR)/selftest_liberty.log,a late arc in the slow model)
	@grep -q '^FAIL: slow_1p08V_125C res_tdata\[0\] from core_clk rise' $(VIEWS_CHECK_DIR)/selftest_liberty.log || { echo "FAIL: the model copy failed for another reason"; exit 1; }
