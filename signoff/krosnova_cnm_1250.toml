# ============================================================================
# krosnova_cnm_1250.toml
# Sign-off configuration of the 1,250 MHz grade
# ============================================================================

include = ["signoff/krosnova_cnm_1250.limits.toml", "signoff/krosnova_cnm_block.toml"]
name    = "krosnova_cnm_1250"

# The grade's sources are a copy that make writes into its build folder.
design = "$build/design.json"

# make passes its own build folder with -D build=...
[vars]
build = "build/krosnova_cnm_1250"

[files]
synth = "$build/synth/krosnova_cnm.v"
def   = "$build/pnr/12_eco.def"
gds   = "$build/pnr/12_eco.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$build/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$build/src/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# scan_out is gated by scan_en as in release 1.1, so in functional mode it
# is compared with the RTL, which drives it low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
