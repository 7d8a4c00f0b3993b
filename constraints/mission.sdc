# Mission modes

# Hold the test controls low: every flop takes its functional data, and the
# clamps, the root clock gate and the resets follow the wake sequencer.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
