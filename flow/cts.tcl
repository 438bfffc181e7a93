# ============================================================================
# cts.tcl
# Clock trees and timing repair in both modes
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

# Each scene times a mode of its own, as in the later stages, and the shift
# scenes join once the tree is built.
read_corner_libraries
read_db $pnr_dir/7_detail_place.odb
set_mode func_fast
set_mode func_slow
define_scene func_slow -mode func_slow -liberty $lib_files
read_constraints
set_mode func_fast
define_scene func_fast -mode func_fast -liberty $fast_files
read_constraints
set_parasitics
set_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um, while the tree runs on M5
# and above at 19 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Register file clock pins
# ----------------------------------------------------------------------------

# The tree builder would put every macro on a macro tree of its own that
# arrives far from the registers, so the macro clock pins leave the clock
# net here and join the register tree after it is built.
set clock_net  [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree is held to half of the planned 40 ps of global skew, which
# leaves the rest to routing and to the register files' own buffers.
set clock_buffer BUFx12f_ASAP7_75t_L
set max_skew     20

clock_tree_synthesis \
  -buf_list   $clock_buffer \
  -root_buf   $clock_buffer \
  -max_skew   $max_skew \
  -apply_ndr  none

# A clock of ten registers or fewer can be left without a tree, which
# sign-off rejects.
foreach clock {clk pclk sens_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $clock_buffer} {
      error "$clock drives [[$iterm getInst] getName] without a tree, insert_buffer -net mends it"
    }
  }
}

# A net of the tree that drives registers of clk with no clock gate above it
proc register_leaf {net} {
  set has_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] &&
        ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set has_register 1
    }
  }
  if {!$has_register} {
    return 0
  }
  while {[llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return 0
    }
    set inst [$source getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach net [$block getNets] {
  set source [driver $net]
  if {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]] && [register_leaf $net]} {
    lappend leaves [list [$source getInst] {*}[center [[$source getInst] getBBox]]]
  }
}
if {[llength $leaves] == 0} {
  error "the clk tree has no leaf buffers to hang the register files on"
}

# Each register file gets a leaf buffer of its own beside its clock pins,
# fed from the net that feeds the nearest register leaf. Hung directly on
# a register leaf, a pair of register files loaded it with 100 fF and was
# clocked 70 ps after the registers.
set macro_clock [dict create]
foreach iterm $macro_pins {
  dict lappend macro_clock [$iterm getInst] $iterm
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set hung {}
set index 0
dict for {macro iterms} $macro_clock {
  set xs [lmap iterm $iterms {lindex [center [$iterm getBBox]] 0}]
  set ys [lmap iterm $iterms {lindex [center [$iterm getBBox]] 1}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf leaf_buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_regfile_$index]
  set net    [odb::dbNet_create $block clknet_regfile_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend hung [format "%-36s %-20s %-20s %8.1f" [$macro getName] [$buffer getName] [$feed getName] \
    [expr {double($best_distance) / $dbu}]]
  incr index
}
connect_supplies
detailed_placement

# ----------------------------------------------------------------------------
# Clock routing rule
# ----------------------------------------------------------------------------

# Nets above the leaves take double spacing on the clock layers, to keep
# crosstalk off the trunk. Double width is left out, because the router
# tapers it to the least width on ASAP7, whose layers list no such width.
# Leaf nets keep the default rule, because they reach down to the register
# pins in crowded rows.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set sinks 1
    }
  }
  if {!$sinks} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again now that the tree exists. The shift mode
# joins here, because the tree is built for the functional clocks alone.
# The slow scene's clocks are ideal again until the fast scenes have read
# their budgets, because the tree left them propagated.
set_mode func_slow
unset_propagated_clock [all_clocks]
read_timed_constraints

# Both repairs keep 10 ps in hand for the change from placement estimates
# to extracted wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
connect_supplies
detailed_placement
optimize_mirroring
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $report_dir/cts.rpt

set report [open $report_dir/cts_macros.rpt w]
puts $report [format "%-36s %-20s %-20s %8s" macro buffer "fed from" "um"]
puts $report [join $hung "\n"]
puts $report ""
puts $report [format "%-28s %d" "trunk nets with clock_trunk" $trunks]
close $report

report_stage_timing cts [list "run time" "[expr {[clock seconds] - $stage_start}] s"]
foreach clock {clk pclk sens_clk} {
  foreach scene {func_slow func_fast} {
    tee -file $report_dir/cts_timing.rpt -append [list report_clock_latency -clock $clock -scenes $scene]
  }
}

save_stage 8_cts
