# ============================================================================
# eco1.tcl
# Alarm hysteresis and gated scan outputs on the 1.0 layout
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage_start [clock seconds]
set stage       13_eco1
set boundary    [env_or ECO1_BOUNDARY $build/eco1/cone/boundary.tcl]
set cone_file   [env_or ECO1_CONE     $build/eco1/cone/eco1_alarm_cone.v]
set scan_gate   AND2x2_ASAP7_75t_R

foreach file [list $boundary $cone_file] {
  if {![file exists $file]} {
    error "no $file"
  }
}
source $boundary

# ----------------------------------------------------------------------------
# Start timing
# ----------------------------------------------------------------------------

load_timed_stage 12_eco
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_spef $pnr_dir/12_eco.spef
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

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in 12_eco"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in 12_eco"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

# The boundary must still be what the cone was synthesized against.
set alarm [find_inst $alarm_register]
set set_next_net [find_net [lindex [lsearch -index 0 -inline $cone_inputs set_next] 1]]
if {[[$alarm findITerm D] getNet] ne $set_next_net} {
  error "$alarm_register/D is no longer on [$set_next_net getName]"
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cone netlist
# ----------------------------------------------------------------------------

# The synthesized cone is one flat module of cells joined by name. Anything
# else (assignments, constants, buses) stops the stage.
set text [open $cone_file]
set source [regsub -all {/\*.*?\*/|//[^\n]*} [read $text] ""]
close $text

set cone_cells {}
foreach statement [split $source ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^(module|input|output|wire|endmodule)\M} $statement]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} {
    error "$cone_file: cannot splice '$statement'"
  }
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^\s\)]*)\s*\)} $body] {
    if {![regexp {^\w+$} $net]} {
      error "$cone_file: $name/$pin is on '$net', which is no plain net"
    }
    lappend pins $pin $net
  }
  lappend cone_cells [list $master $name $pins]
}
if {[llength $cone_cells] == 0} {
  error "$cone_file holds no cells"
}

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

# Cone ports map to the layout's nets, its own wires to new nets.
set port_nets [dict create]
foreach port $cone_inputs {
  dict set port_nets [lindex $port 0] [find_net [lindex $port 1]]
}
set next_net [odb::dbNet_create $block eco1_alarm_next]
dict set port_nets $cone_output $next_net

set new_insts {}
set cone_insts {}
foreach cell $cone_cells {
  lassign $cell master_name name pins
  set inst [odb::dbInst_create $block [find_master $master_name] eco1_alarm_[string trim $name _]]
  lappend new_insts $inst
  lappend cone_insts $inst
  foreach {pin net_name} $pins {
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } else {
      set wire_name eco1_alarm_n[string trim $net_name _]
      set net [$block findNet $wire_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $wire_name]
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
}

# The alarm register takes the cone's output, and the 1.0 next state feeds
# the cone alone.
set alarm_d [$alarm findITerm D]
$alarm_d disconnect
$alarm_d connect $next_net
if {[llength [$next_net getITerms]] != 2 || [driver $next_net] eq "NULL"} {
  error "the cone output does not drive $alarm_register/D alone"
}

# Each chain end reaches its output buffer through a new AND gate, whose
# enable is joined once the gate is placed.
set scan_gates {}
foreach end $scan_ends {
  lassign $end chain buffer_name end_name
  set buffer [find_inst $buffer_name]
  set end_net [find_net $end_name]
  set buffer_input [$buffer findITerm A]
  if {[$buffer_input getNet] ne $end_net} {
    error "$buffer_name/A is no longer on $end_name"
  }
  set gated [odb::dbNet_create $block eco1_scan_out_$chain]
  set gate [odb::dbInst_create $block [find_master $scan_gate] eco1_scan_gate_$chain]
  $buffer_input disconnect
  $buffer_input connect $gated
  [$gate findITerm A] connect $end_net
  [$gate findITerm Y] connect $gated
  lappend new_insts $gate
  lappend scan_gates [list $gate $buffer]
}

# ----------------------------------------------------------------------------
# Placement in fill
# ----------------------------------------------------------------------------

# New cells take the place of filler and decap cells only, so that no cell
# of the start moves. A cell goes to the nearest run of abutting fill that
# is wide enough, and a run that fits exactly is preferred. The rest of a
# wider run is filled again with cells of the fill's flavour.
set sensor [find_inst u_sensor.u_tvsensor]
set ring   [expr {round(4.0 * $dbu)}]
set sensor_box [$sensor getBBox]
set keep_out [list [expr {[$sensor_box xMin] - $ring}] [expr {[$sensor_box yMin] - $ring}] \
                   [expr {[$sensor_box xMax] + $ring}] [expr {[$sensor_box yMax] + $ring}]]

set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box getDX] $inst]
  }
}
dict for {y row} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $row]
}

# Refill of a leftover width, largest cells first
set refill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set refill_penalty [expr {3 * $dbu}]

proc outside_keep_out {xmin ymin xmax ymax} {
  lassign $::keep_out lx ly ux uy
  return [expr {$xmax <= $lx || $xmin >= $ux || $ymax <= $ly || $ymin >= $uy}]
}

# The best run of fill for a cell of WIDTH and HEIGHT centered near X Y
proc fill_window {width height x y} {
  set best {}
  set best_cost {}
  dict for {row_y row} $::fill_rows {
    set row_gap [expr {abs($row_y + $height / 2 - $y)}]
    if {$best_cost ne "" && $row_gap >= $best_cost} {
      continue
    }
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      set left [lindex $row $first 0]
      set right $left
      for {set last $first} {$last < $count} {incr last} {
        lassign [lindex $row $last] fill_x fill_width
        if {$fill_x != $right} {
          break
        }
        set right [expr {$fill_x + $fill_width}]
        if {$right - $left >= $width} {
          break
        }
      }
      if {$last == $count || $right - $left < $width} {
        continue
      }
      if {![outside_keep_out $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]} {
        continue
      }
      set cost [expr {$row_gap + abs($left + $width / 2 - $x)}]
      if {$right - $left > $width} {
        set cost [expr {$cost + $::refill_penalty}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $row_y $first $last]
        set best_cost $cost
      }
    }
  }
  return $best
}

set removed_fill {}
set added_fill {}

proc place_in_fill {inst x y} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set window [fill_window $width [$master getHeight] $x $y]
  if {$window eq ""} {
    error "no fill wide enough for [$inst getName] ([$master getName])"
  }
  lassign $window row_y first last
  set row [dict get $::fill_rows $row_y]
  set left [lindex $row $first 0]
  set right $left
  set flavour R
  foreach item [lrange $row $first $last] {
    lassign $item fill_x fill_width fill
    set right [expr {$fill_x + $fill_width}]
    set orient [$fill getOrient]
    regexp {_ASAP7_75t_(\w+)$} [[$fill getMaster] getName] -> flavour
    lappend ::removed_fill [list [$fill getName] [[$fill getMaster] getName] $fill_x $row_y]
    odb::dbInst_destroy $fill
  }
  dict set ::fill_rows $row_y [lreplace $row $first $last]

  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED

  set gap_x [expr {$left + $width}]
  foreach name $::refill_cells {
    set filler [find_master ${name}_ASAP7_75t_$flavour]
    while {$right - $gap_x >= [$filler getWidth]} {
      set fill_name eco1_fill_[llength $::added_fill]
      set fill [odb::dbInst_create $::block $filler $fill_name]
      $fill setOrient $orient
      $fill setLocation $gap_x $row_y
      $fill setPlacementStatus PLACED
      lappend ::added_fill $fill
      incr gap_x [$filler getWidth]
    }
  }
  if {$gap_x != $right} {
    error "[expr {$right - $gap_x}] dbu left unfilled beside [$inst getName]"
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a new cell belongs: the drivers of its input nets and the loads of
# its output nets, as far as they are placed
proc anchors {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} {
        continue
      }
      if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend places [center $cell]
      }
    }
  }
  return $places
}

proc mean {places} {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# Cone cells in order of most placed neighbours, each at the mean of them
set unplaced $cone_insts
set cone_center [mean [concat {*}[lmap inst $cone_insts {anchors $inst}]]]
while {[llength $unplaced] > 0} {
  set best ""
  foreach inst $unplaced {
    set count [llength [anchors $inst]]
    if {$best eq "" || $count > $best_count} {
      set best $inst
      set best_count $count
    }
  }
  set places [anchors $best]
  set target [expr {[llength $places] > 0 ? [mean $places] : $cone_center}]
  place_in_fill $best {*}$target
  set unplaced [lsearch -all -inline -not -exact $unplaced $best]
}

# Scan gates beside their output buffers
foreach pair $scan_gates {
  lassign $pair gate buffer
  place_in_fill $gate {*}[center $buffer]
}

# Each scan gate's enable comes from the nearest net of the scan_en tree
# that carries scan_en itself.
proc nearest_pin {net place} {
  set best ""
  foreach iterm [$net getITerms] {
    set center [center [$iterm getInst]]
    set gap [expr {abs([lindex $center 0] - [lindex $place 0]) + abs([lindex $center 1] - [lindex $place 1])}]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

set enable_nets [lmap name $scan_en_nets {find_net $name}]
foreach pair $scan_gates {
  set gate [lindex $pair 0]
  set place [center $gate]
  set nearest ""
  foreach net $enable_nets {
    set gap [nearest_pin $net $place]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $net
      set nearest_gap $gap
    }
  }
  [$gate findITerm B] connect $nearest
}

connect_supplies
check_placement -verbose

foreach inst [concat $new_insts $added_fill] {
  set box [$inst getBBox]
  if {![outside_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    error "[$inst getName] lies in the sensor keep-out"
  }
}

# ----------------------------------------------------------------------------
# Routes of touched nets
# ----------------------------------------------------------------------------

# A net is rerouted when its pins changed. Removed fill has no pins, and no
# start cell moved, so no other net needs it.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set touched $name $net
    }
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

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set report [open $report_dir/${stage}_changes.rpt w]
puts $report "Cells added"
puts $report [format "  %-24s %-24s %9s %9s %s" name cell x y orient]
foreach inst [concat $new_insts $added_fill] {
  lassign [$inst getLocation] x y
  puts $report [format "  %-24s %-24s %9s %9s %s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
}
puts $report ""
puts $report "Fill removed"
puts $report [format "  %-24s %-24s %9s %9s" name cell x y]
foreach item $removed_fill {
  lassign $item name master x y
  puts $report [format "  %-24s %-24s %9s %9s" $name $master [um $x] [um $y]]
}
puts $report ""
puts $report "Nets rerouted"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report

set by_master [dict create]
foreach inst $new_insts {
  dict incr by_master [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set spef $pnr_dir/$stage.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

report_stage_timing $stage [list \
  "cells added"       [llength $new_insts] \
  "fill added"        [llength $added_fill] \
  "fill removed"      [llength $removed_fill] \
  "rerouted nets"     [dict size $touched] \
  "router violations" $violations \
  "route time"        "$route_seconds s" \
  "run time"          "[expr {[clock seconds] - $stage_start}] s" \
  {*}[concat {*}[lmap {master count} $by_master {list "  $master" $count}]]]
