# The ECO script and the database check run in the router, which alone
# reads its databases.
ECO_TOOL = /usr/local/bin/laypnr -exit -no_init

# Extraction keeps its result where the start has shorts or opens. The
# router's DRC report and sign-off count those.
ECO_EXTRACT_ARGS = -allow_connection_faults

# Hold repair leaves ends that already meet its margin as they are. Without
# this the router pads narrow ends too, and on the fill response inputs that
# padding cost more setup than the updated wires left.
ECO_HOLD_ARGS = -hold_missed_only

# The router's repair of routed timing, which the ECO stage runs where the
# routed ECO still misses.
ECO_ROUTED_REPAIR = $(FRC_ROOT)/tools/routed_repair.tcl
