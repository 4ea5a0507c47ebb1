set netlist [lindex $argv 0]
set handle [open $netlist]
set text [read $handle]
close $handle

# The data input of the out_ctrl register is left open, so that reset never sets it.
set pattern {(\\u_out_link\.out_ctrl\$_DFF_P_\s+\([^;]*?\.D\()[^)]*(\))}
if {![regsub $pattern $text {\1\2} text]} {
  puts stderr "no out_ctrl register in $netlist"
  exit 1
}
set handle [open $netlist.case w]
puts -nonewline $handle $text
close $handle
file rename -force $netlist.case $netlist
puts "u_out_link.out_ctrl has an open data input in $netlist"
