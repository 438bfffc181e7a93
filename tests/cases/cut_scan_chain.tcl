#!/usr/bin/env tclsh
# ============================================================================
# cut_scan_chain.tcl
# Netlist copy with a scan chain cut or crossed
# ============================================================================

# A cut ties the scan input of a chain's middle register low. A cross swaps
# the scan inputs of the middle registers of two chains. The scan shift
# check must fail on either copy.

set mode [lindex $argv 0]
switch -- $mode {
  cut {
    lassign $argv mode chain input output
    set chains [list $chain]
  }
  cross {
    lassign $argv mode chain other input output
    set chains [list $chain $other]
  }
  default {
    puts stderr "cut_scan_chain: mode must be cut or cross, not '$mode'"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set file [open $input]
set statements [split [read $file] ";"]
close $file

# Scan registers by the net on their QN pin, and the net behind each buffer,
# inverter or assignment
set register_of [dict create]
set scan_input  [dict create]
set feed        [dict create]
set gate_inputs [dict create]

set index 0
foreach statement $statements {
  if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> left right]} {
    dict set feed $left $right
  } elseif {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell name pins]} {
    if {[string match SDFH* $cell]} {
      if {![regexp {\.SI\(([^()]*)\)} $pins -> si] || ![regexp {\.QN\(([^()]*)\)} $pins -> qn]} {
        puts stderr "cut_scan_chain: $name has no SI or QN connection"
        exit 1
      }
      dict set register_of [string trim $qn] $name
      dict set scan_input $name [list $index $si]
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
      if {[regexp {\.A\(([^()]*)\)} $pins -> from] && [regexp {\.Y\(([^()]*)\)} $pins -> to]} {
        dict set feed [string trim $to] [string trim $from]
      }
    } elseif {[regexp {^AND2} $cell]} {
      if {[regexp {\.A\(([^()]*)\)} $pins -> first] && [regexp {\.B\(([^()]*)\)} $pins -> second] &&
          [regexp {\.Y\(([^()]*)\)} $pins -> to]} {
        dict set gate_inputs [string trim $to] [list [string trim $first] [string trim $second]]
      }
    }
  }
  incr index
}

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# Registers from scan input to scan output. A scan output gate has the
# chain on one input and scan_en on the other, so both are tried.
proc trace_back {net chain} {
  set order {}
  set steps 0
  while {$net ne "scan_in\[$chain\]"} {
    if {[dict exists $::register_of $net]} {
      set register [dict get $::register_of $net]
      set order    [linsert $order 0 $register]
      set net      [string trim [lindex [dict get $::scan_input $register] 1]]
    } elseif {[dict exists $::feed $net]} {
      set net [dict get $::feed $net]
    } elseif {[llength $order] == 0 && [dict exists $::gate_inputs $net]} {
      foreach input [dict get $::gate_inputs $net] {
        set found [trace_back $input $chain]
        if {$found ne ""} {
          return $found
        }
      }
      return ""
    } else {
      return ""
    }
    if {[incr steps] > 1000000} {
      return ""
    }
  }
  return $order
}

proc chain_registers {chain} {
  set order [trace_back "scan_out\[$chain\]" $chain]
  if {$order eq ""} {
    puts stderr "cut_scan_chain: chain $chain does not lead back to scan_in\[$chain\]"
    exit 1
  }
  return $order
}

set middles {}
foreach traced $chains {
  set order  [chain_registers $traced]
  set middle [expr {[llength $order] / 2}]
  lappend middles [lindex $order $middle]
  puts "cut_scan_chain: chain $traced has [llength $order] registers, register $middle is [lindex $order $middle]"
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

proc set_scan_input {register net} {
  lassign [dict get $::scan_input $register] index old
  set statement [lindex $::statements $index]
  lset ::statements $index [string map [list ".SI($old)" ".SI($net)"] $statement]
}

if {$mode eq "cut"} {
  set_scan_input [lindex $middles 0] "1'b0"
  puts "cut_scan_chain: chain $chain cut, [lindex $middles 0] takes its scan input from 1'b0"
} else {
  lassign $middles first second
  set first_net  [lindex [dict get $scan_input $first] 1]
  set second_net [lindex [dict get $scan_input $second] 1]
  set_scan_input $first $second_net
  set_scan_input $second $first_net
  puts "cut_scan_chain: chains $chain and $other crossed at their middle registers"
}

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
