source [file join [file dirname [info script]] corners.tcl]

# Shift mode is repaired for hold under its own constraints too, because it makes hold and removal checks
# that functional mode cuts or can't see, such as a raw reset that test_mode passes to its registers.
set sdc_file $shift_sdc_file
load_corners 7_cts 1
estimate_parasitics -placement

repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 7_shift
save_stage 7_shift
