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

# ----------------------------------------------------------------------------
# Timing cases
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["g_lane*.u_lane.u_*_sram.u_macro/addr0*", "g_lane*.u_lane.u_*_sram.u_macro/wmask0*", "g_lane*.u_lane.u_*_sram.u_macro/addr1*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no cell meets; the SDC holds these pins to 1.0 ns"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en and test_mode at 0"
