# ============================================================================
# extract.tcl : parasitics of a routed database
# ============================================================================

# Run in a process of its own, because extraction rewrites the database's
# wires and drops the router's patches.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
