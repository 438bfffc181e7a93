# ============================================================================
# global_route.tcl
# Global routes, antenna check and repair on routed estimates
# ============================================================================

source [file dirname [info script]]/setup.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach file $lib_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_ tvsensor_ss tvsensor_ff} $file]
}
read_db $pnr_dir/8_cts.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route \
  -congestion_report_file $report_dir/congestion.rpt \
  -congestion_iterations 100 \
  -verbose

# ASAP7 has no antenna rules, so any finding means the rules or the check
# changed, and there is no diode cell to repair it with.
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after global route"
}

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# Hold repair pads every end that meets hold narrowly, which took 944
# buffers here for one end under 5 ps. The tree stage left 10 ps on
# placement estimates, so only ends that miss are mended now.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin -1
connect_supplies
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_incremental.rpt
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set summary $report_dir/global_route_timing.rpt
file delete $summary
tee -file $summary -append report_design_area
set report [open $summary a]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set line [format "%-6s %-6s wns %9.2f  tns %10.2f" $corner $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    puts $line
    puts $report $line
  }
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/global_route_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt

save_stage 9_global_route
