# ============================================================================
# scan_out_enable.tcl
# Enable buffers of the scan output gates
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage_start [clock seconds]
set stage       13_scan_out_enable
set start_stage 12_eco
set buffer_name BUFx2_ASAP7_75t_R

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
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc physical {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  if {![physical $inst]} {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
}

# ----------------------------------------------------------------------------
# Scan output gates
# ----------------------------------------------------------------------------

# Both modes hold scan_en constant, and the sign-off timer still takes the
# output slew of each gate from its slowest input, scan_en at over 200 ps
# at SS. The gate's data input is far faster, so the port buffer behind
# it was timed about 2 ps slower than the hand-off model, whose writer
# drops the constant input. A buffer beside each gate keeps its enable
# faster than its data.
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  error "scan_en has no net"
}

set gates {}
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {[string match scan_out_gate_* [$inst getName]]} {
    if {[[$iterm getMTerm] getName] ne "B"} {
      error "scan_en reaches [$inst getName] at [[$iterm getMTerm] getName], not B"
    }
    lappend gates $inst
  }
}
set gates [lmap name [lsort -dictionary [lmap inst $gates {$inst getName}]] {$block findInst $name}]
if {[llength $gates] != 16} {
  error "scan_en drives [llength $gates] scan output gates, not 16"
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set buffer_master [[ord::get_db] findMaster $buffer_name]
set buffers {}
foreach gate $gates {
  regexp {(\d+)$} [$gate getName] -> index
  set buffer [odb::dbInst_create $block $buffer_master scan_out_enable_buffer_$index]
  set net    [odb::dbNet_create $block scan_out_enable_$index]
  set pin    [$gate findITerm B]
  $pin disconnect
  $pin connect $net
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $net
  $buffer setOrient [$gate getOrient]
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  lappend buffers [list $gate $buffer]
}
connect_supplies

# Only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {[string match scan_out_enable_buffer_* [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Routes of touched nets
# ----------------------------------------------------------------------------

set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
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

set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
connect_supplies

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

# Every logic cell of the start keeps its master, place and orientation,
# and the buffers are the only new ones. Fill and decap are placed again.
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[physical $inst]} {
    continue
  }
  if {[dict exists $cells_before $name]} {
    if {[dict get $cells_before $name] ne [cell_state $inst]} {
      lappend changed "$name changed"
    }
  } elseif {[string match scan_out_enable_buffer_* $name]} {
    incr added
  } else {
    lappend changed "$name added"
  }
}
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed "$name removed"
  }
}
if {[llength $changed] > 0 || $added != 16} {
  error "the ECO changed cells other than the 16 buffers ($added added): [lrange $changed 0 9]"
}

# ----------------------------------------------------------------------------
# Database, DEF, netlist and GDS
# ----------------------------------------------------------------------------

# The database is written ahead of extraction, which drops the router's
# patches.
save_stage $stage

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $pnr_dir/$stage.v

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
puts $report [format "%-26s %-18s %9s %9s %9s" buffer gate x_um y_um gap_um]
foreach pair $buffers {
  lassign $pair gate buffer
  lassign [$buffer getLocation] x y
  lassign [$gate getLocation] gate_x gate_y
  set gap [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
  puts $report [format "%-26s %-18s %9.3f %9.3f %9.3f" [$buffer getName] [$gate getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $gap]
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
  "buffers added"     $added \
  "rerouted nets"     [dict size $touched] \
  "router violations" $violations \
  "route time"        "$route_seconds s" \
  "run time"          "[expr {[clock seconds] - $stage_start}] s"]
