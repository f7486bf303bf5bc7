FRC_ROOT        ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR      = $(FRC_ROOT)/build/handoff
HANDOFF_THREADS  = 4
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift

include $(FRC_ROOT)/tools/handoff.mk

HANDOFF_SCRIPTS = $(FRC_ROOT)/handoff/views.tcl $(FRC_ROOT)/handoff/readback.tcl
HANDOFF_COPIES  = $(FRC_ROOT)/signoff/frc.limits.toml $(FRC_ROOT)/runs/table.rst
HANDOFF_FILES   = frc.gds frc.lef frc.v frc.limits.toml runs/table.rst \
  $(foreach corner,$(HANDOFF_CORNERS),frc_$(corner).lib frc_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),frc_$(mode).sdc)

.PHONY: handoff handoff-base

handoff:
	$(call handoff_views,eco,$(FRC_ROOT)/build/eco/results/eco.odb,$(FRC_ROOT)/build/eco/results/eco.gds,$(FRC_ROOT)/build/eco/kit/rcx_patterns.rules)

handoff-base:
	$(call handoff_views,base,$(FRC_ROOT)/build/flow/results/asap7/frc/base/6_final.odb,$(FRC_ROOT)/build/flow/results/final.gds,$(HANDOFF_PLATFORM)/rcx_patterns.rules)

# VIEWS OF ONE DATABASE
# Each step is a session of its own, and each timing model is written with
# one corner loaded. The models come from the functional constraints less
# set_driving_cell, so that no arc counts the clock port's driver. OpenROAD
# then reads the abstract and the models back under a wrapper.
# $(1) variant, $(2) database, $(3) GDS, $(4) extraction rules
define handoff_views
	@for input in $(2) $(3) $(4) $(HANDOFF_SCRIPTS) $(HANDOFF_COPIES) \
	    $(foreach mode,$(HANDOFF_MODES),$(FRC_ROOT)/constraints/frc_$(mode).sdc); do \
	  test -s $$input || { echo "handoff: missing input $$input"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)/work $(HANDOFF_DIR)/$(1)/runs
	sed '/set_driving_cell/d' $(FRC_ROOT)/constraints/frc_func.sdc > $(HANDOFF_DIR)/$(1)/work/frc_func_model.sdc
	@start=$$(date +%s); \
	run() { \
	  log=$(HANDOFF_DIR)/$(1)/work/$$1.log; shift; \
	  env HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    HANDOFF_DB=$(2) HANDOFF_RULES=$(4) HANDOFF_EXTRACT_ARGS='$(HANDOFF_EXTRACT_ARGS)' "$$@" \
	    $(HANDOFF_TOOL) $(FRC_ROOT)/handoff/views.tcl > $$log 2>&1 || { tail -20 $$log; echo "handoff: failed, see $$log"; exit 1; }; \
	}; \
	run abstract HANDOFF_STEP=abstract HANDOFF_CORNER=SS || exit 1; \
	for corner in $(HANDOFF_CORNERS); do \
	  run $$corner HANDOFF_STEP=corner HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/work/frc_func_model.sdc || exit 1; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  run $$mode HANDOFF_STEP=sdc HANDOFF_CORNER=SS HANDOFF_MODE=$$mode \
	    HANDOFF_SDC=$(FRC_ROOT)/constraints/frc_$$mode.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/frc_SS.spef || exit 1; \
	done; \
	echo "handoff: $(1) views took $$(( $$(date +%s) - start )) s"
	cp $(3) $(HANDOFF_DIR)/$(1)/frc.gds
	cp $(FRC_ROOT)/signoff/frc.limits.toml $(HANDOFF_DIR)/$(1)/
	cp $(FRC_ROOT)/runs/*.rst $(HANDOFF_DIR)/$(1)/runs/
	@cd $(HANDOFF_DIR)/$(1) && for view in $(HANDOFF_FILES); do \
	  test -s $$view || { echo "handoff: $(1) view $$view is missing or empty"; exit 1; }; \
	done
	HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) $(FRC_ROOT)/handoff/readback.tcl > $(HANDOFF_DIR)/$(1)/work/readback.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/work/readback.log; echo "handoff: read-back failed"; exit 1; }
	@grep '^handoff:' $(HANDOFF_DIR)/$(1)/work/readback.log
	@cd $(HANDOFF_DIR)/$(1) && ls -l $(HANDOFF_FILES)
endef
