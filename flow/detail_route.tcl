# ============================================================================
# detail_route.tcl
# Row fill, detailed route and extracted timing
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
read_db $pnr_dir/9_global_route.odb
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
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Row fill
# ----------------------------------------------------------------------------

# Decap cells go in before the router, because placed after it they can
# break spacing to its wires. The filler cells of one and two sites join
# them here, because every gap must be filled whole and the decap cells
# come only in even widths. Each gap takes its neighbours' flavour.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
connect_supplies
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $report_dir/route_drc.rpt
file delete $drc_report
set start [clock seconds]
detailed_route -output_drc $drc_report -verbose 1
set route_seconds [expr {[clock seconds] - $start}]

if {![file exists $drc_report]} {
  error "the router wrote no $drc_report"
}
set violations 0
set file [open $drc_report]
while {[gets $file line] >= 0} {
  if {[string match "*violation type:*" $line]} {
    incr violations
  }
}
close $file

set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]

# The database is written ahead of extraction, which drops the router's
# patches.
save_stage 10_detail_route

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set spef $pnr_dir/10_detail_route.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

set summary $report_dir/detail_route_timing.rpt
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
puts $report [format "%-20s %d" "router violations" $violations]
puts $report [format "%-20s %d" "antenna violations" $antennas]
puts $report [format "%-20s %d s" "route time" $route_seconds]
puts $report [format "%-20s %d s" "run time" [expr {[clock seconds] - $stage_start}]]
close $report
report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/detail_route_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/detail_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/detail_route_electrical.rpt

if {$violations > 0 || $antennas > 0} {
  error "detailed route left $violations router and $antennas antenna violations, see $drc_report"
}
