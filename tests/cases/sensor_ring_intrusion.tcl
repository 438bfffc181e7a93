# ============================================================================
# sensor_ring_intrusion.tcl
# Final layout with a cell and a wire in the sensor ring
# ============================================================================

# Writes $BUILD/cases/sensor_ring_intrusion.def, in which the sensor ring
# check must fail twice: one fill cell sits 1 um inside the ring's south-west
# corner, and a signal net runs on M2 across the sensor.

source [file dirname [info script]]/../../flow/setup.tcl

set layout [env_or LAYOUT $pnr_dir/10_final.def]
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
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tvsensor"} {
    set sensor [$inst getBBox]
  }
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set filler $inst
  }
}

# Fill cell
set margin [expr {round(3.0 * $dbu)}]
$filler setLocation [expr {[$sensor xMin] - $margin}] [expr {[$sensor yMin] - $margin}]

# Wire across the sensor
set net [odb::dbNet_create $block planted_ring_wire]
$net setSigType SIGNAL
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
set middle [expr {([$sensor yMin] + [$sensor yMax]) / 2}]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [expr {[$sensor xMin] - 2 * $margin}] $middle
$encoder addPoint [expr {[$sensor xMax] + 2 * $margin}] $middle
$encoder end

file mkdir $build/cases
write_def $build/cases/sensor_ring_intrusion.def
