# FOUR-STATE CHECKS
# Command lines for the reset and scan shift simulations of scripts/checks.mk.
# $(1) testbench top, $(2) sources and options, $(3) log
CHECK_SIM_THREADS ?= 2
check_sim_rtl = poppy sim --top $(1) --seed 1 --threads $(CHECK_SIM_THREADS) $(2) > $(3) 2>&1
check_sim_netlist = poppy sim --top $(1) --seed 1 --threads $(CHECK_SIM_THREADS) -nospecify $(2) > $(3) 2>&1
