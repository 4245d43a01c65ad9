# ============================================================================
# common/repair_analyzer.toml : sign-off settings that every speed grade shares
# ============================================================================
#
# Each grade's configuration in signoff/ includes its own limits and this
# file, and gives its files and modes. The grades share one layout per
# revision, so macros, decks, supply points, allowances and crossings are the
# same for both.

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The run-time LEF gives the input pins an antenna gate area
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$build/$rev/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# Metal fill is in the GDS, so the kit's density rules run too
[decks]
density = true

# ----------------------------------------------------------------------------
# Timing cases
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["g_lane*.u_lane.u_*_sram.u_macro/addr0*", "g_lane*.u_lane.u_*_sram.u_macro/wmask0*", "g_lane*.u_lane.u_*_sram.u_macro/addr1*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no cell meets; the SDC holds these pins to 1.0 ns"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
# The chip's ring meets the met5 straps at their east and west ends, so the
# grid is fed there and not along the whole strap that each pin covers.
# scripts/supply_sources.py writes these points from the routed DEF.
[power]
sources.VDD = [
    ["met5",    0.80,   43.52], ["met5", 2369.68,   43.52],
    ["met5",    0.80,   54.59], ["met5", 2369.68,   54.59],
    ["met5",    0.80,   70.72], ["met5", 2369.68,   70.72],
    ["met5",    0.80,   97.92], ["met5", 2369.68,   97.92],
    ["met5",    0.80,  125.12], ["met5", 2369.68,  125.12],
    ["met5",    0.80,  152.32], ["met5", 2369.68,  152.32],
    ["met5",    0.80,  179.52], ["met5", 2369.68,  179.52],
    ["met5",    0.80,  206.72], ["met5", 2369.68,  206.72],
    ["met5",    0.80,  233.92], ["met5", 2369.68,  233.92],
    ["met5",    0.80,  261.12], ["met5", 2369.68,  261.12],
    ["met5",    0.80,  288.32], ["met5", 2369.68,  288.32],
    ["met5",    0.80,  315.52], ["met5", 2369.68,  315.52],
    ["met5",    0.80,  342.72], ["met5", 2369.68,  342.72],
    ["met5",    0.80,  369.92], ["met5", 2369.68,  369.92],
    ["met5",    0.80,  397.12], ["met5", 2369.68,  397.12],
    ["met5",    0.80,  424.32], ["met5", 2369.68,  424.32],
    ["met5",    0.80,  451.52], ["met5", 2369.68,  451.52],
    ["met5",    0.80,  478.72], ["met5", 2369.68,  478.72],
    ["met5",    0.80,  505.92], ["met5", 2369.68,  505.92],
    ["met5",    0.80,  533.12], ["met5", 2369.68,  533.12],
    ["met5",    0.80,  560.32], ["met5", 2369.68,  560.32],
    ["met5",    0.80,  587.52], ["met5", 2369.68,  587.52],
    ["met5",    0.80,  614.72], ["met5", 2369.68,  614.72],
    ["met5",    0.80,  641.92], ["met5", 2369.68,  641.92],
    ["met5",    0.80,  669.12], ["met5", 2369.68,  669.12],
    ["met5",    0.80,  696.32], ["met5", 2369.68,  696.32],
    ["met5",    0.80,  726.43], ["met5", 2369.68,  726.43],
    ["met5",    0.80,  750.72], ["met5", 2369.68,  750.72],
    ["met5",    0.80,  777.92], ["met5", 2369.68,  777.92],
    ["met5",    0.80,  805.12], ["met5", 2369.68,  805.12],
    ["met5",    0.80,  832.32], ["met5", 2369.68,  832.32],
    ["met5",    0.80,  848.83], ["met5", 2369.68,  848.83],
    ["met5",    0.80,  859.52], ["met5", 2369.68,  859.52],
    ["met5",    0.80,  886.72], ["met5", 2369.68,  886.72],
    ["met5",    0.80,  913.92], ["met5", 2369.68,  913.92],
    ["met5",    0.80,  941.12], ["met5", 2369.68,  941.12],
    ["met5",    0.80,  968.32], ["met5", 2369.68,  968.32],
    ["met5",    0.80,  995.52], ["met5", 2369.68,  995.52],
    ["met5",    0.80, 1022.72], ["met5", 2369.68, 1022.72],
    ["met5",    0.80, 1049.92], ["met5", 2369.68, 1049.92],
    ["met5",    0.80, 1077.12], ["met5", 2369.68, 1077.12],
    ["met5",    0.80, 1104.32], ["met5", 2369.68, 1104.32],
    ["met5",    0.80, 1131.52], ["met5", 2369.68, 1131.52],
    ["met5",    0.80, 1158.72], ["met5", 2369.68, 1158.72],
    ["met5",    0.80, 1185.92], ["met5", 2369.68, 1185.92],
    ["met5",    0.80, 1213.12], ["met5", 2369.68, 1213.12],
    ["met5",    0.80, 1240.32], ["met5", 2369.68, 1240.32],
    ["met5",    0.80, 1267.52], ["met5", 2369.68, 1267.52],
    ["met5",    0.80, 1294.72], ["met5", 2369.68, 1294.72],
    ["met5",    0.80, 1321.92], ["met5", 2369.68, 1321.92],
    ["met5",    0.80, 1349.12], ["met5", 2369.68, 1349.12],
    ["met5",    0.80, 1376.32], ["met5", 2369.68, 1376.32],
    ["met5",    0.80, 1403.52], ["met5", 2369.68, 1403.52],
    ["met5",    0.80, 1430.72], ["met5", 2369.68, 1430.72],
    ["met5",    0.80, 1457.92], ["met5", 2369.68, 1457.92],
    ["met5",    0.80, 1485.12], ["met5", 2369.68, 1485.12],
    ["met5",    0.80, 1512.32], ["met5", 2369.68, 1512.32],
    ["met5",    0.80, 1520.67], ["met5", 2369.68, 1520.67],
    ["met5",    0.80, 1539.52], ["met5", 2369.68, 1539.52],
    ["met5",    0.80, 1566.72], ["met5", 2369.68, 1566.72],
]
sources.VSS = [
    ["met5",    0.80,   29.92], ["met5", 2369.68,   29.92],
    ["met5",    0.80,   51.19], ["met5", 2369.68,   51.19],
    ["met5",    0.80,   84.32], ["met5", 2369.68,   84.32],
    ["met5",    0.80,  111.52], ["met5", 2369.68,  111.52],
    ["met5",    0.80,  138.72], ["met5", 2369.68,  138.72],
    ["met5",    0.80,  165.92], ["met5", 2369.68,  165.92],
    ["met5",    0.80,  193.12], ["met5", 2369.68,  193.12],
    ["met5",    0.80,  220.32], ["met5", 2369.68,  220.32],
    ["met5",    0.80,  247.52], ["met5", 2369.68,  247.52],
    ["met5",    0.80,  274.72], ["met5", 2369.68,  274.72],
    ["met5",    0.80,  301.92], ["met5", 2369.68,  301.92],
    ["met5",    0.80,  329.12], ["met5", 2369.68,  329.12],
    ["met5",    0.80,  356.32], ["met5", 2369.68,  356.32],
    ["met5",    0.80,  383.52], ["met5", 2369.68,  383.52],
    ["met5",    0.80,  410.72], ["met5", 2369.68,  410.72],
    ["met5",    0.80,  437.92], ["met5", 2369.68,  437.92],
    ["met5",    0.80,  465.12], ["met5", 2369.68,  465.12],
    ["met5",    0.80,  492.32], ["met5", 2369.68,  492.32],
    ["met5",    0.80,  519.52], ["met5", 2369.68,  519.52],
    ["met5",    0.80,  546.72], ["met5", 2369.68,  546.72],
    ["met5",    0.80,  573.92], ["met5", 2369.68,  573.92],
    ["met5",    0.80,  601.12], ["met5", 2369.68,  601.12],
    ["met5",    0.80,  628.32], ["met5", 2369.68,  628.32],
    ["met5",    0.80,  655.52], ["met5", 2369.68,  655.52],
    ["met5",    0.80,  682.72], ["met5", 2369.68,  682.72],
    ["met5",    0.80,  709.92], ["met5", 2369.68,  709.92],
    ["met5",    0.80,  729.83], ["met5", 2369.68,  729.83],
    ["met5",    0.80,  737.12], ["met5", 2369.68,  737.12],
    ["met5",    0.80,  764.32], ["met5", 2369.68,  764.32],
    ["met5",    0.80,  791.52], ["met5", 2369.68,  791.52],
    ["met5",    0.80,  818.72], ["met5", 2369.68,  818.72],
    ["met5",    0.80,  845.43], ["met5", 2369.68,  845.43],
    ["met5",    0.80,  873.12], ["met5", 2369.68,  873.12],
    ["met5",    0.80,  900.32], ["met5", 2369.68,  900.32],
    ["met5",    0.80,  927.52], ["met5", 2369.68,  927.52],
    ["met5",    0.80,  954.72], ["met5", 2369.68,  954.72],
    ["met5",    0.80,  981.92], ["met5", 2369.68,  981.92],
    ["met5",    0.80, 1009.12], ["met5", 2369.68, 1009.12],
    ["met5",    0.80, 1036.32], ["met5", 2369.68, 1036.32],
    ["met5",    0.80, 1063.52], ["met5", 2369.68, 1063.52],
    ["met5",    0.80, 1090.72], ["met5", 2369.68, 1090.72],
    ["met5",    0.80, 1117.92], ["met5", 2369.68, 1117.92],
    ["met5",    0.80, 1145.12], ["met5", 2369.68, 1145.12],
    ["met5",    0.80, 1172.32], ["met5", 2369.68, 1172.32],
    ["met5",    0.80, 1199.52], ["met5", 2369.68, 1199.52],
    ["met5",    0.80, 1226.72], ["met5", 2369.68, 1226.72],
    ["met5",    0.80, 1253.92], ["met5", 2369.68, 1253.92],
    ["met5",    0.80, 1281.12], ["met5", 2369.68, 1281.12],
    ["met5",    0.80, 1308.32], ["met5", 2369.68, 1308.32],
    ["met5",    0.80, 1335.52], ["met5", 2369.68, 1335.52],
    ["met5",    0.80, 1362.72], ["met5", 2369.68, 1362.72],
    ["met5",    0.80, 1389.92], ["met5", 2369.68, 1389.92],
    ["met5",    0.80, 1417.12], ["met5", 2369.68, 1417.12],
    ["met5",    0.80, 1444.32], ["met5", 2369.68, 1444.32],
    ["met5",    0.80, 1471.52], ["met5", 2369.68, 1471.52],
    ["met5",    0.80, 1498.72], ["met5", 2369.68, 1498.72],
    ["met5",    0.80, 1524.07], ["met5", 2369.68, 1524.07],
    ["met5",    0.80, 1553.12], ["met5", 2369.68, 1553.12],
]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words selected by paddr[11:2], and the interface ignores paddr[1:0]"

[[allow]]
what   = "unread_input"
names  = ["pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a writable bit above 26; SPARES, the widest, holds nine 3-bit fields in bits 26:0"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en and test_mode at 0"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.req", "u_cfg_sync.ack", "u_status_sync.req", "u_status_sync.ack"]
reason = "four-phase request and acknowledge of the configuration and status crossings, each into a sync_2ff of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.holding"]
to     = ["u_cfg_sync.block_count_m1", "u_cfg_sync.block_first", "u_cfg_sync.node_limit", "u_cfg_sync.retire_budget", "u_cfg_sync.spare_budget"]
reason = "configuration held in a pclk register from the load until the acknowledge returns; the clk side copies it only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from   = ["u_status_sync.holding"]
to     = ["u_status_sync.status_out"]
reason = "status snapshot held in a clk register while a transfer is open; the pclk side captures it only once its request synchronizer shows the request"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_clk_reset_sync.stage1", "u_clk_reset_sync.stage2"]
reason = "outside reset of the clk domain, asserted at once and released through reset_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_pclk_reset_sync.stage1", "u_pclk_reset_sync.stage2"]
reason = "outside reset of the pclk domain, asserted at once and released through reset_sync"

# ----------------------------------------------------------------------------
# Bench runs on the RTL alone
# ----------------------------------------------------------------------------
# The design.json list holds the twelve runs that sign-off allows, so these
# runs form an extra bench. It counts for coverage and mutants while working,
# but not at a release, and the netlist runs leave it out.
#
# The APB probe checks PREADY at every pclk edge, in idle and setup cycles as
# well as in the access phase, over transfers sent back to back and with idle
# cycles between them. The main testbench samples PREADY only in the access
# phase, as a master does.
[[extra_bench]]
top      = "apb_idle_probe_tb"
files    = ["tests/mutant_probes/apb_idle_probe_tb.sv"]
plusargs = ["+seed=1"]

# nodes_long takes plane 0's node count past bit 17, which needs about 0.4
# million cycles of solver 0, about 20 s on the synthesized netlist and 50 s
# on the final one. start_latency checks the clk edge at which fail_ready
# rises after a START, with the core out of reset and in it.
[[extra_bench]]
top      = "repair_analyzer_tb"
files    = ["tb/repair_analyzer_tb.sv"]
plusargs = ["+test=nodes_long", "+test=start_latency"]
