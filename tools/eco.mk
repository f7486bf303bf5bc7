# The ECO script and the database check run in the router, which alone
# reads its databases.
ECO_TOOL = /usr/local/bin/laypnr -exit -no_init

# Extraction keeps its result where the start has shorts or opens. The
# router's DRC report and sign-off count those.
ECO_EXTRACT_ARGS = -allow_connection_faults
