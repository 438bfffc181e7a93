# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by register location
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage 5_global_place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set column_width 12.0

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Clock of each register
# ----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_clocks $clock]} {
    error "scan register [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend domains $clock $inst
}

# ----------------------------------------------------------------------------
# Synchronizer registers
# ----------------------------------------------------------------------------

# A chain never ends on either stage of a synchronizer, so that no scan
# output hangs on a register that samples another clock.
set synchronizer [synchronizer_registers $block]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each chain runs in a snake over an even number of columns, south in one
# and north in the next, so it starts and ends at the north edge beside its
# pins.
proc snake {insts} {
  set placed [lmap inst $insts {list $inst {*}[center $inst]}]
  set placed [lsort -real -index 1 $placed]
  set xs     [lmap item $placed {lindex $item 1}]
  set span   [expr {[lindex $xs end] - [lindex $xs 0]}]
  set columns [expr {2 * max(1, round($span / (2 * $::column_width)))}]
  set count  [llength $placed]
  set order  {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last  [expr {($column + 1) * $count / $columns - 1}]
    set part  [lsort -real -index 2 [lrange $placed $first $last]]
    if {$column % 2 == 0} {
      set part [lreverse $part]
    }
    lappend order {*}[lmap item $part {lindex $item 0}]
  }
  return $order
}

# The last register is swapped with the nearest plain one before it.
proc plain_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $::synchronizer [lindex $order $index]]} {
      set inst  [lindex $order $index]
      set order [lreplace $order $index $index]
      return [linsert $order end $inst]
    }
  }
  error "a chain holds only synchronizer registers"
}

# Chains take their index from the clock order, and the clk strips run west
# to east as their pin pairs do.
set chains {}
dict for {clock count} $scan_clocks {
  set insts  [lsort -real -index 1 [lmap inst [dict get $domains $clock] {list $inst {*}[center $inst]}]]
  set total  [llength $insts]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last  [expr {($strip + 1) * $total / $count - 1}]
    set members [lmap item [lrange $insts $first $last] {lindex $item 0}]
    lappend chains [list $clock [plain_end [snake $members]]]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc pin_x {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Buffers and ties left driving nothing, such as the constant that drove
# each scan output, are removed back to their source.
proc prune {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    prune $input
  }
}

# ----------------------------------------------------------------------------
# Scan output gate
# ----------------------------------------------------------------------------

# With SCAN_OUT_GATE set, each chain end reaches its scan output through a
# two-input AND of that cell whose other input is scan_en, so the output
# stays low in functional mode. The gate starts on its last register and
# is legalized in detail placement.
set gate_name [env_or SCAN_OUT_GATE ""]
if {$gate_name ne ""} {
  set gate_master [[ord::get_db] findMaster $gate_name]
  if {$gate_master eq "NULL" || ![string match AND2x* $gate_name]} {
    error "SCAN_OUT_GATE=$gate_name is no two-input AND cell of the kit"
  }
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set enable_net [[$block findBTerm scan_en] getNet]
  if {$enable_net eq "NULL"} {
    error "scan_en has no net to enable the scan output gates"
  }
}

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %10s %10s  %s" chain clock length "pin x" "wire um" "last register"]
set index -1
foreach chain $chains {
  lassign $chain clock order
  incr index
  set previous [port_net "scan_in\[$index\]"]
  set wire 0.0
  set last_xy [list [pin_x "scan_in\[$index\]"] [expr {double([[$block getDieArea] yMax]) / $dbu}]]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    set xy [center $inst]
    set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    set last_xy $xy
  }
  if {$gate_name ne ""} {
    set last [lindex $order end]
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    set previous [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm Y] connect $previous
    $gate setOrient [$last getOrient]
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED

    # buffer_ports leaves out an output that case analysis holds constant,
    # as func holds the gated scan outputs, so the port buffer is added here.
    # It starts in the top row under its pin, so that the port net stays
    # short. A chain that ends far from its pin put a long wire on the port
    # net, whose delay the hand-off model's load tables missed by over 2 ps.
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block scan_out_buffered_$index]
    [$buffer findITerm Y] connect $previous
    set core [$block getCoreArea]
    set buffer_x [expr {round([pin_x "scan_out\[$index\]"] * $dbu) - [$buffer_master getWidth] / 2}]
    set buffer_x [expr {max([$core xMin], min($buffer_x, [$core xMax] - [$buffer_master getWidth]))}]
    $buffer setOrient R0
    $buffer setLocation $buffer_x [expr {[$core yMax] - [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$old_net ne "NULL"} {
    prune $old_net
  }
  puts $report [format "%-6d %-9s %7d %10.1f %10.1f  %s" $index $clock [llength $order] \
    [pin_x "scan_in\[$index\]"] $wire [[lindex $order end] getName]]
}
prune [$block findNet scan_tie_low]

set lengths [lmap chain $chains {llength [lindex $chain 1]}]
puts $report ""
puts $report [format "%-28s %d" "chains" [llength $chains]]
puts $report [format "%-28s %d" "scan registers" [tcl::mathop::+ {*}$lengths]]
puts $report [format "%-28s %d" "synchronizer registers" [dict size $synchronizer]]
if {$gate_name ne ""} {
  puts $report [format "%-28s %d  %s, enable scan_en" "chain end gates" [llength $chains] $gate_name]
}
close $report
puts [exec cat $report_dir/scan_chains.rpt]

if {[$block findInst scan_tie] ne "NULL"} {
  error "scan inputs are still tied after stitching"
}

if {$gate_name ne ""} {
  connect_supplies
}

save_stage 6_scan_stitch
