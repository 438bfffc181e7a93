# ============================================================================
# detail_place.tcl
# Electrical repair, legal placement and placed timing
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage 6_scan_stitch
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
check_endpoints

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, so that the logic
# behind it sees one known driver or load. Clock ports are left to the
# tree builder.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
connect_supplies
detailed_placement
optimize_mirroring
check_placement

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set summary $report_dir/placed_timing.rpt
file delete $summary
foreach command {report_design_area {report_wns -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
  tee -file $summary -append $command
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report_dir/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/placed_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $report_dir/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt

# ----------------------------------------------------------------------------
# Density by region
# ----------------------------------------------------------------------------

proc overlap {box region} {
  lassign $region lx ly ux uy
  set width  [expr {min([$box xMax], $ux) - max([$box xMin], $lx)}]
  set height [expr {min([$box yMax], $uy) - max([$box yMin], $ly)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# Macros and the sensor keep-out count as used area, so a region's figure
# is its cell area over the area left to cells.
proc fill {region} {
  set cells 0.0
  set blocked 0.0
  foreach inst $::placed_insts {
    set area [overlap [$inst getBBox] $region]
    if {$area == 0.0} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set blocked [expr {$blocked + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  foreach blockage [$::block getBlockages] {
    set area [overlap [$blockage getBBox] $region]
    set blocked [expr {$blocked + $area}]
  }
  lassign $region lx ly ux uy
  set free [expr {double($ux - $lx) * ($uy - $ly) - $blocked}]
  return [list $cells $free]
}

set placed_insts [$block getInsts]
set regions [[odb::dbStringProperty_find $block regions] getValue]
set report [open $report_dir/regions.rpt w]
puts $report [format "%-24s %10s %10s %8s" region "cells um2" "free um2" "fill %"]
set worst 0.0
dict for {name box} $regions {
  set region [lmap value $box {expr {round($value * $dbu)}}]
  lassign [fill $region] cells free
  set percent [expr {$free > 0 ? 100 * $cells / $free : 0}]
  set worst [expr {max($worst, $percent)}]
  puts $report [format "%-24s %10.1f %10.1f %8.1f" $name [expr {$cells / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] $percent]
}

# Windows of 10 um show the densest spots, left out where macros or the
# keep-out take more than half of the window.
set window [expr {10 * $dbu}]
set core [$block getCoreArea]
set densest 0.0
set densest_at {}
for {set x [$core xMin]} {$x + $window <= [$core xMax]} {incr x $window} {
  for {set y [$core yMin]} {$y + $window <= [$core yMax]} {incr y $window} {
    lassign [fill [list $x $y [expr {$x + $window}] [expr {$y + $window}]]] cells free
    if {$free < 0.5 * $window * $window} {
      continue
    }
    if {$cells / $free > $densest} {
      set densest [expr {$cells / $free}]
      set densest_at [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
}
puts $report ""
puts $report [format "%-24s %8.1f %%  at %s um" "densest 10 um window" [expr {100 * $densest}] $densest_at]
puts $report [format "%-24s %8.1f %%" "fullest region" $worst]
close $report
puts [exec cat $report_dir/regions.rpt]

save_stage 7_detail_place
