# ============================================================================
# repair_analyzer_fast.toml : sign-off configuration of the 100 MHz grade
# ============================================================================
#
# The grade signs off the same layout of each revision as the 83.3 MHz
# configuration, with its own limits and the functional constraints at
# 10.0 ns. Scan shift is the same in both grades.

include = ["signoff/repair_analyzer_fast.limits.toml", "signoff/common/repair_analyzer.toml"]
name    = "repair_analyzer_fast-$rev"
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
vars = { CLK_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The bench's workload run takes the clk period at run time: at this grade
# it runs at 10.0 ns, so that the activity gives power at 100 MHz.
[power]
workload = "test=workload +period_ns=10.0"
