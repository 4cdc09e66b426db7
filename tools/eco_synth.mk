# ECO SYNTHESIS
# The patched RTL goes through the same script, constraints and libraries as
# the frozen RTL. Its netlist is the one that the ECO copies logic from.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/fld_synth.v

$(ECO_NETLIST): $(ECO_DESIGN) tools/synth.tcl $(wildcard constraints/*.sdc) $(PLAIN_LIBS)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn tools/synth.tcl $< $(SKID_DEPTH) $(LIB_DIR) $(ECO_SYNTH_DIR) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/cell_kinds.txt

.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)
