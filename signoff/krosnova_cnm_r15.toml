# ============================================================================
# krosnova_cnm_r15.toml
# Sign-off configuration of releases 1.5 and 1.7
# ============================================================================

include = ["signoff/krosnova_cnm.limits.toml", "signoff/krosnova_cnm_block.toml",
           "signoff/krosnova_cnm_crossings.toml"]
name    = "krosnova_cnm-r15"

# The release's sources are a copy that make writes into its build folder.
design = "$build/design.json"

# make passes its own build folder with -D build=...
[vars]
build = "build/krosnova_cnm_r15"

[files]
synth = "$build/synth/krosnova_cnm.v"
def   = "$build/pnr/13_scan_out_enable.def"
gds   = "$build/pnr/13_scan_out_enable.gds"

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

# scan_out is gated by scan_en, so in functional mode it is compared with the
# RTL, which drives it low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Extra benches
# ----------------------------------------------------------------------------

# The design file keeps release 1.1's twelve runs, the most that the bench
# check takes. The run that reaches fault F1 and the crossing runs are
# further runs, which count for coverage and mutants.
[[extra_bench]]
top       = "krosnova_cnm_tb"
files     = ["views/fakeregfile_128x64.v",
             "views/fakeregfile_64x64.v",
             "views/tvsensor_pkg.sv",
             "views/tvsensor_model.sv",
             "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "$build/src/model/cnm_model_pkg.sv",
             "$build/src/tb/krosnova_cnm_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=ready_lag"]

# A staged core set met by a transfer in the sweep-start cycle, sensor code
# and SWEEP_COUNT snapshots met by short APB resets, a SWEEP_COUNT snapshot
# cut short by a core reset, and a RELEASE whose transfer an APB reset
# withdraws
[[extra_bench]]
top       = "krosnova_cnm_crossing_tb"
files     = ["views/fakeregfile_128x64.v",
             "views/fakeregfile_64x64.v",
             "views/tvsensor_pkg.sv",
             "views/tvsensor_model.sv",
             "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "tests/crossing/krosnova_cnm_crossing_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=staged_commit", "+test=snapshot_short_reset", "+test=snapshot_refresh",
             "+test=snapshot_core_reset", "+test=release_apb_reset"]
