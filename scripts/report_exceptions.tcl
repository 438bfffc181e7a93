# ============================================================================
# report_exceptions.tcl
# Endpoints covered by each timing exception, by mode
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

set layout         [env_or LAYOUT $pnr_dir/12_eco.odb]
set modes          [env_or MODES "func=constraints/func.sdc shift=constraints/shift.sdc"]
set exceptions_dir [env_or EXCEPTIONS_DIR $build/exceptions]

set path_commands    {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}
set setting_commands {set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {![file exists $layout]} {
  error "no layout at $layout"
}
read_libraries
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach file $lef_files {
    read_lef $file
  }
  read_def $layout
} else {
  read_db $layout
}

# ----------------------------------------------------------------------------
# Statements as the constraints give them
# ----------------------------------------------------------------------------

namespace eval exc {
  variable statements {}
  variable port_clocks {}
  variable mode ""
  variable sdc ""
}

# Line of the constraint file that made the current call
proc exc::line {} {
  variable sdc
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq [file normalize $sdc]} {
      return [dict get $frame line]
    }
  }
  return 0
}

proc exc::record {command real args} {
  variable statements
  variable mode
  variable sdc
  lappend statements [dict create mode $mode sdc $sdc line [line] command $command arguments $args]
  uplevel 1 [list $real {*}$args]
}

# Ports and the clock of their delay, for paths from or to a whole clock
proc exc::delay {real args} {
  variable port_clocks
  variable mode
  set at [lsearch -exact $args -clock]
  if {$at >= 0} {
    set clock [get_name [get_clocks [lindex $args $at+1]]]
    foreach port [concat {*}[lindex $args end]] {
      if {[catch {sta::object_type $port}]} {
        set port [get_ports $port]
      }
      dict lappend port_clocks $mode,$clock $port
    }
  }
  uplevel 1 [list $real {*}$args]
}

# The constraint commands are wrapped while the files are read, so that each
# exception is kept with its line and still reaches the timer as written.
foreach command [concat $path_commands $setting_commands] {
  rename ::$command ::exc::real_$command
  interp alias {} ::$command {} ::exc::record $command ::exc::real_$command
}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::exc::real_$command
  interp alias {} ::$command {} ::exc::delay ::exc::real_$command
}

# Modes
set mode_names {}
foreach entry $modes {
  lassign [split $entry =] name file
  if {![file exists $file]} {
    error "no constraints at $file for mode $name"
  }
  lappend mode_names $name
  dict set mode_files $name $file
}
foreach name [lreverse $mode_names] {
  set_mode $name
}

# Constraints of each mode
foreach name $mode_names {
  set_mode $name
  set exc::mode $name
  set exc::sdc [dict get $mode_files $name]
  uplevel #0 [list source $exc::sdc]
}

foreach command [concat $path_commands $setting_commands set_input_delay set_output_delay] {
  rename ::$command {}
  rename ::exc::real_$command ::$command
}

# ----------------------------------------------------------------------------
# Endpoints of each mode
# ----------------------------------------------------------------------------

# An endpoint is a pin with a setup, hold, recovery or removal check, or an
# output port. Pins that case analysis holds constant are not endpoints.
proc exc::catalogue {mode} {
  variable port_clocks
  set clock_of {}
  set ends {}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      dict set ends $name {}
      continue
    }
    foreach edge [get_timing_edges -to $pin] {
      if {![regexp {setup|hold|recovery|removal} [$edge role]]} {
        continue
      }
      set clock_pin [get_property $edge from_pin]
      set key [get_full_name $clock_pin]
      if {![dict exists $clock_of $key]} {
        dict set clock_of $key [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
      }
      dict lappend ends $name {*}[dict get $clock_of $key]
    }
  }
  dict for {name clocks} $ends {
    dict set ends $name [lsort -unique $clocks]
  }
  dict for {key ports} $port_clocks {
    lassign [split $key ,] port_mode clock
    if {$port_mode ne $mode} {
      continue
    }
    foreach port $ports {
      set name [get_full_name $port]
      if {[dict exists $ends $name]} {
        dict lappend ends $name $clock
      }
    }
  }
  return $ends
}

# ----------------------------------------------------------------------------
# Objects of a statement
# ----------------------------------------------------------------------------

proc exc::objects {list} {
  set found {}
  foreach object [concat {*}$list] {
    if {[catch {sta::object_type $object} type] || $type eq ""} {
      error "names $object as text rather than by a query"
    }
    lappend found [list $type $object]
  }
  return $found
}

proc exc::parse {command arguments} {
  set spec [dict create value "" side both from {} to {} through {} groups {} flags {}]
  while {[llength $arguments] > 0} {
    set arguments [lassign $arguments word]
    switch -exact -- $word {
      -from - -to {
        set arguments [lassign $arguments list]
        if {[llength $list] == 0} {
          error "$word names nothing"
        }
        dict set spec [string range $word 1 end] [concat [dict get $spec [string range $word 1 end]] [objects $list]]
      }
      -through {
        set arguments [lassign $arguments list]
        if {[llength $list] == 0} {
          error "-through names nothing"
        }
        dict lappend spec through [objects $list]
      }
      -group {
        set arguments [lassign $arguments list]
        dict lappend spec groups [lmap object [objects $list] {lindex $object 1}]
      }
      -setup - -hold {
        dict set spec side [string range $word 1 end]
      }
      -ignore_clock_latency - -start - -end - -asynchronous - -logically_exclusive - -physically_exclusive {
        dict lappend spec flags $word
      }
      -comment - -name {
        set arguments [lrange $arguments 1 end]
      }
      default {
        if {$command ni {set_max_delay set_min_delay set_multicycle_path} || ![string is double -strict $word] \
            || [dict get $spec value] ne ""} {
          error "cannot take $word"
        }
        dict set spec value $word
      }
    }
  }
  if {$command in {set_max_delay set_min_delay set_multicycle_path} && [dict get $spec value] eq ""} {
    error "gives no value"
  }
  if {$command eq "set_max_delay"} {
    dict set spec side setup
  } elseif {$command eq "set_min_delay"} {
    dict set spec side hold
  } elseif {$command eq "set_multicycle_path" && [dict get $spec side] eq "both"} {
    dict set spec side setup
  }
  return $spec
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

proc exc::names {pins} {
  set found {}
  foreach pin $pins {
    dict set found [get_full_name $pin] 1
  }
  return $found
}

proc exc::fanout {pins} {
  if {[llength $pins] == 0} {
    return {}
  }
  names [get_fanout -from $pins -endpoints_only -flat -trace_arcs timing]
}

# Pins that paths from a clock start at: its register outputs and the
# inputs whose delay refers to it
proc exc::clock_starts {mode clock} {
  variable port_clocks
  set name [get_name $clock]
  set pins [all_registers -clock $name -output_pins]
  if {[dict exists $port_clocks $mode,$name]} {
    lappend pins {*}[dict get $port_clocks $mode,$name]
  }
  return $pins
}

proc exc::starts {mode type object} {
  switch -exact -- $type {
    Clock    { return [clock_starts $mode $object] }
    Port     { return [list $object] }
    Instance { return [get_pins -of_objects $object -filter "direction == output"] }
    Pin {
      if {[get_property $object direction] eq "input"} {
        return [get_pins -of_objects [get_cells -of_objects $object] -filter "direction == output"]
      }
      return [list $object]
    }
  }
  error "cannot start a path at a [string tolower $type]"
}

proc exc::through_pins {type object} {
  switch -exact -- $type {
    Pin - Port { return [list $object] }
    Instance   { return [get_pins -of_objects $object] }
    Net        { return [get_pins -of_objects $object] }
  }
  error "cannot pass a path through a [string tolower $type]"
}

# Whether an endpoint lies in a -to list
proc exc::ends_in {ends name objects} {
  foreach object $objects {
    lassign $object type handle
    switch -exact -- $type {
      Clock {
        if {[get_name $handle] in [dict get $ends $name]} {
          return 1
        }
      }
      Pin - Port {
        if {[get_full_name $handle] eq $name} {
          return 1
        }
      }
      Instance {
        if {[string first "[get_full_name $handle]/" $name] == 0} {
          return 1
        }
      }
      default {
        error "cannot end a path at a [string tolower $type]"
      }
    }
  }
  return 0
}

# Endpoints of the mode that the statement covers
proc exc::cover {mode ends spec} {
  if {[llength [dict get $spec from]] > 0} {
    set pins {}
    foreach object [dict get $spec from] {
      lappend pins {*}[starts $mode {*}$object]
    }
    set reach [fanout $pins]
  } else {
    set reach $ends
  }
  foreach group [dict get $spec through] {
    set hits {}
    foreach object $group {
      foreach pin [through_pins {*}$object] {
        if {[dict exists $reach [get_full_name $pin]]} {
          lappend hits $pin
        }
      }
    }
    set reach [fanout $hits]
  }
  set covered {}
  dict for {name -} $reach {
    if {![dict exists $ends $name]} {
      continue
    }
    if {[llength [dict get $spec to]] > 0 && ![ends_in $ends $name [dict get $spec to]]} {
      continue
    }
    dict set covered $name 1
  }
  return $covered
}

# Clock groups cover every path from one group into another.
proc exc::cover_groups {mode ends spec} {
  set covered {}
  set groups [dict get $spec groups]
  foreach launch $groups {
    foreach capture $groups {
      if {$launch eq $capture} {
        continue
      }
      set pins {}
      foreach clock $launch {
        lappend pins {*}[clock_starts $mode $clock]
      }
      set to [lmap clock $capture {list Clock $clock}]
      dict for {name -} [fanout $pins] {
        if {[dict exists $ends $name] && [ends_in $ends $name $to]} {
          dict set covered $name 1
        }
      }
    }
  }
  return $covered
}

# Named points that no covered path passes
proc exc::idle_points {mode spec covered} {
  set idle {}
  foreach object [dict get $spec from] {
    lassign $object type handle
    if {$type eq "Clock"} {
      continue
    }
    set hit 0
    dict for {name -} [fanout [starts $mode $type $handle]] {
      if {[dict exists $covered $name]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      lappend idle [get_full_name $handle]
    }
  }
  foreach object [dict get $spec to] {
    lassign $object type handle
    if {$type in {Pin Port} && ![dict exists $covered [get_full_name $handle]]} {
      lappend idle [get_full_name $handle]
    }
  }
  return $idle
}

# Register group of an endpoint, as the RTL names it
proc exc::group {name} {
  set parts [split $name /]
  set instance [regsub {\$.*$} [lindex $parts 0] ""]
  set group [regsub -all {(\[[0-9]+\])+} $instance *]
  if {[llength $parts] > 1} {
    append group /[regsub -all {(\[[0-9]+\])+} [lindex $parts end] *]
  }
  return $group
}

proc exc::groups {covered} {
  set counts {}
  dict for {name -} $covered {
    dict incr counts [group $name]
  }
  return [lsort -stride 2 -index 0 $counts]
}

# Clocks that launch from the statement's start points and capture at its
# covered endpoints. An input port launches nothing.
proc exc::joined_clocks {mode ends spec covered} {
  variable launch_of
  if {![info exists launch_of($mode)]} {
    set launch_of($mode) {}
    foreach clock [all_clocks] {
      foreach pin [all_registers -clock [get_name $clock] -output_pins] {
        dict lappend launch_of($mode) [get_full_name $pin] [get_name $clock]
      }
    }
  }
  set clocks {}
  foreach object [dict get $spec from] {
    lassign $object type handle
    if {$type eq "Clock"} {
      lappend clocks [get_name $handle]
      continue
    }
    foreach pin [starts $mode $type $handle] {
      set name [get_full_name $pin]
      if {[dict exists $launch_of($mode) $name]} {
        lappend clocks {*}[dict get $launch_of($mode) $name]
      }
    }
  }
  dict for {name -} $covered {
    lappend clocks {*}[dict get $ends $name]
  }
  return [lsort -unique $clocks]
}

# ----------------------------------------------------------------------------
# Source text and written reason
# ----------------------------------------------------------------------------

proc exc::source_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

proc exc::text {lines line} {
  set text ""
  for {set index [expr {$line - 1}]} {$index < [llength $lines]} {incr index} {
    set part [string trim [lindex $lines $index]]
    append text [string trimright $part \\] " "
    if {[string index $part end] ne "\\"} {
      break
    }
  }
  return [regsub -all {\s+} [string trim $text] " "]
}

proc exc::reason {lines line} {
  set words {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set part [string trim [lindex $lines $index]]
    if {![string match #* $part]} {
      break
    }
    set words [linsert $words 0 [string trim [string trimleft $part #]]]
  }
  return [join $words " "]
}

# ----------------------------------------------------------------------------
# Coverage of every statement
# ----------------------------------------------------------------------------

set failures {}
set results {}
set settings {}
set excepted {}
set timed {}
set pairs {}

foreach mode $mode_names {
  set_mode $mode
  set ends [exc::catalogue $mode]
  dict set timed $mode [dict size $ends]
  set setup_covered {}
  set hold_covered {}
  set lines [exc::source_lines [dict get $mode_files $mode]]

  foreach statement $exc::statements {
    if {[dict get $statement mode] ne $mode} {
      continue
    }
    set command [dict get $statement command]
    set line    [dict get $statement line]
    set site    "[file tail [dict get $statement sdc]]:$line"
    set text    [exc::text $lines $line]
    set reason  [exc::reason $lines $line]

    # Case analysis and disabled arcs
    if {$command in $setting_commands} {
      set objects [lindex [dict get $statement arguments] end]
      set reached [get_fanout -from $objects -endpoints_only -flat -trace_arcs all]
      lappend settings [list $mode $site $text [llength $reached] $reason]
      continue
    }

    if {[catch {exc::parse $command [dict get $statement arguments]} spec]} {
      lappend failures "$mode $site: $spec"
      continue
    }
    if {$command eq "set_clock_groups"} {
      set covered [exc::cover_groups $mode $ends $spec]
    } elseif {[catch {exc::cover $mode $ends $spec} covered]} {
      lappend failures "$mode $site: $covered"
      continue
    }

    set kind [string map {set_false_path false set_max_delay max set_min_delay min set_multicycle_path multicycle set_clock_groups groups} $command]
    if {[dict get $spec value] ne ""} {
      append kind " [dict get $spec value]"
    }
    set side [dict get $spec side]
    lappend results [dict create mode $mode site $site kind $kind side $side count [dict size $covered] \
      groups [exc::groups $covered] text $text reason $reason]

    if {$side in {both setup}} {
      set setup_covered [dict merge $setup_covered $covered]
    }
    if {$side in {both hold}} {
      set hold_covered [dict merge $hold_covered $covered]
    }

    # Findings
    set named 0
    foreach key {from to} {
      foreach object [dict get $spec $key] {
        if {[lindex $object 0] ne "Clock"} {
          set named 1
        }
      }
    }
    if {[llength [dict get $spec through]] > 0} {
      set named 1
    }
    if {!$named} {
      lappend failures "$mode $site: $kind is given between whole clocks and covers [dict size $covered] endpoints"
    }
    # A bound on a crossing or a reset is at most the faster clock's period.
    if {$command eq "set_max_delay" && [dict size $covered] > 0} {
      set periods [lmap clock [exc::joined_clocks $mode $ends $spec $covered] {
        list $clock [get_property [get_clocks $clock] period]
      }]
      set fastest [lindex [lsort -real -index 1 $periods] 0]
      if {[llength $fastest] == 0} {
        lappend failures "$mode $site: $kind joins no clock"
      } elseif {[dict get $spec value] > [lindex $fastest 1] + 1e-3} {
        lappend failures "$mode $site: $kind is longer than the [format %g [lindex $fastest 1]] ps period of [lindex $fastest 0], the faster clock that it joins"
      }
    }
    if {[dict size $covered] == 0} {
      lappend failures "$mode $site: $kind covers no endpoint"
    } elseif {$command ne "set_clock_groups"} {
      set idle [exc::idle_points $mode $spec $covered]
      if {[llength $idle] > 0} {
        lappend failures "$mode $site: $kind names [llength $idle] points that none of its paths passes, such as [lindex $idle 0]"
      }
    }
  }

  dict set excepted $mode [dict size [dict merge $setup_covered $hold_covered]]

  # Paths between clocks, and how many of their endpoints an exception covers
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach launch $clocks {
    set reach [exc::fanout [exc::clock_starts $mode [get_clocks $launch]]]
    foreach capture $clocks {
      if {$launch eq $capture} {
        continue
      }
      set count 0
      set on_setup 0
      set on_hold 0
      dict for {name -} $reach {
        if {![dict exists $ends $name] || $capture ni [dict get $ends $name]} {
          continue
        }
        incr count
        incr on_setup [dict exists $setup_covered $name]
        incr on_hold [dict exists $hold_covered $name]
      }
      if {$count > 0} {
        lappend pairs [list $mode $launch $capture $count $on_setup $on_hold]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Timing exceptions on [file tail $layout]"
lappend lines ""
lappend lines [format "%-3s %-6s %-16s %-16s %-6s %9s" no mode line kind side endpoints]
set number 0
foreach result $results {
  incr number
  lappend lines [format "%-3d %-6s %-16s %-16s %-6s %9d" $number [dict get $result mode] [dict get $result site] \
    [dict get $result kind] [dict get $result side] [dict get $result count]]
}
lappend lines ""
lappend lines [format "%-6s %9s %9s" mode excepted timed]
foreach mode $mode_names {
  lappend lines [format "%-6s %9d %9d" $mode [dict get $excepted $mode] [dict get $timed $mode]]
}
lappend lines [format "%-6s %9d %9d" total [tcl::mathop::+ {*}[dict values $excepted]] [tcl::mathop::+ {*}[dict values $timed]]]

lappend lines ""
lappend lines "Endpoints between clocks and those that exceptions cover"
lappend lines ""
lappend lines [format "%-6s %-9s %-9s %9s %9s %9s" mode launch capture endpoints setup hold]
foreach pair $pairs {
  lappend lines [format "%-6s %-9s %-9s %9d %9d %9d" {*}$pair]
}

lappend lines ""
lappend lines "Case analysis and disabled arcs"
lappend lines ""
lappend lines [format "%-6s %-16s %8s  %s" mode line reached statement]
foreach setting $settings {
  lassign $setting mode site text reached
  lappend lines [format "%-6s %-16s %8d  %s" $mode $site $reached $text]
}

lappend lines ""
if {[llength $failures] == 0} {
  lappend lines "report_exceptions: every statement parsed and matched"
} else {
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
}

# Register groups of each statement
set details {}
set number 0
foreach result $results {
  incr number
  lappend details "$number  [dict get $result mode] [dict get $result site]  [dict get $result text]"
  lappend details "    reason: [dict get $result reason]"
  foreach {group count} [dict get $result groups] {
    lappend details [format "    %6d  %s" $count $group]
  }
  lappend details ""
}

file mkdir $exceptions_dir
set report [open $exceptions_dir/exceptions.rpt w]
puts $report [join $lines "\n"]
close $report
set report [open $exceptions_dir/groups.rpt w]
puts $report [join $details "\n"]
close $report
puts [join $lines "\n"]

if {[llength $failures] > 0} {
  exit 1
}
