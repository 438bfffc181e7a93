# ============================================================================
# scan_swap.tcl
# Plain flip-flops replaced by scan flip-flops
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage 3_pins
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable and tie
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Scan inputs are tied low until the chains are stitched after global
# placement, which removes the tie again.
set tie     [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped [dict create]
set kept    [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr kept $master
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  dict incr swapped $master
}

connect_supplies

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_dir/scan_swap.rpt w]
puts $report [format "%-28s %8s" "swapped from" count]
dict for {master count} $swapped {
  puts $report [format "%-28s %8d" $master $count]
}
puts $report ""
puts $report [format "%-28s %8s" "sequential, kept" count]
dict for {master count} $kept {
  puts $report [format "%-28s %8d" $master $count]
}
close $report
puts [exec cat $report_dir/scan_swap.rpt]

set plain_left 0
dict for {master count} $kept {
  if {[string match DFF* $master]} {
    incr plain_left $count
  }
}
if {$plain_left > 0} {
  error "$plain_left flip-flops have no scan twin of the same drive"
}

save_stage 4_scan_swap
