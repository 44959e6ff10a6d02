# Extraction in a session of its own

source flow/settings.tcl
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
