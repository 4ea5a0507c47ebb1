# extraction straight into the timer, without a SPEF in between
proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::extraction_rules
}

# Hold is repaired on the ends that miss the margin alone: by default the repair also pads ends that
# meet it narrowly, which after the chains are put in order are most of the hops.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
