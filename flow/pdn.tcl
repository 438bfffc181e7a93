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
# Core grid
# ----------------------------------------------------------------------------

# Offsets give the center of the first strap from the core's lower edge.
# Each M5 and M6 period holds a VDD and a VSS strap side by side. The M7
# straps lie under the M9 straps of their net.
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   5.4
set m5_offset  0.3
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_offset  0.657
set m7_width   0.544
set m7_spacing 4.856
set m7_pitch   10.8
set m7_offset  2.0
set m8_width   1.6
set m8_spacing 3.8
set m8_pitch   10.8
set m8_offset  2.0
set m9_width   1.6
set m9_spacing 3.8
set m9_pitch   10.8
set m9_offset  2.0

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# Above M5 each layer joins only the next one up, because a stacked via
# leaves M6 and M7 pads the size of the crossing, which break the maximum
# width of M6 and the V7 enclosure. The default via arrays above M5 stand
# closer than the rule deck allows, so the cut pitches are given: 0.078 um
# keeps V6 and V7 cuts 46 nm apart, and 0.114 um keeps V8 cuts apart on
# the wide M8 and M9 straps.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# Each register file draws its current through its M4 supply bars, so its
# own M5 straps, four times as dense as the core's, take it up to M6.
define_pdn_grid -name banks -macro -cells {fakeregfile_.*} -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.675
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# ----------------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------------

# The core M5 and M7 straps run on over the sensor and meet its M6 supply
# stripes from below and above, while the M6 straps stop at its edge.
define_pdn_grid -name sensor -macro -cells {tvsensor} -voltage_domains CORE -halo 0
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078

file delete $report_dir/pdn_failed_vias.rpt
pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

set report [open $report_dir/pdn.rpt w]
puts $report [format "%-12s %8s %8s %8s %8s" layer width spacing pitch offset]
foreach layer {m5 m6 m7 m8 m9} {
  puts $report [format "%-12s %8.3f %8.3f %8.3f %8.3f" [string toupper $layer] \
    [set ${layer}_width] [set ${layer}_spacing] [set ${layer}_pitch] [set ${layer}_offset]]
}
close $report

save_stage 2_pdn
