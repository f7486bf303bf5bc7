# Place and route runs the stock flow on laypnr. The closing step after
# routing calls the router's repair of routed timing from routed_repair.tcl.
FLOW_TOOL_VARS = OPENROAD_EXE=/usr/local/bin/laypnr FRC_ROUTED_REPAIR=$(FRC_ROOT)/tools/routed_repair.tcl

# The router's databases open only in the router: it writes the DEF that
# pictures and sign-off read.
FLOW_DEF_WRITER = /usr/local/bin/laypnr -exit -no_init
