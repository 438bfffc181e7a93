# ============================================================================
# check_utilization.tcl
# Core utilization at the floorplan and after placement
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

set floorplan   [env_or FLOORPLAN $pnr_dir/1_floorplan.def]
set placed      [env_or PLACED $pnr_dir/7_detail_place.def]
set report_file [env_or REPORT $build/measure/utilization.rpt]
set physical    [env_or PHYSICAL_CELLS {TAPCELL* FILLER* DECAP*}]

set target_utilization [env_or UTILIZATION_TARGET 50.0]
set utilization_margin 1.0

proc read_layout {path} {
  if {![file exists $path]} {
    error "no layout at $path"
  }
  ord::clear
  if {[file extension $path] eq ".def"} {
    read_lef $::tech_lef
    foreach file $::lef_files {
      read_lef $file
    }
    read_def $path
  } else {
    read_db $path
  }
  return [ord::get_db_block]
}

# Areas in um2 of the standard cells and of the macros and sensor, with
# taps, fill and decap left out, and of the core.
proc measure {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set skipped 0
    foreach pattern $::physical {
      if {[string match $pattern [$master getName]]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$count == 0 || $core_area <= 0} {
    error "[$block getName] has no standard cells or no core"
  }
  return [dict create cells $cells macros $macros core $core_area count $count]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set start [measure [read_layout $floorplan]]
set start_utilization [expr {100 * ([dict get $start cells] + [dict get $start macros]) / [dict get $start core]}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set after [measure [read_layout $placed]]
set placed_utilization [expr {100 * ([dict get $after cells] + [dict get $after macros]) / [dict get $after core]}]

# The area left to cells excludes the macros and the sensor with its ring,
# where no cell may be placed.
set sensor_ring 4.0
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set sensors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tvsensor"} {
    lappend sensors $inst
  }
}
if {[llength $sensors] != 1} {
  error "$placed holds [llength $sensors] sensors, not one"
}
set box    [[lindex $sensors 0] getBBox]
set width  [expr {double([$box getDX]) / $dbu}]
set height [expr {double([$box getDY]) / $dbu}]
set ring_area [expr {($width + 2 * $sensor_ring) * ($height + 2 * $sensor_ring) - $width * $height}]
set free_area [expr {[dict get $after core] - [dict get $after macros] - $ring_area}]
set cell_density [expr {100 * [dict get $after cells] / $free_area}]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set low  [expr {$target_utilization - $utilization_margin}]
set high [expr {$target_utilization + $utilization_margin}]
set verdict [expr {$start_utilization >= $low && $start_utilization <= $high ? "pass" : "FAIL"}]

set lines {}
lappend lines "Core utilization, taps, fill and decap left out"
lappend lines ""
lappend lines [format "%-16s %-24s %7s %10s %10s %10s" stage layout cells "cells um2" "macros um2" "core um2"]
foreach {stage path figures} [list floorplan $floorplan $start placement $placed $after] {
  lappend lines [format "%-16s %-24s %7d %10.1f %10.1f %10.1f" $stage [file tail $path] \
    [dict get $figures count] [dict get $figures cells] [dict get $figures macros] [dict get $figures core]]
}
lappend lines ""
lappend lines [format "%-32s %-12s %9s  %s" figure target measured verdict]
lappend lines [format "%-32s %-12s %8.2f%%  %s" "start utilization" \
  [format "%.0f to %.0f%%" $low $high] $start_utilization $verdict]
lappend lines [format "%-32s %-12s %8.2f%%  %s" "utilization after placement" none $placed_utilization reported]
lappend lines [format "%-32s %-12s %8.2f%%  %s" "cell density outside keep-outs" none $cell_density reported]

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {$verdict ne "pass"} {
  exit 1
}
