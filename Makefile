# Maceio-FLD build and checks
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
CONFIG := signoff/fld.toml
ECO_CONFIG := signoff/fld_eco.toml
ECO_DIR := $(BUILD)/eco
THREADS ?= 8

# The hand-off views come from the layout of the latest release, the ECO's.
HANDOFF_SOURCE ?= $(ECO_DIR)
HANDOFF_CHAINS ?= $(ECO_DIR)/scan_chains.txt
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/fld_eco

# CONTENT STAMPS
# Rules depend on the stamps of the files that they read, and a stamp changes
# only when its file's content does. An edit to one script then reruns only
# the stages that read it, and a file rewritten as it was reruns nothing. A
# new stamp takes its file's date.
STAMPS := $(BUILD)/stamps
stamped = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

$(STAMPS)/%.sha256: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.part
	@if [ ! -f $@ ]; then mv $@.part $@; touch -r $< $@; \
	elif cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi

include tools/flow.mk
include tools/layout.mk
include tools/eco.mk
include tools/bench.mk
include tools/checks.mk
include tools/handoff.mk
include tools/frozen.mk
include models/model.mk

.PHONY: help ci function early signoff final-checks clean eco-sources eco-function eco-patch eco-gates eco-checks

help:
	@echo "make ci        function checks, synthesis, floorplan, placement, equivalence, early sign-off, floorplan check, for 1.0, the 1.1 GHz grade and the compact derivative"
	@echo "make function  signoff lock, design, bench, coverage and mutants"
	@echo "make place     synthesis, floorplan, scan swap, placement"
	@echo "make signoff   1.0 to GDS and its sign-off, the 1.1 ECO on that layout and its sign-off, then the 1.1 GHz grade and the compact derivative and their sign-off, with the project checks"
	@echo "make fast-gds  the 1.1 GHz grade (fld_fast) to GDS; fast-<target> runs any layout target on the grade"
	@echo "make compact-gds  the compact derivative (fld_compact) to GDS; compact-<target> runs any layout target on it"
	@echo "make eco-gds   the 1.1 ECO on the routed 1.0 database, to GDS"
	@echo "make handoff   views of the 1.1 layout, extracted timing, IR summary and reader checks into build/handoff (use -j 3)"
	@echo "make fast-handoff  the same for the 1.1 GHz grade into build/handoff_fast, after make handoff (use -j 3)"
	@echo "make compact-handoff  the same for the compact derivative into build/handoff_compact (use -j 3)"
	@echo "make model     the protocol models"
	@echo "make data-count-mutant  the data_count run alone against bank 6's data count mutant at 1.0 and 0.909 ns (1.1 RTL)"
	@echo "make clock-branches  the clk tree by region gate at the tree stage (CLOCK_STAGE=6_final: routed); compact-clock-branches for the derivative"
	@echo "make scan-enable-report  insertion delay and slew of the scan_en tree at SS on the routed layout; fast- and compact- forms"

# FUNCTION
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(BUILD)/fld/3_place.def
	signoff run $(CONFIG) --early $(BUILD)/fld/3_place.def --out $(BUILD)/ci/early

ci: function eco-function depth-bench rate-bench-listed rate-bench-listed-bad four-state-bench four-state-bench-bad data-count-mutant data-count-mutant-bad place equivalence early check-floorplan own-checks own-checks-bad \
  fast-function fast-place fast-check-floorplan fast-equivalence fast-early fast-clock-arrival \
  compact-function compact-place compact-check-floorplan compact-equivalence compact-early

# RATE BENCH WITH ITS LISTED MISSES
# Every rate run is run and printed. A run that fails passes here only while
# the pending list names it under its target's name, and a listed run that
# passes fails here until its row is removed.
RATE_PENDING ?= tb/pending

.PHONY: rate-bench-listed rate-bench-listed-bad

rate-bench-listed:
	mkdir -p $(BENCH_DIR)
	status=0; \
	for run in $(RATE_TARGETS); do \
	  if $(MAKE) --no-print-directory $$run > $(BENCH_DIR)/$$run.make.log 2>&1; then \
	    if grep -q "^$$run " $(RATE_PENDING); then echo "$$run passes but is listed in $(RATE_PENDING)"; status=1; \
	    else echo "$$run passed"; fi; \
	  elif grep -q "^$$run " $(RATE_PENDING); then \
	    echo "$$run failed, listed in $(RATE_PENDING): $$(grep -m 1 '^FAIL' $(BENCH_DIR)/$$run.make.log)"; \
	  else \
	    echo "$$run failed: $$(grep -m 1 -E '^FAIL|[Ee]rror' $(BENCH_DIR)/$$run.make.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Two bad inputs: a list that names spread_clear, which passes, and RTL with
# four result entries, on which spread_long fails and is not listed.
RATE_BAD_DIR := $(BUILD)/bench_rate_bad

rate-bench-listed-bad:
	mkdir -p $(BENCH_DIR)
	echo 'rate-bench-spread_clear    listed while it passes' > $(BENCH_DIR)/rate_pending_bad
	! $(MAKE) --no-print-directory rate-bench-listed RATE_PENDING=$(BENCH_DIR)/rate_pending_bad \
	  RATE_TARGETS=rate-bench-spread_clear > $(BENCH_DIR)/rate_listed_bad.log 2>&1 || \
	  { cat $(BENCH_DIR)/rate_listed_bad.log; exit 1; }
	grep -F 'rate-bench-spread_clear passes but is listed in $(BENCH_DIR)/rate_pending_bad' $(BENCH_DIR)/rate_listed_bad.log
	rm -rf $(RATE_BAD_DIR)
	mkdir -p $(RATE_BAD_DIR)
	cp -r rtl $(RATE_BAD_DIR)/
	patch -d $(RATE_BAD_DIR) -p1 --no-backup-if-mismatch --quiet < tests/cases/result_queue_four.patch
	! $(MAKE) --no-print-directory rate-bench-listed RATE_PENDING=/dev/null RATE_TARGETS=rate-bench-spread_long \
	  BENCH_DIR=$(RATE_BAD_DIR) RTL_FILES="$(addprefix $(RATE_BAD_DIR)/,$(RTL_FILES))" > $(RATE_BAD_DIR)/listed.log 2>&1 || \
	  { cat $(RATE_BAD_DIR)/listed.log; exit 1; }
	grep -F 'rate-bench-spread_long failed: FAIL depth6' $(RATE_BAD_DIR)/listed.log

# ECO SOURCES
# Release 1.1 is the frozen RTL and testbench with the patches of eco/ applied
# to a copy, which has a design description of its own.
ECO_SOURCES := $(ECO_DIR)/sources
ECO_DESIGN := $(ECO_SOURCES)/design.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
RELEASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(ECO_DESIGN): $(call stamped,design.json $(RELEASE_RTL_FILES) $(wildcard tb/*.sv tb/macros/*.sv tb/*.rst) $(ECO_PATCHES) eco/sources.py)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --forward --quiet < $$patch_file; \
	done
	python3 eco/sources.py design.json $@ $(ECO_SOURCES)

eco-sources: $(ECO_DESIGN)

eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/ci/eco_function

# DATA COUNT MUTANT
# The grade's mutant 24 (bit 1 of bank 6's data count held at 0 on data
# responses), applied by hand to a copy of the 1.1 RTL. The data_count run
# alone must fail on it at both core clocks and pass on the unmutated RTL.
# The bad input changes a comment only, so its mutant must be reported as
# surviving.
MUTANT_DIR := $(BUILD)/bench_mutant

.PHONY: data-count-mutant data-count-mutant-bad

data-count-mutant: $(ECO_DESIGN) $(BENCH_CELL_MODELS)
	mkdir -p $(MUTANT_DIR)
	python3 -B tests/bench_mutant.py --design $(ECO_DESIGN) --patch tests/cases/bank6_data_count.patch \
	  --models $(KIT_SEQ_MODEL) $(BENCH_CELL_MODELS) \
	  --run +test=data_count --periods 1.0 $(GRADE_PERIOD_NS) --work $(MUTANT_DIR)/data_count \
	  --threads $(THREADS) | tee $(MUTANT_DIR)/data_count.txt

data-count-mutant-bad: $(ECO_DESIGN) $(BENCH_CELL_MODELS)
	mkdir -p $(MUTANT_DIR)
	! python3 -B tests/bench_mutant.py --design $(ECO_DESIGN) --patch tests/cases/bank_comment_only.patch \
	  --models $(KIT_SEQ_MODEL) $(BENCH_CELL_MODELS) \
	  --run +test=data_count --periods 1.0 --work $(MUTANT_DIR)/comment_only \
	  --threads $(THREADS) > $(MUTANT_DIR)/comment_only.txt 2>&1 || { cat $(MUTANT_DIR)/comment_only.txt; exit 1; }
	grep -F 'FAIL mutant +test=data_count +period_ns=1.0: BENCH PASS' $(MUTANT_DIR)/comment_only.txt

include tools/eco_synth.mk

# 1.1 GHZ GRADE
# fld_fast is the 1.1 function implemented anew at a 0.909 ns core clock, a
# drop-in for the 1.1 layout. It runs the same rules as 1.0 under its own
# design description, constraints, settings by stage and build folder:
# make fast-place, fast-gds, fast-equivalence, fast-check-floorplan and so on.
GRADE_CONFIG := signoff/fld_fast.toml
GRADE_DIR := $(BUILD)/fld_fast
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_PERIOD_NS := 0.909
GRADE_SDC := constraints/fld_fast/fld_fast_func.sdc
GRADE_SHIFT_SDC := constraints/fld_fast/fld_fast_shift.sdc
GRADE_VARS = DESIGN_FILE=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_GRADE=tools/synth_fast.tcl \
  LAYOUT_DIR=$(GRADE_DIR) LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SHIFT_SDC=$(GRADE_SHIFT_SDC) LAYOUT_SETTINGS=flow/fast \
  EQ_DIR=$(GRADE_DIR)/equivalence CHECKS_DIR=$(BUILD)/checks/fld_fast CHECK_SDC=$(GRADE_SDC) \
  CHECK_RESET_SOURCES="$(ECO_RTL_FILES)" CHECK_BENCH="$(ECO_SOURCES)/tb/fld_model.sv $(ECO_SOURCES)/tb/fld_tb.sv"

$(GRADE_DESIGN): $(call stamped,$(ECO_DESIGN) flow/level_design.py $(GRADE_SDC))
	python3 flow/level_design.py $(ECO_DESIGN) $@ $(GRADE_PERIOD_NS) $(GRADE_SDC)

.PHONY: fast-design fast-function fast-early fast-final-checks fast-final-equivalence fast-picture

fast-design: $(GRADE_DESIGN)

fast-%: $(GRADE_DESIGN)
	$(MAKE) $(GRADE_VARS) $*

fast-function: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(BUILD)/ci/fast_function

# The project checks on the routed netlist with its parasitics, with the 1.1
# bench and RTL, and the floorplan and scan check on the routed layout.
fast-final-checks: $(GRADE_DESIGN)
	$(MAKE) $(GRADE_VARS) final-checks

# The routed netlist against the 1.1 RTL.
fast-final-equivalence: $(GRADE_DESIGN)
	$(MAKE) $(GRADE_VARS) EQ_NETLIST=$(GRADE_DIR)/6_final.v equivalence

# CLOCK ARRIVAL AT THE PORT REGISTERS
# A chip tree balanced to 1.1 must still fit the grade: its mean clock
# arrival at the port registers at SS stays within 20 ps of the 1.1 layout's,
# after the clock tree (the 1.1 layout keeps the 1.0 tree), on the routed
# layouts, and in sign-off's reports.
CLOCK_ARRIVAL = python3 -B checks/clock_arrival.py --window-ps 20
GRADE_CHECKS_DIR := $(BUILD)/checks/fld_fast

.PHONY: fast-clock-arrival fast-clock-arrival-final fast-clock-arrival-signoff clock-arrival-bad

fast-clock-arrival: $(LAYOUT_DIR)/4_cts.odb clock-arrival-bad
	$(MAKE) $(GRADE_VARS) $(GRADE_DIR)/4_cts.odb
	mkdir -p $(GRADE_CHECKS_DIR)
	$(CLOCK_ARRIVAL) --reference $(LAYOUT_REPORTS)/4_cts_port_clocks.rpt \
	  --candidate $(GRADE_DIR)/reports/4_cts_port_clocks.rpt | tee $(GRADE_CHECKS_DIR)/clock_arrival_cts.txt

fast-clock-arrival-final: $(ECO_DIR)/6_final.odb
	$(MAKE) $(GRADE_VARS) $(GRADE_DIR)/6_final.odb
	mkdir -p $(GRADE_CHECKS_DIR)
	$(CLOCK_ARRIVAL) --reference $(ECO_DIR)/reports/6_final_port_clocks.rpt \
	  --candidate $(GRADE_DIR)/reports/6_final_port_clocks.rpt | tee $(GRADE_CHECKS_DIR)/clock_arrival_final.txt

fast-clock-arrival-signoff:
	mkdir -p $(GRADE_CHECKS_DIR)
	$(CLOCK_ARRIVAL) --reference $(BUILD)/signoff/fld_eco/report.json \
	  --candidate $(BUILD)/signoff/fld_fast/report.json | tee $(GRADE_CHECKS_DIR)/clock_arrival_signoff.txt

# The check must reject a tree 42 ps shorter than the reference.
clock-arrival-bad:
	mkdir -p $(CHECKS_DIR)
	! $(CLOCK_ARRIVAL) --reference tests/cases/port_clocks_reference.rpt \
	  --candidate tests/cases/port_clocks_short_tree.rpt > $(CHECKS_DIR)/clock_arrival_bad.txt 2>&1 || \
	  { cat $(CHECKS_DIR)/clock_arrival_bad.txt; exit 1; }
	grep -F 'the mean arrival of clk moved -41.6 ps, outside the 20 ps window' $(CHECKS_DIR)/clock_arrival_bad.txt

# WORST PATHS BY CLASS
# The placed layout in the functional mode at SS with scan held, ideal clocks
# and estimated wires; read before each new run (fast-path-classes,
# compact-path-classes). runs/excerpt.py --classes gives the same from a
# sign-off run.
.PHONY: path-classes

path-classes: $(LAYOUT_DIR)/3_place.def runs/path_classes.tcl
	$(LAYOUT_ENV) env -u FLD_SCAN_FREE DEF_FILE=$< SDC_FILE=$(LAYOUT_SDC) \
	  REPORT_FILE=$(LAYOUT_DIR)/reports/3_place_classes.rpt \
	  openroad -no_init -no_splash -threads 4 -exit runs/path_classes.tcl > /dev/null
	head -16 $(LAYOUT_DIR)/reports/3_place_classes.rpt

# CHANNELS AND CONGESTION
# Each channel's cells by unit on the placed and routed 1.1 layouts, set
# against the free rows of this layout's floorplan (the projection), and the
# same count on this layout after repair on global routes, with the heat map
# of a global route of it (compact-channel-census, compact-congestion-map).
CENSUS = python3 -B flow/channel_census.py --lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS) \
  --placed $(BUILD)/fld/3_place.def --routed $(ECO_DIR)/6_final.def
.PHONY: channel-census congestion-map

channel-census: $(LAYOUT_DIR)/2_floorplan.def $(LAYOUT_DIR)/5_route_global.def flow/channel_census.py
	$(CENSUS) --plan $(LAYOUT_DIR)/2_floorplan.def > $(LAYOUT_REPORTS)/channel_projection.txt
	$(CENSUS) --plan $(LAYOUT_DIR)/5_route_global.def > $(LAYOUT_REPORTS)/channel_census_global.txt
	$(LAYOUT_CHECK) --only density --pin-order flow/pin_order.txt --def $(LAYOUT_DIR)/5_route_global.def \
	  | tee $(LAYOUT_REPORTS)/channel_density_global.txt
	head -12 $(LAYOUT_REPORTS)/channel_projection.txt

CONGESTION_IMAGE ?= $(LAYOUT_REPORTS)/5_route_global_congestion.png
CONGESTION_WIDTH ?= 1200

congestion-map: $(LAYOUT_DIR)/5_route_global.def flow/congestion_map.tcl
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen DEF_FILE=$< REPORT_FILE=$(LAYOUT_REPORTS)/5_route_global_overflow.rpt \
	  IMAGE_FILE=$(CONGESTION_IMAGE) IMAGE_WIDTH=$(CONGESTION_WIDTH) \
	  openroad -gui -no_init -no_splash -threads 4 -exit flow/congestion_map.tcl > $(LAYOUT_LOGS)/congestion_map.log 2>&1 || \
	  { tail -20 $(LAYOUT_LOGS)/congestion_map.log; exit 1; }

# CLOCK BRANCHES
# The clk tree by gated branch at a stage (CLOCK_STAGE 4_cts, or 6_final with
# its extraction): clock-branches for 1.0, LAYOUT_DIR=build/eco for 1.1 and
# compact-clock-branches for the derivative.
CLOCK_STAGE ?= 4_cts
CLOCK_BRANCHES = $(LAYOUT_REPORTS)/$(CLOCK_STAGE)_clock_branches.tsv
.PHONY: clock-branches

clock-branches: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb flow/clock_branches.tcl flow/clock_report.tcl
	@export STAGE_DB=$< REPORT_FILE=$(CLOCK_BRANCHES) SPEF_FILE=$(if $(filter 6_final,$(CLOCK_STAGE)),$(LAYOUT_DIR)/6_final.spef); \
	  $(ROUTE_RUN) -log $(LAYOUT_LOGS)/$(CLOCK_STAGE)_clock_branches.log flow/clock_branches.tcl > /dev/null
	column -t -s "$$(printf '\t')" $(CLOCK_BRANCHES) > $(basename $(CLOCK_BRANCHES)).txt
	cat $(basename $(CLOCK_BRANCHES)).txt

# SCAN ENABLE TREE
# The scan_en tree of a routed layout at SS, timed from the port without the
# case analysis of either mode (fast-scan-enable-report,
# compact-scan-enable-report).
SCAN_ENABLE_REPORT = $(LAYOUT_REPORTS)/6_final_scan_enable.txt
.PHONY: scan-enable-report

scan-enable-report: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef flow/scan_enable_report.tcl
	rm -f $(SCAN_ENABLE_REPORT)
	@export STAGE_DB=$< SPEF_FILE=$(LAYOUT_DIR)/6_final.spef REPORT_FILE=$(SCAN_ENABLE_REPORT); \
	  $(ROUTE_RUN) -log $(LAYOUT_LOGS)/6_final_scan_enable.log flow/scan_enable_report.tcl > /dev/null || \
	  { tail -1 $(LAYOUT_LOGS)/6_final_scan_enable.log; exit 1; }
	head -12 $(SCAN_ENABLE_REPORT)

# README PICTURE
# Cells, macros and channels of the routed grade, without the straps.
fast-picture: $(GRADE_DIR)/6_final.def flow/picture.tcl
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=doc/layout_fast.png IMAGE_WIDTH=1200 PICTURE_STRAPS=0 \
	  openroad -gui -no_init -no_splash -threads 4 -exit flow/picture.tcl

fast-early: $(GRADE_DESIGN)
	$(MAKE) $(GRADE_VARS) place
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/3_place.def --out $(BUILD)/ci/fast_early

# COMPACT DERIVATIVE
# fld_compact is the 1.1 function at 1.0 GHz in a die at least 15% smaller
# than that of 1.1, with a floorplan of its own and the pin order of 1.1.
# Synthesis, constraints and repair are those of fld. make compact-place,
# compact-gds, compact-check-floorplan and so on run the released rules on it.
COMPACT_CONFIG := signoff/fld_compact.toml
COMPACT_DIR := $(BUILD)/fld_compact
COMPACT_DESIGN := $(COMPACT_DIR)/design.json
COMPACT_CHECKS_DIR := $(BUILD)/checks/fld_compact
COMPACT_VARS = DESIGN_FILE=$(COMPACT_DESIGN) SYNTH_DIR=$(COMPACT_DIR)/synth LAYOUT_DIR=$(COMPACT_DIR) \
  LAYOUT_SETTINGS=flow/compact LAYOUT_LEVEL=fld_compact EQ_DIR=$(COMPACT_DIR)/equivalence CHECKS_DIR=$(COMPACT_CHECKS_DIR) \
  CHECK_RESET_SOURCES="$(ECO_RTL_FILES)" CHECK_BENCH="$(ECO_SOURCES)/tb/fld_model.sv $(ECO_SOURCES)/tb/fld_tb.sv"

$(COMPACT_DESIGN): $(call stamped,$(ECO_DESIGN) flow/level_design.py constraints/fld_func.sdc)
	python3 flow/level_design.py $(ECO_DESIGN) $@ 1.0 constraints/fld_func.sdc

.PHONY: compact-design compact-function compact-early compact-final-checks compact-final-equivalence compact-picture

compact-design: $(COMPACT_DESIGN)

compact-%: $(COMPACT_DESIGN)
	$(MAKE) $(COMPACT_VARS) $*

compact-function: $(COMPACT_DESIGN)
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out $(BUILD)/ci/compact_function

compact-early: $(COMPACT_DESIGN)
	$(MAKE) $(COMPACT_VARS) place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_DIR)/3_place.def --out $(BUILD)/ci/compact_early

compact-final-checks: $(COMPACT_DESIGN)
	$(MAKE) $(COMPACT_VARS) final-checks

compact-final-equivalence: $(COMPACT_DESIGN)
	$(MAKE) $(COMPACT_VARS) EQ_NETLIST=$(COMPACT_DIR)/6_final.v equivalence

# The bump array keeps its pitch and checkerboard, and the block sits on it
# so that VSS, the near rail, has a column over the data queue and both rails
# have three full rows.
COMPACT_BUMPS := --vss-origin 12.0 33.5 --vdd-origin 37.0 8.5

signoff/fld_compact.sources.toml: $(COMPACT_DIR)/6_final.def flow/bump_sources.py
	python3 flow/bump_sources.py $< $@ $(COMPACT_BUMPS)

# Cells, macros and channels of the routed derivative, without the straps.
compact-picture: $(COMPACT_DIR)/6_final.def flow/picture.tcl
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=doc/layout_compact.png IMAGE_WIDTH=1200 PICTURE_STRAPS=0 \
	  openroad -gui -no_init -no_splash -threads 4 -exit flow/picture.tcl

# ECO PATCH
# The routed 1.0 netlist against the synthesized 1.1 netlist: the edits that the
# ECO stage applies to the routed database, and the new scan chain list.
ECO_PATCH_DIR := $(ECO_DIR)/patch

$(ECO_PATCH_DIR)/edits.txt $(ECO_PATCH_DIR)/scan_chains.txt &: $(LAYOUT_DIR)/6_final.v $(ECO_NETLIST) \
  $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_LIBS) eco/patch.py checks/netlist.py
	mkdir -p $(ECO_PATCH_DIR)
	python3 -B eco/patch.py --old $(LAYOUT_DIR)/6_final.v --new $(ECO_NETLIST) --libs $(LAYOUT_LIBS) \
	  --chains $(LAYOUT_DIR)/scan_chains.txt --scan-units u_core_regs. u_err_report. \
	  --proof-units u_core_regs. u_err_report. u_ring. \
	  --edits $(ECO_PATCH_DIR)/edits.txt --chains-out $(ECO_PATCH_DIR)/scan_chains.txt \
	  --frozen-out $(ECO_PATCH_DIR)/frozen.toml | tee $(ECO_PATCH_DIR)/patch.txt

eco-patch: $(ECO_PATCH_DIR)/edits.txt

# The gate-level netlist of 1.1 that sign-off compares the ECO with: the 1.0
# synthesized netlist with the same logic difference, proved in the same way.
# A fresh synthesis of the whole patched RTL restructures unchanged units too,
# and their bank forwarding logic then cannot be proved against the layout.
ECO_GATE_DIR := $(ECO_DIR)/gates
ECO_GATE_NETLIST := $(ECO_GATE_DIR)/fld_synth.v

$(ECO_GATE_NETLIST): $(SYNTH_NETLIST) $(ECO_NETLIST) $(LAYOUT_LIBS) eco/patch.py checks/netlist.py
	mkdir -p $(ECO_GATE_DIR)
	python3 -B eco/patch.py --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) --libs $(LAYOUT_LIBS) \
	  --proof-units u_core_regs. u_err_report. u_ring. --edits $(ECO_GATE_DIR)/edits.txt \
	  --netlist-out $@ | tee $(ECO_GATE_DIR)/patch.txt

eco-gates: $(ECO_GATE_NETLIST)

# The frozen check's except list follows the patch, and is committed.
signoff/fld_eco.frozen.toml: $(ECO_PATCH_DIR)/edits.txt
	cp $(ECO_PATCH_DIR)/frozen.toml $@

# SIGN-OFF
# The project checks run on the routed netlist with its parasitics, and the
# floorplan check on the routed layout.
final-checks: $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.spef $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/scan_chains.txt
	$(MAKE) own-checks own-checks-bad CHECK_NETLIST=$(LAYOUT_DIR)/6_final.v \
	  CHECK_SPEF=$(LAYOUT_DIR)/6_final.spef CHECK_DEF=$(LAYOUT_DIR)/6_final.def
	mkdir -p $(CHECKS_DIR)
	$(LAYOUT_CHECK) --pin-order flow/pin_order.txt --def $(LAYOUT_DIR)/6_final.def \
	  --chains $(LAYOUT_DIR)/scan_chains.txt | tee $(CHECKS_DIR)/floorplan_final.txt

# The feed points under the bumps follow the M9 straps of the routed layout.
signoff/fld.sources.toml: $(LAYOUT_DIR)/6_final.def flow/bump_sources.py
	python3 flow/bump_sources.py $< $@

# SIGNOFF_FLAGS can add --record or --release.
SIGNOFF_FLAGS ?=

# The ECO's checks read its routed netlist, its chain list and the patched
# RTL and bench, in a folder of their own.
ECO_CHECKS_DIR := $(BUILD)/checks/eco

eco-checks: $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final.def $(ECO_DESIGN)
	$(MAKE) own-checks CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_NETLIST=$(ECO_DIR)/6_final.v \
	  CHECK_SPEF=$(ECO_DIR)/6_final.spef CHECK_DEF=$(ECO_DIR)/6_final.def CHECK_CHAINS=$(ECO_DIR)/scan_chains.txt \
	  CHECK_RESET_SOURCES="$(ECO_RTL_FILES)" CHECK_BENCH="$(ECO_SOURCES)/tb/fld_model.sv $(ECO_SOURCES)/tb/fld_tb.sv"
	$(LAYOUT_CHECK) --pin-order flow/pin_order.txt --def $(ECO_DIR)/6_final.def \
	  --chains $(ECO_DIR)/scan_chains.txt | tee $(ECO_CHECKS_DIR)/floorplan_final.txt

# 1.0 is signed off on its own layout before the ECO starts from it, since
# the ECO reads that run's extraction. The 1.1 GHz grade comes last: its
# frozen table and clock-arrival checks compare it with the routed ECO.
signoff: gds final-checks signoff/fld.sources.toml
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) eco-gds eco-gates eco-checks signoff/fld_eco.frozen.toml
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) fast-gds fast-final-checks fast-clock-arrival fast-clock-arrival-final fast-final-equivalence
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) fast-clock-arrival-signoff
	$(MAKE) compact-gds compact-final-checks compact-final-equivalence signoff/fld_compact.sources.toml
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)/fld $(BUILD)/ci
