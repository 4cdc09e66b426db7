# Maceio-FLD build and checks
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
CONFIG := signoff/fld.toml
THREADS ?= 8

include tools/flow.mk
include tools/layout.mk
include tools/bench.mk
include tools/checks.mk
include tools/handoff.mk
include tools/frozen.mk
include models/model.mk

.PHONY: help ci function early signoff final-checks clean

help:
	@echo "make ci        function checks, synthesis, floorplan, placement, equivalence, early sign-off, floorplan check"
	@echo "make function  signoff lock, design, bench, coverage and mutants"
	@echo "make place     synthesis, floorplan, scan swap, placement"
	@echo "make signoff   every stage to GDS, then the whole sign-off run and the project checks"
	@echo "make handoff   views, extracted timing, IR summary and reader checks into build/handoff (use -j 3)"
	@echo "make model     the protocol models"

# FUNCTION
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(BUILD)/fld/3_place.def
	signoff run $(CONFIG) --early $(BUILD)/fld/3_place.def --out $(BUILD)/ci/early

ci: function depth-bench place equivalence early check-floorplan own-checks own-checks-bad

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

signoff: gds final-checks signoff/fld.sources.toml
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)/fld $(BUILD)/ci
