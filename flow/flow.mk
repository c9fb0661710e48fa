
BUILD_DIR ?= $(or $(BUILD),build/dws)
NETLIST ?= $(or $(SYNTH_NETLIST),$(BUILD_DIR)/synth.v)
SDC ?= constraints/dws_func.sdc
PICTURE ?= doc/layout_placed.png
export BUILD_DIR NETLIST SDC

FLOW_COMMON = flow/load.tcl flow/settings.tcl
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl \
                    flow/pins_west.txt flow/pins_east.txt flow/pins_south.txt

.PHONY: floorplan place placed-timing picture pin-order check-floorplan scan scan-flush
.PHONY: cts route final clock-tree-check

floorplan: $(BUILD_DIR)/1_floorplan.odb
place: $(BUILD_DIR)/2_place.odb
placed-timing: $(BUILD_DIR)/reports/placed_summary.txt
picture: $(PICTURE)
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/final.odb
final: $(BUILD_DIR)/final.gds
scan: $(BUILD_DIR)/3_scan.odb
scan-flush: $(BUILD_DIR)/scan_flush.pass

# STAGES
# Each stage reads the database of the one before, so a change reruns only what follows it.
define run_stage
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk defines the place-and-route command" >&2; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs
	$(PNR_RUN) -log $(BUILD_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null || { tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; }
endef

$(BUILD_DIR)/1_floorplan.odb: $(NETLIST) $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON)
	$(call run_stage,floorplan)

$(BUILD_DIR)/2_place.odb $(BUILD_DIR)/placed.def &: $(BUILD_DIR)/1_floorplan.odb $(SDC) flow/place.tcl $(FLOW_COMMON)
	$(call run_stage,place)

$(BUILD_DIR)/3_scan.odb $(BUILD_DIR)/stitched.def $(BUILD_DIR)/stitched.v $(BUILD_DIR)/scan_chains.txt &: \
    $(BUILD_DIR)/2_place.odb $(SDC) flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,scan_stitch)

$(BUILD_DIR)/reports/placed_summary.txt: $(BUILD_DIR)/2_place.odb $(SDC) flow/placed_timing.tcl $(FLOW_COMMON)
	$(call run_stage,placed_timing)

# The clock tree starts from the scan-stitched database unless told otherwise.
CTS_INPUT ?= $(BUILD_DIR)/3_scan.odb
export CTS_INPUT

$(BUILD_DIR)/4_cts.odb: $(CTS_INPUT) $(SDC) flow/cts.tcl flow/corners.tcl $(FLOW_COMMON)
	$(call run_stage,cts)

$(BUILD_DIR)/5_groute.odb: $(BUILD_DIR)/4_cts.odb flow/global_route.tcl flow/corners.tcl $(FLOW_COMMON)
	$(call run_stage,global_route)

$(BUILD_DIR)/6_fill.odb: $(BUILD_DIR)/5_groute.odb flow/route.tcl flow/corners.tcl $(FLOW_COMMON)
	$(call run_stage,route)

# The last repairs work on the extracted routes, and their changes are routed again: setup, leakage
# and hold with SS and FF loaded, then setup with SS alone, which judges the port budgets as
# sign-off does. An ECO's folder sets FINAL_INPUTS empty, since its own stage wrote the database.
$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/6_fill.odb flow/eco.tcl flow/corners.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run_stage,eco)

FINAL_INPUTS ?= $(BUILD_DIR)/7_eco.odb flow/eco_setup.tcl flow/corners.tcl $(FLOW_COMMON) $(SDC_FILES)

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(FINAL_INPUTS)
	$(call run_stage,eco_setup)

# PICTURE
# The viewer draws no standard cell under about a pixel, so the picture is drawn large and reduced.
OPENROAD_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

ROUTED_PICTURE ?= doc/layout_routed.png
.PHONY: picture-routed
picture-routed: $(ROUTED_PICTURE)

# The routed picture shows the upper signal layers, where the long wires run.
$(ROUTED_PICTURE): $(BUILD_DIR)/final.def flow/picture.tcl flow/settings.tcl
	@mkdir -p $(BUILD_DIR)/logs
	PICTURE=$(BUILD_DIR)/layout_routed_full.png PICTURE_DEF=$< PICTURE_LAYERS="M5 M6 M7" $(OPENROAD_RUN) flow/picture.tcl \
	  > $(BUILD_DIR)/logs/picture_routed.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/picture_routed.log; exit 1; }
	magick $(BUILD_DIR)/layout_routed_full.png -resize 600x -colors 32 $@

$(PICTURE): $(BUILD_DIR)/placed.def flow/picture.tcl flow/settings.tcl
	@mkdir -p $(BUILD_DIR)/logs
	PICTURE=$(BUILD_DIR)/layout_placed_full.png $(OPENROAD_RUN) flow/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/picture.log; exit 1; }
	magick $(BUILD_DIR)/layout_placed_full.png -resize 600x -colors 16 $@

# GDS
# The viewer reads the DEF with LEF paths from its technology file, and takes relative paths from
# the DEF's folder, so the stream gets a copy of the platform's file with the paths made absolute.
# The fake macros have no layout of their own and stay empty.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach tag,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
           $(ASAP7_DIR)/lef/fakeram7_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS = $(foreach tag,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# The merge stamps the library and each structure with the time of writing, so the dates are
# cleared afterwards, and a rebuild of the same layout gives the same stream.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def scripts/gds_clear_dates.py
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set: the platform's layouts are under it" >&2; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(ASAP7_DIR)/KLayout/asap7.lyt > $(BUILD_DIR)/final.lyt
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT_RUN) -rd design_name=$(DESIGN) -rd in_def=$< \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD_DIR)/final.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/gds.log; rm -f $@; exit 1; }
	python3 scripts/gds_clear_dates.py $@ || { rm -f $@; exit 1; }

# CHECKS
# The tree is measured as routed, on the extracted parasitics.
clock-tree-check: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	@mkdir -p $(BUILD_DIR)/logs
	CLOCK_CHECK_DB=$(BUILD_DIR)/final.odb CLOCK_CHECK_SPEF=$(BUILD_DIR)/final.spef $(PNR_RUN) -log $(BUILD_DIR)/logs/clock_tree_check.log \
	  scripts/clock_tree_check.tcl > /dev/null || { tail -20 $(BUILD_DIR)/logs/clock_tree_check.log; exit 1; }
	cat $(BUILD_DIR)/reports/clock_tree.txt

pin-order:
	tclsh flow/pin_order.tcl

# The integration notes' pin tables must be those that the pin lists give, and agree with the
# placed pins.
PIN_TABLE = doc/pin_order.rst

check-floorplan: $(BUILD_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/placed.def --settings flow/settings.tcl --pins flow
	python3 scripts/pin_table.py --out $(BUILD_DIR)/pin_order.rst --def $(BUILD_DIR)/placed.def
	cmp $(BUILD_DIR)/pin_order.rst $(PIN_TABLE) || { echo "$(PIN_TABLE) is out of date: make pin-table" >&2; exit 1; }

.PHONY: pin-table
pin-table: $(BUILD_DIR)/placed.def
	python3 scripts/pin_table.py --out $(PIN_TABLE) --def $(BUILD_DIR)/placed.def

# The flush simulates the netlist written from the stitched database, with the kit's cell models
# and no cell timing.
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS ?= models/fakeram7_128x64.sv models/fakeregfile_64x64.sv
FLUSH_DIR = $(BUILD_DIR)/scan_flush

$(BUILD_DIR)/scan_flush.pass: $(BUILD_DIR)/stitched.v $(BUILD_DIR)/scan_chains.txt scripts/scan_flush.py $(MACRO_MODELS)
	@test -n "$(SIM_NETLIST)" || { echo "SIM_NETLIST is not set: tools/tools.mk defines the netlist simulation" >&2; exit 1; }
	rm -rf $(FLUSH_DIR) $@
	python3 scripts/scan_flush.py prepare --netlist $(BUILD_DIR)/stitched.v --chains $(BUILD_DIR)/scan_chains.txt \
	  --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) --out $(FLUSH_DIR)
	status=0; $(call SIM_NETLIST,$(FLUSH_DIR)/files.f,scan_flush_tb) > $(FLUSH_DIR)/simulation.log 2>&1 || status=$$?; \
	python3 scripts/scan_flush.py check --chains $(BUILD_DIR)/scan_chains.txt --log $(FLUSH_DIR)/simulation.log \
	  && test $$status -eq 0 || { tail -5 $(FLUSH_DIR)/simulation.log; exit 1; }
	touch $@

# ROUTED TIMING
# Extraction and the layout counts first, then slack in every mode, one corner a session.
routed-timing: $(BUILD_DIR)/reports/routed_summary.txt

$(BUILD_DIR)/final.spef $(BUILD_DIR)/reports/routed_layout.txt &: $(BUILD_DIR)/final.odb flow/extract.tcl \
    flow/corners.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run_stage,extract)

$(BUILD_DIR)/reports/routed_summary.txt: $(BUILD_DIR)/final.spef $(BUILD_DIR)/reports/routed_layout.txt \
    flow/routed_timing.tcl
	@for corner in SS TT FF; do \
	    CORNER=$$corner $(PNR_RUN) -log $(BUILD_DIR)/logs/routed_timing_$$corner.log flow/routed_timing.tcl > /dev/null & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	test $$status -eq 0 || { tail -n 20 $(BUILD_DIR)/logs/routed_timing_*.log; exit 1; }
	cat $(BUILD_DIR)/reports/routed_layout.txt $(foreach corner,SS TT FF,$(BUILD_DIR)/reports/routed_slack_$(corner).txt) > $@

# The gate fails on what CI must not pass: router markers, unrouted nets, an unconnected supply,
# unconstrained endpoints, constraints that match nothing, and negative slack without a pending row.
ROUTE_GATE_OPTIONS ?=

route-gate: $(BUILD_DIR)/reports/routed_summary.txt
	python3 scripts/route_gate.py --reports $(BUILD_DIR)/reports --logs $(BUILD_DIR)/logs --pending signoff/pending $(ROUTE_GATE_OPTIONS)

# IR SOURCES
# Sign-off feeds the supply at the bumps' points on the M9 straps; the committed list must match
# the routed grid.
BUMP_SOURCES = signoff/$(DESIGN)_bumps.toml
.PHONY: routed-timing route-gate bump-sources bump-sources-current

bump-sources: $(BUILD_DIR)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $< --out $(BUMP_SOURCES)

bump-sources-current: $(BUILD_DIR)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $< --out $(BUILD_DIR)/bumps.toml
	cmp $(BUILD_DIR)/bumps.toml $(BUMP_SOURCES) || { echo "$(BUMP_SOURCES) is out of date: make bump-sources" >&2; exit 1; }

# HAND-OFF VIEWS
# GDS, netlist and SPEF come from their stages. The abstract, one timing model a corner and the
# constraints of each mode come from the routed database, each in a session of its own. Each view
# begins with a line naming its generator and the last commit that changed the design's inputs; the
# committed abstract and models are copies of these (signoff/dws.toml compares them).
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_INPUTS = rtl design.json models constraints tools/*.tcl tools/*.mk tools/*.sh tools/*.py flow/*.tcl flow/*.txt
VIEW_COMMIT = $(shell git log -1 --format=%h -- $(VIEW_INPUTS))$(if $(shell git status --porcelain -- $(VIEW_INPUTS)),-modified)
VIEW_MODES = func shift mbist
.PHONY: views

# $(call view_header,FILE,COMMENT_START,COMMENT_END,WHAT) puts our first line in place of the timer's.
view_header = sed -i -e "1i $(2) $(4), from the routed layout of commit $(VIEW_COMMIT)$(if $(3), $(3))" -e '/generated-by:/d' $(1)

# A GDS has no room for a text line, so the manifest names its generator and every file's checksum.
views: $(VIEWS_DIR)/dws.lef $(BUILD_DIR)/final.gds
	rm -f $(VIEWS_DIR)/final.v $(VIEWS_DIR)/final.spef $(VIEWS_DIR)/final.gds
	cp $(BUILD_DIR)/final.gds $(VIEWS_DIR)/dws.gds
	{ echo "// Netlist of dws with its scan chains, written by flow/eco_setup.tcl, from the routed layout of commit $(VIEW_COMMIT)"; \
	  cat $(BUILD_DIR)/final.v; } > $(VIEWS_DIR)/dws.v
	for corner in SS TT FF; do \
	  { echo "// Parasitics of dws at $$corner, written by flow/extract.tcl, from the routed layout of commit $(VIEW_COMMIT)"; \
	    echo "// The kit has one set of extraction rules, so the files of the three corners are equal below these lines"; \
	    cat $(BUILD_DIR)/final.spef; } > $(VIEWS_DIR)/dws_$$corner.spef || exit 1; \
	done
	cd $(VIEWS_DIR) && { \
	  echo "Hand-off views of dws, written by make views, from the routed layout of commit $(VIEW_COMMIT)"; \
	  echo "dws.gds is final.gds, merged from final.def and the cells' layouts by the platform's def2stream.py, with its dates cleared"; \
	  echo; sha256sum dws.gds dws.lef dws.v dws_pg.v dws_SS.lib dws_TT.lib dws_FF.lib \
	    dws_SS.spef dws_TT.spef dws_FF.spef $(foreach mode,$(VIEW_MODES),dws_$(mode).sdc); } > MANIFEST.txt
	ls -l $(VIEWS_DIR)

$(VIEWS_DIR)/dws.lef: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/views.tcl flow/views_sdc.tcl flow/corners.tcl \
    $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(VIEWS_DIR) $(BUILD_DIR)/logs
	@for corner in SS TT FF; do \
	    CORNER=$$corner $(PNR_RUN) -log $(BUILD_DIR)/logs/views_$$corner.log flow/views.tcl > /dev/null & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	test $$status -eq 0 || { tail -n 20 $(BUILD_DIR)/logs/views_*.log; exit 1; }
	@for mode in $(VIEW_MODES); do \
	    VIEW_MODE=$$mode $(PNR_RUN) -log $(BUILD_DIR)/logs/views_$$mode.log flow/views_sdc.tcl > /dev/null & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	test $$status -eq 0 || { tail -n 20 $(BUILD_DIR)/logs/views_*.log; exit 1; }
	test -s $(VIEWS_DIR)/dws_pg.v
	for corner in SS TT FF; do test -s $(VIEWS_DIR)/dws_$$corner.lib || exit 1; \
	    $(call view_header,$(VIEWS_DIR)/dws_$$corner.lib,/*,*/,Timing model of dws in the functional mode at $$corner$(comma) written by flow/views.tcl); done
	for mode in $(VIEW_MODES); do test -s $(VIEWS_DIR)/dws_$$mode.sdc || exit 1; \
	    $(call view_header,$(VIEWS_DIR)/dws_$$mode.sdc,#,,Constraints of dws in mode $$mode$(comma) written by flow/views_sdc.tcl); done
	$(call view_header,$(VIEWS_DIR)/dws_pg.v,//,,Netlist of dws with supply pins$(comma) written by flow/views.tcl)
	test -s $@ && $(call view_header,$@,#,,Abstract of dws$(comma) written by flow/views.tcl)

# TIMING MODEL CHECK
# Each corner's model against the routed design's own timing at that corner, one session at a time.
.PHONY: timing-model-check

timing-model-check: $(VIEWS_DIR)/dws.lef scripts/check_timing_model.tcl
	@mkdir -p $(BUILD_DIR)/reports
	@for corner in SS TT FF; do \
	    report=$(BUILD_DIR)/reports/timing_model_$$corner.txt; \
	    CORNER=$$corner DATABASE=$(BUILD_DIR)/final.odb SPEF=$(BUILD_DIR)/final.spef MODEL=$(VIEWS_DIR)/dws_$$corner.lib \
	      $(PNR_RUN) scripts/check_timing_model.tcl > $$report 2>&1 \
	      || { grep -E 'FAIL|^Error' $$report | head -n 20; exit 1; }; \
	    grep '^timing model' $$report; \
	done
