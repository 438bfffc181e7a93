# ============================================================================
# clock_report.tcl
# Global skew and insertion delay of clk
# ============================================================================

source [file dirname [info script]]/setup.tcl

set layout          [env_or LAYOUT $pnr_dir/11_finish.def]
set skew_limit      [env_or CLOCK_SKEW_PS 40]
set insertion_limit [env_or CLOCK_INSERTION_PS 300]
set report_file     [env_or REPORT $report_dir/clock.rpt]
file mkdir [file dirname $report_file]

# ----------------------------------------------------------------------------
# Corners and parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
foreach file $lib_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_ tvsensor_ss tvsensor_ff} $file]
}
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set ::clock_tree_built 1
read_constraints
set_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A routed database is extracted. A placed one is estimated with clock
# wires on M5, as the tree was built.
set clock_net [[$block findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
  set parasitics extracted
  set spef [file rootname $report_file].spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  set parasitics estimated
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Latency of every sink
# ----------------------------------------------------------------------------

# A sink's latency is the middle of its early and late arrival, which takes
# the OCV derates out. Sinks are the register clock pins and the register
# files, never the clock gates.
set sinks [all_registers -clock clk -clock_pins]
if {[llength $sinks] == 0} {
  error "clk reaches no registers in $layout"
}

set rows {}
set failures 0
foreach corner {slow fast} {
  set earliest {}
  set latest   {}
  foreach pin $sinks {
    tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clk arrival at [get_full_name $pin] in $corner"
    }
    set latency [expr {($early + $late) / 2}]
    if {$earliest eq "" || $latency < [lindex $earliest 0]} {
      set earliest [list $latency [get_full_name $pin]]
    }
    if {$latest eq "" || $latency > [lindex $latest 0]} {
      set latest [list $latency [get_full_name $pin]]
    }
  }
  set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set insertion [lindex $latest 0]
  set verdict   pass
  if {$skew > $skew_limit || $insertion > $insertion_limit} {
    set verdict FAIL
    incr failures
  }
  lappend rows [list $corner [llength $sinks] [lindex $earliest 0] $insertion $skew $verdict \
    [lindex $earliest 1] [lindex $latest 1]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set lines {}
lappend lines "clk on [file tail $layout], $parasitics parasitics, latencies in ps"
lappend lines ""
lappend lines [format "%-6s %6s %9s %10s %7s  %s" corner sinks earliest insertion skew verdict]
foreach row $rows {
  lassign $row corner count early insertion skew verdict
  lappend lines [format "%-6s %6d %9.1f %10.1f %7.1f  %s" $corner $count $early $insertion $skew $verdict]
}
lappend lines [format "%-6s %6s %9s %10.1f %7.1f" limit "" "" $insertion_limit $skew_limit]
lappend lines ""

# Against the period
set period [get_property [get_clocks clk] period]
foreach row $rows {
  lassign $row corner - - insertion skew
  lappend lines [format "%-6s skew %.1f%% and insertion %.1f%% of the %.0f ps period" $corner \
    [expr {100.0 * $skew / $period}] [expr {100.0 * $insertion / $period}] $period]
}
lappend lines ""
foreach row $rows {
  lassign $row corner - - - - - first last
  lappend lines [format "%-6s earliest %s" $corner $first]
  lappend lines [format "%-6s latest   %s" $corner $last]
}

set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {$failures > 0} {
  puts "clock report: clk misses its skew or insertion limit at $failures corners"
  exit 1
}
puts "clock report: clk within its limits"
