source [file join [file dirname [info script]] read_layout.tcl]

set netlist $::env(OWN_NETLIST)
read_layout $::env(OWN_DEF)

# physical cells have no function and no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "BLOCK" && ![is_standard_cell $master]} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "netlist of $::env(OWN_DEF) written to $netlist"
