# HOLD ECO
# Release 1.1 is an ECO on the routed database of release 1.0, which the flow still builds in
# $(BUILD). The ECO writes its own folder, and the flow's later stages (extraction, routed timing,
# GDS, views) and the own checks run on it with BUILD_DIR pointing there.
ECO_DIR := build/$(DESIGN)_eco
ECO_START := $(BUILD)/final.odb
ECO_SCRIPTS := eco/hold_repair.tcl eco/hold_route.tcl
ECO_VIEW_INPUTS = $(VIEW_INPUTS) eco

.PHONY: eco eco-routed-timing eco-views eco-own-checks eco-picture

define run_eco_stage
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk defines the place-and-route command" >&2; exit 1; }
	@mkdir -p $(ECO_DIR)/logs
	BUILD_DIR=$(ECO_DIR) ECO_START=$(ECO_START) $(PNR_RUN) -log $(ECO_DIR)/logs/$(1).log eco/$(1).tcl > /dev/null \
	  || { tail -20 $(ECO_DIR)/logs/$(1).log; exit 1; }
endef

# Inside the ECO's folder the flow's rules run, and its last stage is the ECO's database.
ifneq ($(BUILD_DIR),$(ECO_DIR))
$(ECO_DIR)/eco_groute.odb: $(ECO_START) eco/hold_repair.tcl flow/corners.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run_eco_stage,hold_repair)

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(ECO_DIR)/eco_groute.odb eco/hold_route.tcl \
    flow/corners.tcl $(FLOW_COMMON)
	$(call run_eco_stage,hold_route)
endif

# The stages after the ECO are the flow's own, on the ECO's folder. The ECO's database stands in
# for the flow's last stage, which make must not run there.
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) CHECK_BUILD=$(ECO_DIR) FINAL_INPUTS= \
  VIEW_INPUTS="$(ECO_VIEW_INPUTS)"

eco: $(ECO_DIR)/final.odb
	$(ECO_MAKE) final

eco-routed-timing: eco
	$(ECO_MAKE) routed-timing

eco-views: eco
	$(ECO_MAKE) views

eco-picture: eco
	$(ECO_MAKE) picture-routed ROUTED_PICTURE=doc/layout_routed_eco.png

# The scan flush and the clock tree check read the ECO's routed netlist and database.
ECO_OWN_CHECKS := clock-tree-check slvt-share power-ratios idle-macro-check x-check timing-model-check

eco-own-checks: eco
	status=0; \
	for check in $(ECO_OWN_CHECKS); do $(ECO_MAKE) $$check || status=1; done; \
	$(MAKE) --no-print-directory eco-scan-flush || status=1; \
	exit $$status

# SCAN FLUSH
# The chains are those that the flow stitched, flushed through the ECO's routed netlist.
ECO_FLUSH_DIR = $(ECO_DIR)/scan_flush
.PHONY: eco-scan-flush

eco-scan-flush: $(ECO_DIR)/eco_scan_flush.pass

$(ECO_DIR)/eco_scan_flush.pass: $(ECO_DIR)/final.v $(BUILD)/scan_chains.txt scripts/scan_flush.py $(MACRO_MODELS)
	@test -n "$(SIM_NETLIST)" || { echo "SIM_NETLIST is not set: tools/tools.mk defines the netlist simulation" >&2; exit 1; }
	rm -rf $(ECO_FLUSH_DIR) $@
	python3 scripts/scan_flush.py prepare --netlist $(ECO_DIR)/final.v --chains $(BUILD)/scan_chains.txt \
	  --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) --out $(ECO_FLUSH_DIR)
	status=0; $(call SIM_NETLIST,$(ECO_FLUSH_DIR)/files.f,scan_flush_tb) > $(ECO_FLUSH_DIR)/simulation.log 2>&1 || status=$$?; \
	python3 scripts/scan_flush.py check --chains $(BUILD)/scan_chains.txt --log $(ECO_FLUSH_DIR)/simulation.log \
	  && test $$status -eq 0 || { tail -5 $(ECO_FLUSH_DIR)/simulation.log; exit 1; }
	touch $@

# EQUIVALENCE
# The ECO's routed netlist against the RTL, as the flow's own.
.PHONY: eco-equiv
eco-equiv: $(ECO_DIR)/final.v
	$(MAKE) --no-print-directory equiv-final NETLIST=$(ECO_DIR)/final.v EQUIV_FINAL_DIR=$(EQUIV_ROOT)/$(DESIGN)_eco/equiv_final

# ROUTE GATE
.PHONY: eco-route-gate
eco-route-gate: eco-routed-timing
	$(ECO_MAKE) route-gate ROUTE_GATE_OPTIONS="--drc eco_drc.rpt"

# PORT HOLD ARCS
# The largest hold requirement of each port group in the committed models of both releases.
.PHONY: port-hold-arcs
port-hold-arcs:
	python3 scripts/port_hold_arcs.py $(foreach corner,SS TT FF,views/dws_$(corner).lib) \
	  $(foreach corner,SS TT FF,views/release_1_0/dws_$(corner).lib)

# MAP OF THE ADDED CELLS
# Where the ECO's cells went, one pixel a micron, with the macros in grey.
ECO_CELL_MAP ?= doc/eco_hold_cells.png
.PHONY: eco-cell-map
eco-cell-map: $(ECO_DIR)/final.def $(ECO_START) scripts/cell_map.py
	python3 scripts/cell_map.py --start $(BUILD)/final.def --final $(ECO_DIR)/final.def \
	  --macro fakeram7_128x64=16.72,21.6 --macro fakeregfile_64x64=8.36,28.0 --out $(ECO_DIR)/eco_hold_cells.ppm
	magick $(ECO_DIR)/eco_hold_cells.ppm -filter point -resize 200% $(ECO_CELL_MAP)
