source flow/common/kit.tcl
read_db $::env(OCTET_ECO_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(OCTET_ECO_SPEF)
