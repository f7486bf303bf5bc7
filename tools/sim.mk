# FOUR-STATE CHECKS
# Command lines for the reset and scan shift simulations of scripts/checks.mk.
# $(1) testbench top, $(2) sources and options, $(3) log
CHECK_SIM_THREADS ?= 2
check_sim_rtl = poppy sim --top $(1) --seed 1 --threads $(CHECK_SIM_THREADS) $(2) > $(3) 2>&1
check_sim_netlist = poppy sim --top $(1) --seed 1 --threads $(CHECK_SIM_THREADS) -nospecify $(2) > $(3) 2>&1

# THROUGHPUT SWEEP BENCH
# The testbench built once by the simulator's Verilator-compatible front end,
# for the runs of scripts/throughput_sweep.py.
# $(1) build folder, $(2) sources, $(3) log
sim_bench_build = rm -rf $(1) && mkdir -p $(1) && \
  poppy verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --cc --main --exe \
    --prefix Vbench --top-module frc_tb -o bench --x-initial unique --x-assign unique \
    --Mdir $(1) -Itb -Irtl $(2) > $(3) 2>&1 && \
  $(MAKE) -s -C $(1) -f Vbench.mk OBJCACHE= >> $(3) 2>&1
