# ECO SYNTHESIS AND EQUIVALENCE
# The patched RTL goes through the same script, constraints and libraries as
# the frozen RTL. Its netlist is the one that the ECO copies logic from.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/fld_synth.v

$(ECO_NETLIST): $(call stamped,$(ECO_DESIGN) $(wildcard $(ECO_SOURCES)/rtl/*.sv) tools/synth.tcl $(wildcard constraints/*.sdc)) $(PLAIN_LIBS)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO_DESIGN) $(SKID_DEPTH) $(LIB_DIR) $(ECO_SYNTH_DIR) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/cell_kinds.txt

.PHONY: eco-synth eco-equivalence

eco-synth: $(ECO_NETLIST)

# The routed netlist of the ECO against the patched RTL, with the job of the
# placed 1.0 netlist. It has its own recipe, since the 1.0 rule also stands on
# the placed netlist of the frozen RTL.
ECO_EQ_DIR = $(ECO_DIR)/eqcheck

eco-equivalence: $(ECO_DIR)/6_final.v $(ECO_NETLIST)
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	gatesyn ref --top fld_top -G SKID_DEPTH=$(SKID_DEPTH) $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix --remove-port ,$(EQ_SCAN_PORTS)) --all-boxes --threads $(THREADS) \
	  -o $(ECO_EQ_DIR)/in/ref.v --findings $(ECO_EQ_DIR)/in/ref.found $(ECO_RTL_FILES)
	python3 tools/eqcheck_ports.py $(ECO_DIR)/6_final.v $(ECO_EQ_DIR)/in/net.v fld_top $(EQ_SCAN_PORTS)
	cp -r $(ECO_SYNTH_DIR)/hints $(ECO_EQ_DIR)/in/hints
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(ECO_EQ_DIR)/in/ref.found; then golden_x=dont_care; fi; \
	libs=$$(for lib in $(EQ_LIBS); do printf "'%s', " $$(realpath $$lib); done); \
	sed -e "s|@LIBS@|$${libs%, }|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@WALL@|$(EQ_WALL)|" \
	  -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml > $(ECO_EQ_DIR)/job.yaml
	cd $$(realpath $(ECO_EQ_DIR)) && eqcheck --config job.yaml
