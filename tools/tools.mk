# TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
TOOL_THREADS ?= 4

# KIT VIEWS
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
SS_CELL_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIB := $(ASAP7_LIB_DIR)/fakeram_256x64.lib
PHYSICAL_CELLS := $(foreach vt,L R SL,$(foreach cell,TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# DESIGN
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# SYNTHESIS
SYNTH_DIR ?= build/synth
SLVT_LIMIT_PCT := 25
SYNTH_NETLIST := $(SYNTH_DIR)/frc.synth.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# The recipe runs when an input is newer, and synthesizes again only when the
# hash of the inputs' content differs from the one stored with the netlist.
SYNTH_INPUTS = tools/synth.tcl constraints/frc_func.sdc $(RTL_FILES)
SYNTH_HASH = $(SYNTH_DIR)/inputs.hash

$(SYNTH_NETLIST): tools/synth.tcl constraints/frc_func.sdc design.json $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	@hash=$$( { echo '$(SYNTH_INPUTS)'; cat $(SYNTH_INPUTS); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ -f $(SYNTH_HASH) ] && [ "$$hash" = "$$(cat $(SYNTH_HASH))" ]; then \
	  echo "synth: inputs unchanged, netlist kept"; touch $@; exit 0; \
	fi; \
	rm -f $(SYNTH_HASH); \
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log; \
	awk -v limit=$(SLVT_LIMIT_PCT) '$$3 ~ /_ASAP7_75t_/ {all += $$1} $$3 ~ /_ASAP7_75t_SL$$/ {slvt += $$1} \
	  END {share = all ? 100 * slvt / all : 100; printf "SLVT %d of %d cells (%.1f%%)\n", slvt, all, share; exit share > limit}' \
	  $(SYNTH_DIR)/cells.txt || exit 1; \
	echo "$$hash" > $(SYNTH_HASH)

# LAYOUT
# Words for the stock flow's make call: the layout tool stands in for
# openroad, and the netlist above replaces the flow's own synthesis.
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(shell command -v $(LAYOUT_TOOL)) PNR_TOOL=$(LAYOUT_TOOL) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder behind build/ with its inputs in in/.
EQ_NETLIST ?= build/flow/results/final.v
EQ_DIR ?= build/eqcheck
comma := ,
quoted = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SS_CELL_LIBS) $(SRAM_LIB)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	tclsh tools/eqcheck/drop_outputs.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(DESIGN_TOP) scan_out
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	  -e "s|@LIBERTY@|$(call quoted,$(SS_CELL_LIBS) $(SRAM_LIB))|" \
	  -e "s|@IGNORED@|$(call quoted,$(PHYSICAL_CELLS))|" tools/eqcheck/frc.job.in > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && $(EQUIV_TOOL) --config job.yaml
