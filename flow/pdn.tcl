# ============================================================================
# pdn.tcl
# Rails, straps, top mesh and macro grids
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap pattern
# ----------------------------------------------------------------------------

# Offsets give the center of the first strap from the core's lower edge.
# Each M6 period holds a VDD and a VSS strap side by side. The M8 pair sits
# in the free part of every second period, because a stacked via from M5 to
# M8 cannot pass an M6 strap of the other net.
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_offset  0.657
set m8_width   1.6
set m8_spacing 1.0
set m8_pitch   [expr {2 * $m6_pitch}]
set m6_top     [expr {$m6_offset + 1.5 * $m6_width + $m6_spacing}]
set m6_gap     [expr {$m6_pitch - 2 * $m6_width - $m6_spacing}]
set m8_offset  [expr {$m6_top + ($m6_gap - 2 * $m8_width - $m8_spacing) / 2 + $m8_width / 2}]
set m8_offset  [expr {round($m8_offset * 250) / 250.0}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12        -spacing 0.072       -pitch 5.4       -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width   -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width   -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6         -spacing 3.8         -pitch 10.8      -offset 2.0

# The default via arrays above M5 stand closer than the rule deck allows, so
# the cut pitches are given: 0.078 um keeps V6 and V7 cuts 46 nm apart, and
# 0.114 um keeps V8 cuts apart on the wide M8 and M9 straps.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# Each register file draws its current through its M4 supply bars, so its
# own M5 straps, four times as dense as the core's, take it up to M6 and
# M8.
define_pdn_grid -name banks -macro -cells {fakeregfile_.*} -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.675
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------------

# The core M5 straps run on over the sensor and drop onto its M6 supply
# stripes, while the M6 straps stop at its edge.
define_pdn_grid -name sensor -macro -cells {tvsensor} -voltage_domains CORE -halo 0
add_pdn_connect -grid sensor -layers {M5 M6}

file delete $report_dir/pdn_failed_vias.rpt
pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

set report [open $report_dir/pdn.rpt w]
puts $report [format "%-12s %8s %8s %8s %8s" layer width spacing pitch offset]
puts $report [format "%-12s %8.3f %8.3f %8.3f %8.3f" M5 0.12 0.072 5.4 0.3]
puts $report [format "%-12s %8.3f %8.3f %8.3f %8.3f" M6 $m6_width $m6_spacing $m6_pitch $m6_offset]
puts $report [format "%-12s %8.3f %8.3f %8.3f %8.3f" M8 $m8_width $m8_spacing $m8_pitch $m8_offset]
puts $report [format "%-12s %8.3f %8.3f %8.3f %8.3f" M9 1.6 3.8 10.8 2.0]
close $report

save_stage 2_pdn
