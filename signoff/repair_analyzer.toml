# ============================================================================
# repair_analyzer.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/repair_analyzer.limits.toml"
name    = "repair_analyzer-$rev"
design  = "design.json"

[vars]
rev = "base"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/$rev/synth/repair_analyzer.v"
def   = "build/$rev/route/final.def"
gds   = "build/$rev/route/final.gds"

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
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
