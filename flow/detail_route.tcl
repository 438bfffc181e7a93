# ============================================================================
# detail_route.tcl
# Row fill, detailed route and extracted timing
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

load_timed_stage 9_global_route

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

report_stage_timing detail_route [list \
  "router violations"  $violations \
  "antenna violations" $antennas \
  "route time"         "$route_seconds s" \
  "run time"           "[expr {[clock seconds] - $stage_start}] s"]

if {$violations > 0 || $antennas > 0} {
  error "detailed route left $violations router and $antennas antenna violations, see $drc_report"
}
