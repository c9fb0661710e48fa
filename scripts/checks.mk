CHECK_TARGETS := slvt-share power-ratios power-breakdown idle-macro-check x-check
.PHONY: $(CHECK_TARGETS)

CHECK_BUILD ?= $(or $(BUILD),build/dws)
CHECKS_DIR ?= $(CHECK_BUILD)/checks

# The flow uses NETLIST for its own input netlist, so the checks set theirs per target, where a
# command-line value still wins. SPEF=none runs the power ratios without parasitics, as a trial
# on a placed netlist.
$(CHECK_TARGETS): NETLIST = $(CHECK_BUILD)/final.v
$(CHECK_TARGETS): SPEF = $(CHECK_BUILD)/final.spef
$(CHECK_TARGETS): DEF = $(if $(wildcard $(CHECK_BUILD)/final.def),$(CHECK_BUILD)/final.def,$(CHECK_BUILD)/placed.def)
$(CHECK_TARGETS): SDC = constraints/dws_func.sdc

CHECK_CELL_MODELS ?= $(or $(CELL_MODELS),$(FLOW_HOME)/platforms/asap7/verilog/stdcell)
CHECK_MACRO_MODELS ?= $(or $(MACRO_MODELS),models/fakeram7_128x64.sv models/fakeregfile_64x64.sv)
CHECK_MACROS ?= fakeram7_128x64 fakeregfile_64x64
CHECK_TIMEOUT ?= 3600

define require_simulator
	@$(if $(value SIM_NETLIST),true,echo "SIM_NETLIST is not set: tools/tools.mk defines the netlist simulation" >&2; exit 1)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set: the cell models are under it" >&2; exit 1; }
	@test -f "$(NETLIST)" || { echo "missing netlist: $(NETLIST)" >&2; exit 1; }
endef

# SLVT SHARE
slvt-share:
	python3 scripts/slvt_share.py --def $(DEF) --macros $(CHECK_MACROS) --limit-pct 25

# BENCH ON THE NETLIST
# $(call bench_files,DIR) writes the file list of the testbench on the netlist, and
# $(call bench_run,DIR,NAME,PLUSARGS,VCD) runs it into DIR/NAME.sim.log. The harness opens the
# activity window and ends the run when the window closes, unless the window lasts to the
# bench's own end.
BENCH_HARNESS = tests/cases/dws_gate_bench.sv tests/cases/dws_macro_enable_watch.sv

bench_files = python3 scripts/gate_sim.py files --bench --netlist $(NETLIST) --cell-models $(CHECK_CELL_MODELS) \
  --macro-models $(CHECK_MACRO_MODELS) --harness $(BENCH_HARNESS) --out $(1)

bench_run = timeout $(CHECK_TIMEOUT) $(call SIM_NETLIST,$(1)/files.f,dws_gate_bench) $(3) +vcd=$(4) \
  > $(1)/$(2).sim.log 2>&1 || { tail -20 $(1)/$(2).sim.log; echo "gate-level run $(2) failed" >&2; exit 1; }

# POWER RATIOS
# Each window starts once the run is steady: 600 cycles after the first fabric request under
# load, where the bench's own throughput window starts, and 200 cycles after in_ready rises
# when idle. The idle window lasts to the end of the run.
POWER_DIR = $(CHECKS_DIR)/power
POWER_RUNS := idle quarter workload
POWER_TEST_idle ?= idle
POWER_TEST_quarter ?= quarter
POWER_TEST_workload ?= workload
POWER_WINDOW_idle := +window_after=ready +window_skip=200 +window_cycles=0
POWER_WINDOW_quarter := +window_after=request +window_skip=600 +window_cycles=4000
POWER_WINDOW_workload := +window_after=request +window_skip=600 +window_cycles=4000
POWER_LIMIT_idle := 15
POWER_LIMIT_quarter := 40

define power_simulation
	$(call bench_run,$(POWER_DIR),$(1),+test=$(POWER_TEST_$(1)) $(POWER_WINDOW_$(1)),$(POWER_DIR)/$(1).vcd)
	python3 scripts/gate_sim.py window --log $(POWER_DIR)/$(1).sim.log --vcd $(POWER_DIR)/$(1).vcd --sdc $(SDC) \
	  $(if $(filter idle,$(1)),--bench-pass)

endef

# The three timer runs of a corner go side by side, since each spends minutes on one thread. The
# limits are judged at SS, and TT is printed beside it. The VCD files take several GB and are
# removed afterwards unless POWER_KEEP_VCD is set.
POWER_CORNERS := SS TT

power-ratios:
	$(require_simulator)
	@$(if $(value OPENROAD_RUN),true,echo "OPENROAD_RUN is not set: tools/tools.mk defines the timer command" >&2; exit 1)
	@test "$(SPEF)" = none || test -f "$(SPEF)" || { echo "missing parasitics: $(SPEF)" >&2; exit 1; }
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	$(call bench_files,$(POWER_DIR))
	$(foreach run,$(POWER_RUNS),$(call power_simulation,$(run)))
	@status=0; \
	for corner in $(POWER_CORNERS); do \
	  pids=""; \
	  for run in $(POWER_RUNS); do \
	    POWER_NETLIST=$(NETLIST) POWER_SPEF=$(SPEF) POWER_VCD=$(POWER_DIR)/$$run.vcd POWER_SCOPE=dws_gate_bench/bench/dut \
	      POWER_RESULT=$(POWER_DIR)/$$run.$$corner.txt POWER_CORNER=$$corner SDC=$(SDC) \
	      timeout $(CHECK_TIMEOUT) env $(OPENROAD_RUN) scripts/power_run.tcl > $(POWER_DIR)/$$run.$$corner.power.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for run in $(POWER_RUNS); do \
	    test -s $(POWER_DIR)/$$run.$$corner.txt || { tail -20 $(POWER_DIR)/$$run.$$corner.power.log; status=1; }; \
	  done; \
	done; \
	test -n "$(POWER_KEEP_VCD)" || rm -f $(POWER_DIR)/*.vcd; \
	test $$status -eq 0 || { echo "a timer run failed" >&2; exit 1; }
	python3 scripts/power_ratios.py --inform --full $(POWER_DIR)/workload.TT.txt \
	  --run idle $(POWER_DIR)/idle.TT.txt $(POWER_LIMIT_idle) --run quarter $(POWER_DIR)/quarter.TT.txt $(POWER_LIMIT_quarter) \
	  | tee $(POWER_DIR)/ratios_tt.txt
	python3 scripts/power_ratios.py --full $(POWER_DIR)/workload.SS.txt \
	  --run idle $(POWER_DIR)/idle.SS.txt $(POWER_LIMIT_idle) --run quarter $(POWER_DIR)/quarter.SS.txt $(POWER_LIMIT_quarter) \
	  | tee $(POWER_DIR)/ratios.txt

# POWER BREAKDOWN
# The idle and full-load power by class, flavour and unit, from the VCD files that the power
# ratios keep with POWER_KEEP_VCD=1.
BREAKDOWN_RUNS := idle workload
BREAKDOWN_CORNER ?= SS

power-breakdown:
	@for run in $(BREAKDOWN_RUNS); do \
	  test -s $(POWER_DIR)/$$run.vcd || { echo "missing $(POWER_DIR)/$$run.vcd: make power-ratios POWER_KEEP_VCD=1" >&2; exit 1; }; \
	done
	@for run in $(BREAKDOWN_RUNS); do \
	  POWER_NETLIST=$(NETLIST) POWER_SPEF=$(SPEF) POWER_VCD=$(POWER_DIR)/$$run.vcd POWER_SCOPE=dws_gate_bench/bench/dut SDC=$(SDC) \
	    BREAKDOWN_RESULT=$(POWER_DIR)/$$run.breakdown.txt POWER_CORNER=$(BREAKDOWN_CORNER) \
	    timeout $(CHECK_TIMEOUT) env $(OPENROAD_RUN) scripts/power_breakdown.tcl > $(POWER_DIR)/$$run.breakdown.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/$$run.breakdown.log; exit 1; }; \
	  sed -n '1,/^BY CLASS AND FLAVOUR/p' $(POWER_DIR)/$$run.breakdown.txt; \
	done

# IDLE MACRO ENABLES
IDLE_DIR = $(CHECKS_DIR)/idle
IDLE_TEST ?= idle

idle-macro-check:
	$(require_simulator)
	rm -rf $(IDLE_DIR) && mkdir -p $(IDLE_DIR)
	$(call bench_files,$(IDLE_DIR))
	$(call bench_run,$(IDLE_DIR),idle,+test=$(IDLE_TEST) +window_after=ready +window_skip=0 +window_cycles=0,none)
	python3 scripts/gate_sim.py enables --log $(IDLE_DIR)/idle.sim.log --netlist $(NETLIST)

# X CHECK
XCHECK_DIR = $(CHECKS_DIR)/x_check

x-check:
	$(require_simulator)
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	python3 scripts/gate_sim.py files --netlist $(NETLIST) --cell-models $(CHECK_CELL_MODELS) \
	  --macro-models $(CHECK_MACRO_MODELS) --harness tests/cases/dws_x_check.sv --out $(XCHECK_DIR)
	timeout $(CHECK_TIMEOUT) $(call SIM_NETLIST,$(XCHECK_DIR)/files.f,dws_x_check) > $(XCHECK_DIR)/x_check.sim.log 2>&1 \
	  || { tail -20 $(XCHECK_DIR)/x_check.sim.log; python3 scripts/gate_sim.py unknowns --log $(XCHECK_DIR)/x_check.sim.log; exit 1; }
	python3 scripts/gate_sim.py unknowns --log $(XCHECK_DIR)/x_check.sim.log

# THROUGHPUT SWEEP
# The workload run in the simulator at several home round trips, each held to 0.99 of
# min(1, 16 T / R). A run that fails or prints no figure fails the check.
THROUGHPUT_DIR = $(CHECKS_DIR)/throughput
THROUGHPUT_ROUND_TRIPS := 160 176 200 240 320

.PHONY: throughput-sweep
throughput-sweep: $(BUILD)/bench.f $(BUILD)/bench_cells.v
	rm -rf $(THROUGHPUT_DIR) && mkdir -p $(THROUGHPUT_DIR)
	for trip in $(THROUGHPUT_ROUND_TRIPS); do \
	  $(MAKE) --no-print-directory sim-workload PLUSARGS=+round_trip=$$trip > $(THROUGHPUT_DIR)/workload_$$trip.log 2>&1 || true; \
	done
	python3 scripts/throughput_sweep.py --out $(THROUGHPUT_DIR)/table.txt \
	  $(foreach trip,$(THROUGHPUT_ROUND_TRIPS),--run $(trip) $(THROUGHPUT_DIR)/workload_$(trip).log)

# CASCADED CLOCK GATES
# Every bench run of design.json on the RTL, with a probe bound to every clock gate. A gate whose
# enable is high at an edge of clk_core must see that edge at its clock input, which a gate behind
# another gate misses when the enable ahead does not cover its own. The count is that of the RTL's
# gates, and the two gates of the register port's own clock are the only ones left out.
CASCADE_DIR = $(CHECKS_DIR)/cascade
CASCADE_GATES := 1255
CASCADE_OTHER_CLOCK := u_cfg_port.u_command_gate u_cfg_port.u_response_gate

.PHONY: gate-cascade-check
gate-cascade-check: $(BUILD)/bench.f $(BUILD)/bench_cells.v
	rm -rf $(CASCADE_DIR) && mkdir -p $(CASCADE_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r test rest; do \
	  $(MAKE) --no-print-directory sim-$${test#+test=} BENCH_EXTRA=tests/cases/dws_gate_cascade_watch.sv \
	    PLUSARGS="$$rest" > $(CASCADE_DIR)/$${test#+test=}.log 2>&1 || true; \
	done
	python3 scripts/gate_cascade.py --gates $(CASCADE_GATES) --other-clock $(CASCADE_OTHER_CLOCK) \
	  --runs $$(python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))') \
	  $(CASCADE_DIR)/*.log

# The same rule proved for any state and input: each enable behind another gate implies that
# gate's enable or test enable. The registers become inputs, and gates and macros black boxes.
CASCADE_PROOF_DIR = $(CHECKS_DIR)/cascade_proof
CASCADE_MODULES := dws_chunk_table dws_join dws_tracker
CASCADE_CHILDREN := 1088

.PHONY: gate-cascade-proof
gate-cascade-proof:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set: the macro views are under it" >&2; exit 1; }
	rm -rf $(CASCADE_PROOF_DIR)
	python3 scripts/gate_cascade_proof.py --blackbox tests/cases/dws_clock_gate_blackbox.sv \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	  --modules $(CASCADE_MODULES) --children $(CASCADE_CHILDREN) --out $(CASCADE_PROOF_DIR)
