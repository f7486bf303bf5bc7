SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include $(wildcard model/*.mk eco/eco.mk)
include handoff/handoff.mk

SIGNOFF_CONFIG := signoff/frc.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

.PHONY: help bench function layout early layout-checks ci signoff clean-build model doc-image

help:
	@echo "make bench      testbench on the RTL through the sign-off command"
	@echo "make function   testbench, coverage and mutants"
	@echo "make layout     synthesis and the layout flow through GDS"
	@echo "make ci         what CI runs on every landing"
	@echo "make signoff    clean rebuild of every result and the full sign-off"
	@echo "make model      the protocol models (outside CI)"
	@echo "make handoff    views of the ECO database: GDS, LEF, Liberty, netlist, SPEF, SDC"

# PROTOCOL MODELS
model: model-proj model-cache

# FUNCTION
bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff/function

# LAYOUT
layout: synth
	$(MAKE) flow-finish flow-image

early: synth
	$(MAKE) flow-place
	$(MAKE) $(CHECK_DEF)
	$(SIGNOFF_RUN) --early $(CHECK_DEF) --out build/signoff/early

layout-checks:
	$(SIGNOFF_RUN) --only placement,macros,grid,routing,sdc,constrained,exceptions,slack --out build/signoff/layout

# README PICTURE
# The committed picture of the routed block is written by this rule.
doc-image:
	$(MAKE) flow-image FLOW_IMAGE_STAGE=6_final FLOW_IMAGE_RESOLUTION=0.5
	cp build/flow/6_final.png doc/images/layout.png

# CI
ci:
	scripts/ci.sh

# SIGN-OFF
clean-build:
	rm -rf build/synth build/flow build/eco build/signoff $(EQ_DIR) build/checks

signoff: clean-build
	$(MAKE) layout
	$(MAKE) equivalence
	$(MAKE) check-targets check-reset-x check-scan
	$(SIGNOFF_RUN) --record --out build/signoff/frc-base
	$(MAKE) eco
	$(SIGNOFF_RUN) -D variant=eco --record --out build/signoff/frc-eco
	$(MAKE) handoff
