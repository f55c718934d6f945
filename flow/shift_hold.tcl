source [file join [file dirname [info script]] corners.tcl]

# Shift mode checks hold and removal where functional mode cuts them: test_mode passes each raw reset to
# its registers as a plain input, and its release must come after the first synchronizer stage's clock.
set sdc_file $shift_sdc_file
load_corners 7_cts 1
estimate_parasitics -placement

repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 7_shift
save_stage 7_shift
