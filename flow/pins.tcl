# ============================================================================
# pins.tcl
# Port placement by edge and lane
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage 2_pdn
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set die_ux  [expr {double([$die xMax]) / $dbu}]
set die_uy  [expr {double([$die yMax]) / $dbu}]
set regions [[odb::dbStringProperty_find $block regions] getValue]

proc ports {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

proc lane_ports {kind lane} {
  set valid [format "%s_valid\[%d\]" $kind $lane]
  set queue {}
  for {set bit [expr {9 * $lane}]} {$bit < 9 * $lane + 9} {incr bit} {
    lappend queue [format "%s_queue\[%d\]" $kind $bit]
  }
  set bytes {}
  for {set bit [expr {14 * $lane}]} {$bit < 14 * $lane + 14} {incr bit} {
    lappend bytes [format "%s_bytes\[%d\]" $kind $bit]
  }
  return [concat [list $valid] $queue $bytes]
}

# ----------------------------------------------------------------------------
# West edge, records
# ----------------------------------------------------------------------------

# Lanes of the north row take the upper half of the edge and those of the
# south row the lower half, each in its own slice, with the lane nearest the
# west edge outermost. Clock and reset sit at the middle.
set corner 2.0
set middle [expr {$die_uy / 2}]
set slice  [expr {($middle - $corner - 2.0) / 3}]
foreach {kind lane} {arr 0 arr 1 dep 0} index {0 1 2} {
  set top [expr {$die_uy - $corner - $index * $slice}]
  set_io_pin_constraint -pin_names [lane_ports $kind $lane] \
    -region left:[expr {$top - $slice + 0.5}]-$top -group -order
}
foreach {kind lane} {arr 2 arr 3 dep 1} index {0 1 2} {
  set bottom [expr {$corner + $index * $slice}]
  set_io_pin_constraint -pin_names [lane_ports $kind $lane] \
    -region left:$bottom-[expr {$bottom + $slice - 0.5}] -group -order
}
set_io_pin_constraint -pin_names {clk rst_n} \
  -region left:[expr {$middle - 2.0}]-[expr {$middle + 2.0}] -group -order

# ----------------------------------------------------------------------------
# East edge, marks and events
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [concat [ports mark_*] [ports pfc_*]] \
  -region right:[expr {$middle - 12.0}]-[expr {$middle + 12.0}]

# ----------------------------------------------------------------------------
# North edge, bus, sensor and test
# ----------------------------------------------------------------------------

lassign [dict get $regions apb_gap] gap_lx - gap_ux
set_io_pin_constraint -pin_names [concat pclk presetn [ports apb_*]] \
  -region top:$gap_lx-$gap_ux

lassign [dict get $regions state_north_channel] state_lx - state_ux
set sensor_stretch top:[expr {$state_lx - 4.0}]-[expr {$state_ux + 4.0}]
set_io_pin_constraint -pin_names {sens_clk sens_rst_n temp_alarm scan_en test_mode} \
  -region $sensor_stretch

# Each clk chain's input and output sit side by side in one fourteenth of
# the edge, west to east by index, and the pclk and sens_clk chains take
# the bus and sensor stretches.
set chain 0
dict for {clock count} $scan_clocks {
  for {set strip 0} {$strip < $count} {incr strip} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    switch $clock {
      clk {
        set share  [expr {($die_ux - 2 * $corner) / $count}]
        set low    [expr {$corner + $strip * $share}]
        set region top:$low-[expr {$low + $share}]
      }
      pclk {
        set region top:$gap_lx-$gap_ux
      }
      sens_clk {
        set region $sensor_stretch
      }
    }
    set_io_pin_constraint -pin_names $pair -region $region -group -order
    incr chain
  }
}

# A drop-in configuration takes every signal pin from the layout whose
# pins it must equal, named by PIN_SOURCE (a DEF), instead of placing them
# by its own netlist.
proc copy_pins {def} {
  set channel [open $def]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS [0-9]+ ;(.*)\nEND PINS} $text -> section]} {
    error "$def has no PINS section"
  }
  set tech [ord::get_db_tech]
  set copied 0
  foreach statement [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)\s} $statement -> name] || [string match *SPECIAL* $statement]} {
      continue
    }
    if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement \
          -> layer x1 y1 x2 y2] ||
        ![regexp {PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\M} $statement -> x y]} {
      error "$def: pin $name is not one placed box in orientation N"
    }
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$def has pin $name, which this netlist lacks"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  set signals 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
      if {[llength [$bterm getBPins]] == 0} {
        error "$def gives no pin for [$bterm getName]"
      }
    }
  }
  if {$copied != $signals} {
    error "$def gives $copied pins for $signals signal ports"
  }
  puts "pins: $copied pins copied from $def"
}

set pin_source [env_or PIN_SOURCE ""]
if {$pin_source eq ""} {
  place_pins -hor_layers M4 -ver_layers M5 \
    -exclude bottom:* -corner_avoidance $corner -min_distance 2 -min_distance_in_tracks
} else {
  copy_pins $pin_source
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_dir/pins.rpt w]
puts $report [format "%-20s %-6s %10s %10s" port layer x y]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $report [format "%-20s %-6s %10.3f %10.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
  }
}
close $report

save_stage 3_pins
