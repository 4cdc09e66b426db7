# HAND-OFF VIEWS
# Everything here comes from the routed layout and the sign-off run that read it.

# LEVEL
# HANDOFF_LEVEL picks the layout: fld_eco, that of release 1.1, fld_fast,
# the 1.1 GHz grade, or fld_compact, the smaller die of release 1.3. Each
# level but fld_eco writes into a folder of its own. The grade is a drop-in
# for the 1.1 layout, so its abstract is compared with the 1.1 one. The
# compact die has a new abstract and bumps of its own.
HANDOFF_LEVEL ?= fld_eco
ifeq ($(HANDOFF_LEVEL),fld_fast)
HANDOFF_SOURCE := $(BUILD)/fld_fast
HANDOFF_CHAINS := $(HANDOFF_SOURCE)/scan_chains.txt
HANDOFF_SIGNOFF := $(BUILD)/signoff/fld_fast
HANDOFF_DIR ?= $(BUILD)/handoff_fast
VIEW_SDC_DIR := constraints/fld_fast
VIEW_SDC_STEM := fld_fast
OUTLINE_REFERENCE ?= $(BUILD)/handoff/fld_top.lef
else ifeq ($(HANDOFF_LEVEL),fld_compact)
HANDOFF_SOURCE := $(BUILD)/fld_compact
HANDOFF_CHAINS := $(HANDOFF_SOURCE)/scan_chains.txt
HANDOFF_SIGNOFF := $(BUILD)/signoff/fld_compact
HANDOFF_DIR ?= $(BUILD)/handoff_compact
IR_SOURCES ?= signoff/fld_compact.sources.toml
else ifneq ($(HANDOFF_LEVEL),fld_eco)
$(error HANDOFF_LEVEL is fld_eco, fld_fast or fld_compact, not $(HANDOFF_LEVEL))
endif

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SOURCE ?= $(LAYOUT_DIR)
HANDOFF_CHAINS ?= $(HANDOFF_SOURCE)/scan_chains.txt
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/fld
HANDOFF_BAD := $(HANDOFF_DIR)-bad
HANDOFF_THREADS ?= 3
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SDC_DIR ?= constraints
VIEW_SDC_STEM ?= fld
VIEW_SDC := $(wildcard $(VIEW_SDC_DIR)/*.sdc)

# LIBRARIES OF EACH CORNER
VIEW_LIB_DIR ?= $(LIB_DIR)
TYPICAL_PLAIN_LIBS := $(foreach vt,$(VT_NAMES),$(foreach group,$(subst _SS_,_TT_,$(PACKED_GROUPS)),$(VIEW_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))
view_seq_libs = $(foreach vt,$(VT_NAMES),$(VIEW_LIB_DIR)/clock_gates/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
VIEW_LIBS_SS := $(PLAIN_LIBS) $(call view_seq_libs,SS) $(MACRO_LIBS)
VIEW_LIBS_TT := $(TYPICAL_PLAIN_LIBS) $(call view_seq_libs,TT) $(MACRO_LIBS)
VIEW_LIBS_FF := $(FAST_PLAIN_LIBS) $(call view_seq_libs,FF) $(MACRO_LIBS)
VIEW_LIBS := $(sort $(VIEW_LIBS_SS) $(VIEW_LIBS_TT) $(VIEW_LIBS_FF))

$(TYPICAL_PLAIN_LIBS): $(VIEW_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@.part
	mv $@.part $@

# The kit's clock gate passes CLK to GCLK under a condition on ENA and SE, and
# the timer passes no clock edge through it where either is held at 1. In the
# shift mode that leaves every register behind a gate untimed, so these copies
# drop the condition from the clock arcs, as sign-off does.
$(VIEW_LIB_DIR)/clock_gates/%.lib: $(KIT_LIB_DIR)/%.lib
	mkdir -p $(@D)
	awk '!(previous ~ /timing_type : combinational/ && /when : "\(ENA\) \+ \(!ENA \* SE\)"/) { print } { previous = $$0 }' \
	  $< > $@.part
	test $$(wc -l < $@.part) -lt $$(wc -l < $<)
	mv $@.part $@

# COPIES
# The constraints keep their names, since each mode's file sources the common
# one from its own folder. The parasitics are those that sign-off read, one
# file per corner, and every view and timing session below reads these copies.
HANDOFF_SDC := $(foreach part,$(VIEW_MODES) common,$(HANDOFF_DIR)/$(VIEW_SDC_STEM)_$(part).sdc)
HANDOFF_SPEFS := $(VIEW_CORNERS:%=$(HANDOFF_DIR)/fld_top_%.spef)
HANDOFF_COPIES := $(HANDOFF_DIR)/fld_top.gds $(HANDOFF_DIR)/fld_top.v $(HANDOFF_SPEFS) $(HANDOFF_SDC) \
  $(HANDOFF_DIR)/scan_chains.txt

$(HANDOFF_DIR)/fld_top.gds: $(HANDOFF_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/fld_top.v: $(HANDOFF_SOURCE)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SPEFS): $(HANDOFF_DIR)/fld_top_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: $(VIEW_SDC_DIR)/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_CHAINS)
	mkdir -p $(@D)
	cp $< $@

# PINS AND CHAINS
$(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/pins.txt $(HANDOFF_DIR)/scan_summary.txt &: $(HANDOFF_SOURCE)/6_final.def \
  flow/pin_order.txt $(HANDOFF_CHAINS) flow/view_pins.py
	mkdir -p $(@D)
	python3 -B flow/view_pins.py --def $< --pin-order flow/pin_order.txt --chains $(HANDOFF_CHAINS) \
	  --pins-out $(HANDOFF_DIR)/pins.txt --order-out $(HANDOFF_DIR)/pin_order.txt \
	  --chains-out $(HANDOFF_DIR)/scan_summary.txt

# LIBERTY AND LEF
# Written from constraints without the driving cell, which the writer would
# count into every arc. The functional views keep the names of release 1.0,
# and the shift views carry the mode in theirs.
FUNC_VIEWS := $(VIEW_CORNERS:%=$(HANDOFF_DIR)/fld_top_%.lib)
SHIFT_VIEWS := $(VIEW_CORNERS:%=$(HANDOFF_DIR)/fld_top_shift_%.lib)

# $(call view_session,MODE,CORNER,LIBERTY_FILE,PARASITICS,MORE_VARIABLES)
view_session = mkdir -p $(dir $(3))logs && env -u FLD_SCAN_FREE FLD_VIEW=1 SDC_FILE=$(VIEW_SDC_DIR)/$(VIEW_SDC_STEM)_$(1).sdc \
  VIEW_DATABASE=$(HANDOFF_SOURCE)/6_final.odb VIEW_SPEF=$(4) \
  VIEW_LIB_FILES="$(VIEW_LIBS_$(2))" VIEW_LIBERTY=$(3) $(5) \
  laypnr -threads $(HANDOFF_THREADS) -exit -log $(dir $(3))logs/views_$(1)_$(2).log flow/views.tcl > /dev/null

# $(call view_run,MODE,CORNER,LIBRARY,MORE_VARIABLES)
view_run = $(call view_session,$(1),$(2),$(HANDOFF_DIR)/$(3).lib,$(HANDOFF_DIR)/fld_top_$(2).spef,$(4))

VIEW_INPUTS := $(HANDOFF_SOURCE)/6_final.odb $(VIEW_SDC) flow/views.tcl

$(HANDOFF_DIR)/fld_top_SS.lib $(HANDOFF_DIR)/fld_top.lef &: $(VIEW_INPUTS) $(HANDOFF_DIR)/fld_top_SS.spef $(VIEW_LIBS_SS)
	$(call view_run,func,SS,fld_top_SS,VIEW_LEF=$(HANDOFF_DIR)/fld_top.lef)

$(HANDOFF_DIR)/fld_top_TT.lib: $(VIEW_INPUTS) $(HANDOFF_DIR)/fld_top_TT.spef $(VIEW_LIBS_TT)
	$(call view_run,func,TT,fld_top_TT)

$(HANDOFF_DIR)/fld_top_FF.lib: $(VIEW_INPUTS) $(HANDOFF_DIR)/fld_top_FF.spef $(VIEW_LIBS_FF)
	$(call view_run,func,FF,fld_top_FF)

$(HANDOFF_DIR)/fld_top_shift_SS.lib: $(VIEW_INPUTS) $(HANDOFF_DIR)/fld_top_SS.spef $(VIEW_LIBS_SS)
	$(call view_run,shift,SS,fld_top_shift_SS)

$(HANDOFF_DIR)/fld_top_shift_TT.lib: $(VIEW_INPUTS) $(HANDOFF_DIR)/fld_top_TT.spef $(VIEW_LIBS_TT)
	$(call view_run,shift,TT,fld_top_shift_TT)

$(HANDOFF_DIR)/fld_top_shift_FF.lib: $(VIEW_INPUTS) $(HANDOFF_DIR)/fld_top_FF.spef $(VIEW_LIBS_FF)
	$(call view_run,shift,FF,fld_top_shift_FF)

# EXTRACTED TIMING
# One mode at one corner per session (MODE_CORNER), from the handed-over
# netlist and constraints. Run make with -j 3 to take three at once.
# The sessions read the parasitics that sign-off timed at the same corner,
# so that their slack can be set against sign-off's, and the views' arcs
# against theirs.
TIMING_RUNS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
timing_mode = $(firstword $(subst _, ,$(1)))
timing_corner = $(lastword $(subst _, ,$(1)))

$(HANDOFF_DIR)/timing/%.tsv $(HANDOFF_DIR)/timing/%.rpt $(HANDOFF_DIR)/timing/%.sdc: $(HANDOFF_DIR)/fld_top.v \
  $(HANDOFF_SPEFS) $(HANDOFF_SDC) $(VIEW_LIBS) flow/view_timing.tcl
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	env -u FLD_SCAN_FREE -u FLD_VIEW TIMING_MODE=$(call timing_mode,$*) TIMING_CORNER=$(call timing_corner,$*) \
	  TIMING_DIR=$(@D) TECH_LEF=$(LAYOUT_TECH_LEF) SC_LEF="$(LAYOUT_CELL_LEFS)" ADDITIONAL_LEFS="$(LAYOUT_MACRO_LEFS)" \
	  LIB_FILES="$(VIEW_LIBS_$(call timing_corner,$*))" NETLIST_FILE=$(HANDOFF_DIR)/fld_top.v \
	  SPEF_FILE=$(HANDOFF_DIR)/fld_top_$(call timing_corner,$*).spef \
	  SDC_FILE=$(HANDOFF_DIR)/$(VIEW_SDC_STEM)_$(call timing_mode,$*).sdc \
	  openroad -no_init -no_splash -threads 1 -exit flow/view_timing.tcl > $(HANDOFF_DIR)/logs/timing_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/logs/timing_$*.log; exit 1; }

$(HANDOFF_DIR)/timing_summary.txt: $(TIMING_RUNS:%=$(HANDOFF_DIR)/timing/%.tsv) $(FUNC_VIEWS) $(SHIFT_VIEWS) \
  $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SOURCE)/6_final.def flow/view_summary.py
	python3 -B flow/view_summary.py --timing $(filter %.tsv,$^) --liberty $(FUNC_VIEWS) --shift-liberty $(SHIFT_VIEWS) \
	  --report $(HANDOFF_SIGNOFF)/report.json --def $(HANDOFF_SOURCE)/6_final.def --out $@

# STATIC IR DROP
# Quoted from the sign-off run, which must have read this layout and fed the
# grid at the points of IR_SOURCES.
IR_SOURCES ?= signoff/fld.sources.toml
IR_RAILS := VDD VSS
IR_FILES := $(foreach rail,$(IR_RAILS),$(HANDOFF_SIGNOFF)/ir/$(rail).log $(HANDOFF_SIGNOFF)/ir/$(rail).voltage.csv \
  $(HANDOFF_SIGNOFF)/ir/$(rail).tcl)

$(HANDOFF_DIR)/ir/ir_summary.txt: $(HANDOFF_SIGNOFF)/report.json $(IR_FILES) $(IR_SOURCES) \
  $(HANDOFF_SOURCE)/6_final.def flow/view_ir.py
	mkdir -p $(@D)
	python3 -B flow/view_ir.py --report $< --ir-dir $(HANDOFF_SIGNOFF)/ir --sources $(IR_SOURCES) \
	  --def $(HANDOFF_SOURCE)/6_final.def --out $@.part
	cp $(filter %.log %.csv,$(IR_FILES)) $(@D)
	cp $(IR_SOURCES) $(@D)/feed_points.toml
	mv $@.part $@

# OUTLINE
# A drop-in must keep the outline and the pin shapes of the layout it
# replaces. The comparison is written as a diff, empty when the two agree.
ifdef OUTLINE_REFERENCE
HANDOFF_OUTLINE := $(HANDOFF_DIR)/outline.diff

$(HANDOFF_OUTLINE): $(HANDOFF_DIR)/fld_top.lef $(OUTLINE_REFERENCE) flow/view_outline.py
	python3 -B flow/view_outline.py --reference $(OUTLINE_REFERENCE) --lef $< --out $@.part
	mv $@.part $@

$(OUTLINE_REFERENCE):
	@echo "FAIL: no abstract $@ to compare with; make handoff writes that of the 1.1 layout"
	@exit 1
endif

# READERS
# Each view is opened by another program than the one that wrote it.
$(HANDOFF_DIR)/views_read.txt: $(HANDOFF_DIR)/fld_top.gds $(HANDOFF_DIR)/fld_top.lef $(FUNC_VIEWS) $(SHIFT_VIEWS) \
  $(HANDOFF_DIR)/pins.txt flow/view_read.py flow/view_liberty.tcl
	python3 -B flow/view_read.py --pins $(HANDOFF_DIR)/pins.txt --gds $(HANDOFF_DIR)/fld_top.gds \
	  --lef $(HANDOFF_DIR)/fld_top.lef | tee $@.part
	PINS_FILE=$(HANDOFF_DIR)/pins.txt LIBERTY_FILES="$(filter %.lib,$^)" \
	  sta -no_init -no_splash -exit flow/view_liberty.tcl | tee -a $@.part
	mv $@.part $@

.PHONY: handoff fast-handoff compact-handoff handoff-bad bad-view-gds bad-view-lef bad-view-liberty bad-view-modes \
  bad-view-corners bad-view-shift-corners bad-view-ir bad-view-feed bad-view-pins bad-view-outline \
  bad-view-timing-layout bad-view-parasitics

handoff: $(HANDOFF_COPIES) $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/timing_summary.txt \
  $(HANDOFF_DIR)/ir/ir_summary.txt $(HANDOFF_DIR)/views_read.txt $(HANDOFF_OUTLINE) handoff-bad

fast-handoff:
	$(MAKE) HANDOFF_LEVEL=fld_fast handoff

compact-handoff:
	$(MAKE) HANDOFF_LEVEL=fld_compact handoff

# BAD CASES
# Each reader and check must fail on a broken copy, with the message named here.
BAD_VIEW_LOG = $(HANDOFF_BAD)/$@.txt

handoff-bad: bad-view-gds bad-view-lef bad-view-liberty bad-view-modes bad-view-corners bad-view-shift-corners \
  bad-view-ir bad-view-feed bad-view-pins bad-view-outline bad-view-timing-layout bad-view-parasitics

bad-view-gds: $(HANDOFF_DIR)/fld_top.gds $(HANDOFF_DIR)/pins.txt
	mkdir -p $(HANDOFF_BAD)
	head -c $$(( $$(stat -c %s $<) / 2 )) $< > $(HANDOFF_BAD)/fld_top.gds
	! python3 -B flow/view_read.py --pins $(HANDOFF_DIR)/pins.txt --gds $(HANDOFF_BAD)/fld_top.gds \
	  > $(BAD_VIEW_LOG) 2>&1 || { cat $(BAD_VIEW_LOG); exit 1; }
	grep -F 'Unexpected end-of-file' $(BAD_VIEW_LOG)

bad-view-lef: $(HANDOFF_DIR)/fld_top.lef $(HANDOFF_DIR)/pins.txt
	mkdir -p $(HANDOFF_BAD)
	head -c $$(( $$(stat -c %s $<) / 2 )) $< > $(HANDOFF_BAD)/fld_top.lef
	! python3 -B flow/view_read.py --pins $(HANDOFF_DIR)/pins.txt --lef $(HANDOFF_BAD)/fld_top.lef \
	  > $(BAD_VIEW_LOG) 2>&1 || { cat $(BAD_VIEW_LOG); exit 1; }
	grep -F 'fld_top.lef: Unexpected end of file' $(BAD_VIEW_LOG)

bad-view-liberty: $(HANDOFF_DIR)/fld_top_SS.lib $(HANDOFF_DIR)/pins.txt
	mkdir -p $(HANDOFF_BAD)
	head -c $$(( $$(stat -c %s $<) / 2 )) $< > $(HANDOFF_BAD)/fld_top_SS.lib
	! PINS_FILE=$(HANDOFF_DIR)/pins.txt LIBERTY_FILES=$(HANDOFF_BAD)/fld_top_SS.lib \
	  sta -no_init -no_splash -exit flow/view_liberty.tcl > $(BAD_VIEW_LOG) 2>&1 || { cat $(BAD_VIEW_LOG); exit 1; }
	grep -F 'fld_top_SS.lib line' $(BAD_VIEW_LOG)

# Each mode's slow view handed in as the other mode's.
# The copies have a folder of their own, since bad-view-liberty may write its
# broken slow view at the same time.
bad-view-modes: $(HANDOFF_DIR)/fld_top_SS.lib $(HANDOFF_DIR)/fld_top_shift_SS.lib $(HANDOFF_DIR)/pins.txt
	mkdir -p $(HANDOFF_BAD)/modes
	sed '1,5 s/^library (fld_top_SS)/library (fld_top_shift_SS)/' $(HANDOFF_DIR)/fld_top_SS.lib \
	  > $(HANDOFF_BAD)/modes/fld_top_shift_SS.lib
	sed '1,5 s/^library (fld_top_shift_SS)/library (fld_top_SS)/' $(HANDOFF_DIR)/fld_top_shift_SS.lib \
	  > $(HANDOFF_BAD)/modes/fld_top_SS.lib
	! PINS_FILE=$(HANDOFF_DIR)/pins.txt \
	  LIBERTY_FILES="$(HANDOFF_BAD)/modes/fld_top_SS.lib $(HANDOFF_BAD)/modes/fld_top_shift_SS.lib" \
	  sta -no_init -no_splash -exit flow/view_liberty.tcl > $(BAD_VIEW_LOG) 2>&1 || { cat $(BAD_VIEW_LOG); exit 1; }
	grep -F 'fld_top_SS.lib: scan_out[0] has a clock-to-output arc in a functional view' $(BAD_VIEW_LOG)
	grep -F 'fld_top_shift_SS.lib: scan_out[0] has no clock-to-output arc in a shift view' $(BAD_VIEW_LOG)

# The fast view handed in as the slow one, and the slow one as the fast.
bad-view-corners: $(TIMING_RUNS:%=$(HANDOFF_DIR)/timing/%.tsv) $(FUNC_VIEWS) $(SHIFT_VIEWS) $(HANDOFF_SIGNOFF)/report.json \
  $(HANDOFF_SOURCE)/6_final.def
	mkdir -p $(HANDOFF_BAD)
	! python3 -B flow/view_summary.py --timing $(filter %.tsv,$^) --liberty $(HANDOFF_DIR)/fld_top_FF.lib \
	  $(HANDOFF_DIR)/fld_top_TT.lib $(HANDOFF_DIR)/fld_top_SS.lib --shift-liberty $(SHIFT_VIEWS) \
	  --report $(HANDOFF_SIGNOFF)/report.json --def $(HANDOFF_SOURCE)/6_final.def \
	  --out $(HANDOFF_BAD)/timing_summary.txt \
	  > $(BAD_VIEW_LOG) 2>&1 || { cat $(BAD_VIEW_LOG); exit 1; }
	grep -E 'e_home_valid: clock-to-output [0-9.]+ ps at TT, not below [0-9.]+ ps at SS' $(BAD_VIEW_LOG)

# The same for the shift views.
bad-view-shift-corners: $(TIMING_RUNS:%=$(HANDOFF_DIR)/timing/%.tsv) $(FUNC_VIEWS) $(SHIFT_VIEWS) \
  $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SOURCE)/6_final.def
	mkdir -p $(HANDOFF_BAD)
	! python3 -B flow/view_summary.py --timing $(filter %.tsv,$^) --liberty $(FUNC_VIEWS) \
	  --shift-liberty $(HANDOFF_DIR)/fld_top_shift_FF.lib $(HANDOFF_DIR)/fld_top_shift_TT.lib \
	  $(HANDOFF_DIR)/fld_top_shift_SS.lib --report $(HANDOFF_SIGNOFF)/report.json \
	  --def $(HANDOFF_SOURCE)/6_final.def --out $(HANDOFF_BAD)/timing_summary.txt \
	  > $(BAD_VIEW_LOG) 2>&1 || { cat $(BAD_VIEW_LOG); exit 1; }
	grep -E 'scan_out\[0\]: clock-to-output [0-9.]+ ps at TT, not below [0-9.]+ ps at SS' $(BAD_VIEW_LOG)

# Timing with the parasitics of a sign-off run that read another layout.
bad-view-timing-layout: $(TIMING_RUNS:%=$(HANDOFF_DIR)/timing/%.tsv) $(FUNC_VIEWS) $(SHIFT_VIEWS) \
  $(HANDOFF_SIGNOFF)/report.json
	mkdir -p $(HANDOFF_BAD)/timing
	head -c 100000 $(HANDOFF_SOURCE)/6_final.def > $(HANDOFF_BAD)/timing/6_final.def
	! python3 -B flow/view_summary.py --timing $(filter %.tsv,$^) --liberty $(FUNC_VIEWS) --shift-liberty $(SHIFT_VIEWS) \
	  --report $(HANDOFF_SIGNOFF)/report.json --def $(HANDOFF_BAD)/timing/6_final.def \
	  --out $(HANDOFF_BAD)/timing/timing_summary.txt > $(BAD_VIEW_LOG) 2>&1 || { cat $(BAD_VIEW_LOG); exit 1; }
	grep -F 'the parasitics belong to another layout' $(BAD_VIEW_LOG)

# A slow functional view written from the flow's own extraction, set against
# the sessions on sign-off's.
bad-view-parasitics: $(TIMING_RUNS:%=$(HANDOFF_DIR)/timing/%.tsv) $(FUNC_VIEWS) $(SHIFT_VIEWS) \
  $(HANDOFF_SIGNOFF)/report.json $(VIEW_INPUTS) $(HANDOFF_SOURCE)/6_final.spef $(HANDOFF_SOURCE)/6_final.def $(VIEW_LIBS_SS)
	$(call view_session,func,SS,$(HANDOFF_BAD)/parasitics/fld_top_SS.lib,$(HANDOFF_SOURCE)/6_final.spef)
	! python3 -B flow/view_summary.py --timing $(filter %.tsv,$^) --liberty $(HANDOFF_BAD)/parasitics/fld_top_SS.lib \
	  $(HANDOFF_DIR)/fld_top_TT.lib $(HANDOFF_DIR)/fld_top_FF.lib --shift-liberty $(SHIFT_VIEWS) \
	  --report $(HANDOFF_SIGNOFF)/report.json --def $(HANDOFF_SOURCE)/6_final.def \
	  --out $(HANDOFF_BAD)/parasitics/timing_summary.txt > $(BAD_VIEW_LOG) 2>&1 || { cat $(BAD_VIEW_LOG); exit 1; }
	grep -E 'parasitics/fld_top_SS.lib: \S+ clock-to-output [0-9.]+ ps (early|late), [0-9.]+ ps in the timing session func SS, apart by more than 5 ps' \
	  $(BAD_VIEW_LOG)

# A layout that the sign-off run did not read.
bad-view-ir: $(HANDOFF_SIGNOFF)/report.json $(IR_FILES) $(IR_SOURCES) $(HANDOFF_SOURCE)/6_final.def
	mkdir -p $(HANDOFF_BAD)
	head -c 100000 $(HANDOFF_SOURCE)/6_final.def > $(HANDOFF_BAD)/6_final.def
	! python3 -B flow/view_ir.py --report $< --ir-dir $(HANDOFF_SIGNOFF)/ir --sources $(IR_SOURCES) \
	  --def $(HANDOFF_BAD)/6_final.def --out $(HANDOFF_BAD)/ir_summary.txt > $(BAD_VIEW_LOG) 2>&1 || \
	  { cat $(BAD_VIEW_LOG); exit 1; }
	grep -F 'the sign-off run read another' $(BAD_VIEW_LOG)

# The first VDD feed point moved away from where the analysis put it.
bad-view-feed: $(HANDOFF_SIGNOFF)/report.json $(IR_FILES) $(IR_SOURCES) $(HANDOFF_SOURCE)/6_final.def
	mkdir -p $(HANDOFF_BAD)
	sed -E '/^sources.VDD/ s/\[\["M9", [0-9.]+/[["M9", 0.500/' $(IR_SOURCES) > $(HANDOFF_BAD)/feed_points.toml
	! python3 -B flow/view_ir.py --report $< --ir-dir $(HANDOFF_SIGNOFF)/ir --sources $(HANDOFF_BAD)/feed_points.toml \
	  --def $(HANDOFF_SOURCE)/6_final.def --out $(HANDOFF_BAD)/ir_summary.txt > $(BAD_VIEW_LOG) 2>&1 || \
	  { cat $(BAD_VIEW_LOG); exit 1; }
	grep -F 'the points of VDD.tcl differ from' $(BAD_VIEW_LOG)

# The floorplan check's case: an East port on the west edge.
bad-view-pins: $(HANDOFF_CHAINS)
	mkdir -p $(HANDOFF_BAD)
	! python3 -B flow/view_pins.py --def tests/cases/pin_wrong_edge.def --pin-order tests/cases/pin_wrong_edge_order.txt \
	  --chains $< --pins-out $(HANDOFF_BAD)/pins.txt --order-out $(HANDOFF_BAD)/pin_order.txt \
	  --chains-out $(HANDOFF_BAD)/scan_summary.txt > $(BAD_VIEW_LOG) 2>&1 || { cat $(BAD_VIEW_LOG); exit 1; }
	grep -F 'e_home_valid: on the west edge, expected east' $(BAD_VIEW_LOG)

# One pin of the abstract moved by 1 um along its edge. Any abstract will do,
# so the case also runs on a level without a reference.
bad-view-outline: $(HANDOFF_DIR)/fld_top.lef
	mkdir -p $(HANDOFF_BAD)/outline
	awk '/^  PIN e_home_valid$$/ { pin = 1 } pin && $$1 == "RECT" && !moved { $$3 += 1; $$5 += 1; moved = 1 } \
	  /^  END e_home_valid$$/ { pin = 0 } { print }' $< > $(HANDOFF_BAD)/outline/fld_top.lef
	! python3 -B flow/view_outline.py --reference $< --lef $(HANDOFF_BAD)/outline/fld_top.lef \
	  --out $(HANDOFF_BAD)/outline/outline.diff > $(BAD_VIEW_LOG) 2>&1 || { cat $(BAD_VIEW_LOG); exit 1; }
	grep -F 'pin e_home_valid: other shapes than in' $(BAD_VIEW_LOG)

# README PICTURE
# doc/layout.png is committed; this rule makes it from the routed layout.
PICTURE_DEF ?= $(HANDOFF_SOURCE)/6_final.def
PICTURE_FILE ?= doc/layout.png
.PHONY: readme-picture

readme-picture: $(PICTURE_DEF) flow/picture.tcl
	mkdir -p $(dir $(PICTURE_FILE))
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(PICTURE_FILE) IMAGE_WIDTH=1200 \
	  openroad -gui -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/picture.tcl
