# ============================================================================
# krosnova_cnm.toml
# Sign-off configuration of the krosnova_cnm block
# ============================================================================

include = ["signoff/krosnova_cnm.limits.toml", "signoff/krosnova_cnm_block.toml",
           "signoff/krosnova_cnm_crossings_10.toml"]
design = "design.json"

# make passes its own build folder with -D build=...
[vars]
build = "build/krosnova_cnm"

[files]
synth = "$build/synth/krosnova_cnm.v"
def   = "$build/pnr/12_eco.def"
gds   = "$build/pnr/12_eco.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
