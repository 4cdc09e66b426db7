# FROZEN RTL EQUIVALENCE
# A change of structure in frozen RTL must leave the function as it was. The RTL of
# FROZEN_REV goes through the same script, constraints and libraries as the
# current RTL, and the two netlists are proved equal.
FROZEN_REV ?= c955cf6
FROZEN_DIR := $(BUILD)/fld/frozen_$(FROZEN_REV)
FROZEN_SOURCES := $(FROZEN_DIR)/sources
FROZEN_SYNTH_DIR := $(FROZEN_DIR)/synth
FROZEN_NETLIST := $(FROZEN_SYNTH_DIR)/fld_synth.v
FROZEN_EQ_DIR := $(FROZEN_DIR)/eqcheck
FROZEN_BAD_DIR := $(FROZEN_DIR)/bad

# Points the file list of a copied design.json at the folder of its copied RTL.
RELOCATE_DESIGN = python3 -c 'import json, sys; path, prefix = sys.argv[1:]; design = json.load(open(path)); \
  design["files"] = [prefix + "/" + name for name in design["files"]]; json.dump(design, open(path, "w"), indent=2)'

# Golden netlist $(1) and candidate netlist $(2) into a fresh job folder $(3).
define write_frozen_job
rm -rf $(3)
mkdir -p $(3)/in
cp $(1) $(3)/in/frozen.v
cp $(2) $(3)/in/current.v
libs=$$(for lib in $(EQ_LIBS); do printf "'%s', " $$(realpath $$lib); done); \
sed -e "s|@LIBS@|$${libs%, }|" -e "s|@WALL@|$(EQ_WALL)|" -e "s|@THREADS@|$(THREADS)|" \
  tools/eqcheck_frozen.yaml > $(3)/job.yaml
endef

# Read from the object store, so the work tree and the index stay as they are. The
# folder is named after the revision, so another FROZEN_REV starts afresh.
$(FROZEN_SOURCES)/design.json:
	rm -rf $(FROZEN_SOURCES)
	mkdir -p $(FROZEN_SOURCES)
	git archive $(FROZEN_REV) design.json rtl | tar -x -C $(FROZEN_SOURCES)
	$(RELOCATE_DESIGN) $@ $(FROZEN_SOURCES)

$(FROZEN_NETLIST): $(FROZEN_SOURCES)/design.json $(call stamped,tools/synth.tcl $(wildcard constraints/*.sdc)) $(PLAIN_LIBS)
	rm -rf $(FROZEN_SYNTH_DIR)
	mkdir -p $(FROZEN_SYNTH_DIR)
	gatesyn tools/synth.tcl $< $(SKID_DEPTH) $(LIB_DIR) $(FROZEN_SYNTH_DIR) 2>&1 | tee $(FROZEN_SYNTH_DIR)/synth.log
	cat $(FROZEN_SYNTH_DIR)/cell_kinds.txt

.PHONY: frozen-synth frozen-equivalence frozen-equivalence-bad

frozen-synth: $(FROZEN_NETLIST)

# The frozen netlist is the golden side and the current one the candidate. Neither
# side carries scan, so both keep every port.
frozen-equivalence: $(FROZEN_NETLIST) $(SYNTH_NETLIST)
	$(call write_frozen_job,$(FROZEN_NETLIST),$(SYNTH_NETLIST),$(FROZEN_EQ_DIR))
	cd $$(realpath $(FROZEN_EQ_DIR)) && eqcheck --config job.yaml

# BAD CASE
# The output buffer of the current RTL pops with no entry held, which loses a beat
# pushed into an empty buffer while ready is high. Only a found difference (exit 1)
# passes here: no answer (exit 2) or a refused job is a failure of the check.
frozen-equivalence-bad: $(FROZEN_NETLIST) design.json $(RTL_FILES)
	rm -rf $(FROZEN_BAD_DIR)
	mkdir -p $(FROZEN_BAD_DIR)/sources/rtl $(FROZEN_BAD_DIR)/synth
	cp design.json $(FROZEN_BAD_DIR)/sources/
	cp $(RTL_FILES) $(FROZEN_BAD_DIR)/sources/rtl/
	sed -i 's/^  assign pop = out_valid\[0\] & ready;$$/  assign pop = ready;/' $(FROZEN_BAD_DIR)/sources/rtl/fld_out_buffer.sv
	grep -qx '  assign pop = ready;' $(FROZEN_BAD_DIR)/sources/rtl/fld_out_buffer.sv
	$(RELOCATE_DESIGN) $(FROZEN_BAD_DIR)/sources/design.json $(FROZEN_BAD_DIR)/sources
	gatesyn tools/synth.tcl $(FROZEN_BAD_DIR)/sources/design.json $(SKID_DEPTH) $(LIB_DIR) $(FROZEN_BAD_DIR)/synth \
	  > $(FROZEN_BAD_DIR)/synth.log 2>&1
	$(call write_frozen_job,$(FROZEN_NETLIST),$(FROZEN_BAD_DIR)/synth/fld_synth.v,$(FROZEN_BAD_DIR)/eqcheck)
	cd $$(realpath $(FROZEN_BAD_DIR)/eqcheck) && { eqcheck --config job.yaml && status=0 || status=$$?; test $$status -eq 1; }
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(FROZEN_BAD_DIR)/eqcheck/eqcheck.log
