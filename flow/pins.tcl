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

place_pins -hor_layers M4 -ver_layers M5 \
  -exclude bottom:* -corner_avoidance $corner -min_distance 2 -min_distance_in_tracks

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
