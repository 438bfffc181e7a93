# ============================================================================
# krosnova_cnm_eco1.toml
# Sign-off configuration of release 1.1, the first ECO
# ============================================================================

include = ["signoff/krosnova_cnm.limits.toml", "signoff/krosnova_cnm_block.toml"]
name    = "krosnova_cnm-eco1"

# The patched sources are a copy that make writes into the build folder.
design = "$build/eco1/design.json"

# make passes its own build folder with -D build=...
[vars]
build = "build/krosnova_cnm"

[files]
synth = "$build/eco1/synth/krosnova_cnm.v"
def   = "$build/pnr/13_eco1.def"
gds   = "$build/pnr/13_eco1.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$build/eco1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$build/eco1/src/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# scan_out is gated by scan_en, so in functional mode it is compared with the
# RTL, which drives it low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "$build/pnr/12_eco.def"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a change on the routed 1.0 layout"
