# repair_analyzer_d0_fast: limits of the four-solver derivative at 100 MHz

kind  = "block"
kit   = "sky130hd"
cells = 74000                      # twice the 37,000 planned with four solvers: a ceiling, not a target

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.2   # 6 mW at 83.3 MHz, scaled to 100 MHz

[routing]
top_layer        = "met4"          # signals on met1 to met4
top_supply_layer = "met5"          # grid on met4 and met5

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 10.0              # 100 MHz grade
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = ["clk", "pclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.36]

# Port budgets by interface
[[timing.port]]
name      = "fail_*"
modes     = ["func"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drive and load of every port
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

# Throughput: a four-plane region of 128 blocks at one beat a cycle
[[goal]]
figure = "bench_region_cycles"
max    = 37000

# Outline fixed at d0's RTL freeze: 2,431.68 x 1,621.12 um, 3:2
[[goal]]
figure = "die_area_um2"
min    = 3942030
max    = 3942060

# Four-solver throughput: the solve_load region, from its first beat to its
# last map word, within the stream's 36,864 cycles and 60% of the 30,597
# cycles that three solvers take after the last beat
[[goal]]
figure = "bench_region_result_cycles"
max    = 55222
