# ============================================================================
# report_paths.tcl
# Worst hold or setup paths of one mode and corner
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

set mode       [env_or MODE func]
set corner     [env_or CORNER FF]
set check      [env_or CHECK hold]
set layout     [env_or LAYOUT $pnr_dir/12_eco.def]
set spef       [env_or SPEF $build/signoff/full/parasitics/$corner.spef]
set report_dir [env_or REPORT_DIR $build/paths]
set path_count 20

set sdc_files [dict create func $sdc_file shift $shift_sdc]
set sides     [dict create hold min setup max]

if {![dict exists $sdc_files $mode]} {
  error "no constraints for mode $mode"
}
if {![dict exists $sides $check]} {
  error "check $check is neither hold nor setup"
}
if {$corner ni {SS TT FF}} {
  error "corner $corner is none of SS, TT and FF"
}
foreach file [list $layout $spef [dict get $sdc_files $mode]] {
  if {![file exists $file]} {
    error "no $file"
  }
}
file mkdir $report_dir $report_dir/lib
set name ${check}_${mode}_$corner

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------

# The register files have one typical view, which serves every corner.
set corner_files [lmap file $lib_files {
  string map [list _SS_ _${corner}_ tvsensor_ss tvsensor_[string tolower $corner]] $file
}]

# The clock gates' arc to GCLK carries a condition that the timer reads as
# a blocked clock while scan_en is held at 1, which leaves the gated
# registers untimed in shift mode. Run-time copies without it time them as
# sign-off does.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set liberty {}
foreach file $corner_files {
  if {![file exists $file]} {
    error "no Liberty view $file for corner $corner"
  }
  if {![string match *_SEQ_* [file tail $file]]} {
    lappend liberty $file
    continue
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set stripped [string map [list $gate_condition {}] $text]
  if {$stripped eq $text} {
    error "$file has no clock gate condition to take out"
  }
  set copy $report_dir/lib/[file tail $file]
  set channel [open $copy w]
  puts -nonewline $channel $stripped
  close $channel
  lappend liberty $copy
}

foreach file $liberty {
  read_liberty $file
}
read_lef $tech_lef
foreach file $lef_files {
  read_lef $file
}
read_def $layout

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

read_spef $spef
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+ } $annotation] != 2} {
  puts $annotation
  error "the parasitic annotation report has not its two counts"
}

# Unread inputs, tie cells and unused macro outputs drive no load and have
# no parasitics, so only a net with a load counts.
set listed [dict create]
foreach line [split $annotation "\n"] {
  dict set listed [string map {\\ {}} [string trim $line]] 1
}
set missing {}
foreach net [[ord::get_db_block] getNets] {
  set pins [concat \
    [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
  if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin $pins {
    if {[dict exists $listed [string map {\\ {}} $pin]]} {
      lappend missing [$net getName]
      break
    }
  }
}
if {[llength $missing] > 0} {
  error "$spef leaves [llength $missing] loaded nets without parasitics, such as [lindex $missing 0], so it belongs to another layout"
}

set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Derates and port budgets as the timer holds them
# ----------------------------------------------------------------------------

set effective $report_dir/${name}_effective.sdc
write_sdc -no_timestamp $effective

set derates [dict create]
set budgets [dict create]
set channel [open $effective r]
while {[gets $channel line] >= 0} {
  if {[string match set_timing_derate* $line]} {
    if {![regexp {^set_timing_derate(?: -(cell|net)_delay)? -(early|late) ([0-9.]+)(?: \[get_lib_cells \{([^\}]+)\}\])?$} \
        $line -> kind side value cells]} {
      error "$effective: unread derate line: $line"
    }
    set kinds [expr {$kind eq "" ? {cell net} : $kind}]
    foreach kind $kinds {
      if {$cells eq ""} {
        dict set derates $kind,$side $value
      }
    }
    foreach cell $cells {
      dict set derates [lindex [split $cell /] end],$side $value
    }
  } elseif {[regexp {^set_(input|output)_delay ([0-9.]+) .* -max .*\[get_ports \{?([^\{\}]+?)\}?\]$} $line -> direction value ports]} {
    foreach port $ports {
      dict set budgets $port [list $direction [expr {double($value)}]]
    }
  }
}
close $channel
foreach key {cell,early cell,late net,early net,late} {
  if {![dict exists $derates $key]} {
    error "the constraints of $mode set no $key derate"
  }
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc is_register_file {inst} {
  return [string match fakeregfile_* [[$inst cell] name]]
}

proc derate_of {inst side} {
  set cell [[$inst cell] name]
  if {[dict exists $::derates $cell,$side]} {
    return [dict get $::derates $cell,$side]
  }
  return [dict get $::derates cell,$side]
}

set side [dict get $sides $check]
set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1]
set ranked [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]]
set ends [lmap pair [lrange $ranked 0 [expr {$path_count - 1}]] {lindex $pair 1}]
if {[llength $ends] < $path_count} {
  error "$mode $corner: found [llength $ends] $check paths, not $path_count"
}

# Each row holds the facts of one path. Cell and wire delays are taken from
# the arrivals along the data path, a wire from a driver pin to a load pin.
set rows {}
foreach end $ends {
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin   [get_property [lindex $points end] pin]
  set start_arrival [get_property [lindex $points 0] arrival]
  set end_arrival   [get_property [lindex $points end] arrival]

  set cells {}
  set insts {}
  set wire 0.0
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port]} {
      set inst [$pin instance]
      if {$inst ni $insts} {
        lappend insts $inst
        lappend cells [regsub {_ASAP7_75t_} [[$inst cell] name] _]
      }
    }
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set from_output [expr {[$previous_pin is_top_level_port] ? [$previous_pin is_driver] : [sta::pin_direction $previous_pin] eq "output"}]
      if {$from_output} {
        set wire [expr {$wire + $arrival - $previous_arrival}]
      }
    }
    set previous [list $pin $arrival]
  }

  set start_name [get_full_name $start_pin]
  set end_name   [get_full_name $end_pin]
  if {![$start_pin is_top_level_port]} {
    set start_name [get_full_name [$start_pin instance]]
  }
  set total [expr {$end_arrival - $start_arrival}]
  set depth [llength $insts]
  if {![$start_pin is_top_level_port]} {
    incr depth -1
  }
  if {![$end_pin is_top_level_port]} {
    incr depth -1
  }

  # A register file's clock to output takes its own derate, while its
  # setup and hold checks come from the typical view with none.
  set data_side  [expr {$side eq "min" ? "early" : "late"}]
  set clock_side [expr {$side eq "min" ? "late" : "early"}]
  set register_file no
  if {![$start_pin is_top_level_port] && [is_register_file [$start_pin instance]]} {
    set register_file [format "launch %.2f" [derate_of [$start_pin instance] $data_side]]
  } elseif {![$end_pin is_top_level_port] && [is_register_file [$end_pin instance]]} {
    set register_file "$check check 1.00"
  }

  set data_derates [lsort -unique [lmap inst $insts {format %.2f [derate_of $inst $data_side]}]]
  set derate [format "cells %s wires %.2f capture %.2f" [join $data_derates /] \
    [dict get $derates net,$data_side] [dict get $derates cell,$clock_side]]

  set budget none
  foreach pin [list $start_pin $end_pin] {
    set port [get_full_name $pin]
    if {[$pin is_top_level_port] && [dict exists $budgets $port]} {
      lassign [dict get $budgets $port] direction value
      set budget [format "%s %.0f" $direction $value]
    }
  }

  lappend rows [dict create \
    slack   [sta::time_sta_ui [$end slack]] \
    start   $start_name \
    end     $end_name \
    cells   [join $cells " "] \
    depth   $depth \
    wire    [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}] \
    total   $total \
    register_file $register_file \
    derate  $derate \
    budget  $budget]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set report_file $report_dir/$name.rpt
set report [open $report_file w]
puts $report "$check paths of mode $mode at $corner, worst $path_count endpoints, ps"
puts $report "layout     $layout"
puts $report "parasitics $spef"
puts $report [format "worst %s slack %.2f ps" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
puts $report ""

set index 0
set lines {}
if {$check eq "hold"} {
  set header {# slack "register file" derate start end cells}
  foreach row $rows {
    incr index
    dict with row {
      lappend lines [list $index [format %.2f $slack] $register_file $derate $start $end $cells]
    }
  }
} else {
  set header {# slack depth wire% delay "register file" "port budget" start end}
  foreach row $rows {
    incr index
    dict with row {
      lappend lines [list $index [format %.2f $slack] $depth [format %.1f $wire] [format %.1f $total] \
        $register_file $budget $start $end]
    }
  }
}
# Columns are as wide as their widest entry.
set widths [lmap column $header {string length $column}]
foreach line $lines {
  set widths [lmap width $widths value $line {expr {max($width, [string length $value])}}]
}
foreach line [linsert $lines 0 $header] {
  set padded [lmap width $widths value $line {format "%-*s" $width $value}]
  puts $report [string trimright [join $padded "  "]]
}
close $report

report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $report_dir/${name}_paths.rpt

puts "report_paths: $report_file"
