# ============================================================================
# eco2_paths.tcl
# Worst paths through the rewired nets
# ============================================================================

source [file dirname [info script]]/handoff_setup.tcl

set mode        [env_or MODE func]
set corner      [env_or CORNER SS]
set constraints $::env(CONSTRAINTS)
set spef        $::env(SPEF)
set nets        $::env(NETS)
set report_file $::env(REPORT)

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

read_routed_layout
foreach file [corner_libraries $corner] {
  read_liberty $file
}
# The hand-off constraints of the mode and corner, which time the ports as
# sign-off does
read_sdc $constraints
read_spef $spef

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# One line for each net and check: the worst path through any pin of the
# net, or none where the mode times no path through it.
set channel [open $report_file w]
foreach name $nets {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    close $channel
    error "no net $name in $final"
  }
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -through $net -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $channel [join [list $final $mode $corner $name $check none - -] "\t"]
      continue
    }
    set path [lindex $paths 0]
    foreach other $paths {
      if {[$other slack] < [$path slack]} {
        set path $other
      }
    }
    puts $channel [join [list $final $mode $corner $name $check \
      [format %.1f [expr {[$path slack] * 1e12}]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]] "\t"]
  }
}
close $channel
puts "eco2_paths: $report_file"
