# ============================================================================
# shifted_port_delay.sed
# East output budget 2 ps longer in hand-off constraints
# ============================================================================

s/^\(set_output_delay {\*}\$core_edge -max \)470\( \$east_outputs\)$/\1472\2/
