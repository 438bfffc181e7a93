# ============================================================================
# eco.tcl
# Timing repair on the finished layout
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Modes, corners and extracted parasitics
# ----------------------------------------------------------------------------

set shift_sdc  [env_or SHIFT_SDC constraints/shift.sdc]
set fast_files [lmap file $lib_files {string map {_SS_ _FF_ tvsensor_ss tvsensor_ff} $file}]
foreach file $lib_files {
  read_liberty $file
}
foreach file $fast_files {
  if {$file ni $lib_files} {
    read_liberty $file
  }
}
read_db $pnr_dir/11_finish.odb
set_mode shift
set_mode func
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $lib_files
  define_scene ${mode}_fast -mode $mode -liberty $fast_files
}
set ::clock_tree_built 1
read_constraints
read_sdc -mode shift $shift_sdc
set_parasitics
set_layers
set_dont_use $dont_use_cells
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

set spef $pnr_dir/12_eco_start.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Pins of every net, and cell and place of every instance, to find what
# the repair changes
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

proc cell_and_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_and_place $inst]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
connect_supplies

# Cells that kept their place and size are locked, so that the legalizer
# moves only new, resized and moved cells.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_and_place $inst]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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

# A net is rerouted when its pins changed or one of its cells is new, was
# resized or moved.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
connect_supplies

set drc_report $report_dir/eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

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
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
if {$violations > 0 || $antennas > 0} {
  error "the ECO route left $violations router and $antennas antenna violations, see $drc_report"
}

# ----------------------------------------------------------------------------
# Database, DEF, netlist and GDS
# ----------------------------------------------------------------------------

save_stage 12_eco

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $pnr_dir/12_eco.v

# The merge program is the one that the finish stage wrote beside its own
# GDS.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
file delete $pnr_dir/12_eco.gds
if {[catch {exec klayout -zz \
    -rd lyt=$platform/KLayout/asap7.lyt \
    -rd lefs=[join [concat [list $tech_lef] $lef_files]] \
    -rd def_file=$pnr_dir/12_eco.def \
    -rd masters=[join [dict keys $masters]] \
    -rd gds_files=[join [glob $platform/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds]] \
    -rd allow_empty=fakeregfile_.*|tvsensor \
    -rd out=$pnr_dir/12_eco.gds \
    -r $pnr_dir/merge_gds.py 2>@1} output] || ![file exists $pnr_dir/12_eco.gds]} {
  puts $output
  error "the GDS merge of 12_eco.def failed"
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set spef $pnr_dir/12_eco.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

set summary $report_dir/eco_timing.rpt
file delete $summary
tee -file $summary -append report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
set report [open $summary a]
foreach scene [sta::scenes] {
  foreach {check side} {setup max hold min} {
    set line [format "%-11s %-6s wns %9.2f  tns %10.2f" [$scene name] $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    puts $line
    puts $report $line
  }
}
puts $report [format "%-20s %d" "standard cells" $cells]
puts $report [format "%-20s %d" "changed cells" [llength $changed]]
puts $report [format "%-20s %d" "rerouted nets" [dict size $touched]]
puts $report [format "%-20s %d" "router violations" $violations]
puts $report [format "%-20s %d s" "run time" [expr {[clock seconds] - $stage_start}]]
close $report
report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/eco_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/eco_hold.rpt
