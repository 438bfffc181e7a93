# ============================================================================
# func.sdc
# Functional mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 941   [get_ports clk]
create_clock -name pclk     -period 10000 [get_ports pclk]
create_clock -name sens_clk -period 20000 [get_ports sens_clk]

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

# Scan shift is off and every reset passes its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

set_output_delay {*}$sensor_edge -max 10000 [get_ports temp_alarm]
set_output_delay {*}$sensor_edge -min 0     [get_ports temp_alarm]

# ----------------------------------------------------------------------------
# Scan ports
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

# scan_in reaches only the scan data pins, which scan_en deselects here, but
# the cells time those pins whatever their select.
set_false_path -from [get_ports scan_in*]
# The chains end on functional registers, whose outputs are read at scan_out
# only in shift mode.
set_false_path -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock pclk     [get_ports presetn]
set_input_delay 0 -clock sens_clk [get_ports sens_rst_n]

# The core reset is asynchronous to clk and enters through a two-stage
# synchronizer, so only its delay to the first stage is bounded.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists with an asynchronous pin.
set_false_path -hold -from [get_ports rst_n]

# The APB reset is asynchronous to pclk and enters through a two-stage
# synchronizer, so only its delay to the first stage is bounded.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# No hold relation exists with an asynchronous pin.
set_false_path -hold -from [get_ports presetn]

# The sensor reset is asynchronous to sens_clk and enters through a two-stage
# synchronizer, so only its delay to the first stage is bounded.
set_max_delay 20000 -ignore_clock_latency -from [get_ports sens_rst_n]
# No hold relation exists with an asynchronous pin.
set_false_path -hold -from [get_ports sens_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Paths out of clk end on synchronizers or on data held still under a
# synchronized request, so only their delay is bounded, to the clk period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {pclk sens_clk}]
# Paths into clk end on synchronizers or on data held still under a
# synchronized request, so only their delay is bounded, to the clk period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks {pclk sens_clk}] -to [get_clocks clk]
# Sensor configuration ends on synchronizers or is held still under a
# synchronized request, so only its delay is bounded, to the pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks sens_clk]
# Sensor codes and flags end on synchronizers or are held still under a
# synchronized request, so only their delay is bounded, to the pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks sens_clk] -to [get_clocks pclk]

# The three clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks {pclk sens_clk}]
# The three clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks {pclk sens_clk}] -to [get_clocks clk]
# The three clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks sens_clk]
# The three clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks sens_clk] -to [get_clocks pclk]
