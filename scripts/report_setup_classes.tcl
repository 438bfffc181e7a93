# ============================================================================
# report_setup_classes.tcl
# Setup slack at SS grouped by endpoint class
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

set layout     [env_or LAYOUT $pnr_dir/7_detail_place.odb]
set spef       [env_or SPEF ""]
set report     [env_or REPORT $report_dir/setup_classes.rpt]
set slack_max  [env_or SLACK_MAX 100]

# ----------------------------------------------------------------------------
# Layout, parasitics and constraints
# ----------------------------------------------------------------------------

if {![file exists $layout]} {
  error "no layout at $layout"
}
read_libraries
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach file $lef_files {
    read_lef $file
  }
  read_def $layout
} else {
  read_db $layout
}

# A placed design has no clock tree yet, so its clocks stay ideal and its
# wires are estimated from the placement.
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
} else {
  read_constraints
  set_parasitics
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Endpoints by class
# ----------------------------------------------------------------------------

# A class is the endpoint's register or macro pin with every index taken
# out, so the bits of one register and the copies of one lane count together.
proc endpoint_class {pin} {
  regsub -all {\\?\[[0-9]+\\?\]} $pin {[]} name
  regsub -all {[0-9]+} $name {#} name
  regsub {/[A-Z]+$} $name {} name
  return $name
}

tee -variable text -quiet [list report_checks -path_delay max -format end \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]

set classes [dict create]
set parsed 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
    if {[regexp {^(\S+/\S+)\s+\(} $line]} {
      error "unread endpoint line: $line"
    }
    continue
  }
  incr parsed
  set class [endpoint_class $pin]
  if {![dict exists $classes $class]} {
    dict set classes $class [list $slack 0 0]
  }
  lassign [dict get $classes $class] worst count failing
  dict set classes $class [list [expr {min($worst, $slack)}] [incr count] \
    [expr {$failing + ($slack < 0)}]]
}

set rows [lsort -real -index 1 [lmap {class figures} $classes {list $class [lindex $figures 0]}]]
set channel [open $report w]
puts $channel [format "%-72s %10s %9s %9s" class "worst ps" endpoints failing]
foreach row $rows {
  set class [lindex $row 0]
  lassign [dict get $classes $class] worst count failing
  puts $channel [format "%-72s %10.1f %9d %9d" $class $worst $count $failing]
}
puts $channel [format "%-72s %10s %9d" "endpoints under the threshold" "" $parsed]
close $channel

report_wns -digits 1
report_tns -digits 1
puts [exec cat $report]
