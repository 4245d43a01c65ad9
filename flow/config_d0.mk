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
# A 3:2 die of 596 rows, derived by scripts/outline.py from the trial's
# placed area in its first outline (run d0-trial-place1): at 46% the spine's
# south half would pass its 60% budget, so the outline is the smallest one
# in which both halves stay under 59%, a point kept for the spread between
# placements. The core keeps the block's margins of thirty sites and five
# rows and starts a row higher for the south SRAM tops' grid rule.
export DIE_AREA             = 0 0 2431.68 1621.12
export CORE_AREA            = 13.80 16.32 2417.76 1607.52

# The plane fences, and a region in the spine for each solver when the
# Makefile's SOLVER_REGIONS names a region type
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/d0/regions.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/d0/regions.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/d0/regions.tcl
