FRC_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_DIR      = $(FRC_ROOT)/build/eco
ECO_KIT      = $(ECO_DIR)/kit
ECO_RESULTS  = $(ECO_DIR)/results
ECO_STAMPS   = $(ECO_DIR)/stamps
ECO_THREADS  = 4
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7

include $(FRC_ROOT)/tools/eco.mk

ECO_START ?= $(FRC_ROOT)/build/flow/results/asap7/frc/base/6_final.odb
ECO_SDC   ?= $(FRC_ROOT)/constraints/frc_func.sdc
ECO_BASE_DEF ?= $(FRC_ROOT)/build/flow/results/final.def
ECO_MACROS = fakeram_256x64
ECO_BASE  ?= flow-finish
ECO_KIT_INPUTS = $(FRC_ROOT)/eco/kit_update.tcl $(ECO_PLATFORM)/setRC.tcl $(ECO_PLATFORM)/rcx_patterns.rules \
  $(wildcard $(ECO_PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef)
ECO_CELL_LEFS = $(foreach vt,L R SL,$(ECO_KIT)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_GDS_FILES = $(foreach vt,L R SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# STAGE RUNNER
# As in the flow: a stage runs again only when the hash of its inputs,
# which includes the previous stage's hash, differs from the stored one.
# $(1) stage, $(2) previous stage, $(3) input files, $(4) commands,
# $(5) settings that change a run without changing a file
define eco_stage
	@mkdir -p $(ECO_STAMPS)
	@hash=$$( { cat $(if $(2),$(ECO_STAMPS)/$(2).hash) $(3) $(FRC_ROOT)/eco/eco.mk $(FRC_ROOT)/tools/eco.mk; \
	    echo '$(5)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(ECO_STAMPS)/$(1).hash ] && [ "$$hash" = "$$(cat $(ECO_STAMPS)/$(1).hash)" ]; then \
	  echo "eco: $(1) is up to date"; \
	else \
	  rm -f $(ECO_STAMPS)/$(1).hash; \
	  start=$$(date +%s); \
	  { $(4); } || exit 1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds" >> $(ECO_STAMPS)/times.txt; \
	  echo "eco: $(1) took $$seconds s"; \
	  echo "$$hash" > $(ECO_STAMPS)/$(1).hash; \
	fi
endef

.PHONY: eco-kit eco eco-cases

# KIT UPDATE
eco-kit:
	$(call eco_stage,kit,,$(ECO_KIT_INPUTS), \
	  rm -rf $(ECO_KIT) && tclsh $(FRC_ROOT)/eco/kit_update.tcl $(ECO_PLATFORM) $(ECO_KIT))

# ECO ON THE ROUTED BASE
eco: eco-kit $(ECO_BASE)
	@test -f $(ECO_START) || { echo "eco: no routed base $(ECO_START)"; exit 1; }
	@test -f $(ECO_BASE_DEF) || { echo "eco: no base DEF $(ECO_BASE_DEF)"; exit 1; }
	$(call eco_stage,eco,kit,$(FRC_ROOT)/eco/eco.tcl $(FRC_ROOT)/eco/count_banned.tcl $(FRC_ROOT)/eco/base_frame.tcl \
	    $(ECO_ROUTED_REPAIR) $(ECO_START) $(ECO_BASE_DEF) $(ECO_SDC), \
	  rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	  tclsh $(FRC_ROOT)/eco/base_frame.tcl $(ECO_BASE_DEF) $(ECO_DIR)/base_frame.def $(ECO_MACROS) && \
	  ECO_PLATFORM=$(ECO_PLATFORM) ECO_KIT=$(ECO_KIT) ECO_RESULTS=$(ECO_RESULTS) ECO_THREADS=$(ECO_THREADS) \
	  ECO_START=$(ECO_START) ECO_SDC=$(ECO_SDC) ECO_EXTRACT_ARGS='$(ECO_EXTRACT_ARGS)' ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)' ECO_ROUTED_REPAIR=$(ECO_ROUTED_REPAIR) \
	  $(ECO_TOOL) $(FRC_ROOT)/eco/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }; \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/KLayout/asap7.lyt \
	    --output $(ECO_RESULTS)/klayout.lyt --reference-dir $(ECO_RESULTS) \
	    --lef-files $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ECO_CELL_LEFS) $(ECO_PLATFORM)/lef/fakeram_256x64.lef && \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=frc -rd in_def=$(ECO_RESULTS)/eco.def \
	    -rd in_files="$(ECO_GDS_FILES)" -rd seal_file="" -rd out_file=$(ECO_RESULTS)/eco.gds \
	    -rd tech_file=$(ECO_RESULTS)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }; \
	  tclsh $(FRC_ROOT)/eco/count_banned.tcl $(ECO_KIT)/banned_cells.txt $(ECO_RESULTS)/eco.def, \
	  $(ECO_THREADS) $(ECO_START) $(ECO_BASE_DEF) $(ECO_SDC))
	@cat $(ECO_RESULTS)/figures.txt

# BANNED COUNT ON ITS CASES
# The count has to fail on a banned instance and on a cut file.
eco-cases: eco-kit
	tclsh $(FRC_ROOT)/eco/count_banned.tcl $(ECO_KIT)/banned_cells.txt $(FRC_ROOT)/tests/cases/eco/clean.def
	$(call eco_fails,1,banned.def)
	$(call eco_fails,2,cut.def)
	$(call eco_fails,2,missing.def)
	@rc=0; tclsh $(FRC_ROOT)/eco/base_frame.tcl $(FRC_ROOT)/tests/cases/eco/cut.def $(ECO_DIR)/cut_frame.def $(ECO_MACROS) || rc=$$?; \
	  test $$rc -eq 2 || { echo "eco: frame gave $$rc on cut.def, not 2"; exit 1; }

# $(1) exit code that the count must give, $(2) case
define eco_fails
	@rc=0; tclsh $(FRC_ROOT)/eco/count_banned.tcl $(ECO_KIT)/banned_cells.txt $(FRC_ROOT)/tests/cases/eco/$(2) || rc=$$?; \
	  test $$rc -eq $(1) || { echo "eco: count gave $$rc on $(2), not $(1)"; exit 1; }
endef
