source flow/common.tcl
load_db $::env(DATABASE)

# PARASITICS
# Extraction rewrites the database's wires in its own order, which the detailed
# router cannot read back, so it runs in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
