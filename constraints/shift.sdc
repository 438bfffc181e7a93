# ============================================================================
# shift.sdc
# Scan shift mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name pclk     -period 10000 [get_ports pclk]
create_clock -name sens_clk -period 10000 [get_ports sens_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they carry twice the
# derate of the cells to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan register shifts, the resets follow their pins and the sensor
# clock is held off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: west records, east marks and events
# ----------------------------------------------------------------------------

set core_edge    [at_mean_arrival clk]
set west_inputs  [get_ports {arr_* dep_*}]
set east_outputs [get_ports {mark_* pfc_*}]

set_input_delay  {*}$core_edge -max 380 $west_inputs
set_input_delay  {*}$core_edge -min 0   $west_inputs
set_output_delay {*}$core_edge -max 470 $east_outputs
set_output_delay {*}$core_edge -min 0   $east_outputs

# ----------------------------------------------------------------------------
# pclk: APB
# ----------------------------------------------------------------------------

set apb_edge    [at_mean_arrival pclk]
set apb_inputs  [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

set_input_delay  {*}$apb_edge -max 4500 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# sens_clk: alarm
# ----------------------------------------------------------------------------

set sensor_edge [at_mean_arrival sens_clk]

set_output_delay {*}$sensor_edge -max 5000 [get_ports temp_alarm]
set_output_delay {*}$sensor_edge -min 0    [get_ports temp_alarm]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 13 shift on clk, chain 14 on pclk and chain 15 on sens_clk.
set chain_edges [concat [lrepeat 14 $core_edge] [list $apb_edge $sensor_edge]]
for {set chain 0} {$chain < 16} {incr chain} {
    set chain_edge [lindex $chain_edges $chain]
    set_input_delay  {*}$chain_edge -max 4000 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_edge -min 0    [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_edge -max 4000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_edge -min 0    [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock pclk     [get_ports presetn]
set_input_delay 0 -clock sens_clk [get_ports sens_rst_n]

# The resets are asynchronous to the shift clock and reach the registers
# through the test bypass, so only their delay is bounded.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn sens_rst_n}]
# No hold relation exists with an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n presetn sens_rst_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Each chain stays in one domain, and the functional crossings pass
# synchronizers or held data, so their delay is bounded to the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {pclk sens_clk}]
# Each chain stays in one domain, and the functional crossings pass
# synchronizers or held data, so their delay is bounded to the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {pclk sens_clk}] -to [get_clocks clk]
# Each chain stays in one domain, and the functional crossings pass
# synchronizers or held data, so their delay is bounded to the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks sens_clk]
# Each chain stays in one domain, and the functional crossings pass
# synchronizers or held data, so their delay is bounded to the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks sens_clk] -to [get_clocks pclk]

# The shift clocks come from separate pins with no phase relation, so no
# hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks {pclk sens_clk}]
# The shift clocks come from separate pins with no phase relation, so no
# hold relation exists between them.
set_false_path -hold -from [get_clocks {pclk sens_clk}] -to [get_clocks clk]
# The shift clocks come from separate pins with no phase relation, so no
# hold relation exists between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks sens_clk]
# The shift clocks come from separate pins with no phase relation, so no
# hold relation exists between them.
set_false_path -hold -from [get_clocks sens_clk] -to [get_clocks pclk]
