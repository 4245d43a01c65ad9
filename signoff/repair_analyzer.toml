# ============================================================================
# repair_analyzer.toml : sign-off configuration of the block at 83.3 MHz
# ============================================================================

include = ["signoff/repair_analyzer.limits.toml", "signoff/common/repair_analyzer.toml"]
name    = "repair_analyzer-$rev"
design  = "design.json"

[vars]
rev   = "base"
build = "build"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "$build/$rev/synth/repair_analyzer.v"
def   = "$build/$rev/route/repair_analyzer.def"
gds   = "$build/$rev/route/repair_analyzer.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "12.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

