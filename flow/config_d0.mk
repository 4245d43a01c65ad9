# ============================================================================
# config_d0.mk : layout settings of revision d0
# ============================================================================

# d0, the four-solver derivative, takes every setting of the block's file
# and an outline of its own. The base, the drop, eco1, b0, c0 and c1 keep
# flow/config.mk alone, so that their layouts stay as released.
include $(dir $(DESIGN_CONFIG))config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# First outline of the trial: 3:2, sized by scripts/outline.py for about
# 690,000 um2 of cells at 46% (c0's cells without spares and a fourth
# solver). The core keeps the block's margins of thirty sites and five rows
# and starts a row higher for the south SRAM tops' grid rule.
export DIE_AREA             = 0 0 2431.68 1621.12
export CORE_AREA            = 13.80 16.32 2417.76 1607.52

# The plane fences and, in the spine, a region for each solver
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/d0/regions.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/d0/regions.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/d0/regions.tcl
