# Release 1.1
# Release 1.0's RTL, testbench, model and cases with the patches of eco/ applied to a copy in ECO1_DIR. The copy is
# synthesized with release 1.0's own rule and script, and judged with its own sign-off configuration.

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
