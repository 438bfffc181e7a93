# ============================================================================
# scan_enable_delay.tcl
# Delay from scan_en to each scan_out
# ============================================================================

source [file dirname [info script]]/handoff_setup.tcl

set corner      [env_or CORNER SS]
set spef        $::env(SPEF)
set report_file $::env(REPORT)

# ----------------------------------------------------------------------------
# Routed layout in shift mode
# ----------------------------------------------------------------------------

read_routed_layout
foreach file [corner_libraries $corner] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $shift_sdc
read_spef $spef

# scan_en is static in both modes, so neither mode times it. The case
# analysis is lifted here to measure the unload gates' enable path alone.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set channel [open $report_file w]
puts $channel [format "%-14s %-8s %10s" port corner delay_ps]
set count 0
foreach port [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]] {
  set paths [find_timing_paths -from [get_ports scan_en] -to [get_ports $port] -path_delay max -unconstrained]
  if {[llength $paths] != 1} {
    close $channel
    error "no path from scan_en to $port"
  }
  puts $channel [format "%-14s %-8s %10.1f" $port $corner [expr {[[lindex $paths 0] data_arrival_time] * 1e12}]]
  incr count
}
close $channel
if {$count != 16} {
  error "found $count scan outputs, not 16"
}
puts "scan_enable_delay: $report_file"
