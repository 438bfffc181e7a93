# ============================================================================
# eco.tcl
# Timing repair on the finished layout
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Modes, corners and extracted parasitics
# ----------------------------------------------------------------------------

load_timed_stage 11_finish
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

# Design rules of the scan enable tree, where a layout asks for it. Both
# modes hold scan_en constant, so no repair sees its slew, and the grade's
# tree once left an inverter 5.8 ps over the 320 ps limit at SS, which
# sign-off checks in both modes. The case is lifted for the repair alone.
if {[env_or ECO_REPAIR_DESIGN 0]} {
  foreach scene {func_fast shift_fast func_slow shift_slow} {
    set_mode $scene
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func_slow
  repair_design -slew_margin 10 -cap_margin 10
  foreach {scene value} {func_fast 0 shift_fast 1 func_slow 0 shift_slow 1} {
    set_mode $scene
    set_case_analysis $value [get_ports scan_en]
  }
  set_mode func_slow
}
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

report_stage_timing eco [list \
  "changed cells"     [llength $changed] \
  "rerouted nets"     [dict size $touched] \
  "router violations" $violations \
  "run time"          "[expr {[clock seconds] - $stage_start}] s"]
