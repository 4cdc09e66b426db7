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
include models/model.mk

.PHONY: help ci function early signoff clean

help:
	@echo "make ci        function checks, synthesis, floorplan, placement, equivalence, early sign-off, floorplan check"
	@echo "make function  signoff lock, design, bench (and mutants)"
	@echo "make place     synthesis, floorplan, scan swap, placement"
	@echo "make signoff   every stage to GDS, then the whole sign-off run"
	@echo "make model     the protocol models"

# FUNCTION
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/ci/function

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(BUILD)/fld/3_place.def
	signoff run $(CONFIG) --early $(BUILD)/fld/3_place.def --out $(BUILD)/ci/early

ci: function depth-bench place equivalence early check-floorplan own-checks own-checks-bad

clean:
	rm -rf $(BUILD)/fld $(BUILD)/ci
