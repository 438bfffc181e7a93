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

# The core reset is asynchronous to the shift clock and reaches the clk
# registers through the test bypass, so only its delay is bounded.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
# No hold relation exists with an asynchronous pin.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]

# The APB reset is asynchronous to the shift clock and reaches the pclk
# registers through the test bypass, so only its delay is bounded.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks pclk]
# No hold relation exists with an asynchronous pin.
set_false_path -hold -from [get_ports presetn] -to [get_clocks pclk]

# The sensor reset is asynchronous to the shift clock and reaches the
# sens_clk registers through the test bypass, so only its delay is bounded.
set_max_delay 10000 -ignore_clock_latency -from [get_ports sens_rst_n] -to [get_clocks sens_clk]
# No hold relation exists with an asynchronous pin.
set_false_path -hold -from [get_ports sens_rst_n] -to [get_clocks sens_clk]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Each chain stays in one domain. The functional crossings are still timed
# on their data pins, and only the listed ones are excepted, from their
# source registers to synchronizer first stages or to the registers that
# capture held data. Any other path between two clocks is timed as a
# synchronous path.

# clk to pclk
set core_to_apb_sources [get_cells {
    u_sync.core_resetting* u_sweep.core_ready* u_engine.pause_hold*
    u_sync.u_core_rx.ack* u_sync.u_core_status.u_tx.req* u_sync.u_core_status.held*
}]
set core_to_apb_captures [get_pins {
    u_sync.u_core_flag_sync.meta*/D u_sync.u_core_tx.u_ack_sync.meta*/D
    u_sync.u_core_status.u_rx.u_req_sync.meta*/D u_sync.u_core_status.dst_data*/D
}]

# The core flags and handshake lines end on synchronizers, and the status
# snapshot is held still under a synchronized request, so only their delay
# is bounded, to the shift period.
set_max_delay 10000 -ignore_clock_latency -from $core_to_apb_sources -to $core_to_apb_captures
# The shift clocks come from separate pins with no phase relation, so no
# hold relation exists.
set_false_path -hold -from $core_to_apb_sources -to $core_to_apb_captures

# pclk to clk
set apb_to_core_sources [get_cells {
    u_sync.u_core_tx.req* u_sync.committed_core* u_sync.release_held*
    u_sync.pclk_resetting* u_sync.u_core_status.u_rx.ack*
}]
set apb_to_core_captures [get_pins {
    u_sync.u_core_rx.u_req_sync.meta*/D u_sync.staged_core*/D u_sync.staged_release*/D
    u_sync.u_core_status.u_reset_sync.meta*/D u_sync.u_core_status.u_tx.u_ack_sync.meta*/D
}]

# The committed set and its release bit are held still under a synchronized
# request, and the request, the APB reset flag and the status acknowledge
# end on synchronizers, so only their delay is bounded, to the shift period.
set_max_delay 10000 -ignore_clock_latency -from $apb_to_core_sources -to $apb_to_core_captures
# The shift clocks come from separate pins with no phase relation, so no
# hold relation exists.
set_false_path -hold -from $apb_to_core_sources -to $apb_to_core_captures

# pclk to sens_clk
set apb_to_sensor_sources [get_cells {
    u_sync.u_sensor_tx.req* u_sync.committed_sensor*
    u_sync.pclk_resetting* u_sync.u_sensor_status.u_rx.ack*
}]
set apb_to_sensor_captures [get_pins {
    u_sync.u_sensor_rx.u_req_sync.meta*/D u_sync.active_sensor*/D
    u_sync.u_sensor_status.u_reset_sync.meta*/D u_sync.u_sensor_status.u_tx.u_ack_sync.meta*/D
}]

# The sensor set is held still under a synchronized request, and the
# request, the APB reset flag and the status acknowledge end on
# synchronizers, so only their delay is bounded, to the shift period.
set_max_delay 10000 -ignore_clock_latency -from $apb_to_sensor_sources -to $apb_to_sensor_captures
# The shift clocks come from separate pins with no phase relation, so no
# hold relation exists.
set_false_path -hold -from $apb_to_sensor_sources -to $apb_to_sensor_captures

# sens_clk to pclk
set sensor_to_apb_sources [get_cells {
    u_sync.sens_ready* u_sensor.temp_alarm*
    u_sync.u_sensor_rx.ack* u_sync.u_sensor_status.u_tx.req* u_sync.u_sensor_status.held*
}]
set sensor_to_apb_captures [get_pins {
    u_sync.u_sensor_flag_sync.meta*/D u_sync.u_sensor_tx.u_ack_sync.meta*/D
    u_sync.u_sensor_status.u_rx.u_req_sync.meta*/D u_sync.u_sensor_status.dst_data*/D
}]

# The sensor flags and handshake lines end on synchronizers, and the code
# snapshot is held still under a synchronized request, so only their delay
# is bounded, to the shift period.
set_max_delay 10000 -ignore_clock_latency -from $sensor_to_apb_sources -to $sensor_to_apb_captures
# The shift clocks come from separate pins with no phase relation, so no
# hold relation exists.
set_false_path -hold -from $sensor_to_apb_sources -to $sensor_to_apb_captures
