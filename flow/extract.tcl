source [file dirname [info script]]/settings.tcl

# parasitics of the routed database for the eco stage, in a session of its
# own, because extraction drops the router's patches from the database
read_db $::env(FLOW_BUILD)/$::env(EXTRACT_DB).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/$::env(EXTRACT_DB).spef
