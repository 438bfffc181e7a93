# ============================================================================
# krosnova_cnm_eco1.toml
# Sign-off configuration of release 1.1, the first ECO
# ============================================================================

include = ["signoff/krosnova_cnm.limits.toml", "signoff/krosnova_cnm_block.toml",
           "signoff/krosnova_cnm_crossings_10.toml"]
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

# The new cells stand where filler and decap cells stood, and no start cell
# moves. Sign-off counts no fill cell, so the removed fill needs no except
# entry: one that names it matches no change and fails.
[frozen]
start  = "$build/pnr/12_eco.def"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a change on the routed 1.0 layout"

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------

# 30 cells of the synthesized hysteresis cone and one AND gate for each of
# the 16 scan outputs
[[goal]]
figure = "cells_added"
min    = 46
max    = 46

# Fill is the only thing removed, and sign-off counts no fill cell.
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Nets whose pins change: 26 cone inputs, the 1.0 next state, 34 cone
# wires and its output (62), 16 chain ends and 16 gated outputs (32), and
# at most one scan_en net for each gate (16), so 110 at most. The router
# also reroutes neighbours to clear spacing (8 on the 1.0 layout), which
# the last 10 allow for.
[[goal]]
figure = "nets_rerouted"
max    = 120
