source [file join [file dirname [info script]] read_layout.tcl]

set def $::env(OWN_DEF)
set limit_pct $::env(SLVT_SHARE_LIMIT_PCT)
set block [read_layout $def]

# share of standard-cell instances, fill, decap and taps aside
# Spare cells are left out: they are LVT and idle, and would only lower the share.
set total 0
set slvt 0
set spares 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} {
    continue
  }
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spares
    continue
  }
  incr total
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} {incr slvt}
    {_ASAP7_75t_L$} {}
    {_ASAP7_75t_R$} {}
    default {lappend unknown [$master getName]}
  }
}
if {$total == 0 || [llength $unknown]} {
  puts "slvt_share FAIL [llength [lsort -unique $unknown]] cells of unknown flavour ([lrange [lsort -unique $unknown] 0 4]) or no cells in $def"
  exit 1
}

set share [expr {100.0 * $slvt / $total}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "slvt_share %.2f %% of %d standard-cell instances (%d SLVT; %d spare cells left out) limit %s %% %s (%s)" \
  $share $total $slvt $spares $limit_pct $verdict [file tail $def]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
