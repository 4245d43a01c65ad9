# ============================================================================
# flow.mk : tools of the flow and their options
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH_EXE      := gatesyn
PNR_EXE        := /usr/local/bin/laypnr
EQUIV_EXE      := eqcheck
ORFS_YOSYS_EXE := /opt/orfs/tools/install/yosys/bin/yosys

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The script reads its settings from SYNTH_* variables of the environment.
# The constraints source the sign-off helper for port budgets.
SYNTH_CMD       = $(SYNTH_EXE) tools/synth.tcl
SYNTH_SDC_DIR   = /opt/signoff

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stock flow runs on the router's executable. Its synthesis step only
# copies the netlist of SYNTH_NETLIST_FILES, with the stock reader.
ORFS_TOOL_VARS  = OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=$(ORFS_YOSYS_EXE) \
                  CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" CTS_LATE_ARGS="$(CTS_LATE_ARGS)" \
                  ROUTE_REPAIR_MARGINS="$(ROUTE_REPAIR_MARGINS)" ROUTE_SLEW_BUFFERS="$(ROUTE_SLEW_BUFFERS)"

# The tree builder trades skew for slack unless a bound is given. The bound
# leaves room under the 0.6 ns target for routing and the other corner. It
# also gave trees latency for the data paths' sake (one solver tree 1.65 ns
# against its neighbours' 1.0 ns, run column2), which the 3.5 ns cap on
# insertion delay can't spare, so it builds without looking at them. The
# layout's clock hook puts these options first on the builder's command.
CTS_TOOL_ARGS   = -max_skew 0.3 -no_timing $(CTS_BANK_ARGS)

# c0's, c1's and d0's register-bank gates hang on leaves of their own. Counted through,
# they made those leaves seven to eleven levels deep (1.7 to 2.1 ns at ss
# below the lane gates), so the builder takes the gates' clock pins as the
# leaves there. Clusters of 30 in place of 20 took c0's latest register
# from 3.52 to 3.33 ns at the tree stage. The hook puts CTS_LATE_ARGS after
# the flow's CTS_ARGS, so that they replace its cluster size.
CTS_BANK_ARGS   = $(if $(filter c0 d0,$(LAYOUT_REV)),-no_insertion_delay)
CTS_LATE_ARGS   = $(if $(filter c0 d0,$(LAYOUT_REV)),-sink_clustering_size 30)

# The repair on the detailed routes aims at 0.15 ns of setup slack and a 30%
# slew margin. Without them c0's layout of run c0-signoff3 missed sign-off's
# 100 MHz setup by 0.069 ns on an SRAM read into a kept bank and its slew
# limit by 8 ps, and the base's of run base-record1 its 100 MHz setup by
# 0.014 ns on a count SRAM's read capture, all met by the flow's own
# extraction.
ROUTE_REPAIR_MARGINS = 0.15 30

# Pins left over the slew limit after that repair get a buffer each in c0,
# c1, d0 and b0. b0's layout of run release-e501bf3 had three pins over it at
# sign-off (1.099 ns against 1.0 ns, a repair cell's and an antenna load's).
ROUTE_SLEW_BUFFERS   = $(if $(filter b0 c0 d0,$(LAYOUT_REV)),1)

# A session of the router on a saved database
PNR_CMD         = $(PNR_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# A mutant run goes on past a failed assertion, so that the testbench's own
# checks report too
MUTANT_RUN_ARGS = +verilator+error+limit+2147483647

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_CMD       = env SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) tools/equiv.sh
EQUIV_BUDGET_S  = 3600
