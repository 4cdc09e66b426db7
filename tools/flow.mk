# SYNTHESIS AND EQUIVALENCE

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SKID_DEPTH ?= 6
# A speed grade gives its own design description and synthesis settings.
DESIGN_FILE ?= design.json
SYNTH_GRADE ?=
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

# LIBRARIES
# The slow corner in the three Vt flavours, unpacked once for every tool that reads them.
LIB_DIR := $(BUILD)/fld/lib
PACKED_GROUPS := INVBUF_%_SS_nldm_220122 SIMPLE_%_SS_nldm_211120 AO_%_SS_nldm_211120 OA_%_SS_nldm_211120
VT_NAMES := LVT RVT SLVT
PLAIN_LIBS := $(foreach vt,$(VT_NAMES),$(foreach group,$(PACKED_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))
SEQ_LIBS := $(foreach vt,$(VT_NAMES),$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@.part
	mv $@.part $@

# SYNTHESIS
SYNTH_DIR ?= $(BUILD)/fld/synth
SYNTH_NETLIST := $(SYNTH_DIR)/fld_synth.v

$(SYNTH_NETLIST): $(call stamped,$(DESIGN_FILE) $(RTL_FILES) tools/synth.tcl $(SYNTH_GRADE) $(wildcard constraints/*.sdc)) $(PLAIN_LIBS)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(DESIGN_FILE) $(SKID_DEPTH) $(LIB_DIR) $(SYNTH_DIR) $(SYNTH_GRADE) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cell_kinds.txt

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The last netlist of the flow against the RTL. Once the chains are stitched, the
# layout rules set EQ_NETLIST and EQ_SCAN_PORTS, and the scan outputs leave both sides.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_SCAN_PORTS ?=
EQ_WALL ?= 3600
EQ_DIR ?= $(BUILD)/fld/eqcheck
EQ_LIBS := $(PLAIN_LIBS) $(SEQ_LIBS) $(MACRO_LIBS)

# An x, undriven net or unguarded case in the RTL must let any value pass there,
# so its findings switch the reference's unknowns to don't-care.
equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top fld_top -G SKID_DEPTH=$(SKID_DEPTH) $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix --remove-port ,$(EQ_SCAN_PORTS)) --all-boxes --threads $(THREADS) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.found $(RTL_FILES)
	python3 tools/eqcheck_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v fld_top $(EQ_SCAN_PORTS)
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.found; then golden_x=dont_care; fi; \
	libs=$$(for lib in $(EQ_LIBS); do printf "'%s', " $$(realpath $$lib); done); \
	sed -e "s|@LIBS@|$${libs%, }|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@WALL@|$(EQ_WALL)|" \
	  -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml
