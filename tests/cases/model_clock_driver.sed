# ============================================================================
# model_clock_driver.sed
# Model constraints with a driving cell on the clock ports
# ============================================================================

s/^\(set_driving_cell .*\)\[all_inputs -no_clocks\]$/\1[all_inputs]/
