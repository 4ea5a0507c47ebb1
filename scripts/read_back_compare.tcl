lassign $argv label reference_table flat_table model_table handoff_sdc tolerance_ps

proc read_table {file} {
  set table {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "$file: line not understood: $line"
    }
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  if {![dict size $table]} {
    error "$file holds no port"
  }
  return $table
}
set reference [read_table $reference_table]
set flat [read_table $flat_table]
set model [read_table $model_table]

# An output's budget in the hand-off constraints leaves out the credit for the clock path that its
# register shares with the reference register, which is at most that register's early to late spread.
set spread 0.0
set handle [open $handoff_sdc]
while {[gets $handle line] >= 0} {
  if {[regexp {at ([-0-9.]+) ps early and ([-0-9.]+) ps late} $line -> early late]} {
    set spread [expr {max($spread, $late - $early)}]
  }
}
close $handle

set faults {}
set exact 0.01
set worst_model 0.0
set worst_budget 0.0
set latency_free {}
foreach port [lsort [dict keys $reference]] {
  if {![dict exists $flat $port] || ![dict exists $model $port]} {
    lappend faults "$port is missing from a read of the hand-off views"
    continue
  }
  lassign [dict get $reference $port] direction reference_setup reference_hold bound
  foreach side {setup hold} column {1 2} {
    set expected [lindex [dict get $reference $port] $column]
    set handoff [lindex [dict get $flat $port] $column]
    set modelled [lindex [dict get $model $port] $column]
    if {"none" in [list $expected $handoff $modelled]} {
      if {$expected ne $handoff || $expected ne $modelled} {
        lappend faults "$port $side: constrained as $expected, under the hand-off constraints $handoff, on the model $modelled"
      }
      continue
    }

    # hand-off constraints against the mode's own, on the netlist and its parasitics
    set low [expr {$expected - $exact - ($direction eq "output" ? $spread : 0.0)}]
    set worst_budget [expr {min($worst_budget, $handoff - $expected)}]
    if {$handoff < $low || $handoff > $expected + $exact} {
      lappend faults [format "%s %s: %.3f ps under the hand-off constraints, %.3f under the mode's own" \
        $port $side $handoff $expected]
    }

    # The Liberty view against the netlist. It cannot keep a set_max_delay -ignore_clock_latency,
    # since its checks hold the clock's latency inside: those late checks are listed alone.
    if {$side eq "setup" && $bound eq "max_delay"} {
      lappend latency_free $port
      continue
    }
    set difference [expr {$modelled - $handoff}]
    if {abs($difference) > abs($worst_model)} {
      set worst_model $difference
      set worst_port "$port $side"
    }
    if {abs($difference) > $tolerance_ps} {
      lappend faults [format "%s %s: %.3f ps on the Liberty view, %.3f on the netlist" $port $side $modelled $handoff]
    }
  }
}

puts [format "read_back %s: %d ports; hand-off constraints %+.3f ps from the mode's own at worst (outputs may lose up to %.1f); Liberty view %+.3f ps from the netlist at worst (%s), tolerance %s" \
  $label [dict size $reference] $worst_budget $spread $worst_model [expr {[info exists worst_port] ? $worst_port : "none"}] $tolerance_ps]
if {[llength $latency_free]} {
  puts "read_back $label: late checks bounded by set_max_delay -ignore_clock_latency, not held by the Liberty view: [llength $latency_free] ports ([lindex $latency_free 0] and others)"
}
foreach fault [lrange $faults 0 19] {
  puts "read_back FAIL $label: $fault"
}
if {[llength $faults] > 20} {
  puts "read_back FAIL $label: [expr {[llength $faults] - 20}] more"
}
puts [expr {[llength $faults] ? "read_back FAIL timing $label" : "read_back PASS timing $label"}]
exit [expr {[llength $faults] ? 1 : 0}]
