# Parasitics of a routed database, in a session of their own. Extraction
# drops the router's patches from the database in memory, which broke the
# connectivity of hundreds of nets for a detailed route after it.
source $::env(FLOW_ROOT)/flow/level.tcl

read_db $::env(FLOW_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
