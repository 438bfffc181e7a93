# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ============================================================================

source [file dirname [info script]]/setup.tcl

set placed [env_or PLACED $pnr_dir/7_detail_place.odb]
if {[file extension $placed] eq ".def"} {
  read_views
  read_def $placed
} else {
  read_db $placed
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set target_utilization [env_or UTILIZATION_TARGET 50.0]
set utilization_margin 1.0
set ring_width         4.0
set center_margin      0.5

set failures 0
proc check {name ok detail} {
  puts [format "%-6s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Start utilization
# ----------------------------------------------------------------------------

# The floorplan's own DEF still holds the netlist's cells before scan,
# taps and repair, so its components give the starting area.
set start_def $pnr_dir/1_floorplan.def
set start_area 0.0
set counted 0
if {[file exists $start_def]} {
  set file [open $start_def]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "$start_def names the unknown cell $master_name"
      }
      if {![string match TAPCELL* $master_name]} {
        set start_area [expr {$start_area + [master_area $master]}]
        incr counted
      }
    }
  }
  close $file
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $start_area / $core_area}]
check "start utilization" \
  [expr {$counted > 0 && abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "%.2f %% of %.1f um2 core, target %.0f +- %.0f" $utilization $core_area $target_utilization $utilization_margin]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die, which the abstract gives the chip, is held to the outline's
# aspect of 1.5. The frozen die misses it, so the miss is reported and
# passes only while signoff/pending lists it as outline_aspect, and a
# listed aspect that is met fails until its row is removed.
proc pending_row {key} {
  set path [env_or PENDING_FILE signoff/pending]
  set file [open $path]
  set rows [split [read $file] "\n"]
  close $file
  foreach row $rows {
    if {[lindex $row 0] eq $key} {
      return 1
    }
  }
  return 0
}

set width  [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
set aspect_met [expr {abs($aspect - 1.5) <= 0.01}]
set aspect_detail [format "die %.2f x %.2f um, %.3f, target 1.5 +- 0.01" $width $height $aspect]
set aspect_listed [pending_row outline_aspect]
if {!$aspect_met && $aspect_listed} {
  puts [format "%-6s %-34s %s" miss "outline aspect" "$aspect_detail, listed in signoff/pending"]
} elseif {$aspect_met && $aspect_listed} {
  check "outline aspect" 0 "$aspect_detail, met but still listed in signoff/pending"
} else {
  check "outline aspect" $aspect_met $aspect_detail
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macro {unit bank} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] &&
        [regexp "^${unit}\[./\](.*\[./\])?${bank}(\[./\]|\$)" [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

# Rows from west to east: unit, bank and orientation, so that each pair's
# pins face the channel between them.
set rows {
  north {u_arr0 u_bank_a MY u_arr0 u_bank_b R0 u_arr1 u_bank_a MY u_arr1 u_bank_b R0
         u_dep0 u_bank_a MY u_dep0 u_bank_b R0 u_engine u_state0 MY u_engine u_state2 R0
         u_prob u_copy0 R0}
  south {u_arr2 u_bank_a MY u_arr2 u_bank_b R0 u_arr3 u_bank_a MY u_arr3 u_bank_b R0
         u_dep1 u_bank_a MY u_dep1 u_bank_b R0 u_engine u_state1 MY u_engine u_state3 R0
         u_prob u_copy1 R0}
}

# A macro may sit less than one track pitch inside its edge, because the
# floorplan moves each one onto the pin grid: the 28 um copies are no
# multiple of the M4 pitch, and every pin column is kept clear of the M5
# tracks. Its pins must then lie on the M4 tracks, with no M5 track across.
proc track_pattern {layer direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$grid eq "NULL" || [$grid getNumGridPatterns$direction] != 1} {
    error "$layer has no single track pattern in $direction"
  }
  return [$grid getGridPattern$direction 0]
}
lassign [track_pattern M4 Y] m4_origin - m4_pitch
lassign [track_pattern M5 X] m5_origin - m5_pitch

proc within_pitch {offset pitch} {
  return [expr {$offset >= 0 && $offset < $pitch}]
}

proc pin_fault {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set name [[$iterm getMTerm] getName]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $::m4_origin) % $::m4_pitch} {
      return "has $name off the M4 tracks"
    }
    set next_track [expr {[$pin xMin] + (($::m5_origin - [$pin xMin]) % $::m5_pitch)}]
    if {$next_track <= [$pin xMax]} {
      return "has an M5 track across $name"
    }
  }
  return ""
}

set grid [$tech getManufacturingGrid]
foreach {row members} $rows {
  set previous [$core xMin]
  set problems {}
  foreach {unit bank orientation} $members {
    set inst [macro $unit $bank]
    if {$inst eq "NULL"} {
      lappend problems "$unit $bank missing"
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      lappend problems "$unit $bank is [$inst getOrient], not $orientation"
    }
    if {$row eq "north" && ![within_pitch [expr {[$core yMax] - [$box yMax]}] $m4_pitch] ||
        $row eq "south" && ![within_pitch [expr {[$box yMin] - [$core yMin]}] $m4_pitch]} {
      lappend problems "$unit $bank is not flush with the $row edge"
    }
    set fault [pin_fault $inst]
    if {$fault ne ""} {
      lappend problems "$unit $bank $fault"
    }
    if {[$box xMin] < $previous} {
      lappend problems "$unit $bank is out of order"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$unit $bank is off the manufacturing grid"
    }
    if {![$inst isFixed]} {
      lappend problems "$unit $bank is not fixed"
    }
    set previous [$box xMax]
  }
  set first [macro [lindex $members 0] [lindex $members 1]]
  set last  [macro [lindex $members end-2] [lindex $members end-1]]
  if {$first ne "NULL" && ![within_pitch [expr {[[$first getBBox] xMin] - [$core xMin]}] $m5_pitch]} {
    lappend problems "the row does not start at the west edge"
  }
  if {$last ne "NULL" && ![within_pitch [expr {[$core xMax] - [[$last getBBox] xMax]}] $m5_pitch]} {
    lappend problems "the row does not end at the east edge"
  }
  check "$row macro row" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "[expr {[llength $members] / 3}] macros in place"}]
}

set macros 0
foreach inst [$block getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} {
    incr macros
  }
}
check "register file count" [expr {$macros == 18}] "$macros placed"

# ----------------------------------------------------------------------------
# Sensor and keep-out
# ----------------------------------------------------------------------------

set sensor [macro u_sensor u_tvsensor]
if {$sensor eq "NULL"} {
  check "sensor" 0 "u_sensor/u_tvsensor missing"
} else {
  set box [$sensor getBBox]
  set offset_x [expr {abs([um [expr {[$box xMin] + [$box xMax] - [$core xMin] - [$core xMax]}]] / 2)}]
  set offset_y [expr {abs([um [expr {[$box yMin] + [$box yMax] - [$core yMin] - [$core yMax]}]] / 2)}]
  check "sensor at core center" [expr {max($offset_x, $offset_y) <= $center_margin && [$sensor getOrient] eq "R0"}] \
    [format "off by %.3f, %.3f um, %s" $offset_x $offset_y [$sensor getOrient]]

  set ring [expr {round($ring_width * $dbu)}]
  set keep_out [list [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
                     [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]]
  lassign $keep_out lx ly ux uy

  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy} {
      lappend intruders [$inst getName]
    }
  }
  check "no cell in the sensor ring" [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lindex $intruders 0]" : "ring of $ring_width um clear"}]

  proc covers {box lx ly ux uy} {
    return [expr {[$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy}]
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox] $lx $ly $ux $uy] && ![$blockage isSoft]} {
      set placement_blocked 1
    }
  }
  check "placement blockage over the ring" $placement_blocked [expr {$placement_blocked ? "hard blockage found" : "none covers the ring"}]
  set layers_blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box $lx $ly $ux $uy]} {
      lappend layers_blocked [[$box getTechLayer] getName]
    }
  }
  set missing [lmap layer {M1 M2 M3 M4} {expr {$layer in $layers_blocked ? [continue] : $layer}}]
  check "routing blockage M1 to M4" [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "missing on $missing" : "sensor and ring covered"}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc expected_side {name} {
  if {[regexp {^(arr_|dep_|clk$|rst_n$)} $name]} {
    return {west M4}
  }
  if {[regexp {^(mark_|pfc_)} $name]} {
    return {east M4}
  }
  return {north M5}
}

set wrong {}
set ports 0
set lane_y [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  incr ports
  lassign [expected_side $name] side layer
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set where ""
  if {[$box xMin] == [$die xMin]} { set where west }
  if {[$box xMax] == [$die xMax]} { set where east }
  if {[$box yMax] == [$die yMax]} { set where north }
  if {[$box yMin] == [$die yMin]} { set where south }
  if {$where ne $side || [[$box getTechLayer] getName] ne $layer} {
    lappend wrong "$name on $where [[$box getTechLayer] getName]"
  }
  if {[regexp {^(arr|dep)_[a-z]+\[([0-9]+)\]} $name -> kind bit]} {
    set width [dict get {valid 1 queue 9 bytes 14} [lindex [split [string range $name 4 end] {[}] 0]]
    dict lappend lane_y $kind[expr {$bit / $width}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$name eq "clk"} {
    dict lappend lane_y clk [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
check "pins on their edges" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] wrong, such as [lindex $wrong 0]" : "$ports signal ports"}]

# North to south the west edge carries the lanes of the north row, clock
# and reset, then the lanes of the south row from the middle outwards.
set order {arr0 arr1 dep0 clk dep1 arr3 arr2}
set ranges {}
foreach group $order {
  if {![dict exists $lane_y $group]} {
    lappend ranges {0 0}
    continue
  }
  set values [lsort -integer [dict get $lane_y $group]]
  lappend ranges [list [lindex $values 0] [lindex $values end]]
}
set ordered 1
for {set index 1} {$index < [llength $ranges]} {incr index} {
  if {[lindex $ranges $index 1] >= [lindex $ranges [expr {$index - 1}] 0]} {
    set ordered 0
  }
}
check "west pins in lane order" $ordered [join $order " > "]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain is followed from its scan input through buffers to exactly one
# scan pin at each step, and must end on the scan output of the same index.
# A two-input AND whose output reaches a scan output through buffers is a
# stop of its own, so the loop below can check its other input.
proc reaches_scan_out {net} {
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending {*}[lmap output [$inst getITerms] {
          expr {[$output isOutputSignal] ? [$output getNet] : [continue]}
        }]
      }
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc next_stop {net} {
  set stops {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match AND2x* $master] && [reaches_scan_out [output_net $inst]]} {
        lappend stops $iterm
      }
    }
  }
  return $stops
}

# A gate's enable must be scan_en itself, through buffers and an even
# number of inverters.
proc carries_scan_en {net} {
  set inverted 0
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return 0
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set synchronizer [synchronizer_registers $block]
set scan_total 0
set plain_total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_total }
  if {[string match DFF* $master]}  { incr plain_total }
}
check "every register scanned" [expr {$plain_total == 0}] "$scan_total scan, $plain_total plain"

set expected {}
dict for {clock count} $scan_clocks {
  lappend expected {*}[lrepeat $count $clock]
}
set chains {}
set problems {}
set gates [dict create]
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set last NULL
  set end ""
  while {$net ne "NULL" && $length <= $scan_total} {
    set stops [next_stop $net]
    if {[llength $stops] != 1} {
      lappend problems "chain $index branches or breaks after $length registers"
      break
    }
    set stop [lindex $stops 0]
    if {[string match *dbBTerm* $stop]} {
      set end [$stop getName]
      break
    }
    if {![string match SDFH* [[[$stop getInst] getMaster] getName]]} {
      set gate [$stop getInst]
      set enables [lmap iterm [$gate getITerms] {
        expr {[$iterm isInputSignal] && $iterm ne $stop ? [$iterm getNet] : [continue]}
      }]
      if {[llength $enables] != 1 || ![carries_scan_en [lindex $enables 0]]} {
        lappend problems "chain $index ends through [$gate getName], whose other input is not scan_en"
        break
      }
      dict set gates $index $gate
      set net [output_net $gate]
      continue
    }
    set last [$stop getInst]
    incr length
    dict set clocks [clock_root [[$last findITerm CLK] getNet]] 1
    set net [[$last findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend problems "chain $index ends at '$end'"
  }
  if {[dict keys $clocks] ne [list [lindex $expected $index]]} {
    lappend problems "chain $index runs on [dict keys $clocks], not [lindex $expected $index]"
  }
  if {$last ne "NULL" && [dict exists $synchronizer $last]} {
    lappend problems "chain $index ends on synchronizer register [$last getName]"
  }
  lappend chains [list [lindex [dict keys $clocks] 0] $length]
  incr index
}

set counts [dict create]
set lengths [dict create]
foreach chain $chains {
  dict incr counts [lindex $chain 0]
  dict lappend lengths [lindex $chain 0] [lindex $chain 1]
}
set stitched [tcl::mathop::+ 0 {*}[lmap chain $chains {lindex $chain 1}]]
check "chain count and clocks" [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $scan_clocks]}] \
  "[llength $chains] chains, $counts"
check "chains end on scan outputs" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [lindex $problems 0] : "plain last registers, one clock each"}]
check "every scan register in a chain" [expr {$stitched == $scan_total}] "$stitched of $scan_total"
set spread 0
dict for {clock values} $lengths {
  set values [lsort -integer $values]
  set spread [expr {max($spread, [lindex $values end] - [lindex $values 0])}]
}
check "balanced chains per clock" [expr {$spread <= 1}] "lengths $lengths"

# With SCAN_OUT_GATE set, every chain must end through that cell, and
# without it the outputs are gated all alike or not at all.
set scan_out_gate [env_or SCAN_OUT_GATE ""]
set ungated {}
set gate_masters [dict create]
for {set index 0} {$index < [llength $chains]} {incr index} {
  if {[dict exists $gates $index]} {
    dict lappend gate_masters [[[dict get $gates $index] getMaster] getName] $index
  } else {
    lappend ungated $index
  }
}
set gated [dict size $gates]
if {$scan_out_gate ne ""} {
  set gates_ok [expr {[dict keys $gate_masters] eq [list $scan_out_gate] && [llength $ungated] == 0}]
} else {
  set gates_ok [expr {[dict size $gate_masters] <= 1 && ($gated == 0 || [llength $ungated] == 0)}]
}
set detail "$gated of [llength $chains]"
if {$gated > 0} {
  append detail " through [join [dict keys $gate_masters] {, }] on scan_en"
}
if {$gated > 0 && [llength $ungated] > 0} {
  append detail ", not chain [lindex $ungated 0]"
}
if {$scan_out_gate ne ""} {
  append detail ", $scan_out_gate set"
}
check "scan output gates" $gates_ok $detail

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set bottom [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top    [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set stored [$block getMaxRoutingLayer]
check "signal layers M1 to M7" \
  [expr {$bottom >= 1 && $top == 7 && ([file extension $placed] eq ".def" || $stored == 7)}] \
  "flow sets [join $signal_layers -], database top level $stored"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
