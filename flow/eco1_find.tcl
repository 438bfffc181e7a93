# ============================================================================
# eco1_find.tcl
# Boundary of the release 1.1 changes in the 1.0 layout
# ============================================================================

source [file dirname [info script]]/setup.tcl

set cone_dir [env_or ECO1_CONE_DIR $build/eco1/cone]
file mkdir $cone_dir

read_db $pnr_dir/12_eco.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The one register of that name, a scan flop whose QN alone is connected
proc scan_register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "$name is a [[$inst getMaster] getName], not a scan flop"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "QN" && [$iterm getNet] ne "NULL"} {
      error "$name drives [[$iterm getNet] getName] from [[$iterm getMTerm] getName]; only QN is expected"
    }
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "$name has no QN net"
  }
  return $inst
}

# Registers of a bus by bit, from names such as u_sync.active_sensor\[3\]$_DFFE_PP_
proc bus_registers {bus width} {
  set pattern [format {^%s\\?\[(\d+)\\?\]\$_} [string map {. \\.} $bus]]
  set bits [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName] -> bit] && $bit < $width} {
      if {[dict exists $bits $bit]} {
        error "$bus\[$bit\] has two registers, [[dict get $bits $bit] getName] and [$inst getName]"
      }
      dict set bits $bit [scan_register [$inst getName]]
    }
  }
  if {[dict size $bits] != $width} {
    error "$bus has [dict size $bits] registers among bits 0 to [expr {$width - 1}], not $width"
  }
  return $bits
}

# Nets that a net reaches through buffers and inverters, each with its
# polarity (0 for the same signal, 1 for its complement)
proc buffer_tree {root} {
  set tree [dict create $root 0]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set polarity [dict get $tree $net]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL" || [dict exists $tree $next]} {
        continue
      }
      dict set tree $next [expr {[string match INV* [$master getName]] ? !$polarity : $polarity}]
      lappend queue $next
    }
  }
  return $tree
}

# Places of a net's pins, as instance centers
proc pin_places {net} {
  return [lmap iterm [$net getITerms] {center [$iterm getInst]}]
}

proc nearest_pin {net place} {
  set best ""
  foreach pin [pin_places $net] {
    set gap [distance $pin $place]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Alarm register
# ----------------------------------------------------------------------------

set alarm [scan_register {u_sensor.temp_alarm$_DFF_P_}]
set alarm_place [center $alarm]
set set_next [[$alarm findITerm D] getNet]
if {$set_next eq "NULL"} {
  error "[$alarm getName] has no D net"
}
set set_next_loads [lmap iterm [$set_next getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $set_next_loads] != 1 || [llength [$set_next getBTerms]] > 0} {
  error "[$set_next getName] at [$alarm getName]/D has other loads; it must feed D alone"
}
if {[driver $set_next] eq "NULL"} {
  error "[$set_next getName] at [$alarm getName]/D has no driver"
}

# ----------------------------------------------------------------------------
# Code and threshold registers
# ----------------------------------------------------------------------------

set code_registers      [bus_registers u_sensor.result_code 12]
set threshold_registers [bus_registers u_sync.active_sensor 12]

# ----------------------------------------------------------------------------
# Sensor domain reset
# ----------------------------------------------------------------------------

# The reset is the OR of the two kept nets, taken from whichever copy in
# its buffer tree lies nearest the alarm register.
set reset_gates {}
set pin_reset  [$block findNet u_reset_sensor.pin_reset]
set sync_reset [$block findNet u_reset_sensor.sync_reset]
if {$pin_reset eq "NULL" || $sync_reset eq "NULL"} {
  error "the kept nets u_reset_sensor.pin_reset and u_reset_sensor.sync_reset are missing"
}
foreach iterm [$pin_reset getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match OR2* [[$inst getMaster] getName]]} {
    set inputs [lmap pin {A B} {[$inst findITerm $pin] getNet}]
    if {$sync_reset in $inputs} {
      lappend reset_gates $inst
    }
  }
}
if {[llength $reset_gates] != 1} {
  error "[llength $reset_gates] OR2 gates join u_reset_sensor.pin_reset and sync_reset, not one"
}
set reset_root [[[lindex $reset_gates 0] findITerm Y] getNet]
set reset_tree [buffer_tree $reset_root]
set reset_net  ""
dict for {net polarity} $reset_tree {
  set gap [nearest_pin $net $alarm_place]
  if {$reset_net eq "" || $gap < $reset_gap} {
    set reset_net $net
    set reset_gap $gap
  }
}
set reset_polarity [dict get $reset_tree $reset_net]

# ----------------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------------

# Last register of each chain from the stitch report
set chain_report $report_dir/scan_chains.rpt
if {![file exists $chain_report]} {
  error "no chain report at $chain_report"
}
set last_registers [dict create]
set file [open $chain_report]
while {[gets $file line] >= 0} {
  if {[regexp {^(\d+)\s+\S+\s+\d+\s+\S+\s+\S+\s+(\S+)$} $line -> chain register]} {
    dict set last_registers $chain $register
  }
}
close $file

set chains [dict size $last_registers]
if {$chains != 16} {
  error "$chain_report lists $chains chains, not 16"
}

# Each scan_out port is driven by one buffer, whose input net is the chain
# end. That net must come from the chain's last register through buffers
# and inverters alone.
set scan_ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port scan_out\[$chain\]"
  }
  set source [driver [$port getNet]]
  if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  if {[llength [[$port getNet] getITerms]] != 1} {
    error "scan_out\[$chain\] net [[$port getNet] getName] has loads inside the block"
  }
  set buffer [$source getInst]
  set end_net [[$buffer findITerm A] getNet]
  set net $end_net
  set register ""
  for {set step 0} {$step < 4} {incr step} {
    set from [driver $net]
    if {$from eq "NULL"} {
      break
    }
    set cell [[$from getInst] getMaster]
    if {[string match SDFH* [$cell getName]]} {
      set register [[$from getInst] getName]
      break
    }
    if {![regexp {^(BUF|INV|HB)} [$cell getName]]} {
      break
    }
    set net [[[$from getInst] findITerm A] getNet]
  }
  if {$register ne [dict get $last_registers $chain]} {
    error "scan_out\[$chain\] reaches '$register' through [$end_net getName], but chain $chain ends at\
      [dict get $last_registers $chain]"
  }
  lappend scan_ends [list $chain [$buffer getName] [$end_net getName] $register]
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
  error "no scan_en port net"
}
set scan_en_tree [buffer_tree [$scan_en getNet]]
set scan_en_nets {}
dict for {net polarity} $scan_en_tree {
  if {!$polarity} {
    lappend scan_en_nets [$net getName]
  }
}
if {[llength $scan_en_nets] < 2} {
  error "the scan_en port drives no buffer tree"
}

# ----------------------------------------------------------------------------
# Boundary list
# ----------------------------------------------------------------------------

# Cone ports: name, net, and whether the net carries the complement
proc output_net {inst} {
  return [[[$inst findITerm QN] getNet] getName]
}

set ports [list]
lappend ports [list [expr {$reset_polarity ? "rst_n" : "rst"}] [$reset_net getName] $reset_polarity]
lappend ports [list alarm_n [output_net $alarm] 1]
for {set bit 0} {$bit < 12} {incr bit} {
  lappend ports [list code_n_$bit [output_net [dict get $code_registers $bit]] 1]
}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend ports [list threshold_n_$bit [output_net [dict get $threshold_registers $bit]] 1]
}
lappend ports [list set_next [$set_next getName] 0]

set boundary $cone_dir/boundary.tcl
set file [open $boundary w]
puts $file "# Written by flow/eco1_find.tcl from 12_eco.odb"
puts $file [list set alarm_register [$alarm getName]]
puts $file [list set cone_inputs $ports]
puts $file [list set cone_output [list next]]
puts $file [list set scan_ends $scan_ends]
puts $file [list set scan_en_nets $scan_en_nets]
close $file

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

# Port nets that carry a complement are inverted here, so that synthesis
# takes care of the polarity and no inverter is added by hand.
proc operand {name polarity} {
  return [expr {$polarity ? "!$name" : $name}]
}

proc bus {prefix} {
  set bits {}
  for {set bit 11} {$bit >= 0} {incr bit -1} {
    lappend bits ${prefix}_$bit
  }
  return "~{[join $bits {, }]}"
}

set declarations [lmap port $ports {format "  input  logic %s," [lindex $port 0]}]
lappend declarations "  output logic next"

set wrapper $cone_dir/eco1_alarm_cone.sv
set file [open $wrapper w]
puts $file "// Written by flow/eco1_find.tcl from 12_eco.odb"
puts $file ""
puts $file "module eco1_alarm_cone ("
puts $file [join $declarations "\n"]
puts $file ");"
puts $file ""
puts $file "  cnm_alarm_hold u_alarm_hold ("
puts $file "    .rst       ([operand [lindex $ports 0 0] $reset_polarity]),"
puts $file "    .alarm     (!alarm_n),"
puts $file "    .code      ([bus code_n]),"
puts $file "    .threshold ([bus threshold_n]),"
puts $file "    .set_next  (set_next),"
puts $file "    .next      (next)"
puts $file "  );"
puts $file ""
puts $file "endmodule"
close $file

puts "alarm register   [$alarm getName], D net [$set_next getName]"
puts "sensor reset     [$reset_net getName] (polarity $reset_polarity, [format %.1f [expr {double($reset_gap) / $dbu}]] um)"
puts "scan_en nets     [llength $scan_en_nets] of [dict size $scan_en_tree] in its tree"
foreach end $scan_ends {
  puts [format "chain %-3d %-14s %-10s %s" {*}$end]
}
puts "wrote $boundary and $wrapper"
