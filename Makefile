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

# The RTL instantiates kit cells (clock gates), whose models come from the platform in each flavour.
BENCH_TIMESCALE := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')

$(BUILD)/bench_cells.v: scripts/scan_flush.py | $(BUILD)
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import scan_flush; open("$@", "w").write(scan_flush.cell_library("$(CELL_MODELS)", "R L SL".split()))'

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

# OWN CHECKS
# SLVT share, power ratios, idle macro enables and the four-state check, on the final netlist.
include scripts/checks.mk

# SIGN-OFF
signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out build/signoff-design

signoff-early: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out build/signoff-early

# The whole sign-off rebuilds the layout to GDS, runs the command on it and, beside it, the project's
# own checks of the targets that the command does not measure; their output follows the command's.
# Each part runs even when another failed. The views come first, since sign-off holds the committed
# abstract and models equal to them.
# Eight cores: the command then audits the constraints of two modes side by side, as far as its
# own memory estimate allows, and the whole run takes about three and a quarter hours (record
# "Whole sign-off of the layout of commit 6a5782d").
SIGNOFF_JOBS ?= 8
SIGNOFF_OWN := clock-tree-check scan-flush slvt-share power-ratios idle-macro-check x-check timing-model-check \
               throughput-sweep gate-cascade-check gate-cascade-proof
SIGNOFF_OWN_LOG := build/signoff/$(DESIGN)-own.log

# SIGNOFF_FLAGS=--record writes the run's main figures into runs/signoff.csv instead of comparing.
SIGNOFF_FLAGS ?=

signoff: final routed-timing bump-sources-current views
	mkdir -p build/signoff
	status=0; \
	{ own=0; for check in $(SIGNOFF_OWN); do $(MAKE) --no-print-directory $$check || own=1; done; \
	  echo "own checks: exit $$own"; exit $$own; } > $(SIGNOFF_OWN_LOG) 2>&1 & own_pid=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || status=1; \
	wait $$own_pid || status=1; \
	cat $(SIGNOFF_OWN_LOG); \
	exit $$status

# CONTINUOUS INTEGRATION
# The README's test command. Sign-off's function checks on the RTL run beside the flow, and the
# early sign-off of the placed design beside the routing. The checks that read the routed design
# then run together. Every step runs even when another failed, so that one landing shows every
# problem; the last line counts the steps.
CI_LOGS := build/ci
CI_STEPS := ci-signoff-function ci-gate-cascade ci-synth ci-place ci-signoff-early ci-layout \
            ci-equiv ci-check-floorplan ci-scan-flush ci-clock-tree-check
CI_CHECKS := ci-equiv ci-check-floorplan ci-scan-flush ci-clock-tree-check

.PHONY: ci $(CI_STEPS)

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@run_step() { \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$1 > $(CI_LOGS)/$$1.log 2>&1; then touch $(CI_LOGS)/$$1.passed; \
	    else touch $(CI_LOGS)/$$1.failed; fi; \
	    echo "=== $$1 finished after $$(( $$(date +%s) - start )) s"; \
	}; \
	run_step ci-signoff-function & \
	run_step ci-gate-cascade & \
	run_step ci-synth; \
	run_step ci-place; \
	run_step ci-signoff-early & \
	run_step ci-layout; \
	if [ -e $(CI_LOGS)/ci-layout.passed ]; then \
	    for step in $(CI_CHECKS); do run_step $$step & done; \
	else \
	    for step in $(CI_CHECKS); do run_step $$step; done; \
	fi; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if [ -e $(CI_LOGS)/$$step.passed ]; then passed=$$((passed + 1)); tail -n 15 $(CI_LOGS)/$$step.log; echo "=== $$step passed"; \
	    else failed=$$((failed + 1)); tail -n 60 $(CI_LOGS)/$$step.log; echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff-function

ci-gate-cascade: gate-cascade-check gate-cascade-proof

ci-synth: synth

ci-place: place

ci-layout: route-gate
	cat $(BUILD)/reports/routed_summary.txt

ci-signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def -j 4 --out build/signoff-early-placed

ci-equiv: equiv equiv-final

ci-check-floorplan: check-floorplan

ci-scan-flush: scan-flush

# A skew miss of the clock tree check passes CI only while signoff/pending lists it under
# clock_tree; a missing report or any other miss fails.
CLOCK_TREE_REPORT = $(BUILD_DIR)/reports/clock_tree.txt

ci-clock-tree-check:
	@rm -f $(CLOCK_TREE_REPORT)
	@if $(MAKE) --no-print-directory clock-tree-check; then exit 0; fi; \
	test -f $(CLOCK_TREE_REPORT) || exit 1; \
	grep '^FAIL ' $(CLOCK_TREE_REPORT) | grep -v -q ': skew ' && exit 1; \
	grep -q '^clock_tree ' signoff/pending || exit 1; \
	echo "clock tree check FAILED on skew alone, which signoff/pending lists"

# PROTOCOL MODELS
# Outside CI: the Murphi models take about four minutes.
include model/model.mk
