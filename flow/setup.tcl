# ============================================================================
# setup.tcl
# Paths, libraries and parasitics shared by every stage
# ============================================================================

proc env_or {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $value
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set design     krosnova_cnm
set build      [env_or BUILD   build/krosnova_cnm]
set netlist    [env_or NETLIST $build/synth/krosnova_cnm.v]
set sdc_file   [env_or SDC     constraints/func.sdc]
set threads    [env_or THREADS 4]
set views      [env_or VIEWS   views]
set platform   $::env(FLOW_HOME)/platforms/asap7
set pnr_dir    $build/pnr
set report_dir $pnr_dir/reports

file mkdir $pnr_dir $report_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Layers and cells
# ----------------------------------------------------------------------------

set signal_layers  {M2 M7}
set clock_layers   {M4 M7}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set lef_files [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef \
  $platform/lef/fakeregfile_64x64.lef \
  $views/tvsensor.lef]

set lib_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend lib_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
# The register files' views are the run-time copies without internal and
# leakage power, as sign-off reads them.
lappend lib_files \
  $build/lib/fakeregfile_128x64.lib \
  $build/lib/fakeregfile_64x64.lib \
  $views/tvsensor_ss.lib

proc read_libraries {} {
  foreach file $::lib_files {
    read_liberty $file
  }
}

proc read_views {} {
  read_lef $::tech_lef
  foreach file $::lef_files {
    read_lef $file
  }
  read_libraries
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the grid analysis,
# so they take the extraction rules' values here.
proc set_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc set_layers {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# A constraint that names nothing stops the stage, because it would leave
# its paths timed by default or not at all.
proc read_constraints {} {
  tee -variable messages -quiet [list read_sdc $::sdc_file]
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      error "$::sdc_file: $line"
    }
  }
}

# Scan data pins are left out, because the functional constraints cut the
# scan inputs on purpose and the shift mode times them.
proc check_endpoints {} {
  tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints}
  set open {}
  foreach line [split $messages "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match */SI $pin]} {
      lappend open $pin
    }
  }
  if {[llength $open] > 0} {
    puts [join $open "\n"]
    error "[llength $open] endpoints are unconstrained, such as [lindex $open 0]"
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::pnr_dir/$name.odb
  read_constraints
  set_parasitics
  set_layers
  set_dont_use $::dont_use_cells
}

# New cells join the supply nets, and any cell left off them stops the
# stage.
proc connect_supplies {} {
  global_connect
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] supply pins are unconnected, such as [lindex $loose 0]"
  }
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
}

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

# Setup is timed on the slow libraries and hold on the fast ones, so that
# hold from the scan inputs is repaired too. The register files have one
# view, which the constraints derate for both corners.
set shift_sdc  [env_or SHIFT_SDC constraints/shift.sdc]
set fast_files [lmap file $lib_files {string map {_SS_ _FF_ tvsensor_ss tvsensor_ff} $file}]

proc read_corner_libraries {} {
  foreach file $::lib_files {
    read_liberty $file
  }
  foreach file $::fast_files {
    if {$file ni $::lib_files} {
      read_liberty $file
    }
  }
}

# Every scene times a mode of its own name, and the fast scenes read the
# constraints while the slow ones have no propagated clock. The port
# budgets count from the register nearest the mean clock arrival of all
# propagated scenes, and that must be the fast corner's mean for hold to
# read as at sign-off. With both corners in one mode the register was 7 ps
# late at FF. The slow scenes read theirs at a mean of both corners, which
# costs their port paths nothing, with over 240 ps of setup.
proc read_timed_constraints {} {
  set ::clock_tree_built 1
  set_mode func_fast
  read_constraints
  set_mode shift_fast
  define_scene shift_fast -mode shift_fast -liberty $::fast_files
  read_sdc $::shift_sdc
  set_mode func_slow
  read_constraints
  set_mode shift_slow
  define_scene shift_slow -mode shift_slow -liberty $::lib_files
  read_sdc $::shift_sdc

  # The register files' hold requirement comes from their typical view at
  # every corner, and the derate of the constraints reaches their delays
  # alone. The repair scales the requirement by the same 10%, so an end at
  # a register file keeps 5 ps more than the others.
  foreach scene {func_fast shift_fast func_slow shift_slow} {
    set_mode $scene
    set_propagated_clock [all_clocks]
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_*]
  }
}

# Both modes at both corners, on a stage whose clock trees are built
proc load_timed_stage {name} {
  read_corner_libraries
  read_db $::pnr_dir/$name.odb
  set_mode func_fast
  define_scene func_fast -mode func_fast -liberty $::fast_files
  set_mode func_slow
  define_scene func_slow -mode func_slow -liberty $::lib_files
  read_timed_constraints
  set_parasitics
  set_layers
  set_dont_use $::dont_use_cells
}

# Area, cell count and the worst and total slack of every scene go to
# NAME_timing.rpt with the stage's own figures, and the worst paths and
# electrical misses to reports beside it.
proc report_stage_timing {name figures} {
  set summary $::report_dir/${name}_timing.rpt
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
  foreach {label value} $figures {
    puts $report [format "%-20s %s" $label $value]
  }
  close $report
  report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $::report_dir/${name}_paths.rpt
  report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $::report_dir/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${name}_electrical.rpt
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

# Chains by clock in index order: 0 to 13 on clk, 14 on pclk, 15 on sens_clk.
set scan_clocks       {clk 14 pclk 1 sens_clk 1}
set sync_first_stage  {[./]meta(\\?\[[0-9]+\\?\])*($|[$_./])}

proc driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A clock net is traced back through buffers, inverters and clock gates to
# the input port that drives it.
proc clock_root {net} {
  global clock_cache
  if {[info exists clock_cache($net)]} {
    return $clock_cache($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  set source [driver $net]
  if {$root eq "" && $source ne "NULL"} {
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } else {
      set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }]
      if {[llength $inputs] == 1} {
        set root [clock_root [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_cache($net) $root
  return $root
}

# The register, if any, behind a register's D pin, through at most one
# buffer or inverter.
proc feeder {inst} {
  set source [driver [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} {
    return NULL
  }
  set cell [$source getInst]
  if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
    set source [driver [[$cell findITerm A] getNet]]
    if {$source eq "NULL"} {
      return NULL
    }
    set cell [$source getInst]
  }
  return $cell
}

# Both stages of every synchronizer: the first by its register name, the
# second by the register that feeds it.
proc synchronizer_registers {block} {
  set first {}
  set scan {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan $inst
      if {[regexp $::sync_first_stage [$inst getName]]} {
        dict set first $inst 1
      }
    }
  }
  set both $first
  foreach inst $scan {
    if {[dict exists $first [feeder $inst]]} {
      dict set both $inst 1
    }
  }
  return $both
}
