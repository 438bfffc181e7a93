# ============================================================================
# eco2.tcl
# CORE_READY from its flag by a metal-only rewire
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage_start [clock seconds]
set stage       14_eco2
set start_stage 13_eco1

# The link's top bit is the core's ready state in each status snapshot.
set snapshot_register {u_sync.u_core_status.dst_data[32]$_DFF_P_}
set flag_register     {u_sync.core_ready_flag$_SDFF_PP0_}

# ----------------------------------------------------------------------------
# Start timing
# ----------------------------------------------------------------------------

load_timed_stage $start_stage
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_spef $pnr_dir/$start_stage.spef
report_stage_timing ${stage}_start {}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# ----------------------------------------------------------------------------
# Snapshot bit and flag
# ----------------------------------------------------------------------------

# Both registers are scan flops whose QN alone is connected, so their nets
# carry the complement of each bit and can stand in for each other.
proc register_output {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in $::start_stage"
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "$name is a [[$inst getMaster] getName], not a scan flop"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "QN" && [$iterm getNet] ne "NULL"} {
      error "$name drives [[$iterm getNet] getName] from [[$iterm getMTerm] getName]; only QN is expected"
    }
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "$name has no QN net"
  }
  return $net
}

set snapshot_net [register_output $snapshot_register]
set flag_net     [register_output $flag_register]

# Functional sinks are every load but the next scan flop's SI, which keeps
# the chain as it is. A sink through a buffer or an inverter would need its
# tree rewired, which no rewire of single pins does.
set sinks {}
set scan_loads {}
foreach iterm [$snapshot_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [string match SDFH* $master]} {
    lappend scan_loads $iterm
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    error "[$inst getName] ($master) buffers the snapshot bit; a rewire of its pins does not reach its loads"
  } else {
    lappend sinks $iterm
  }
}
if {[llength [$snapshot_net getBTerms]] > 0} {
  error "[$snapshot_net getName] reaches a port"
}
if {[llength $sinks] == 0} {
  error "[$snapshot_net getName] has no functional load"
}
if {[llength $scan_loads] > 1} {
  error "[$snapshot_net getName] feeds [llength $scan_loads] scan inputs, not one"
}

puts "snapshot bit  [$snapshot_net getName] from $snapshot_register"
puts "flag          [$flag_net getName] from $flag_register"
foreach iterm [concat $sinks $scan_loads] {
  puts [format "  load %-36s %s" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Rewire
# ----------------------------------------------------------------------------

global_route -start_incremental

set rewired {}
foreach iterm $sinks {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  $iterm disconnect
  $iterm connect $flag_net
  lappend rewired $name
}

# The snapshot register keeps its scan load alone.
foreach iterm [$snapshot_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $scan_loads $iterm] < 0} {
    error "[$snapshot_net getName] still feeds [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# ----------------------------------------------------------------------------
# Routes of touched nets
# ----------------------------------------------------------------------------

set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt

set drc_report $report_dir/${stage}_drc.rpt
file delete $drc_report
set route_start [clock seconds]
detailed_route -output_drc $drc_report -verbose 1
set route_seconds [expr {[clock seconds] - $route_start}]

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
set antennas [check_antennas -report_file $report_dir/${stage}_antenna.rpt]
if {$violations > 0 || $antennas > 0} {
  error "the ECO route left $violations router and $antennas antenna violations, see $drc_report"
}

# ----------------------------------------------------------------------------
# Cells unchanged
# ----------------------------------------------------------------------------

# Every cell of the start, fill and decap included, keeps its master, place
# and orientation, so that only metal and via masks change.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed "$name added"
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  lappend changed "[expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed] > 0} {
  error "the rewire changed cells: [lrange $changed 0 9]"
}

# ----------------------------------------------------------------------------
# Database, DEF, netlist and GDS
# ----------------------------------------------------------------------------

# The database is written ahead of extraction, which drops the router's
# patches.
save_stage $stage

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $pnr_dir/$stage.v

# The merge program is the one that the finish stage wrote beside its own
# GDS.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
file delete $pnr_dir/$stage.gds
if {[catch {exec klayout -zz \
    -rd lyt=$platform/KLayout/asap7.lyt \
    -rd lefs=[join [concat [list $tech_lef] $lef_files]] \
    -rd def_file=$pnr_dir/$stage.def \
    -rd masters=[join [dict keys $masters]] \
    -rd gds_files=[join [glob $platform/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds]] \
    -rd allow_empty=fakeregfile_.*|tvsensor \
    -rd out=$pnr_dir/$stage.gds \
    -r $pnr_dir/merge_gds.py 2>@1} output] || ![file exists $pnr_dir/$stage.gds]} {
  puts $output
  error "the GDS merge of $stage.def failed"
}

# ----------------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------------

set report [open $report_dir/${stage}_changes.rpt w]
puts $report "Snapshot bit"
puts $report "  register  $snapshot_register"
puts $report "  net       [$snapshot_net getName]"
puts $report "  keeps     [join [lmap iterm $scan_loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]"
puts $report ""
puts $report "Flag"
puts $report "  register  $flag_register"
puts $report "  net       [$flag_net getName]"
puts $report ""
puts $report "Pins moved to the flag net"
foreach name $rewired {
  puts $report "  $name"
}
puts $report ""
puts $report "Nets rerouted"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set spef $pnr_dir/$stage.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

report_stage_timing $stage [list \
  "pins moved"        [llength $rewired] \
  "rerouted nets"     [dict size $touched] \
  "router violations" $violations \
  "route time"        "$route_seconds s" \
  "run time"          "[expr {[clock seconds] - $stage_start}] s"]
