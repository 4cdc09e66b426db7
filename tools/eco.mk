# FUNCTIONAL ECO ON THE RELEASED LAYOUT

ECO_START ?= $(LAYOUT_DIR)/6_final
# Sign-off's own extraction of the released layout, which the 1.0 sign-off
# run leaves behind. The kit has one set of rules, so every corner reads it.
ECO_START_SPEF ?= $(BUILD)/signoff/fld/parasitics/SS.spef
ECO_EDITS := $(ECO_DIR)/patch/edits.txt
ECO_CHAINS := $(ECO_DIR)/patch/scan_chains.txt
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs

# The ECO times both modes as the routing stages do, from the released
# database and its extraction. The edits are placed and routed into
# $(ECO_DIR)/route, and the timing stage then swaps thresholds in place on
# that routed layout and writes the ECO's final database.
ECO_ROUTE_DIR := $(ECO_DIR)/route
eco_run = mkdir -p $(ECO_REPORTS) $(ECO_LOGS) $(1) && $(filter-out FLD_SCAN_FREE=1,$(LAYOUT_ENV)) \
  RESULTS_DIR="$(1)" REPORTS_DIR="$(ECO_REPORTS)" SCAN_CHAIN_FILE="$(ECO_CHAINS)" \
  ECO_START_DB="$(ECO_START).odb" ECO_START_SPEF="$(ECO_START_SPEF)" ECO_EDITS="$(ECO_EDITS)" \
  ECO_ROUTED_DB="$(ECO_ROUTE_DIR)/6_final.odb" ECO_ROUTED_SPEF="$(ECO_ROUTE_DIR)/6_final.spef" \
  laypnr -threads $(LAYOUT_THREADS) -exit

$(ECO_ROUTE_DIR)/6_final.odb: $(ECO_START).odb $(ECO_START_SPEF) $(ECO_EDITS) $(ECO_CHAINS) \
  $(call stamped,eco/eco.tcl $(STAGE_READS) flow/clock_report.tcl) $(ROUTE_INPUTS)
	$(call eco_run,$(ECO_ROUTE_DIR)) -log $(ECO_LOGS)/6_route.log eco/eco.tcl

$(ECO_DIR)/6_final.odb: $(ECO_ROUTE_DIR)/6_final.odb $(call stamped,eco/eco_timing.tcl $(STAGE_READS) flow/clock_report.tcl)
	$(call eco_run,$(ECO_DIR)) -log $(ECO_LOGS)/6_final.log eco/eco_timing.tcl
	cp $(ECO_CHAINS) $(ECO_DIR)/scan_chains.txt

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef $(ECO_DIR)/scan_chains.txt: $(ECO_DIR)/6_final.odb

# The same merge as the release's GDS.
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(call stamped,flow/gds_merge.py)
	klayout -zz -r flow/gds_merge.py -rd routed=$(ECO_DIR)/6_final.def -rd out=$@.part \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS)" \
	  -rd cells="$(LAYOUT_CELL_GDS)" -rd allow_empty='fake.*' > $(ECO_LOGS)/6_final_gds.log 2>&1 || \
	  { cat $(ECO_LOGS)/6_final_gds.log; exit 1; }
	tail -1 $(ECO_LOGS)/6_final_gds.log
	mv $@.part $@

.PHONY: eco eco-gds

eco: $(ECO_DIR)/6_final.odb

eco-gds: $(ECO_DIR)/6_final.gds
