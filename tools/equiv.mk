EQUIV_SCRIPT := tools/equiv.sh tools/equiv_drop_ports.py
EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh
EQUIV_BUDGET ?= 600

# The work folders resolve the build link, which the checker refuses.
EQUIV_ROOT = $(or $(realpath build),$(error the build folder is missing))

# Synthesis leaves its stages, Liberty list and file list beside the netlist, and both checks
# take them from there.
EQUIV_SYNTH_DIR ?= build/$(DESIGN)

EQUIV_OPTIONS = --top $(DESIGN) --rtl $(EQUIV_SYNTH_DIR)/rtl.f \
    --liberty $(EQUIV_SYNTH_DIR)/synth_liberty.txt --stages $(EQUIV_SYNTH_DIR)/stages \
    $(addprefix --clock ,$(CLOCK_PORTS)) --threads $(THREADS) --budget $(EQUIV_BUDGET)

# SYNTHESIZED NETLIST
build/%/equiv.pass: EQUIV_SYNTH_DIR = build/$*
build/%/equiv.pass: build/%/synth.v build/%/rtl.f $(EQUIV_SCRIPT)
	rm -f $@
	$(EQUIV_RUN) $(EQUIV_OPTIONS) $< $(EQUIV_ROOT)/$*/equiv
	touch $@

# STITCHED OR ROUTED NETLIST
# make equiv-final NETLIST=FILE checks another netlist of the layout. The flow's own NETLIST is
# its synthesis input, so only a value from the command line counts here. The chains are held in
# functional mode, and the scan outputs, which the RTL ties low, are left out on both sides.
EQUIV_FINAL_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),build/$(DESIGN)/final.v)
EQUIV_FINAL_DIR ?= $(EQUIV_ROOT)/$(DESIGN)/equiv_final

.PHONY: equiv-final
equiv-final: $(EQUIV_FINAL_NETLIST) $(EQUIV_SYNTH_DIR)/rtl.f $(EQUIV_SCRIPT)
	$(EQUIV_RUN) $(EQUIV_OPTIONS) --const $(TEST_ENABLE)=0 $(addprefix --drop-port ,$(SCAN_OUTPUTS)) \
	    $< $(EQUIV_FINAL_DIR)
