# ============================================================================
# detail_route.tcl
# Row fill, detailed route and extracted timing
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
read_db $pnr_dir/9_global_route.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set_layers
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Row fill
# ----------------------------------------------------------------------------

# Decap cells go in before the router, because placed after it they can
# break spacing to its wires. Fillers of one and two sites close the gaps
# that no decap fits. Each gap takes cells of its neighbours' flavour.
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

# The router writes its report only where violations are left.
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  while {[gets $file line] >= 0} {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}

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
puts $report [format "%-20s %d" "router violations" $violations]
puts $report [format "%-20s %d" "antenna violations" $antennas]
puts $report [format "%-20s %d s" "route time" $route_seconds]
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/detail_route_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/detail_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/detail_route_electrical.rpt

if {$violations > 0 || $antennas > 0} {
  error "detailed route left $violations router and $antennas antenna violations, see $drc_report"
}
