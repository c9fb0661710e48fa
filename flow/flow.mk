
BUILD_DIR ?= $(or $(BUILD),build/dws)
NETLIST ?= $(or $(SYNTH_NETLIST),$(BUILD_DIR)/synth.v)
SDC ?= constraints/dws_func.sdc
PICTURE ?= doc/layout_placed.png
export BUILD_DIR NETLIST SDC

FLOW_COMMON = flow/load.tcl flow/settings.tcl
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl \
                    flow/pins_west.txt flow/pins_east.txt flow/pins_south.txt

.PHONY: floorplan place placed-timing picture pin-order check-floorplan

floorplan: $(BUILD_DIR)/1_floorplan.odb
place: $(BUILD_DIR)/2_place.odb
placed-timing: $(BUILD_DIR)/reports/placed_summary.txt
picture: $(PICTURE)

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

$(BUILD_DIR)/reports/placed_summary.txt: $(BUILD_DIR)/2_place.odb $(SDC) flow/placed_timing.tcl $(FLOW_COMMON)
	$(call run_stage,placed_timing)

# PICTURE
# The viewer draws no standard cell under about a pixel, so the picture is drawn large and reduced.
OPENROAD_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

$(PICTURE): $(BUILD_DIR)/placed.def flow/picture.tcl flow/settings.tcl
	@mkdir -p $(BUILD_DIR)/logs
	PICTURE=$(BUILD_DIR)/layout_placed_full.png $(OPENROAD_RUN) flow/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/picture.log; exit 1; }
	magick $(BUILD_DIR)/layout_placed_full.png -resize 600x -colors 16 $@

# CHECKS
pin-order:
	tclsh flow/pin_order.tcl

check-floorplan: $(BUILD_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/placed.def --settings flow/settings.tcl --pins flow
