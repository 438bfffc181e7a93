# ============================================================================
# port_slack.tcl
# Slack of every endpoint under one constraint file
# ============================================================================

source [file dirname [info script]]/handoff_setup.tcl

set corner      [env_or CORNER SS]
set constraints $::env(CONSTRAINTS)
set spef        $::env(SPEF)
set report_file $::env(REPORT)

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

read_routed_layout
foreach file [corner_libraries $corner] {
  read_liberty $file
}

# The file must stand alone, so nothing of the helper is defined here and
# the layout is not marked as having its trees.
read_sdc $constraints
read_spef $spef

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# The worst path to each endpoint in each path group, with its startpoint,
# as sign-off lists them. Slack is in ns.
set channel [open $report_file w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $channel [join [list $side [$end check_role] [[$end pin] is_top_level_port] \
      [format %.6f [expr {[$end slack] * 1e9}]] \
      [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] "\t"]
  }
}
close $channel
puts "port_slack: $report_file"
