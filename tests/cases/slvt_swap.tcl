# ============================================================================
# slvt_swap.tcl
# Final layout with half its logic cells in SLVT
# ============================================================================

# Writes $BUILD/cases/slvt_swap.def, in which every second logic cell of
# RVT or LVT takes its SLVT twin, so that the SLVT share passes 35%.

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
set db    [ord::get_db]

set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {[incr index] % 2 == 0 && $twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_swap: $swapped cells swapped"

file mkdir $build/cases
write_def $build/cases/slvt_swap.def
