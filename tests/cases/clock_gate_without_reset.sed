# ============================================================================
# clock_gate_without_reset.sed
# Sensor code gates opened without the sensor reset
# ============================================================================

/u_code_gate/,/gclk/s/ || rst_sens)/)/
