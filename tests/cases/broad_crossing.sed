# ============================================================================
# broad_crossing.sed
# clk to pclk bound given between whole clocks
# ============================================================================

s/^set_max_delay \(941\|\$clk_period\) -ignore_clock_latency -from \$core_to_apb_sources -to \$core_to_apb_captures$/set_max_delay \1 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {pclk sens_clk}]/
