source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
read_db $::env(VIEW_DB)

# Every layer that the block uses is closed over the whole outline, so that the top routes to the
# pins alone.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
