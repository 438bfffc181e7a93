# ============================================================================
# floorplan.tcl
# Outline, macro rows, sensor keep-out and taps
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_views
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Cell area by unit
# ----------------------------------------------------------------------------

# Only registers and macros keep their hierarchy in the netlist's names, so
# every other cell takes the hierarchy of the nearest register or macro
# that it feeds.
set scope_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)[./][^./]+$} [$inst getName] -> scope]} {
    dict set scope_of $inst $scope
    lappend queue $inst
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst  [lindex $queue $index]
  set scope [dict get $scope_of $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set source [driver [$iterm getNet]]
    if {$source ne "NULL" && ![dict exists $scope_of [$source getInst]]} {
      dict set scope_of [$source getInst] $scope
      lappend queue [$source getInst]
    }
  }
}

set cell_area  0.0
set macro_area 0.0
set scope_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set scope [expr {[dict exists $scope_of $inst] ? [dict get $scope_of $inst] : "top"}]
  if {![dict exists $scope_area $scope]} {
    dict set scope_area $scope 0.0
  }
  dict set scope_area $scope [expr {[dict get $scope_area $scope] + $area}]
}

# Area of the cells under every scope that starts with the pattern
proc area_of {pattern} {
  set total 0.0
  dict for {scope area} $::scope_area {
    if {[regexp "^($pattern)(\[./\]|\$)" $scope]} {
      set total [expr {$total + $area}]
    }
  }
  return $total
}

# ----------------------------------------------------------------------------
# Macros by unit and bank
# ----------------------------------------------------------------------------

proc find_macro {unit bank} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] &&
        [regexp "^${unit}\[./\](.*\[./\])?${bank}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro for $unit $bank, found [llength $found]"
  }
  return [lindex $found 0]
}

set counter_north {u_arr0 u_arr1 u_dep0}
set counter_south {u_arr2 u_arr3 u_dep1}
set sensor     [find_macro u_sensor u_tvsensor]
set state      [list [find_macro u_engine u_state0] [find_macro u_engine u_state1] \
                     [find_macro u_engine u_state2] [find_macro u_engine u_state3]]
set copy_north [find_macro u_prob u_copy0]
set copy_south [find_macro u_prob u_copy1]

set bank_master  [[lindex $state 0] getMaster]
set copy_master  [$copy_north getMaster]
set bank_width   [um [$bank_master getWidth]]
set bank_height  [um [$bank_master getHeight]]
set copy_width   [um [$copy_master getWidth]]
set copy_height  [um [$copy_master getHeight]]
set sensor_size  [um [[$sensor getMaster] getWidth]]

# Macro inputs that carry signals, leaving out tied pins such as the
# write mask, which need no hold buffers
proc driven_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set source [driver [$iterm getNet]]
    if {[$iterm isInputSignal] && $source ne "NULL" &&
        ![string match TIE* [[[$source getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Heights are whole multiples of 2.16 um, where the 0.27 um rows meet the
# 0.048 um M4 tracks, so that banks flush with either edge have their pins
# on track.
set utilization  0.50
set aspect       1.5
set max_density  0.60
set ring         4.0
set row_grid     2.16
set column_grid  0.432
set margin       2.16

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect)}] $row_grid]
set core_width  [snap [expr {$core_height * $aspect}] $column_grid]

# The outline was derived as above from the netlist at RTL freeze and is
# fixed from then on. A netlist that would now give another outline is only
# reported, since its start utilization shows the difference.
set frozen_width  187.92
set frozen_height 125.28
if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
  puts "floorplan: the netlist would give a core of $core_width x $core_height um; the frozen outline stays"
}
set core_width  $frozen_width
set core_height $frozen_height
set band_height [expr {$core_height - 2 * $bank_height}]
if {$band_height < $sensor_size + 2 * $ring + 2 * $row_grid} {
  error "core of $core_height um leaves no band for the sensor between the macro rows"
}

set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set center_x [expr {$core_lx + $core_width / 2}]
set center_y [expr {$core_ly + $core_height / 2}]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_layers

# ----------------------------------------------------------------------------
# Sensor and keep-out
# ----------------------------------------------------------------------------

set sensor_x [snap [expr {$center_x - $sensor_size / 2}] $column_grid]
set sensor_y [snap [expr {$center_y - $sensor_size / 2}] 0.064]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0 -exact
$sensor setPlacementStatus FIRM

# Rows are cut around the sensor with the full ring before the other macros
# are placed, because the later cut uses the narrower macro halo.
cut_rows -halo_width_x $ring -halo_width_y $ring

set keep_out [list [expr {$sensor_x - $ring}] [expr {$sensor_y - $ring}] \
                   [expr {$sensor_x + $sensor_size + $ring}] [expr {$sensor_y + $sensor_size + $ring}]]
create_blockage -region $keep_out
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $keep_out {expr {round($value * $dbu)}}]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# A channel holds the logic at the pins of the two macros facing across it
# and room for five hold buffers on each driven macro input, all at no more
# than 60%. The counter pairs then share the width west of the state banks.
set buffer_area [master_area [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]]
set hold_area   [expr {5 * 2 * [driven_inputs [lindex $state 0]] * $buffer_area}]
set channel_row [expr {$max_density * $bank_height}]

set state_logic   [expr {[area_of {u_engine[./]u_state[0-3]}] / 2}]
set state_channel [snap_up [expr {($state_logic + $hold_area) / $channel_row}] $column_grid]

set lane_logic 0.0
foreach unit [concat $counter_north $counter_south] {
  set lane_logic [expr {max($lane_logic, [area_of "$unit\[./\]u_bank_\[ab\]"])}]
}
set lane_least [snap_up [expr {($lane_logic + $hold_area) / $channel_row}] $column_grid]

set state_west   [snap [expr {$center_x - $state_channel / 2 - $bank_width}] $column_grid]
set state_east   [expr {$state_west + $bank_width + $state_channel}]
set lane_channel [snap_down [expr {($state_west - $core_lx) / 3 - 2 * $bank_width}] $column_grid]
if {$lane_channel < $lane_least} {
  error "lane channels of $lane_channel um are under the $lane_least um that their logic needs"
}

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# The router reaches a macro pin only where it lies on an M4 track and no
# M5 track crosses its column. Each macro therefore moves from its nominal
# place: inwards until its pins are on the M4 tracks, and towards its pins
# until their column lies midway between two M5 tracks. The north copy,
# 28 um tall, ends 0.032 um below the core edge. Two macros that no longer
# abut must stand at least the spacing of their obstruction layers apart,
# so a macro that comes closer to one placed before moves on by one more
# M5 pitch.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_middles [lmap low [lrange $m5_tracks 0 end-1] high [lrange $m5_tracks 1 end] {
  expr {($low + $high) / 2}
}]
set macro_gap 0
foreach layer {M1 M2 M3 M4} {
  set macro_gap [expr {max($macro_gap, [[$tech findLayer $layer] getSpacing])}]
}

# The nearest line of the grid from the value in the direction of step
proc next_line {lines value step} {
  set best {}
  foreach line $lines {
    if {($line - $value) * $step >= 0 && ($best eq "" || abs($line - $value) < abs($best - $value))} {
      set best $line
    }
  }
  if {$best eq ""} {
    error "no track beyond [um $value] um"
  }
  return $best
}

# Every macro has its pins on its west side in R0, so the A bank and the
# west state bank are mirrored to face their partner across the channel.
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set box [$inst getBBox]

  set lows {}
  set highs {}
  set centers {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend lows [$pin xMin]
    lappend highs [$pin xMax]
    lappend centers [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set column [expr {([tcl::mathfunc::min {*}$lows] + [tcl::mathfunc::max {*}$highs]) / 2}]
  set towards_pins [expr {[tcl::mathfunc::min {*}$lows] == [$box xMin] ? -1 : 1}]
  set dx [expr {[next_line $::m5_middles $column $towards_pins] - $column}]
  foreach other [$::block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock] || ![$other isFixed]} {
      continue
    }
    set near [$other getBBox]
    set gap [expr {$towards_pins > 0 ? [$box xMin] + $dx - [$near xMax] : [$near xMin] - [$box xMax] - $dx}]
    if {[$near yMax] > [$box yMin] && [$near yMin] < [$box yMax] && $gap > 0 && $gap < $::macro_gap} {
      set dx [expr {[next_line $::m5_middles [expr {$column + $dx + $towards_pins}] $towards_pins] - $column}]
    }
  }

  set inwards [expr {[$box yMin] + [$box yMax] > 2 * round($::center_y * $::dbu) ? -1 : 1}]
  set first [lindex $centers 0]
  set dy [expr {[next_line $::m4_tracks $first $inwards] - $first}]
  foreach center $centers {
    if {$center + $dy ni $::m4_tracks} {
      error "[$inst getName] has pins off the M4 pitch"
    }
  }

  lassign [$inst getLocation] lx ly
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$lx + $dx}] [expr {$ly + $dy}]
  $inst setPlacementStatus FIRM
}

set north_y [expr {$core_uy - $bank_height}]
set south_y $core_ly
set pair_width [expr {2 * $bank_width + $lane_channel}]
foreach north $counter_north south $counter_south index {0 1 2} {
  set x [expr {$core_lx + $index * $pair_width}]
  put_macro [find_macro $north u_bank_a] $x $north_y MY
  put_macro [find_macro $south u_bank_a] $x $south_y MY
  set x [expr {$x + $bank_width + $lane_channel}]
  put_macro [find_macro $north u_bank_b] $x $north_y R0
  put_macro [find_macro $south u_bank_b] $x $south_y R0
}

put_macro [lindex $state 0] $state_west $north_y MY
put_macro [lindex $state 2] $state_east $north_y R0
put_macro [lindex $state 1] $state_west $south_y MY
put_macro [lindex $state 3] $state_east $south_y R0

set copy_x [expr {$core_ux - $copy_width}]
put_macro $copy_north $copy_x [expr {$core_uy - $copy_height}] R0
put_macro $copy_south $copy_x $core_ly R0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -distance       25 \
  -halo_width_x   1.08 \
  -halo_width_y   0.54

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The middle band is split so that its west, center and east regions are
# equally full, with the sensor and its ring counted as used. The gap in
# the north row takes the bus logic.
set west_area   [area_of {u_arr[0-3]|u_dep[01]|u_drain|u_sweep}]
set east_area   [area_of {u_prob|u_mark[01]|u_pfc}]
set gap_area    [area_of {u_apb|u_sync}]
set center_area [expr {$cell_area - $west_area - $east_area - $gap_area}]
set keep_area   [expr {($sensor_size + 2 * $ring) ** 2}]
set band_fill   [expr {($west_area + $center_area + $east_area + $keep_area) / ($core_width * $band_height)}]
set least_width 10.8
set west_width  [snap [expr {max($least_width, $west_area / $band_fill / $band_height)}] $column_grid]
set east_width  [snap [expr {max($least_width, $east_area / $band_fill / $band_height)}] $column_grid]
set gap_lx      [expr {$state_east + $bank_width}]
set gap_width   [expr {$copy_x - $gap_lx}]

set band_ly   [expr {$core_ly + $bank_height}]
set band_uy   [expr {$core_uy - $bank_height}]
set center_lx [expr {$core_lx + $west_width}]
set center_ux [expr {$core_ux - $east_width}]
set regions [list \
  north_row   [list $core_lx $north_y $core_ux $core_uy] \
  south_row   [list $core_lx $core_ly $core_ux $band_ly] \
  band_west   [list $core_lx $band_ly $center_lx $band_uy] \
  band_center [list $center_lx $band_ly $center_ux $band_uy] \
  band_east   [list $center_ux $band_ly $core_ux $band_uy] \
  apb_gap     [list $gap_lx $north_y $copy_x $core_uy]]
foreach north $counter_north south $counter_south index {0 1 2} {
  set x [expr {$core_lx + $index * $pair_width + $bank_width}]
  lappend regions ${north}_channel [list $x $north_y [expr {$x + $lane_channel}] $core_uy]
  lappend regions ${south}_channel [list $x $core_ly [expr {$x + $lane_channel}] $band_ly]
}
lappend regions state_north_channel [list [expr {$state_west + $bank_width}] $north_y $state_east $core_uy]
lappend regions state_south_channel [list [expr {$state_west + $bank_width}] $core_ly $state_east $band_ly]
odb::dbStringProperty_create $block regions $regions

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_dir/floorplan.rpt w]
puts $report [format "%-28s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-28s %10.1f um2" "macros and sensor" $macro_area]
puts $report [format "%-28s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.2f x %.2f um" "die" [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]
puts $report [format "%-28s %10.1f %%" "start utilization" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %10.1f um2" "hold room a channel" $hold_area]
puts $report [format "%-28s %10.2f um, least %.2f" "lane channel" $lane_channel $lane_least]
puts $report [format "%-28s %10.2f um" "state channel" $state_channel]
puts $report [format "%-28s %10.2f um, %.1f %% for its logic" "bus gap" $gap_width \
  [expr {100 * $gap_area / ($gap_width * $bank_height)}]]
puts $report [format "%-28s %10.2f um" "band west width" $west_width]
puts $report [format "%-28s %10.2f um" "band east width" $east_width]
puts $report [format "%-28s %10.1f %%" "band fill estimate" [expr {100 * $band_fill}]]

puts $report ""
puts $report [format "%-40s %-20s %-4s %10s %10s" macro master orient x y]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-40s %-20s %-4s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
}

puts $report ""
puts $report [format "%-16s %10s" unit "area um2"]
set units {}
dict for {scope area} $scope_area {
  lappend units [lindex [split $scope ./] 0]
}
foreach unit [lsort -unique $units] {
  puts $report [format "%-16s %10.1f" $unit [area_of $unit]]
}
close $report
puts [exec cat $report_dir/floorplan.rpt]

save_stage 1_floorplan
