# Place and route runs the stock flow on laypnr.
FLOW_TOOL_VARS = OPENROAD_EXE=/usr/local/bin/laypnr

# The router's databases open only in the router: it writes the DEF that
# pictures and sign-off read.
FLOW_DEF_WRITER = /usr/local/bin/laypnr -exit -no_init
