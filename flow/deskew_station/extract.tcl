# Parasitics of a routed database for one ECO session, extracted in a session of its own: extract_parasitics
# rewrites every wire without the router's patches, and the repair session must keep them for its incremental route.
source flow/common/kit.tcl
read_db $::env(TOP_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(TOP_SPEF)
