# FLOORPLAN AND PLACEMENT

LAYOUT_DIR ?= $(BUILD)/fld
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/fld_func.sdc
LAYOUT_SHIFT_SDC ?= constraints/fld_shift.sdc
# A speed grade's settings by stage, read after the released ones.
LAYOUT_SETTINGS ?=
LAYOUT_THREADS := 8
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports
LAYOUT_LOGS := $(LAYOUT_DIR)/logs

LAYOUT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LAYOUT_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
LAYOUT_LIBS := $(PLAIN_LIBS) $(SEQ_LIBS) $(MACRO_LIBS)
# The fast corner, timed from the clock tree on, with the macros' only view.
FAST_PLAIN_LIBS := $(foreach vt,$(VT_NAMES),$(foreach group,$(subst _SS_,_FF_,$(PACKED_GROUPS)),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))
FAST_SEQ_LIBS := $(foreach vt,$(VT_NAMES),$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
FAST_LIBS := $(FAST_PLAIN_LIBS) $(FAST_SEQ_LIBS) $(MACRO_LIBS)

# SCRIPTS READ BY EACH STAGE
# A level's own settings, where it has them, follow the released ones.
level_settings = $(if $(LAYOUT_SETTINGS),$(wildcard $(addprefix $(LAYOUT_SETTINGS)/,$(1))))
FLOORPLAN_SETTINGS := flow/floorplan_settings.tcl $(call level_settings,floorplan_settings.tcl)
LAYOUT_SDC_READS := $(sort $(wildcard $(dir $(LAYOUT_SDC))*.sdc $(dir $(LAYOUT_SHIFT_SDC))*.sdc))
FLOORPLAN_READS := flow/floorplan.tcl $(FLOORPLAN_SETTINGS) flow/scan_swap.tcl flow/pdn.tcl flow/pins.tcl flow/pin_order.txt
PLACE_READS := flow/place.tcl $(FLOORPLAN_SETTINGS) $(call level_settings,place_settings.tcl) flow/scan_stitch.tcl \
  $(LAYOUT_SDC_READS)
STAGE_READS := flow/open_stage.tcl $(FLOORPLAN_SETTINGS) flow/route_settings.tcl $(call level_settings,route_settings.tcl) \
  $(LAYOUT_SDC_READS)

# The scripts read OpenROAD flow variables from the environment. FLD_SCAN_FREE
# leaves scan_en and test_mode free in the functional constraints, so that the
# shift paths are timed and repaired with the rest.
LAYOUT_ENV = DESIGN_NAME=fld_top \
  PLATFORM_DIR="$(PLATFORM_DIR)" \
  TECH_LEF="$(LAYOUT_TECH_LEF)" \
  SC_LEF="$(LAYOUT_CELL_LEFS)" \
  ADDITIONAL_LEFS="$(LAYOUT_MACRO_LEFS)" \
  LIB_FILES="$(LAYOUT_LIBS)" \
  SYNTH_NETLIST_FILES="$(LAYOUT_NETLIST)" \
  SDC_FILE="$(LAYOUT_SDC)" \
  SHIFT_SDC_FILE=$(LAYOUT_SHIFT_SDC) \
  $(if $(LAYOUT_SETTINGS),FLD_SETTINGS=$(LAYOUT_SETTINGS)) \
  RESULTS_DIR="$(LAYOUT_DIR)" \
  REPORTS_DIR="$(LAYOUT_REPORTS)" \
  SCAN_CHAIN_FILE="$(LAYOUT_DIR)/scan_chains.txt" \
  NUM_CORES=$(LAYOUT_THREADS) \
  FLD_SCAN_FREE=1 \
  SLOW_LIB_FILES="$(LAYOUT_LIBS)" \
  FAST_LIB_FILES="$(FAST_LIBS)" \
  RCX_RULES="$(PLATFORM_DIR)/rcx_patterns.rules" \
  CTS_ARGS="$(LAYOUT_CTS_ARGS)"

# Options of the tree builder that OpenROAD lacks: a bound on the skew that
# it may spend on timing, and the slew at the register clock pins.
LAYOUT_CTS_ARGS := -max_skew 30 -max_slew 50

LAYOUT_RUN = mkdir -p $(LAYOUT_REPORTS) $(LAYOUT_LOGS) && $(LAYOUT_ENV) laypnr -threads $(LAYOUT_THREADS) -exit

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_LIBS) $(call stamped,$(FLOORPLAN_READS))
	$(LAYOUT_RUN) -log $(LAYOUT_LOGS)/2_floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_floorplan.odb $(call stamped,$(PLACE_READS))
	$(LAYOUT_RUN) -log $(LAYOUT_LOGS)/3_place.log flow/place.tcl

$(LAYOUT_DIR)/2_floorplan.def: $(LAYOUT_DIR)/2_floorplan.odb
$(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/3_place.odb

# CLOCK TREE, ROUTING AND FINISH
ROUTE_INPUTS := $(LAYOUT_LIBS) $(FAST_LIBS)

# These stages time the shift mode beside the functional one, so they read
# the functional constraints as sign-off does, without FLD_SCAN_FREE.
ROUTE_RUN = mkdir -p $(LAYOUT_REPORTS) $(LAYOUT_LOGS) && $(filter-out FLD_SCAN_FREE=1,$(LAYOUT_ENV)) \
  laypnr -threads $(LAYOUT_THREADS) -exit

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_place.odb $(ROUTE_INPUTS) $(call stamped,flow/cts.tcl $(STAGE_READS) flow/clock_report.tcl)
	$(ROUTE_RUN) -log $(LAYOUT_LOGS)/4_cts.log flow/cts.tcl

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/4_cts.odb $(ROUTE_INPUTS) $(call stamped,flow/route.tcl $(STAGE_READS))
	$(ROUTE_RUN) -log $(LAYOUT_LOGS)/5_route.log flow/route.tcl

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/5_route.odb $(ROUTE_INPUTS) $(call stamped,flow/final.tcl $(STAGE_READS) flow/clock_report.tcl)
	$(ROUTE_RUN) -log $(LAYOUT_LOGS)/6_final.log flow/final.tcl

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb

# GDS
# KLayout merges the routed DEF with the cell layouts. The kit draws neither
# macro, so both stay empty.
LAYOUT_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.odb $(call stamped,flow/gds_merge.py)
	klayout -zz -r flow/gds_merge.py -rd routed=$(LAYOUT_DIR)/6_final.def -rd out=$@.part \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS)" \
	  -rd cells="$(LAYOUT_CELL_GDS)" -rd allow_empty='fake.*' > $(LAYOUT_LOGS)/6_final_gds.log 2>&1 || \
	  { cat $(LAYOUT_LOGS)/6_final_gds.log; exit 1; }
	tail -1 $(LAYOUT_LOGS)/6_final_gds.log
	mv $@.part $@

# GLOBAL ROUTE AS DEF
# The floorplan is judged on the layout after repair on global routes, before
# detailed routing, whose database the route stage also keeps.
$(LAYOUT_DIR)/5_route_global.def: $(LAYOUT_DIR)/5_route.odb flow/stage_def.tcl
	ODB_FILE=$(LAYOUT_DIR)/5_route_global.odb DEF_FILE=$@ \
	  laypnr -threads $(LAYOUT_THREADS) -exit -log $(LAYOUT_LOGS)/5_route_global_def.log flow/stage_def.tcl > /dev/null

# PICTURE
# The layout tool draws no pictures, so OpenROAD renders the placed DEF.
$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/3_place.def flow/image.tcl
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/image.tcl

# FLOORPLAN AND SCAN CHECK
LAYOUT_LEVEL ?= fld
LAYOUT_CHECK = python3 flow/check_floorplan.py --level $(LAYOUT_LEVEL) \
  --settings flow/floorplan_settings.tcl $(wildcard $(LAYOUT_SETTINGS)/floorplan_settings.tcl) \
  --lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS)

.PHONY: floorplan place cts route final gds image check-floorplan check-floorplan-bad

floorplan: $(LAYOUT_DIR)/2_floorplan.odb

place: $(LAYOUT_DIR)/3_place.odb

cts: $(LAYOUT_DIR)/4_cts.odb

route: $(LAYOUT_DIR)/5_route.odb

final: $(LAYOUT_DIR)/6_final.odb

gds: $(LAYOUT_DIR)/6_final.gds

image: $(LAYOUT_DIR)/layout.png

check-floorplan: $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/scan_chains.txt check-floorplan-bad
	$(LAYOUT_CHECK) --pin-order flow/pin_order.txt --def $(LAYOUT_DIR)/3_place.def \
	  --chains $(LAYOUT_DIR)/scan_chains.txt

# The check must reject a placed design with an East port on the west edge.
check-floorplan-bad:
	mkdir -p $(LAYOUT_REPORTS)
	! $(LAYOUT_CHECK) --only pins --pin-order tests/cases/pin_wrong_edge_order.txt \
	  --def tests/cases/pin_wrong_edge.def > $(LAYOUT_REPORTS)/check_floorplan_bad.txt 2>&1 || \
	  { cat $(LAYOUT_REPORTS)/check_floorplan_bad.txt; exit 1; }
	grep 'e_home_valid: on the west edge, expected east' $(LAYOUT_REPORTS)/check_floorplan_bad.txt

# EQUIVALENCE OF THE PLACED NETLIST
EQ_NETLIST := $(LAYOUT_DIR)/3_place.v
EQ_SCAN_PORTS := scan_out scan_ring_out
equivalence: $(LAYOUT_DIR)/3_place.v
