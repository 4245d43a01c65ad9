# ============================================================================
# Makefile : synthesis, floorplan and placement of the block
# ============================================================================

REV       ?= base
BUILD     ?= build
NUM_CORES ?= 8
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad

include tools/flow.mk

TOP       := repair_analyzer
RTL       ?= $(sort $(wildcard rtl/*.sv))
B         := $(abspath $(BUILD))/$(REV)
STAMPS    := $(B)/stamps

.PHONY: all synth counts floorplan place def report check equiv early check-floorplan image \
        doc-image ci ci-function ci-model ci-solver ci-frontend ci-top ci-lanes ci-xcheck ci-flow clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
SRAM            := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR        := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_DIR        := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
PLATFORM_DIR    := $(FLOW_HOME)/platforms/sky130hd
SLOW_LIB        := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB_SOURCE := $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB        := $(B)/lib/$(SRAM).lib

# The SRAM view sets 0.04 ns on its address and mask pins, which no cell
# meets. The run-time copy drops exactly those three limits, and the SDC's
# max transition holds the pins instead.
$(SRAM_LIB): $(SRAM_LIB_SOURCE)
	mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	test $$(( $$(grep -c max_transition $<) - $$(grep -c max_transition $@.tmp) )) -eq 3
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR     := $(B)/synth
NETLIST       := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := constraints/flow.sdc
SYNTH_LEFS    := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
                 $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                 $(SRAM_DIR)/lef/$(SRAM).lef

# Flops without a scan twin, latches, plain clock gates and delay cells
SYNTH_DONT_USE := *probe* *lpflow* \
                  *__dfbbn_* *__dfbbp_* *__dfrbp_* *__dfrtn_* *__dfsbp_* *__dfxbp_* \
                  *__edfxbp_* *__edfxtp_* *__sdf* *__sedf* \
                  *__dlx* *__dlr* *__dlclkp_* *__dlygate* *__dlymetal*

SYNTH_ENV = DESIGN_NAME=$(TOP) \
            SYNTH_RTL="$(abspath $(RTL))" \
            SYNTH_SDC=$(abspath $(SYNTH_SDC)) \
            SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
            SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIB)" \
            SYNTH_LEFS="$(SYNTH_LEFS)" \
            SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
            SYNTH_THREADS=$(NUM_CORES)

$(STAMPS)/synth.sha: FORCE
	@scripts/stamp.sh $@ -s "$(SYNTH_CMD) $(SYNTH_DONT_USE)" \
	    $(RTL) $(SYNTH_SDC) tools/synth.tcl tools/flow.mk $(SRAM_LIB_SOURCE)

$(NETLIST): $(STAMPS)/synth.sha $(SRAM_LIB)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	env $(SYNTH_ENV) SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	    SYNTH_STAGES=$(SYNTH_DIR)/stages $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1
	mv $@.tmp $@

synth: $(NETLIST)

# Cell counts by unit, from a second run with every module kept
COUNTS := $(SYNTH_DIR)/counts.txt

$(COUNTS): $(STAMPS)/synth.sha $(SRAM_LIB)
	mkdir -p $(SYNTH_DIR)/hierarchy
	env $(SYNTH_ENV) SYNTH_KEEP_HIERARCHY=1 SYNTH_NETLIST=$(SYNTH_DIR)/hierarchy/$(TOP).v \
	    SYNTH_REPORTS=$(SYNTH_DIR)/hierarchy $(SYNTH_CMD) > $(SYNTH_DIR)/hierarchy/synth.log 2>&1
	python3 scripts/cell_counts.py $(SYNTH_DIR)/hierarchy/cells.txt $(TOP) > $@.tmp
	mv $@.tmp $@

counts: $(COUNTS)
	@cat $(COUNTS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
ORFS_DIR := $(B)/orfs
RESULTS  := $(ORFS_DIR)/results/sky130hd/$(TOP)/base
ORFS      = $(MAKE) --no-print-directory -C $(ORFS_DIR) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_DIR) \
            FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) NUM_CORES=$(NUM_CORES) \
            BLOCK_NETLIST=$(NETLIST) SRAM_LIB_RUNTIME=$(SRAM_LIB) $(ORFS_TOOL_VARS) \
            -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_DIR    := $(B)/floorplan
FLOORPLAN_DB     := $(FLOORPLAN_DIR)/$(TOP).odb
FLOORPLAN_INPUTS := flow/config.mk tools/flow.mk constraints/flow.sdc flow/scan_swap.tcl \
                    $(sort $(wildcard flow/floorplan/*.tcl))

$(STAMPS)/floorplan.sha: FORCE $(NETLIST) $(SRAM_LIB)
	@scripts/stamp.sh $@ -s "$(NUM_CORES)" $(NETLIST) $(SRAM_LIB) $(FLOORPLAN_INPUTS)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	rm -rf $(ORFS_DIR)
	mkdir -p $(ORFS_DIR) $(FLOORPLAN_DIR)
	$(ORFS) do-yosys
	$(ORFS) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

floorplan: $(FLOORPLAN_DB)

PLACE_DIR    := $(B)/place
PLACE_DB     := $(PLACE_DIR)/$(TOP).odb
PLACE_INPUTS := flow/config.mk tools/flow.mk flow/scan_stitch.tcl flow/repair_limits.tcl

$(STAMPS)/place.sha: FORCE $(FLOORPLAN_DB)
	@scripts/stamp.sh $@ $(STAMPS)/floorplan.sha $(PLACE_INPUTS)

$(PLACE_DB): $(STAMPS)/place.sha
	mkdir -p $(PLACE_DIR)
	rm -f $(RESULTS)/3_* $(ORFS_DIR)/logs/sky130hd/$(TOP)/base/3_*
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(ORFS_DIR)/reports/sky130hd/$(TOP)/base/scan_chains.txt $(PLACE_DIR)/
	cp $(RESULTS)/3_place.sdc $(PLACE_DIR)/$(TOP).sdc
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

place: $(PLACE_DB)

# Views of the placed design for checks and sign-off's early run
PLACE_DEF := $(PLACE_DIR)/$(TOP).def
PLACE_V   := $(PLACE_DIR)/$(TOP).v

$(PLACE_DEF) $(PLACE_V) &: $(PLACE_DB)
	env DATABASE=$(PLACE_DB) DEF_OUT=$(PLACE_DEF).tmp VERILOG_OUT=$(PLACE_V).tmp \
	    LIBS="$(SLOW_LIB) $(SRAM_LIB)" \
	    $(PNR_CMD) scripts/write_views.tcl > $(PLACE_DIR)/write_views.log 2>&1
	mv $(PLACE_DEF).tmp $(PLACE_DEF)
	mv $(PLACE_V).tmp $(PLACE_V)

def: $(PLACE_DEF) $(PLACE_V)

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------
REPORT := $(PLACE_DIR)/timing_func_slow.txt

$(REPORT): $(PLACE_DB) constraints/func.sdc scripts/report_timing.tcl
	env DATABASE=$(PLACE_DB) SDC=constraints/func.sdc LIBS="$(SLOW_LIB) $(SRAM_LIB)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_CMD) scripts/report_timing.tcl > $@.tmp 2>&1
	mv $@.tmp $@

report: $(REPORT)
	@grep -E "^(wns|tns|worst)" $(REPORT)

CHECK_LOG := $(PLACE_DIR)/check.log

check: $(PLACE_DB) $(SRAM_LIB)
	scripts/check_layout.sh $(PLACE_DB) $(CHECK_LOG) \
	    "$(SLOW_LIB) $(SRAM_LIB)" "constraints/func.sdc constraints/shift.sdc constraints/flow.sdc" \
	    $(PNR_CMD)

equiv: $(PLACE_V)
	$(EQUIV_CMD) $(PLACE_V) $(B)/equiv "$(abspath $(RTL))" "$(SLOW_LIB) $(SRAM_LIB)" \
	    $(SYNTH_DIR)/stages $(EQUIV_BUDGET_S) $(NUM_CORES)

early: $(PLACE_DEF)
	signoff run signoff/$(TOP).toml -D rev=$(REV) --early $(PLACE_DEF) --out $(B)/early

# Placed layout against the floorplan, scan and utilization targets. The
# bound is the base's share of the drop's 46%, as the outline record derives.
UTIL_MAX        := 42.6
FLOORPLAN_CHECK := $(PLACE_DIR)/check_floorplan.txt

check-floorplan: $(PLACE_DEF)
	@status=0; \
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --def $(PLACE_DEF) \
	    --util-max $(UTIL_MAX) --scan yes > $(FLOORPLAN_CHECK) 2>&1 || status=$$?; \
	grep -v -E '^\[(INFO|WARNING) ' $(FLOORPLAN_CHECK); \
	exit $$status

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Cells drawn smaller than a pixel vanish from the picture, so it is drawn at
# twice the width and scaled down. Sixty-four colours and no time stamp keep
# the file small and the same from run to run.
IMAGE       := $(PLACE_DIR)/placed.png
IMAGE_WIDTH := 800
DOC_IMAGE   := doc/images/placed.png

$(IMAGE): $(PLACE_DEF) scripts/placed_image.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_DIR)/lef/$(SRAM).lef \
	    DEF=$(PLACE_DEF) WIDTH=$$(( 2 * $(IMAGE_WIDTH) )) IMAGE=$@.full.png \
	    $(OPENROAD) -no_splash -exit scripts/placed_image.tcl > $(PLACE_DIR)/image.log 2>&1
	magick $@.full.png -resize $(IMAGE_WIDTH)x -colors 64 -strip $@.tmp.png
	test "$$(magick identify -format %w $@.tmp.png)" = $(IMAGE_WIDTH)
	rm $@.full.png
	mv $@.tmp.png $@

image: $(IMAGE)

doc-image: $(IMAGE)
	mkdir -p $(dir $(DOC_IMAGE))
	cp $(IMAGE) $(DOC_IMAGE)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Every step runs even after one fails, and ci fails if any did.
CI_DIR   := $(abspath $(BUILD))/ci
TEST_DIR := $(abspath $(BUILD))/tests
CI_STEPS := ci-function ci-model ci-solver ci-frontend ci-top ci-lanes ci-xcheck ci-flow \
            check-floorplan image

ci:
	@passed=0; failed=0; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); result=pass; \
	    else \
	        failed=$$((failed + 1)); result=FAIL; \
	    fi; \
	    echo "ci $$step: $$result ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "ci time: $$(( $$(date +%s) - begin )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants -j 8 --out $(CI_DIR)/signoff-function

ci-model:
	python3 -m pytest -q tests/model

ci-solver:
	env SOLVER_BUILD=$(TEST_DIR)/solver tests/solver/run.sh

ci-frontend:
	env FRONTEND_BUILD=$(TEST_DIR)/frontend tests/frontend/run.sh

ci-top:
	env BUILD_DIR=$(TEST_DIR)/top tests/top/run.sh

ci-lanes:
	env LANES3_BUILD=$(TEST_DIR)/lanes3 tests/lanes3/run.sh
	env LANES4_BUILD=$(TEST_DIR)/lanes4 tests/lanes4/run.sh

ci-xcheck:
	env XCHECK_BUILD=$(TEST_DIR)/xcheck tools/xcheck.sh

# The flow through placement, as CI runs it
ci-flow:
	scripts/ci_flow.sh

clean:
	rm -rf $(B)
