source [file join [file dirname [info script]] corners.tcl]

# Shift mode is repaired for hold under its own constraints too, because it makes the hold checks of the
# scan paths, from each flip-flop to the scan input of the next on its chain, which functional mode cuts
# with scan_en at 0. Its constraints hold both resets at 1, so it times no reset path.
set sdc_file $shift_sdc_file
load_corners 7_cts 1
estimate_parasitics -placement

repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 7_shift
save_stage 7_shift
