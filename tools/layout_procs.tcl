# laypnr commands and options under project names, for the layout hooks
# and the report scripts

# setup and hold repair of the flow, hold mended only at ends under the margin
proc repair_timing_missed_hold_only {} {
  repair_timing_helper -hold_missed_only
}

# Estimates made after this follow the rules. The platform's RC script
# would set its own values again, so it is sourced first.
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# A plain extraction reaches the timer only through write_spef and read_spef.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# repair on extracted wires, routed and extracted again each round
proc repair_on_routed_wires {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $rules]
}
