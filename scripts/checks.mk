CHECKS_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/sim.mk

CHECKS_DIR     = build/checks
CHECK_THREADS  = 2
CHECK_SIM_THREADS = $(CHECK_THREADS)
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)

# KIT VIEWS
CHECK_KIT = $(FLOW_HOME)/platforms/asap7
CHECK_LEFS = $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECK_KIT)/lef/fakeram_256x64.lef
CHECK_SRAM_MODEL = tb/fakeram_256x64.sv

# The kit ships cell models for RVT only. The LVT and SLVT ones are the same
# logic under their own names, written without the shared primitives, which
# the RVT file already defines.
CHECK_CELLS = $(CHECKS_DIR)/cells/asap7_cells.v
CHECK_CELL_SOURCES = $(wildcard $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_*.v) \
  $(CHECK_KIT)/verilog/stdcell/empty.v

$(CHECK_CELLS): $(CHECK_CELL_SOURCES)
	@test -n "$(CHECK_CELL_SOURCES)" || { echo "checks: no cell models in $(CHECK_KIT)"; exit 1; }
	mkdir -p $(dir $@)
	{ for file in $^; do cat $$file; echo; done; \
	  for vt in L SL; do for file in $^; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; echo; \
	  done; done; } > $@.tmp
	mv $@.tmp $@

.PHONY: check-targets check-reset-x check-scan check-cases throughput

# FLOORPLAN AND SCAN TARGETS
# Utilization and region density are targets of the first placement, so the
# check reads the DEF of the legal placement after scan stitching.
CHECK_PLACE_DB ?= $(or $(FLOW_OUT),build/flow/results/asap7/frc/base)/3_place.odb
CHECK_DEF ?= $(CHECKS_DIR)/place.def
CHECK_FLOW_CONFIG ?= flow/config.mk

$(CHECKS_DIR)/place.def: $(CHECK_PLACE_DB)
	@test -n "$(FLOW_DEF_WRITER)" || { echo "checks: FLOW_DEF_WRITER is not set"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	FLOW_DB=$< FLOW_DEF=$@ $(FLOW_DEF_WRITER) flow/write_def.tcl > $(CHECKS_DIR)/place_def.log 2>&1

check-targets: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$(CHECK_DEF) CHECK_FLOW_CONFIG=$(CHECK_FLOW_CONFIG) CHECK_LEFS="$(CHECK_LEFS) $(CHECK_EXTRA_LEFS)" \
	  $(CHECK_OPENROAD) scripts/check_targets.tcl > $(CHECKS_DIR)/targets.log 2>&1; \
	  status=$$?; grep -E '^(ok|MISS|OPEN) |^      |^check-targets|^Error' $(CHECKS_DIR)/targets.log; \
	  grep -q '^check-targets: every target met' $(CHECKS_DIR)/targets.log && exit $$status; exit 1

# RESET
# The RTL always, and the synthesized netlist when it has been built.
CHECK_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_NETLIST ?= build/synth/frc.synth.v

check-reset-x: $(CHECK_CELLS)
	mkdir -p $(CHECKS_DIR)
	@test -n "$(CHECK_RTL_FILES)" || { echo "reset-x: no RTL files in design.json"; exit 1; }
	$(call check_sim_rtl,reset_xcheck,scripts/reset_xcheck.sv $(CHECK_RTL_FILES) $(CHECK_SRAM_MODEL) $(CHECK_CELLS),$(CHECKS_DIR)/reset_rtl.log) \
	  || { tail -25 $(CHECKS_DIR)/reset_rtl.log; echo "reset-x: RTL failed"; exit 1; }
	grep 'reset-x: PASS' $(CHECKS_DIR)/reset_rtl.log
	@if [ -f $(CHECK_NETLIST) ]; then \
	  echo "reset-x: netlist $(CHECK_NETLIST)"; \
	  $(call check_sim_netlist,reset_xcheck,scripts/reset_xcheck.sv $(CHECK_NETLIST) $(CHECK_SRAM_MODEL) $(CHECK_CELLS),$(CHECKS_DIR)/reset_netlist.log) \
	    || { tail -25 $(CHECKS_DIR)/reset_netlist.log; echo "reset-x: netlist failed"; exit 1; }; \
	  grep 'reset-x: PASS' $(CHECKS_DIR)/reset_netlist.log; \
	else \
	  echo "reset-x: no netlist at $(CHECK_NETLIST), RTL only"; \
	fi

# SCAN SHIFT
# The chain lengths and inversions are traced from the netlist, and the
# simulation then shifts a pattern through every chain.
CHECK_SCAN_NETLIST ?= build/flow/results/final.v
CHECK_SCAN_DIR = $(CHECKS_DIR)/scan

check-scan: $(CHECK_CELLS)
	@test -f $(CHECK_SCAN_NETLIST) || { echo "scan-shift: FAIL, no netlist at $(CHECK_SCAN_NETLIST)"; exit 1; }
	mkdir -p $(CHECK_SCAN_DIR)
	rm -f $(CHECK_SCAN_DIR)/scan_chains.svh
	SCAN_NETLIST=$(CHECK_SCAN_NETLIST) SCAN_TABLE=$(CHECK_SCAN_DIR)/scan_chains.svh CHECK_LEFS="$(CHECK_LEFS)" \
	  $(CHECK_OPENROAD) scripts/scan_shift.tcl > $(CHECK_SCAN_DIR)/trace.log 2>&1 \
	  || { grep -E 'scan-shift|Error' $(CHECK_SCAN_DIR)/trace.log; exit 1; }
	grep 'scan-shift: chain' $(CHECK_SCAN_DIR)/trace.log
	$(call check_sim_netlist,scan_shift,+incdir+$(CHECK_SCAN_DIR) scripts/scan_shift.sv $(CHECK_SCAN_NETLIST) $(CHECK_SRAM_MODEL) $(CHECK_CELLS),$(CHECK_SCAN_DIR)/shift.log) \
	  || { grep -E 'scan-shift|ERROR|error' $(CHECK_SCAN_DIR)/shift.log | head -40; exit 1; }
	grep 'scan-shift: PASS' $(CHECK_SCAN_DIR)/shift.log

# THROUGHPUT SWEEP
# Uniform pans under the throughput conditions of Interface, outside CI
# (about 5 minutes on 6 threads). The bench is built afresh on every call.
TPUT_DIR ?= build/throughput
TPUT_JOBS ?= 8
TPUT_CASES ?= tests/cases/throughput/pans.txt
TPUT_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

throughput: $(CHECK_CELLS)
	@test -n "$(CHECK_RTL_FILES)" -a -n "$(TPUT_BENCH_FILES)" || { echo "throughput: no sources in design.json"; exit 1; }
	mkdir -p $(TPUT_DIR)
	$(call sim_bench_build,$(TPUT_DIR)/bench,$(CHECK_CELLS) $(CHECK_RTL_FILES) $(TPUT_BENCH_FILES),$(TPUT_DIR)/bench.log) \
	  || { tail $(TPUT_DIR)/bench.log; exit 1; }
	python3 scripts/throughput_sweep.py --bench $(TPUT_DIR)/bench/bench --cases $(TPUT_CASES) \
	  --out $(TPUT_DIR) --jobs $(TPUT_JOBS)

# BAD INPUTS
# Each check is run on inputs that must pass and on inputs that must fail,
# the target checks on the target that each variant breaks.
CHECK_CASES_DIR = $(CHECKS_DIR)/cases
TARGET_CASES = good:- macro_r180:macro_orientation column_gap:macro_columns pin_edge:pin_edges \
  pin_layer:pin_layers slvt:SLVT_share chain_broken:scan_chains_connected \
  chain_clock:scan_chains_by_clock chain_length:scan_chain_balance full_scan:full_scan \
  halo:macro_keep-outs utilization:utilization straps:supply_straps
CASE_LEFS = $(CHECK_LEFS) tests/cases/targets/test_ram.lef
CASE_HALO = CASE_HALO_X=$$(sed -n 's/^export MACRO_ROWS_HALO_X *= *//p' $(CHECK_FLOW_CONFIG)) \
  CASE_HALO_Y=$$(sed -n 's/^export MACRO_ROWS_HALO_Y *= *//p' $(CHECK_FLOW_CONFIG))

# $(1) DEF, $(2) settings, $(3) views, $(4) log
case_targets = CHECK_PENDING=$(or $(5),/dev/null) CHECK_DEF=$(1) CHECK_FLOW_CONFIG=$(2) CHECK_LEFS="$(3)" $(CHECK_OPENROAD) scripts/check_targets.tcl > $(4) 2>&1
# $(1) log, $(2) target that must miss
case_missed = { grep -q "^MISS  $(2)" $(1) && echo "cases: $(notdir $(1)) misses $(2) as it should"; } \
  || { echo "cases: $(notdir $(1)) did not miss $(2)"; cat $(1); exit 1; }

check-cases: $(CHECK_CELLS)
	rm -rf $(CHECK_CASES_DIR) && mkdir -p $(CHECK_CASES_DIR)
	@for entry in $(TARGET_CASES); do \
	  case=$${entry%%:*}; target=$$(echo $${entry#*:} | tr _ ' '); \
	  CASE=$$case CASE_DEF=$(CHECK_CASES_DIR)/$$case.def CHECK_LEFS="$(CASE_LEFS)" $(CASE_HALO) \
	    $(CHECK_OPENROAD) tests/cases/targets/make_case.tcl > $(CHECK_CASES_DIR)/$$case.make.log 2>&1 \
	    || { echo "cases: $$case was not built"; tail $(CHECK_CASES_DIR)/$$case.make.log; exit 1; }; \
	  if $(call case_targets,$(CHECK_CASES_DIR)/$$case.def,$(CHECK_FLOW_CONFIG),$(CASE_LEFS),$(CHECK_CASES_DIR)/$$case.log); then \
	    [ "$$target" = "-" ] || { echo "cases: $$case passed, but must miss $$target"; exit 1; }; \
	    echo "cases: $$case meets every target as it should"; \
	  else \
	    [ "$$target" != "-" ] || { echo "cases: $$case must pass"; cat $(CHECK_CASES_DIR)/$$case.log; exit 1; }; \
	    $(call case_missed,$(CHECK_CASES_DIR)/$$case.log,$$target); \
	  fi; \
	done
	@if $(call case_targets,$(CHECK_CASES_DIR)/good.def,$(CHECK_FLOW_CONFIG),$(CHECK_LEFS) tests/cases/targets/test_ram_top_pin.lef,$(CHECK_CASES_DIR)/top_pin.log); then \
	  echo "cases: a macro with a top pin passed"; exit 1; fi; \
	  $(call case_missed,$(CHECK_CASES_DIR)/top_pin.log,macro pins)
	@sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER = M8/' $(CHECK_FLOW_CONFIG) > $(CHECK_CASES_DIR)/config_m8.mk; \
	  if $(call case_targets,$(CHECK_CASES_DIR)/good.def,$(CHECK_CASES_DIR)/config_m8.mk,$(CASE_LEFS),$(CHECK_CASES_DIR)/m8.log); then \
	  echo "cases: routing up to M8 passed"; exit 1; fi; \
	  $(call case_missed,$(CHECK_CASES_DIR)/m8.log,signal layers setting)
	@printf 'targets-utilization  listed\ntargets-region-density  listed\ntargets-full-scan  listed\n' > $(CHECK_CASES_DIR)/pending; \
	  $(call case_targets,$(CHECK_CASES_DIR)/utilization.def,$(CHECK_FLOW_CONFIG),$(CASE_LEFS),$(CHECK_CASES_DIR)/listed.log,$(CHECK_CASES_DIR)/pending) \
	  && grep -q "^OPEN  utilization" $(CHECK_CASES_DIR)/listed.log \
	  && echo "cases: listed misses are open and pass as they should" \
	  || { echo "cases: listed misses failed"; cat $(CHECK_CASES_DIR)/listed.log; exit 1; }
	@if $(call case_targets,$(CHECK_CASES_DIR)/good.def,$(CHECK_FLOW_CONFIG),$(CASE_LEFS),$(CHECK_CASES_DIR)/stale.log,$(CHECK_CASES_DIR)/pending); then \
	  echo "cases: a listed target that is met passed"; exit 1; fi; \
	  grep -q "^MISS  utilization .*met, but listed" $(CHECK_CASES_DIR)/stale.log \
	  && echo "cases: a listed target that is met fails as it should" \
	  || { cat $(CHECK_CASES_DIR)/stale.log; exit 1; }
	@if $(call case_targets,$(CHECK_CASES_DIR)/missing.def,$(CHECK_FLOW_CONFIG),$(CASE_LEFS),$(CHECK_CASES_DIR)/missing.log); then \
	  echo "cases: a missing DEF passed"; exit 1; fi; \
	  $(call case_missed,$(CHECK_CASES_DIR)/missing.log,cannot check)
	@$(call check_sim_rtl,reset_xcheck,scripts/reset_xcheck.sv tests/cases/targets/reset_x_frc.sv,$(CHECK_CASES_DIR)/reset_x.log) \
	  && { echo "cases: an unreset interrupt flop passed the reset check"; exit 1; }; \
	  grep -q 'reset-x: FAIL' $(CHECK_CASES_DIR)/reset_x.log || { tail $(CHECK_CASES_DIR)/reset_x.log; exit 1; }; \
	  echo "cases: reset_x_frc.sv fails the reset check as it should: $$(grep -m1 'irq x' $(CHECK_CASES_DIR)/reset_x.log)"
	@for case in good broken; do \
	  mkdir -p $(CHECK_CASES_DIR)/scan_$$case; \
	  SCAN_NETLIST=tests/cases/scan/frc_scan_$$case.v SCAN_TABLE=$(CHECK_CASES_DIR)/scan_$$case/scan_chains.svh \
	    CHECK_LEFS="$(CHECK_LEFS)" $(CHECK_OPENROAD) scripts/scan_shift.tcl > $(CHECK_CASES_DIR)/scan_$$case/trace.log 2>&1 \
	    || { echo "cases: scan_$$case was not traced"; cat $(CHECK_CASES_DIR)/scan_$$case/trace.log; exit 1; }; \
	  if $(call check_sim_netlist,scan_shift,+incdir+$(CHECK_CASES_DIR)/scan_$$case scripts/scan_shift.sv tests/cases/scan/frc_scan_$$case.v $(CHECK_CELLS),$(CHECK_CASES_DIR)/scan_$$case/shift.log); then \
	    [ $$case = good ] || { echo "cases: the broken chain passed the scan shift"; exit 1; }; \
	    echo "cases: frc_scan_good.v shifts through every chain as it should"; \
	  else \
	    [ $$case = broken ] || { echo "cases: the good chains failed the scan shift"; tail -20 $(CHECK_CASES_DIR)/scan_$$case/shift.log; exit 1; }; \
	    echo "cases: frc_scan_broken.v fails the scan shift as it should: $$(grep -m1 'bits wrong' $(CHECK_CASES_DIR)/scan_$$case/shift.log)"; \
	  fi; \
	done
	@mkdir -p $(CHECK_CASES_DIR)/scan_mode_inverted; \
	  if SCAN_NETLIST=tests/cases/scan/frc_scan_mode_inverted.v SCAN_TABLE=$(CHECK_CASES_DIR)/scan_mode_inverted/scan_chains.svh \
	    CHECK_LEFS="$(CHECK_LEFS)" $(CHECK_OPENROAD) scripts/scan_shift.tcl > $(CHECK_CASES_DIR)/scan_mode_inverted/trace.log 2>&1; then \
	    echo "cases: a scan gate on inverted test_mode was traced"; exit 1; fi; \
	  grep -q 'scan-shift: chain 5: ' $(CHECK_CASES_DIR)/scan_mode_inverted/trace.log \
	    || { echo "cases: scan_mode_inverted failed for another reason"; cat $(CHECK_CASES_DIR)/scan_mode_inverted/trace.log; exit 1; }; \
	  echo "cases: frc_scan_mode_inverted.v fails the chain trace as it should: $$(grep -m1 'scan-shift: chain 5: ' $(CHECK_CASES_DIR)/scan_mode_inverted/trace.log)"
	@for entry in good:0 miss:1 no_figure:2 no_strips:2 bench_fail:2 bad_line:2; do \
	  case=$${entry%%:*}; want=$${entry#*:}; \
	  python3 scripts/throughput_sweep.py --bench tests/cases/throughput/fake_bench.sh \
	    --cases tests/cases/throughput/$$case.txt --out $(CHECK_CASES_DIR)/throughput_$$case --jobs 2 \
	    > $(CHECK_CASES_DIR)/throughput_$$case.log 2>&1; got=$$?; \
	  [ $$got = $$want ] || { echo "cases: throughput sweep on $$case.txt ended $$got, not $$want"; \
	    cat $(CHECK_CASES_DIR)/throughput_$$case.log; exit 1; }; \
	  echo "cases: throughput sweep on $$case.txt ends $$want as it should: $$(tail -1 $(CHECK_CASES_DIR)/throughput_$$case.log)"; \
	done
