DESIGN := dws
BENCH_TOP := dws_tb
CLOCK_PORTS := clk_core clk_cfg tck
RESET_PORTS := rst_core_n rst_cfg_n trst_n
TEST_ENABLE := scan_en

BUILD := build/$(DESIGN)
SYNTH_NETLIST := $(BUILD)/synth.v
SDC_FILES := $(wildcard constraints/*.sdc)
MACRO_MODELS := models/fakeram7_128x64.sv models/fakeregfile_64x64.sv
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: all synth equiv bench signoff signoff-design signoff-early

all: synth

include tools/tools.mk

# FILE LISTS
# design.json holds the only list of sources; the macros come from their Liberty in synthesis.
$(BUILD):
	mkdir -p $@

$(BUILD)/rtl.f: design.json | $(BUILD)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

$(BUILD)/bench.f: design.json $(MACRO_MODELS) | $(BUILD)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + "$(MACRO_MODELS)".split() + d["bench"]["files"]))' > $@

# SYNTHESIS
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES)

# EQUIVALENCE
equiv: $(BUILD)/equiv.pass

# SIMULATION
# Every run of design.json, one after another; the first failure stops the target.
bench: $(BUILD)/bench.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r test rest; do \
	    $(MAKE) --no-print-directory sim-$${test#+test=} PLUSARGS="$$rest" || exit 1; \
	done

# LAYOUT
# flow/flow.mk gives the stages from the floorplan to the GDS and the hand-off views.
LAYOUT_TARGETS := floorplan place cts route final views

ifeq ($(wildcard flow/flow.mk),)
.PHONY: $(LAYOUT_TARGETS)
$(LAYOUT_TARGETS):
	@echo "flow/flow.mk is missing, so there is no layout target" >&2
	@exit 1
else
include flow/flow.mk
endif

# SIGN-OFF
signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out build/signoff-design

signoff-early: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out build/signoff-early

signoff:
	signoff run $(SIGNOFF_CONFIG)

# CONTINUOUS INTEGRATION
# The README's test command. Each step runs even when an earlier one failed, so that one landing
# shows every problem; the last line counts the steps.
CI_STEPS := ci-signoff-function ci-synth ci-layout ci-signoff-early ci-check-floorplan

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 4 --out build/signoff-function

ci-synth: synth

ci-layout: place placed-timing
	cat $(BUILD)/reports/placed_summary.txt

ci-signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def -j 4 --out build/signoff-early-placed

ci-check-floorplan: check-floorplan

# PROTOCOL MODELS
# Outside CI: the Murphi models take about four minutes.
include model/model.mk
