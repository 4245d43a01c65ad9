# ============================================================================
# config.mk : layout settings of the block
# ============================================================================

# The top-level Makefile passes BLOCK_NETLIST, SRAM_LIB_RUNTIME,
# SRAM_LEF_RUNTIME, NUM_CORES, PDK_ROOT and the router's own variables on the
# command line.
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOORPLAN   := $(PROJECT_DIR)/flow/floorplan
SRAM        := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIBS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME          = repair_analyzer
export DESIGN_NICKNAME      = repair_analyzer
export PLATFORM             = sky130hd
export SYNTH_NETLIST_FILES  = $(BLOCK_NETLIST)
export SDC_FILE             = $(PROJECT_DIR)/constraints/func.sdc

# Every layout is built at the 100 MHz grade's period, and scan_en and
# test_mode are left free in its constraints, so that hold is repaired on the
# shift paths and the scan-enable tree is built.
export CLK_PERIOD_NS        = 10.0
export LAYOUT_SCAN_FREE     = 1

# The stock flow would read a period for its own synthesis step from the
# SDC, where it is a variable. That step only copies the netlist here.
export ABC_CLOCK_PERIOD_IN_PS = 10000
export SYNTH_HIERARCHICAL   = 0

# ----------------------------------------------------------------------------
# Corners and macros
# ----------------------------------------------------------------------------
# The SRAM has a typical view only, which both corners take. Its run-time copy
# lacks the 0.04 ns slew limit on address and mask pins that no cell meets, and
# its run-time LEF gives the input pins an antenna gate area.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB_RUNTIME)
export FAST_LIB_FILES       = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB_RUNTIME)
export ADDITIONAL_LIBS      = $(SRAM_LIB_RUNTIME)
export ADDITIONAL_LEFS      = $(SRAM_LEF_RUNTIME)
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# A 3:2 die of 581 rows, sized from the placed base so that the drop starts at
# 46%, as the run record of the outline derives it. The core keeps margins of
# thirty sites and five rows, but starts a row higher so that the south SRAM
# tops meet the 6.9 um grid rule.
export DIE_AREA             = 0 0 2370.48 1580.32
export CORE_AREA            = 13.80 16.32 2356.58 1566.72

export MIN_ROUTING_LAYER    = met1
export MAX_ROUTING_LAYER    = met4

export MACRO_PLACEMENT_TCL  = $(FLOORPLAN)/macros.tcl
export FOOTPRINT_TCL        = $(FLOORPLAN)/pins.tcl
export PDN_TCL              = $(FLOORPLAN)/pdn.tcl
export POST_MACRO_PLACE_TCL = $(FLOORPLAN)/regions.tcl

# Scan flops replace the plain ones before placement
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export OR_SEED                = 1

# Spare cell clusters are fixed in every region that holds logic
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl

# Chains are stitched by location once the cells have places
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl

# The fences are rebuilt without the SRAMs and taps before every legalization,
# because the detailed placer tries to place each member of a group, fixed or
# not, and moved cells up to 1,026 um when they stayed in.
export PRE_DETAIL_PLACE_TCL   = $(FLOORPLAN)/regions.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
export TNS_END_PERCENT        = 100

# Hold is repaired once the tree is built, with this much in hand at the fast
# corner for what extraction adds.
export HOLD_SLACK_MARGIN      = 0.15

export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(FLOORPLAN)/regions.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/repair_limits.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Placement is final once the tree starts, so the fences are taken down first.
# The tree's buffers and later repair cells then legalize where they stand.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_prepare.tcl

# The hook builds the trunk and branches of clk itself (clock_trunk.tcl) and
# adds the nets below them as -clk_nets, so the tree builder makes only the
# leaves, after any options that the tool settings add. The builder gets only
# inverters: a buffer is two stages, and at the slow corner leaves built so
# came 0.1 to 0.3 ns earlier. Leaves get no non-default rule: with the
# builder's default rule on their upper levels, global routing overflowed
# where the lane trees start, at the crossings of the channels (run trunk1).
CLOCK_INVERTERS = $(addprefix sky130_fd_sc_hd__,clkinv_16 clkinv_8 clkinv_4 clkinv_2 \
                    inv_16 inv_12 inv_8 inv_6 inv_4)
# Leaf clusters of up to 20 sinks: left free, the builder gave one lane tree
# clusters of 27 to 34 sinks, 0.3 ns later than its neighbours (run notiming2).
export CTS_ARGS               = -apply_ndr none -sink_clustering_size 20 -buf_list {$(CLOCK_INVERTERS)}

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing is repaired.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_repair.tcl
export BLOCK_SDC              = $(PROJECT_DIR)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/route_antennas.tcl

# Antennas are repaired with a margin after global routing, and again after
# detailed routing by the stock loop.
export SKIP_ANTENNA_REPAIR    = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

export SKIP_REPORT_METRICS    = 1

# Metal fill by the platform's density rules, once routing is done
export USE_FILL               = 1
