# HAND-OFF VIEWS

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SOURCE ?= $(LAYOUT_DIR)
TYPICAL_PLAIN_LIBS := $(foreach vt,$(VT_NAMES),$(foreach group,$(subst _SS_,_TT_,$(PACKED_GROUPS)),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))
TYPICAL_SEQ_LIBS := $(foreach vt,$(VT_NAMES),$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
TYPICAL_LIBS := $(TYPICAL_PLAIN_LIBS) $(TYPICAL_SEQ_LIBS) $(MACRO_LIBS)

# $(call view_run,CORNER,LIBRARIES)
view_run = mkdir -p $(HANDOFF_DIR) && FLD_VIEW=1 SDC_FILE=constraints/fld_func.sdc VIEW_DIR=$(HANDOFF_DIR) \
  VIEW_DATABASE=$(HANDOFF_SOURCE)/6_final.odb VIEW_SPEF=$(HANDOFF_SOURCE)/6_final.spef \
  VIEW_CORNER=$(1) VIEW_LIB_FILES="$(2)" \
  laypnr -threads $(LAYOUT_THREADS) -exit -log $(HANDOFF_DIR)/views_$(1).log flow/views.tcl

HANDOFF_COPIES := $(HANDOFF_DIR)/fld_top.gds $(HANDOFF_DIR)/fld_top.v $(HANDOFF_DIR)/fld_top.spef \
  $(HANDOFF_DIR)/fld_func.sdc $(HANDOFF_DIR)/fld_shift.sdc $(HANDOFF_DIR)/fld_common.sdc \
  $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/scan_chains.txt

.PHONY: handoff

handoff: $(HANDOFF_COPIES) $(HANDOFF_DIR)/fld_top_SS.lib $(HANDOFF_DIR)/fld_top_TT.lib $(HANDOFF_DIR)/fld_top_FF.lib

$(HANDOFF_DIR)/fld_top_SS.lib $(HANDOFF_DIR)/fld_top.lef: $(HANDOFF_SOURCE)/6_final.odb $(LAYOUT_LIBS) flow/views.tcl
	$(call view_run,SS,$(LAYOUT_LIBS))

$(HANDOFF_DIR)/fld_top_TT.lib: $(HANDOFF_SOURCE)/6_final.odb $(TYPICAL_LIBS) flow/views.tcl
	$(call view_run,TT,$(TYPICAL_LIBS))

$(HANDOFF_DIR)/fld_top_FF.lib: $(HANDOFF_SOURCE)/6_final.odb $(FAST_LIBS) flow/views.tcl
	$(call view_run,FF,$(FAST_LIBS))

$(HANDOFF_DIR)/fld_top.gds: $(HANDOFF_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/fld_top.v: $(HANDOFF_SOURCE)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/fld_top.spef: $(HANDOFF_SOURCE)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pin_order.txt: flow/pin_order.txt
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_SOURCE)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# README PICTURE
# doc/layout.png is committed; this rule makes it from the routed layout.
.PHONY: readme-picture

readme-picture: $(LAYOUT_DIR)/6_final.def flow/image.tcl
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=doc/layout.png IMAGE_WIDTH=900 \
	  openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/image.tcl
