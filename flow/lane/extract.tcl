# Lane extraction of the routed wires
# Variables: IN_DB, SPEF, KIT_DIR, FLOW_HOME

source flow/common/load.tcl

# Extract in a session of its own, because extraction drops the router's patches from the database in memory
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
