# ============================================================================
# synth.tcl
# gatesyn script for krosnova_cnm at the slow corner
# ============================================================================
#
# Run by tools/tools.mk, which sets the environment variables read below.

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF), so macros come last.
foreach library [concat $::env(SYNTH_CELL_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $library
}
read_lef {*}$::env(SYNTH_LEFS)

# Instantiated clock gates stay, since a bar only stops new choices.
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $::env(TOP) {*}$::env(SYNTH_RTL)

# Registers keep their names and polarity, so that the RTL check of sign-off
# and the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A unit count run keeps each unit in place, so that every cell is named by
# its unit; the netlist itself is built flat.
set unit_count [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""}]
if {$unit_count} {
    set_keep_hierarchy -in_place $::env(SYNTH_UNITS)
}

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The grade's synthesis runs at high effort (tools.mk), which keeps the
# smaller of two builds; the other configurations keep the default.
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}

if {$unit_count} {
    synthesize {*}$effort
} else {
    synthesize -stages $out_dir/stages {*}$effort
    write_netlist $out_dir/$::env(TOP).v
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Cells and area by unit, from the first level of each instance name
proc write_unit_table {path} {
    set units {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set unit [lindex [split $name /.] 0]
        if {$unit eq $name} {
            set unit (top)
        }
        if {![dict exists $units $unit]} {
            dict set units $unit {0 0.0}
        }
        lassign [dict get $units $unit] count area
        dict set units $unit [list [incr count] [expr {$area + [get_property $cell area]}]]
    }
    set channel [open $path w]
    puts $channel [format "%-16s %8s %12s" unit cells area_um2]
    set total_count 0
    set total_area 0.0
    foreach unit [lsort [dict keys $units]] {
        lassign [dict get $units $unit] count area
        puts $channel [format "%-16s %8d %12.1f" $unit $count $area]
        incr total_count $count
        set total_area [expr {$total_area + $area}]
    }
    puts $channel [format "%-16s %8d %12.1f" total $total_count $total_area]
    close $channel
}

# Share of cells of each threshold flavour
proc write_flavour_table {path} {
    set flavours {R 0 L 0 SL 0}
    foreach cell [get_cells *] {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    set total 0
    foreach count [dict values $flavours] {
        incr total $count
    }
    set channel [open $path w]
    puts $channel [format "%-8s %8s %8s" flavour cells share]
    foreach flavour {R L SL} {
        set count [dict get $flavours $flavour]
        puts $channel [format "%-8s %8d %7.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
    }
    close $channel
}

if {$unit_count} {
    report_cell_usage > $out_dir/unit_cell_usage.txt
    write_unit_table $out_dir/units.txt
} else {
    report_results > $out_dir/results.txt
    report_estimate -path_count 4 > $out_dir/estimate.txt
    report_checks -path_count 20 > $out_dir/paths.txt
    report_cell_usage > $out_dir/cell_usage.txt
    report_memories > $out_dir/memories.txt
    report_self_check > $out_dir/self_check.txt
    write_flavour_table $out_dir/flavours.txt
}
