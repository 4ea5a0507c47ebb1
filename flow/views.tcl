source [file join [file dirname [info script]] load_corner.tcl]

read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The model is written from the hand-off constraints without their driving cells, which would
# otherwise count the port's driver into every arc.
set clean_sdc $::env(VIEW_WORK)/views_$::env(VIEW_MODE)_$corner.sdc
set input [open $::env(VIEW_SDC)]
set output [open $clean_sdc w]
while {[gets $input line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $output $line
  }
}
close $input
close $output
read_sdc $clean_sdc

set library $::env(FLOW_TOP)_$::env(VIEW_MODE)_$corner
set model $::env(VIEW_WORK)/$library.lib
write_timing_model -library_name $library -cell_name $::env(FLOW_TOP) $model

# The library's own comment says that the SRAMs' delays are estimates, since their views are typical
# alone; the model is written out only with it.
set input [open $model]
set text [read $input]
close $input
set note "The SRAMs have a typical view alone, derated by 10 %: arcs and checks through them are estimates."
if {[regsub {\n  comment : "[^"]*";} $text "\n  comment : \"$note\";" text] != 1} {
  error "no library comment in $model"
}
set output [open $::env(VIEW_LIB) w]
puts -nonewline $output $text
close $output
