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
# One testbench run: make sim-workload, or make sim-random PLUSARGS=+seed=3.
PLUSARGS ?=

sim-%: build/$(DESIGN)/bench.f
	$(SIM) sim -f $< --top $(BENCH_TOP) +test=$* $(PLUSARGS)

# A gate-level netlist runs with the cells' specify blocks off: $(call SIM_NETLIST,FILE_LIST,TOP).
SIM_NETLIST = $(SIM) sim -nospecify --threads $(THREADS) -f $(1) --top $(2)

# EQUIVALENCE
# The checker refuses symbolic links and inputs in its working folder, so it runs in the real
# build folder with its inputs one level below.
EQUIV_DIR = $(or $(realpath build),$(error the build folder is missing))/$(DESIGN)/equiv

build/%/equiv.pass: build/%/synth.v build/%/rtl.f
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp build/$*/synth.v $(EQUIV_DIR)/in/net.v
	cp -r build/$*/stages $(EQUIV_DIR)/in/stages
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(shell cat build/$*/synth_liberty.txt)) \
	    --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v -f build/$*/rtl.f
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: $(DESIGN)" \
	    "verilog_design2_top: $(DESIGN)" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(shell cat build/$*/synth_liberty.txt))))]" \
	    "mode: replace" \
	    "reset: {$(subst @,$(space),$(subst $(space),$(comma) ,$(patsubst %,%:@0,$(strip $(RESET_PORTS)))))}" \
	    "reset_cycles: 16" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(CLOCK_PORTS))))]" \
	    "control_rule: off" \
	    "constants: {$(TEST_ENABLE): 0}" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: 3600" \
	    "threads: $(THREADS)" \
	    "report_json: report.json" \
	    "log_file: equiv.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml
	touch $@

endif
