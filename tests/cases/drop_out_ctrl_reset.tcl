set source [expr {$argc ? [lindex $argv 0] : "rtl/out_link.sv"}]
set handle [open $source]
set text [read $handle]
close $handle

# The reset of out_ctrl is taken out, so that the register keeps its start value until a word is sent.
if {![regsub {\n\s*out_ctrl <= 1'b0;} $text {} text]} {
  puts stderr "no reset of out_ctrl in $source"
  exit 1
}
set handle [open $source.case w]
puts -nonewline $handle $text
close $handle
file rename -force $source.case $source
puts "out_ctrl is no longer reset in $source"
