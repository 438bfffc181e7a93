# ============================================================================
# abstract_pin_layer.sed
# Block abstract with one north pin moved to M3
# ============================================================================

/^  PIN apb_paddr\[0\]$/,/^  END apb_paddr\[0\]$/s/LAYER M5 ;/LAYER M3 ;/
