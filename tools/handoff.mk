# The router reads its own databases, so it writes the views from them.
HANDOFF_TOOL = /usr/local/bin/laypnr -exit -no_init

# Extraction keeps its result where the layout has shorts or opens, as in
# the ECO. The router's DRC report and sign-off count those.
HANDOFF_EXTRACT_ARGS = -allow_connection_faults
