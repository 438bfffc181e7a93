# ============================================================================
# synth_cone.tcl
# gatesyn script for a changed logic cone
# ============================================================================
#
# Run by tools/tools.mk, which sets the environment variables read below.

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach library $::env(SYNTH_CELL_LIBS) {
    read_liberty $library
}
read_lef {*}$::env(SYNTH_LEFS)

set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

# The cone's ports carry the layout's nets as they are, so no port may be
# taken in its complement.
set_design_rules -same_polarity

# The cone has no clock of its own and is built for area. Its paths sit
# inside one 20 ns sensor clock cycle.
synthesize

write_netlist -flat -noattr $out_dir/$::env(SYNTH_TOP).v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt
