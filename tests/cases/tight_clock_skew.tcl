# ============================================================================
# tight_clock_skew.tcl
# Clock report held to a 1 ps skew bound
# ============================================================================

# No tree of clk comes within 1 ps of skew, so the clock report must fail
# here on the same database that passes its own bound.

set ::env(CLOCK_SKEW_PS) 1
source [file dirname [info script]]/../../flow/clock_report.tcl
