# ============================================================================
# ungated_scan_out.tcl
# Release 1.1 layout with one scan output gate held open
# ============================================================================

# Writes $BUILD/cases/ungated_scan_out.def from LAYOUT, by default the 1.1
# ECO layout, in which the floorplan check
# must fail: the gate in front of scan_out[5] takes its enable from the
# nearest tie-high cell instead of scan_en, so chain 5 leaves the block in
# functional mode.

source [file dirname [info script]]/../../flow/setup.tcl

read_db [env_or LAYOUT $pnr_dir/13_eco1.odb]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Gate behind the port's buffers
set net [[$block findBTerm "scan_out\[5\]"] getNet]
set gate NULL
for {set step 0} {$step < 8 && $gate eq "NULL"} {incr step} {
  set source [driver $net]
  if {$source eq "NULL"} {
    break
  }
  set inst [$source getInst]
  if {[string match AND2x* [[$inst getMaster] getName]]} {
    set gate $inst
  } else {
    set net [[$inst findITerm A] getNet]
  }
}
if {$gate eq "NULL"} {
  error "scan_out\[5\] is driven by no AND gate"
}

# Nearest tie-high output
lassign [center $gate] gate_x gate_y
set tie_net NULL
foreach inst [$block getInsts] {
  if {![string match TIEHI* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [center $inst] x y
  set gap [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$tie_net eq "NULL" || $gap < $nearest} {
    set tie_net [[$inst findITerm H] getNet]
    set nearest $gap
  }
}
if {$tie_net eq "NULL"} {
  error "the layout has no tie-high cell"
}

set enable [$gate findITerm B]
$enable disconnect
$enable connect $tie_net

file mkdir $build/cases
write_def $build/cases/ungated_scan_out.def
