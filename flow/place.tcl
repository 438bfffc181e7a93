# ============================================================================
# place.tcl
# Timing-driven global placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage 4_scan_swap
check_endpoints

# Every tied pin, such as each macro's write mask, gets its own tie cell
# beside it. The shared tie of the scan inputs is kept whole, because the
# stitching removes it.
set_dont_touch [get_nets scan_tie_low]
repair_tie_fanout -separation 0.5
unset_dont_touch [get_nets scan_tie_low]

# Cells are spread to 55% so that repair and the clock tree, which add
# about a tenth of the area, leave every region under 60%.
global_placement -timing_driven -density 0.55

connect_supplies
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max

save_stage 5_global_place
