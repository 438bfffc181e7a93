# ============================================================================
# long_crossing_bound.sed
# clk to pclk bound longer than the clk period
# ============================================================================

s/^set_max_delay \(941\|\$clk_period\) -ignore_clock_latency -from \$core_to_apb_sources/set_max_delay 1000 -ignore_clock_latency -from $core_to_apb_sources/
