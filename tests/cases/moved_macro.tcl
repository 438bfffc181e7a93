# ============================================================================
# moved_macro.tcl
# Placed design with one state bank off the edge
# ============================================================================

# Writes $BUILD/cases/moved_macro.def, in which the floorplan check must
# fail: the north-west state bank sits 4.32 um below the core edge.

source [file dirname [info script]]/../../flow/setup.tcl

read_db $pnr_dir/7_detail_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_engine[./](.*[./])?u_state0([./]|$)} [$inst getName]]} {
    set bank $inst
  }
}
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y - round(4.32 * $dbu)}]
$bank setPlacementStatus FIRM

file mkdir $build/cases
write_def $build/cases/moved_macro.def
