# ============================================================================
# global_route.tcl
# Global routes, antenna check and repair on routed estimates
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

load_timed_stage 8_cts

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
report_stage_timing global_route [list \
  overflow             $overflow \
  "antenna violations" $antennas \
  "run time"           "[expr {[clock seconds] - $stage_start}] s"]

save_stage 9_global_route
