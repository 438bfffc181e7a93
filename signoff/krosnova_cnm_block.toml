# ============================================================================
# krosnova_cnm_block.toml
# Port budgets, macros and structure of every release
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets beyond the limits
# ----------------------------------------------------------------------------

# Clock, reset and test pins
[[timing.port]]
name   = "*clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "*rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "presetn"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

# The scan ports keep their drive and load in functional mode.
[[timing.port]]
name    = "scan_*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The alarm has half its clock's period in each mode.
[[timing.port]]
name      = "temp_alarm"
modes     = ["func"]
output_ns = [0.0, 10.0]
load_ff   = 10

[[timing.port]]
name      = "temp_alarm"
modes     = ["shift"]
output_ns = [0.0, 5.0]
load_ff   = 10

# Functional ports keep their budgets during shift.
[[timing.port]]
name     = "arr_*"
modes    = ["shift"]
input_ns = [0.0, 0.38]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "dep_*"
modes    = ["shift"]
input_ns = [0.0, 0.38]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "mark_*"
modes     = ["shift"]
output_ns = [0.0, 0.47]
load_ff   = 10

[[timing.port]]
name      = "pfc_*"
modes     = ["shift"]
output_ns = [0.0, 0.47]
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The register files take run-time Liberty copies without power, because
# sign-off adds each macro's stated power on top of its Liberty.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "$build/lib/fakeregfile_128x64.lib"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = "$build/lib/fakeregfile_64x64.lib"
model = ["views/fakeregfile_64x64.v"]

[[macro]]
name  = "tvsensor"
lef   = "views/tvsensor.lef"
lib   = { slow = "views/tvsensor_ss.lib", typical = "views/tvsensor_tt.lib", fast = "views/tvsensor_ff.lib" }
model = ["views/tvsensor_pkg.sv", "views/tvsensor_model.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned and no register has a writable bit above bit 23 (interface specification, section 4)"
