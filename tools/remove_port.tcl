# usage: tclsh remove_port.tcl IN.v OUT.v PORT..
lassign $argv source target
set ports [lrange $argv 2 end]

set in [open $source]
set text [read $in]
close $in

# the port leaves the header and its declaration becomes a wire of the same width
foreach port $ports {
    if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list]} {
        error "no module header in $source"
    }
    set header [string range $text {*}$list]
    set names [lmap name [split $header ,] { string trim $name }]
    set kept [lsearch -all -inline -not -exact $names $port]
    if {[llength $kept] == [llength $names]} {
        error "$port is not a port of $source"
    }
    set text [string replace $text {*}$list [join $kept ", "]]
    if {![regsub "\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\n\\1wire\\2 $port;" text]} {
        error "no output declaration of $port in $source"
    }
}

set out [open $target w]
puts -nonewline $out $text
close $out
