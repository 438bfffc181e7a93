# ============================================================================
# check_vt_share.tcl
# SLVT share of the standard cells
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

set layout      [env_or LAYOUT $pnr_dir/10_final.def]
set report_file [env_or REPORT $build/measure/vt_share.rpt]
set physical    [env_or PHYSICAL_CELLS {TAPCELL* FILLER* DECAP*}]
set share_limit 35.0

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

# ----------------------------------------------------------------------------
# Cells by flavour
# ----------------------------------------------------------------------------

# Taps, fill and decap are left out, because they carry no logic and their
# flavour follows the gaps they fill.
set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set skipped 0
  foreach pattern $physical {
    if {[string match $pattern $name]} {
      set skipped 1
    }
  }
  if {$skipped} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown] > 0} {
  error "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}
if {$total == 0} {
  error "$layout holds no standard cells"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $share_limit ? "pass" : "FAIL"}]

set lines {}
lappend lines "Threshold flavours of [file tail $layout], taps, fill and decap left out"
lappend lines ""
lappend lines [format "%-8s %8s %8s" flavour cells share]
foreach {flavour label} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $flavour]
  lappend lines [format "%-8s %8d %7.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
lappend lines [format "%-8s %8d" total $total]
lappend lines ""
lappend lines [format "%-24s %10s %10s  %s" figure limit measured verdict]
lappend lines [format "%-24s %9.1f%% %9.2f%%  %s" "SLVT share of cells" $share_limit $share $verdict]

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {$verdict ne "pass"} {
  exit 1
}
