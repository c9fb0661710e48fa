ifndef TOOLS_MK
TOOLS_MK := 1

# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
OPENROAD := openroad
KLAYOUT := klayout

THREADS ?= 4

comma := ,
empty :=
space := $(empty) $(empty)

# SYNTHESIS
# The script takes the file list, the constraints and the output folder.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SDC ?= constraints/$(DESIGN)_func.sdc

build/%/synth.v: build/%/rtl.f $(SYNTH_SCRIPT) $(SDC_FILES)
	THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) build/$*/rtl.f $(SYNTH_SDC) build/$* 2>&1 | tee build/$*/synth.log

# PLACE AND ROUTE
# PNR_RUN runs one script from the repository root and exits. A stage script flow/NAME.tcl writes
# build/DESIGN/NAME.def, and flow/flow.mk orders the stages with plain prerequisites.
PNR_RUN := $(PNR) -no_init -no_splash -exit -threads $(THREADS)

build/$(DESIGN)/%.def: flow/%.tcl
	$(PNR_RUN) -log build/$(DESIGN)/$*.log $<

# Scripts in the open timer or layout viewer, for pictures and the GDS merge.
OPENROAD_RUN := QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit
KLAYOUT_RUN := $(KLAYOUT) -zz

# SIMULATION
# One testbench run: make sim-workload, or make sim-random PLUSARGS=+seed=3. BENCH_EXTRA adds
# source files to the run, such as a probe bound into the RTL.
PLUSARGS ?=
BENCH_EXTRA ?=

sim-%: $(BUILD)/bench.f $(BUILD)/bench_cells.v
	$(SIM) sim --timescale $(BENCH_TIMESCALE) -v $(BUILD)/bench_cells.v -f $< $(BENCH_EXTRA) --top $(BENCH_TOP) +test=$* $(PLUSARGS)

# A gate-level netlist runs with the cells' specify blocks off: $(call SIM_NETLIST,FILE_LIST,TOP).
SIM_NETLIST = $(SIM) sim -nospecify --threads $(THREADS) -f $(1) --top $(2)

# EQUIVALENCE
# make equiv proves the synthesized netlist, and make equiv-final a stitched or routed one.
SCAN_OUTPUTS ?= scan_out

include tools/equiv.mk

endif
