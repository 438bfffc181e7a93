# ============================================================================
# handoff.tcl
# Block abstract, timing model, parasitics and pin order
# ============================================================================

source [file dirname [info script]]/setup.tcl

set corner    [env_or CORNER SS]
set final     [env_or FINAL_STAGE 12_eco]
set out_dir   $build/handoff
set corner_lc [string tolower $corner]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded the fast model takes the
# slow clock-to-output.
set corner_files [lmap file $lib_files {string map [list _SS_ _${corner}_ tvsensor_ss tvsensor_$corner_lc] $file}]
foreach file $corner_files {
  read_liberty $file
}
read_db $pnr_dir/$final.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The model is written without the input drivers, which would otherwise
# count the slow library's buffer into every arc at every corner.
set source [open $sdc_file]
set model_sdc $out_dir/model_$corner_lc.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_parasitics

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name krosnova_cnm_$corner_lc -cell_name krosnova_cnm $out_dir/krosnova_cnm_$corner_lc.lib

if {$corner ne "SS"} {
  exit
}

# The kit has one set of extraction rules, so one SPEF serves every corner.
write_spef $out_dir/krosnova_cnm.spef

# ----------------------------------------------------------------------------
# Abstract and pin order
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $out_dir/krosnova_cnm.lef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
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

set channel [open $out_dir/krosnova_cnm.pins w]
puts $channel [format "%-20s %-6s %-5s %10s %10s" pin edge layer x_um y_um]
foreach edge {west north east south} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name layer x y
    puts $channel [format "%-20s %-6s %-5s %10.3f %10.3f" $name $edge $layer $x $y]
  }
}
close $channel
puts "handoff: $out_dir"
