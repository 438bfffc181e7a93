# ============================================================================
# check_sensor_ring.tcl
# Cells and low signal metal in the sensor keep-out
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

set layout      [env_or LAYOUT $pnr_dir/10_final.def]
set report_file [env_or REPORT $build/measure/sensor_ring.rpt]
set ring_width  4.0
set low_layers  {M1 M2 M3 M4}

if {![file exists $layout]} {
  error "no layout at $layout"
}
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach file $lef_files {
    read_lef $file
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set sensors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tvsensor" &&
      [regexp {^u_sensor[./](.*[./])?u_tvsensor$} [$inst getName]]} {
    lappend sensors $inst
  }
}
if {[llength $sensors] != 1} {
  error "$layout holds [llength $sensors] instances u_sensor/u_tvsensor, not one"
}
set sensor [lindex $sensors 0]
if {![$sensor isPlaced]} {
  error "[$sensor getName] is not placed"
}
set box  [$sensor getBBox]
set ring [expr {round($ring_width * $dbu)}]
set lx [expr {[$box xMin] - $ring}]
set ly [expr {[$box yMin] - $ring}]
set ux [expr {[$box xMax] + $ring}]
set uy [expr {[$box yMax] + $ring}]

# A shape that only touches the keep-out edge is outside it.
proc inside {xmin ymin xmax ymax} {
  return [expr {$xmax > $::lx && $xmin < $::ux && $ymax > $::ly && $ymin < $::uy}]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Fill, decap and taps count as cells here.
set cells {}
foreach inst [$block getInsts] {
  if {$inst eq $sensor || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  if {[inside [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]} {
    lappend cells "[$inst getName] ([[$inst getMaster] getName]) at [um [$cell xMin]] [um [$cell yMin]]"
  }
}

# ----------------------------------------------------------------------------
# Signal wires and vias
# ----------------------------------------------------------------------------

# A via counts when either of its metal layers is one of the low layers.
proc low_shape {layers} {
  foreach layer $layers {
    if {$layer in $::low_layers} {
      return 1
    }
  }
  return 0
}

set shapes {}
set routed 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set kind "via [$via getName]"
      } else {
        set layers [list [[$shape getTechLayer] getName]]
        set kind "wire on [lindex $layers 0]"
      }
      if {[low_shape $layers] && [inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        lappend shapes "[$net getName]: $kind at [um [$shape xMin]] [um [$shape yMin]]"
      }
    }
  }
  foreach special [$net getSWires] {
    foreach special_box [$special getWires] {
      if {[$special_box isVia]} {
        set via [$special_box getTechVia]
        if {$via eq "NULL"} {
          set via [$special_box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$special_box getTechLayer] getName]]
      }
      if {[low_shape $layers] &&
          [inside [$special_box xMin] [$special_box yMin] [$special_box xMax] [$special_box yMax]]} {
        lappend shapes "[$net getName]: special shape on [join $layers /] at [um [$special_box xMin]] [um [$special_box yMin]]"
      }
    }
  }
}

# An unrouted layout would pass the wire count without meaning it.
if {$routed == 0} {
  error "$layout has no routed signal net"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set cell_verdict  [expr {[llength $cells] == 0 ? "pass" : "FAIL"}]
set shape_verdict [expr {[llength $shapes] == 0 ? "pass" : "FAIL"}]

set lines {}
lappend lines "Sensor keep-out of [file tail $layout]: [$sensor getName] with a $ring_width um ring,\
  [um $lx] [um $ly] to [um $ux] [um $uy] um, $routed routed signal nets"
lappend lines ""
lappend lines [format "%-40s %6s %9s  %s" figure limit measured verdict]
lappend lines [format "%-40s %6d %9d  %s" "cells in the sensor and ring" 0 [llength $cells] $cell_verdict]
lappend lines [format "%-40s %6d %9d  %s" "signal shapes on [lindex $low_layers 0] to [lindex $low_layers end] over them" \
  0 [llength $shapes] $shape_verdict]
foreach item [concat [lrange $cells 0 9] [lrange $shapes 0 9]] {
  lappend lines "  $item"
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {$cell_verdict ne "pass" || $shape_verdict ne "pass"} {
  exit 1
}
