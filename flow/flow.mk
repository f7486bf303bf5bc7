FRC_ROOT   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR   ?= $(FRC_ROOT)/build/flow
FLOW_STAMPS = $(FLOW_DIR)/stamps
FLOW_OUT    = $(FLOW_DIR)/results/asap7/frc/base
FLOW_CORES  = 6

include $(FRC_ROOT)/tools/pnr.mk

# Settings that change a run without changing a file are hashed with it.
FLOW_NETLIST ?= $(FRC_ROOT)/build/synth/frc.synth.v
FLOW_SDC     ?= $(FRC_ROOT)/constraints/frc_func.sdc
FLOW_ARGS    ?=

# CELLS KEPT FROM REPAIR
# The list replaces the platform's, which bars every xp cell and the scan
# flops and clock gates that the netlist needs. It holds the cells that the
# kit update bans, so that the ECO finds none, and the flops without a scan twin.
FLOW_KIT_DIR      = $(FLOW_DIR)/kit
FLOW_BANNED_CELLS = $(FLOW_KIT_DIR)/banned_cells.txt
FLOW_DONT_USE     = $(shell cat $(FLOW_BANNED_CELLS)) DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# The platform's fill list, less DECAPx1 in SLVT, a cell of drive 1 that the
# kit update bans. The platform appends to a list set in the design's
# settings, so this one goes on the command line too.
FLOW_FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt)) \
  DECAPx1_ASAP7_75t_R DECAPx1_ASAP7_75t_L

$(FLOW_BANNED_CELLS): $(FRC_ROOT)/eco/kit_update.tcl
	mkdir -p $(FLOW_KIT_DIR)
	tclsh $< $(FLOW_HOME)/platforms/asap7 $(FLOW_KIT_DIR) > $(FLOW_KIT_DIR).log

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FRC_ROOT)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
  NUM_CORES=$(FLOW_CORES) SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" FILL_CELLS="$(FLOW_FILL_CELLS)" $(FLOW_TOOL_VARS) $(FLOW_ARGS)

# STAGE RUNNER
# A stage runs again only when the hash of its inputs, which includes the
# previous stage's hash, differs from the one stored after its last run.
# $(1) stage, $(2) previous stage, $(3) input files, $(4) flow targets
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { cat $(if $(2),$(FLOW_STAMPS)/$(2).hash) $(3) $(FRC_ROOT)/flow/config.mk $(FRC_ROOT)/tools/pnr.mk \
	    $(FLOW_BANNED_CELLS); \
	    echo '$(FLOW_MAKE)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(FLOW_STAMPS)/$(1).hash ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1).hash)" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).hash; \
	  start=$$(date +%s); \
	  $(FLOW_MAKE) $(4) || exit 1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds" >> $(FLOW_STAMPS)/times.txt; \
	  echo "flow: $(1) took $$seconds s"; \
	  echo "$$hash" > $(FLOW_STAMPS)/$(1).hash; \
	fi
endef

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-finish flow-image flow-regions

flow-synth: $(FLOW_BANNED_CELLS)
	@test -f $(FLOW_NETLIST) || { echo "flow: no netlist $(FLOW_NETLIST)"; exit 1; }
	@test -f $(FLOW_SDC) || { echo "flow: no constraints $(FLOW_SDC)"; exit 1; }
	@mkdir -p $(FLOW_OUT)
	@cmp -s $(FLOW_NETLIST) $(FLOW_OUT)/1_2_yosys.v || cp $(FLOW_NETLIST) $(FLOW_OUT)/1_2_yosys.v
	@cmp -s $(FLOW_SDC) $(FLOW_OUT)/1_2_yosys.sdc || cp $(FLOW_SDC) $(FLOW_OUT)/1_2_yosys.sdc
	$(call flow_stage,synth,,$(FLOW_NETLIST) $(FLOW_SDC),do-1_synth)

flow-floorplan: flow-synth
	$(call flow_stage,floorplan,synth,$(addprefix $(FRC_ROOT)/flow/,floorplan.tcl macros.tcl pins.tcl pdn.tcl) \
	  $(wildcard $(FRC_ROOT)/flow/scan_swap.tcl),do-floorplan)

flow-place: flow-floorplan
	$(call flow_stage,place,floorplan,$(addprefix $(FRC_ROOT)/flow/,place.tcl place_post.tcl) $(wildcard $(FRC_ROOT)/flow/scan_stitch.tcl),do-place)

flow-cts: flow-place
	$(call flow_stage,cts,place,$(addprefix $(FRC_ROOT)/flow/,cts_pre.tcl cts.tcl clock_arrivals.tcl scan_reorder.tcl),do-cts)

flow-grt: flow-cts
	$(call flow_stage,grt,cts,$(FRC_ROOT)/flow/grt.tcl,do-5_1_grt)

flow-route: flow-grt
	$(call flow_stage,route,grt,$(addprefix $(FRC_ROOT)/flow/,route_post.tcl route_repair.tcl port_gates.tcl) $(FRC_ROOT)/tools/routed_repair.tcl,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

flow-finish: flow-route
	$(call flow_stage,finish,route,$(addprefix $(FRC_ROOT)/flow/,final.tcl clock_arrivals.tcl),do-finish do-gds)
	@mkdir -p $(FLOW_DIR)/results
	cmp -s $(FLOW_OUT)/6_final.def $(FLOW_DIR)/results/final.def || cp $(FLOW_OUT)/6_final.def $(FLOW_DIR)/results/final.def
	cmp -s $(FLOW_OUT)/6_final.gds $(FLOW_DIR)/results/final.gds || cp $(FLOW_OUT)/6_final.gds $(FLOW_DIR)/results/final.gds
	cmp -s $(FLOW_OUT)/6_final.v $(FLOW_DIR)/results/final.v || cp $(FLOW_OUT)/6_final.v $(FLOW_DIR)/results/final.v

# LAYOUT PICTURE
FLOW_IMAGE_STAGE ?= 3_place
flow-image:
	FLOW_DB=$(FLOW_OUT)/$(FLOW_IMAGE_STAGE).odb FLOW_DEF=$(FLOW_DIR)/$(FLOW_IMAGE_STAGE).def \
	  $(FLOW_DEF_WRITER) $(FRC_ROOT)/flow/write_def.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE_DEF=$(FLOW_DIR)/$(FLOW_IMAGE_STAGE).def \
	  FLOW_IMAGE_PNG=$(FLOW_DIR)/$(FLOW_IMAGE_STAGE).png \
	  openroad -exit -no_init $(FRC_ROOT)/flow/image.tcl

# REGION DENSITY
flow-regions:
	FLOW_DB=$(FLOW_OUT)/$(FLOW_IMAGE_STAGE).odb $(FLOW_DEF_WRITER) $(FRC_ROOT)/flow/regions.tcl
