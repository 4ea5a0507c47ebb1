source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
read_db $::env(VIEW_DB)

# The kit's rules hold a single model, so every corner is extracted with it.
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(VIEW_SPEF)
