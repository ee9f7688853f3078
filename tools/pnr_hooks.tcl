# ROUTER OPTIONS BEYOND OPENROAD'S
# The flow calls these procs, so that its scripts keep to OpenROAD's
# commands. Another router needs its own versions of them.

# Hold buffers only at ends that miss the margin, keeping the setup margin
proc repair_hold_missed {hold_margin setup_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
}

# The router's own extraction, handed to the timer without a list of couplings
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}
