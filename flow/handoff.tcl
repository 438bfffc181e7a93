# ============================================================================
# handoff.tcl
# Block timing model, abstract and pin order
# ============================================================================

source [file dirname [info script]]/handoff_setup.tcl

set corner    [env_or CORNER SS]
set corner_lc [string tolower $corner]
set mode      [env_or MODE func]

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# One corner and one mode a session, because with several corners loaded
# the fast model takes the slow clock-to-output.
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $pnr_dir/$final.odb

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model's constraints leave the clock ports without a driving cell,
# whose delay would otherwise enter every arc. The parasitics are those of
# the hand-off, which sign-off extracts alike.
set library [model_library $mode $corner]
read_sdc $out_dir/[model_constraints $mode]
read_spef $out_dir/krosnova_cnm_$corner_lc.spef
write_timing_model -library_name $library -cell_name krosnova_cnm $out_dir/$library.lib
puts "handoff: $out_dir/$library.lib"

if {$corner ne "SS" || $mode ne "func"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set lef   $out_dir/krosnova_cnm.lef

write_abstract_lef -bloat_occupied_layers $lef

# The layers above the signal layers carry only the supply mesh. Their
# blanket obstruction would cover the supply pins on M9 and bar the chip's
# own mesh, so M8 is obstructed by its straps alone and M9 not at all,
# since its straps are the pins.
set top_signal [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set supply_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} {
    lappend supply_layers [$layer getName]
  }
}

set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $supply_layers} {
        dict lappend straps $layer [format "%.3f %.3f %.3f %.3f" \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
}

set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
set channel [open $lef]
set lines [split [read $channel] "\n"]
close $channel
set output {}
set in_obs 0
set skipping 0
foreach line $lines {
  if {[regexp {^\s+OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s+END\s*$} $line]} {
    set in_obs 0
    set skipping 0
  } elseif {$in_obs && [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skipping [expr {$layer in $supply_layers}]
    if {!$skipping} {
      lappend output $line
    } elseif {$layer ni $pin_layers} {
      lappend output $line
      foreach rect [lsort -unique [dict get $straps $layer]] {
        lappend output "     RECT  $rect ;"
      }
    }
    continue
  }
  if {!$skipping} {
    lappend output $line
  }
}
set channel [open $lef w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "handoff: $lef"

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box  [lindex [$bpin getBoxes] 0]
  set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set gaps [dict create \
    west  [expr {$x - [$die xMin] / double($dbu)}] \
    east  [expr {[$die xMax] / double($dbu) - $x}] \
    south [expr {$y - [$die yMin] / double($dbu)}] \
    north [expr {[$die yMax] / double($dbu) - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  # Pins run north to south on the side edges and west to east on the others.
  set position [expr {$edge in {west east} ? -$y : $x}]
  lappend rows [list $edge $position [$bterm getName] [[$box getTechLayer] getName] $x $y]
}

set pin_order $out_dir/krosnova_cnm.pins
set channel [open $pin_order w]
puts $channel [format "%-20s %-6s %-5s %10s %10s" pin edge layer x_um y_um]
foreach edge {west north east south} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name layer x y
    puts $channel [format "%-20s %-6s %-5s %10.3f %10.3f" $name $edge $layer $x $y]
  }
}
close $channel
puts "handoff: $pin_order"
