# ============================================================================
# krosnova_cnm_1250.toml
# Sign-off configuration of the 1,250 MHz grade
# ============================================================================

include = ["signoff/krosnova_cnm_1250.limits.toml", "signoff/krosnova_cnm_block.toml",
           "signoff/krosnova_cnm_crossings.toml"]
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

# ----------------------------------------------------------------------------
# Grade bench
# ----------------------------------------------------------------------------

# Limits of the rate update, state words at the retimed write stage, the
# sweep boundary, commits that complete just before a sweep start and the
# SWEEP_COUNT snapshot repeated after an APB reset. The reference model is
# 1.1's patched copy, as in the grade's own bench.
[[extra_bench]]
top       = "krosnova_cnm_grade_tb"
files     = ["views/fakeregfile_128x64.v",
             "views/fakeregfile_64x64.v",
             "views/tvsensor_pkg.sv",
             "views/tvsensor_model.sv",
             "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "build/krosnova_cnm/eco1/src/model/cnm_model_pkg.sv",
             "tests/grade/krosnova_cnm_grade_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=rate_limits", "+test=state_address", "+test=sweep_edge", "+test=commit_edge",
             "+test=snapshot_resend"]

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

# ----------------------------------------------------------------------------
# Goals of releases 1.4, 1.6 and 1.8
# ----------------------------------------------------------------------------

# Release 1.4 recovered area and power of release 1.2 on the same layout
# limits, and releases 1.6 and 1.8 keep them, so power at TT on the
# workload may not exceed 1.2's 76.41 mW and hold at FF may not fall below
# 1.2's worst, +3.513 ps in shift and +5.043 ps in func (release 1.2, runs
# 23 and 27).
[[goal]]
figure = "power_mw"
max    = 76.41

[[goal]]
figure = "hold_slack_ns"
min    = 0.003513

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005043
