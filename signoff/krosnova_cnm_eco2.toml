# ============================================================================
# krosnova_cnm_eco2.toml
# Sign-off configuration of release 1.3, a metal-only ECO
# ============================================================================

include = ["signoff/krosnova_cnm.limits.toml", "signoff/krosnova_cnm_block.toml",
           "signoff/krosnova_cnm_crossings_10.toml"]
name    = "krosnova_cnm-eco2"

# The patched sources are a copy that make writes into the build folder.
design = "$build/eco2/design.json"

# make passes its own build folder with -D build=...
[vars]
build = "build/krosnova_cnm"

[files]
synth = "$build/eco2/synth/krosnova_cnm.v"
def   = "$build/pnr/14_eco2.def"
gds   = "$build/pnr/14_eco2.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$build/eco2/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$build/eco2/src/constraints/shift.sdc"]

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
# Testbench
# ----------------------------------------------------------------------------

# The design file keeps release 1.1's twelve runs, the most that the bench
# check takes. The run that reaches fault F1 is one more run of the same
# bench, which counts for coverage and mutants.
[[extra_bench]]
top       = "krosnova_cnm_tb"
files     = ["views/fakeregfile_128x64.v",
             "views/fakeregfile_64x64.v",
             "views/tvsensor_pkg.sv",
             "views/tvsensor_model.sv",
             "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "$build/eco2/src/model/cnm_model_pkg.sv",
             "$build/eco2/src/tb/krosnova_cnm_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=ready_lag"]

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# Only metal and via masks may change: every cell of 1.1, fill and decap
# included, keeps its master and place.
[frozen]
start  = "$build/pnr/13_eco1.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.3 is a metal-only change on the routed 1.1 layout"

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------

# In 1.1's netlist the snapshot bit's register drives one OR2 input, which
# joins it with the flag's complement, and the next scan flop's SI. Only the
# OR2 input moves, so no cell changes.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The moved pin leaves the snapshot bit's net and joins the flag's (2). The
# router may reroute neighbours to clear spacing, which the last 8 allow
# for, as on the 1.0 layout for release 1.1.
[[goal]]
figure = "nets_rerouted"
max    = 10
