# ============================================================================
# global_route.tcl
# Global routes, antenna check and repair on routed estimates
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

# Both modes are timed, setup on the slow libraries and hold on the fast
# ones, so that hold from the scan inputs is repaired too. The register
# files have one view, which the constraints derate for both corners.
set shift_sdc  [env_or SHIFT_SDC constraints/shift.sdc]
set fast_files [lmap file $lib_files {string map {_SS_ _FF_ tvsensor_ss tvsensor_ff} $file}]
foreach file $lib_files {
  read_liberty $file
}
foreach file $fast_files {
  if {$file ni $lib_files} {
    read_liberty $file
  }
}
read_db $pnr_dir/8_cts.odb
set_mode shift
set_mode func
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $lib_files
  define_scene ${mode}_fast -mode $mode -liberty $fast_files
}
set ::clock_tree_built 1
read_constraints
read_sdc -mode shift $shift_sdc
set_parasitics
set_layers
set_dont_use $dont_use_cells
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Layer capacity is left whole, because the block uses an eighth of it and
# the router clears the overflow of its first routes in one round.
tee -variable route_log [list global_route -congestion_report_file $report_dir/congestion.rpt -verbose]

if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $route_log -> overflow]} {
  error "global route printed no congestion table"
}
if {$overflow > 0} {
  error "global route left an overflow of $overflow tracks, see $report_dir/congestion.rpt"
}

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
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
set report [open $summary a]
foreach scene [sta::scenes] {
  foreach {check side} {setup max hold min} {
    set line [format "%-11s %-6s wns %9.2f  tns %10.2f" [$scene name] $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    puts $line
    puts $report $line
  }
}
puts $report [format "%-20s %d" "standard cells" $cells]
puts $report [format "%-20s %d" "overflow" $overflow]
puts $report [format "%-20s %d" "antenna violations" $antennas]
puts $report [format "%-20s %d s" "run time" [expr {[clock seconds] - $stage_start}]]
close $report
report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/global_route_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt

save_stage 9_global_route
