# ============================================================================
# dense_floorplan.tcl
# Floorplan with four register files too many
# ============================================================================

# Writes $BUILD/cases/dense_floorplan.def, in which four unplaced 128x64
# register files add about 5% of the core to the start utilization, so
# that the utilization check must fail.

source [file dirname [info script]]/../../flow/setup.tcl

set layout [env_or FLOORPLAN $pnr_dir/1_floorplan.def]
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach file $lef_files {
    read_lef $file
  }
  read_def $layout
} else {
  read_db $layout
}
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster fakeregfile_128x64]

foreach index {0 1 2 3} {
  odb::dbInst_create $block $master planted_bank_$index
}

file mkdir $build/cases
write_def $build/cases/dense_floorplan.def
