# ============================================================================
# Makefile : synthesis, layout, views and sign-off of the block
# ============================================================================

REV       ?= base
BUILD     ?= build
NUM_CORES ?= 8
PDK_ROOT  ?= /opt/pdk

# 1 places the lanes' job registers in the spine (flow/floorplan/regions.tcl)
SPINE_JOBS ?= 0

# d0's solvers in regions of the spine's quarters: NONE or EXCLUSIVE
# (flow/d0/regions.tcl)
SOLVER_REGIONS ?= NONE
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad

# eco1 is laid out with the drop's settings and c1 with c0's
LAYOUT_REV := $(if $(filter eco1,$(REV)),drop,$(if $(filter c1,$(REV)),c0,$(REV)))

include tools/flow.mk

TOP       := repair_analyzer
comma     := ,
space     := $(subst ,, )
B         := $(abspath $(BUILD))/$(REV)
STAMPS    := $(B)/stamps

# The RTL of the drop, eco1, b0, c0, c1 and d0 is a patched copy that the
# run itself makes, so the list is only ever expanded in recipes.
PATCHED   := $(filter drop eco1 b0 c0 c1 d0,$(REV))
RTL_DIR   := $(if $(PATCHED),$(B)/src/rtl,rtl)
RTL       ?= $(sort $(wildcard $(RTL_DIR)/*.sv))

.PHONY: all synth counts floorplan place cts route views check-views signoff signoff-revision def report check equiv early xcheck-netlist \
        check-floorplan cut-count congestion-map image doc-image doc-images ci ci-function ci-model ci-solver ci-frontend ci-top ci-lanes ci-xcheck ci-drop ci-eco1 ci-b0 ci-c0 ci-c1 ci-d0 ci-start-reset ci-flow clean FORCE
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

# The SRAM LEF gives no antenna values, so nets into it can break the rule in
# the GDS while the router's check passes. The run-time copy gives each input
# pin a gate area for the router to repair against.
SRAM_LEF_SOURCE := $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_LEF        := $(B)/lef/$(SRAM).lef

$(SRAM_LEF): $(SRAM_LEF_SOURCE)
	mkdir -p $(dir $@)
	sed -e '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.tmp
	test $$(grep -c 'ANTENNAGATEAREA 0.06' $@.tmp) -eq $$(grep -c 'DIRECTION INPUT' $<)
	mv $@.tmp $@

# b0's run-time cell LEF gives the router only the met1 of each pin whose li1
# holds an mcon that the LEF leaves out. The router then drops no mcon beside
# it, which merged with the hidden one on sdfstp_1's SET_B in the released
# layouts (ct.1_b). The released revisions keep the kit's LEF, and c0 and
# d0 take b0's.
CELL_LEF_SOURCE := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LEF        := $(B)/lef/sky130_fd_sc_hd_merged.lef
CELL_ACCESS     := $(if $(filter b0 c0 c1 d0,$(REV)),$(CELL_LEF))

$(CELL_LEF): $(CELL_LEF_SOURCE) scripts/cell_lef_access.py
	@$(KLAYOUT_PYTHON_CHECK)
	mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) scripts/cell_lef_access.py $< $@.tmp --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
	    > $(dir $@)cell_lef_access.txt || { cat $(dir $@)cell_lef_access.txt; exit 1; }
	mv $@.tmp $@

# The stock layer map of the GDS merge has no entry for fill, which then lands
# on numbers of its own. The run-time copy puts each metal's fill on its
# layer's fill datatype.
FILL_LAYERS := met1:36 met2:41 met3:34 met4:51 met5:59
KLAYOUT_LYT := $(B)/klayout/sky130hd.lyt

$(KLAYOUT_LYT): $(PLATFORM_DIR)/sky130hd.lyt
	mkdir -p $(dir $@)
	sed -e "s|layer_map('areaid.analog|layer_map($(foreach f,$(FILL_LAYERS),'$(word 1,$(subst :, ,$f)).FILL : $(word 2,$(subst :, ,$f))/28';)'areaid.analog|" $< > $@.tmp
	test $$(grep -o "\.FILL : [0-9]*/28" $@.tmp | wc -l) -eq $(words $(FILL_LAYERS))
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR     := $(B)/synth
NETLIST       := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := constraints/func.sdc

# The layout's reading of the functional constraints, as flow/config.mk sets it
LAYOUT_PERIOD_NS := $(shell sed -n 's/^export CLK_PERIOD_NS *= *//p' flow/config.mk)
LAYOUT_SDC_ENV   := CLK_PERIOD_NS=$(LAYOUT_PERIOD_NS) LAYOUT_SCAN_FREE=1
SYNTH_LEFS    := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
                 $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                 $(SRAM_DIR)/lef/$(SRAM).lef

# Flops without a scan twin, latches, plain clock gates and delay cells
SYNTH_DONT_USE := *probe* *lpflow* \
                  *__dfbbn_* *__dfbbp_* *__dfrbp_* *__dfrtn_* *__dfsbp_* *__dfxbp_* \
                  *__edfxbp_* *__edfxtp_* *__sdf* *__sedf* \
                  *__dlx* *__dlr* *__dlclkp_* *__dlygate* *__dlymetal*

SYNTH_ENV = DESIGN_NAME=$(TOP) $(LAYOUT_SDC_ENV) \
            SYNTH_RTL="$(abspath $(RTL))" \
            SYNTH_SDC=$(abspath $(SYNTH_SDC)) \
            SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
            SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIB)" \
            SYNTH_LEFS="$(SYNTH_LEFS)" \
            SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
            SYNTH_THREADS=$(NUM_CORES)

# Drop sources. The copy is made again whenever an input's content changes,
# which also replaces the record that a sign-off with --record wrote into it
# (runs/signoff.csv of the copy). The pictures of doc/images, which
# make doc-images writes, are no input: redrawn after the drop's recording
# sign-off (run clean-51ed7e5), they had the copy made again and its rows lost.
ifneq ($(PATCHED),)
SOURCE_DIR    := $(B)/src
SOURCE_LOG    := $(SOURCE_DIR)/apply.log
SOURCE_INPUTS := $(sort $(wildcard eco/drop/* $(if $(filter b0 c0 c1 d0,$(REV)),eco/eco1/*) \
                   $(if $(filter c0 c1 d0,$(REV)),eco/b0/*) $(if $(filter c1 d0,$(REV)),eco/c0/*) \
                   $(if $(filter d0,$(REV)),eco/c1/*) eco/$(REV)/*) design.json runs/signoff.csv \
                   $(shell find rtl model tests tb doc constraints flow signoff -type f \
                       -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' \
                       -not -path 'doc/images/*'))

$(STAMPS)/source.sha: FORCE
	@scripts/stamp.sh $@ $(SOURCE_INPUTS)

$(SOURCE_LOG): $(STAMPS)/source.sha
	rm -rf $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	eco/$(REV)/apply.sh $(SOURCE_DIR) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
endif

# Register clock gates of c0, c1 and d0: synthesis turns the load enable of each
# bank of 8 to 32 bits into a gate, outside the units and banks that the files
# of flow/gating name, and the gates' test enable is then joined to scan_en.
GATE_CELL      := sky130_fd_sc_hd__sdlclkp_4
GATE_BITS      := 8 16
GATE_UNITS     := flow/gating/ungated_units.txt
GATE_KEPT      := flow/gating/kept_banks.txt
GATE_FILES     := $(if $(filter c0 c1 d0,$(REV)),$(GATE_UNITS) $(GATE_KEPT) scripts/gate_scan_enable.py)
GATE_ENV        = SYNTH_GATE_CELL=$(GATE_CELL) SYNTH_GATE_BITS="$(GATE_BITS)" SYNTH_RESET_INPUTS="rst_n presetn"
GATE_SYNTH_ENV := $(if $(filter c0 c1 d0,$(REV)),$(GATE_ENV) SYNTH_UNGATED="$(abspath $(GATE_UNITS) $(GATE_KEPT))")

$(STAMPS)/synth.sha: FORCE $(SOURCE_LOG)
	@scripts/stamp.sh $@ -s "$(SYNTH_CMD) $(SYNTH_DONT_USE) $(LAYOUT_SDC_ENV)$(if $(GATE_FILES), $(GATE_CELL) $(GATE_BITS))" \
	    $(RTL) $(SYNTH_SDC) tools/synth.tcl tools/flow.mk $(SRAM_LIB_SOURCE) $(GATE_FILES)

$(NETLIST): $(STAMPS)/synth.sha $(SRAM_LIB)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	env $(SYNTH_ENV) $(GATE_SYNTH_ENV) SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	    SYNTH_STAGES=$(SYNTH_DIR)/stages $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1
	$(if $(GATE_FILES),python3 scripts/gate_scan_enable.py $@.tmp $@.tmp)
	mv $@.tmp $@

# The banks kept by slack: a trial synthesis of c0 that gates every bank
# outside the ungated units, read against b0's 100 MHz sign-off at ss. Run
# after that sign-off, and commit the list.
KEPT_BANKS_DIR       := $(SYNTH_DIR)/trial
KEPT_BANKS_SLACK     ?= $(abspath $(BUILD))/b0/signoff/$(TOP)_fast/timing/func/ss_100C_1v60/sta.tsv
KEPT_BANKS_THRESHOLD := 1.0
# A c0 layout's 100 MHz timing table at ss, with the kept banks ungated,
# releases the banks that have no endpoint under the threshold there
KEPT_BANKS_LAYOUT    ?=

.PHONY: kept-banks
kept-banks: $(SOURCE_LOG) $(SRAM_LIB)
	@test "$(REV)" = c0 || { echo "kept-banks: REV=c0 only"; exit 1; }
	@test -f $(KEPT_BANKS_SLACK) || { echo "kept-banks: no timing table $(KEPT_BANKS_SLACK)"; exit 1; }
	rm -rf $(KEPT_BANKS_DIR)
	mkdir -p $(KEPT_BANKS_DIR)
	env $(SYNTH_ENV) $(GATE_ENV) SYNTH_UNGATED="$(abspath $(GATE_UNITS))" SYNTH_NETLIST=$(KEPT_BANKS_DIR)/$(TOP).v \
	    SYNTH_REPORTS=$(KEPT_BANKS_DIR)/reports SYNTH_STAGES=$(KEPT_BANKS_DIR)/stages \
	    $(SYNTH_CMD) > $(KEPT_BANKS_DIR)/synth.log 2>&1
	python3 scripts/kept_banks.py --netlist $(KEPT_BANKS_DIR)/$(TOP).v --slack $(KEPT_BANKS_SLACK) \
	    --threshold $(KEPT_BANKS_THRESHOLD) $(if $(KEPT_BANKS_LAYOUT),--layout-slack $(KEPT_BANKS_LAYOUT)) > $(GATE_KEPT).tmp
	mv $(GATE_KEPT).tmp $(GATE_KEPT)
	@grep -m 1 "^# Trial" $(GATE_KEPT)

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
# c0's register banks are pulled together inside their fences at global
# placement by a weight on each bank's gated clock net, so that one gate
# serves a bank without copies (runs record the weight's trials), and so
# are c1's and d0's
BANK_WEIGHT := $(if $(filter c0 d0,$(LAYOUT_REV)),20)
BANK_VARS   := $(if $(BANK_WEIGHT),PRE_GLOBAL_PLACE_TCL=$(abspath flow/bank_weights.tcl) BANK_WEIGHT=$(BANK_WEIGHT))

# b0's, c0's and c1's global placement spreads to a density of 0.50 in place
# of the block's 0.55. At 0.55 c0's and c1's global routing stopped
# (GRT-0232) with 170 and 176% of the tracks asked at the corner of plane 3's
# count SRAM by the north edge (runs c0-route1, c1-route1), and at 0.50 the
# tightest gcell of c0 asked 142%. b0's routed at 0.55, but two of its nets
# went round the SRAMs for 2.3 mm and stayed over the slew limit at
# sign-off (release run of e501bf3); at 0.50 the route repair left no pin
# over it (run b0-density1).
PLACE_VARS  := $(if $(filter b0 c0,$(LAYOUT_REV)),PLACE_DENSITY=0.50)

# d0 is laid out in an outline of its own: its settings file reads the
# block's and replaces the outline
LAYOUT_CONFIG := flow/config$(if $(filter d0,$(REV)),_d0).mk

ORFS_DIR := $(B)/orfs
RESULTS  := $(ORFS_DIR)/results/sky130hd/$(TOP)/base
ORFS      = $(MAKE) --no-print-directory -C $(ORFS_DIR) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) WORK_HOME=$(ORFS_DIR) \
            FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) NUM_CORES=$(NUM_CORES) \
            BLOCK_NETLIST=$(NETLIST) SRAM_LIB_RUNTIME=$(SRAM_LIB) SRAM_LEF_RUNTIME=$(SRAM_LEF) \
            SPINE_JOBS=$(SPINE_JOBS) $(if $(filter d0,$(REV)),SOLVER_REGION_TYPE=$(SOLVER_REGIONS)) \
            KLAYOUT_TECH_FILE=$(KLAYOUT_LYT) \
            POST_DETAIL_ROUTE_TCL=$(abspath tools/route_repair.tcl) \
            $(if $(CELL_ACCESS),SC_LEF=$(CELL_ACCESS)) $(BANK_VARS) $(PLACE_VARS) $(ORFS_TOOL_VARS) \
            -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_DIR    := $(B)/floorplan
FLOORPLAN_DB     := $(FLOORPLAN_DIR)/$(TOP).odb
FLOORPLAN_INPUTS := $(sort flow/config.mk $(LAYOUT_CONFIG)) tools/flow.mk constraints/func.sdc flow/scan_swap.tcl \
                    $(sort $(wildcard flow/floorplan/*.tcl $(if $(filter d0,$(REV)),flow/d0/*.tcl)))

$(STAMPS)/floorplan.sha: FORCE $(NETLIST) $(SRAM_LIB) $(SRAM_LEF) $(CELL_ACCESS)
	@scripts/stamp.sh $@ -s "$(NUM_CORES) $(SPINE_JOBS)$(if $(filter d0,$(REV)), $(SOLVER_REGIONS))" $(NETLIST) $(SRAM_LIB) $(SRAM_LEF) $(CELL_ACCESS) $(FLOORPLAN_INPUTS)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	rm -rf $(ORFS_DIR)
	mkdir -p $(ORFS_DIR) $(FLOORPLAN_DIR)
	$(ORFS) do-yosys
	$(ORFS) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

floorplan: $(FLOORPLAN_DB)

PLACE_DIR    := $(B)/place
PLACE_DB     := $(PLACE_DIR)/$(TOP).odb
PLACE_INPUTS := flow/config.mk tools/flow.mk flow/scan_stitch.tcl flow/repair_limits.tcl \
                flow/spare_cells.tcl flow/spare_sites.py

$(STAMPS)/place.sha: FORCE $(FLOORPLAN_DB)
	@scripts/stamp.sh $@ -s "$(strip $(BANK_WEIGHT) $(PLACE_VARS))" $(STAMPS)/floorplan.sha $(PLACE_INPUTS) $(if $(BANK_WEIGHT),flow/bank_weights.tcl)

$(PLACE_DB): $(STAMPS)/place.sha
	mkdir -p $(PLACE_DIR)
	rm -f $(RESULTS)/3_* $(ORFS_DIR)/logs/sky130hd/$(TOP)/base/3_*
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(ORFS_DIR)/reports/sky130hd/$(TOP)/base/scan_chains.txt $(PLACE_DIR)/
	cp $(RESULTS)/3_place.sdc $(PLACE_DIR)/$(TOP).sdc
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

place: $(PLACE_DB)

CTS_DIR    := $(B)/cts
CTS_DB     := $(CTS_DIR)/$(TOP).odb
CTS_INPUTS := flow/config.mk tools/flow.mk constraints/func.sdc flow/tie_padding.tcl \
              flow/cts_prepare.tcl flow/cts_repair.tcl flow/clock_trunk.tcl \
              flow/floorplan/geometry.tcl

# The stock tree stage reads the placement from before the repair that
# follows placement. c0's, c1's and d0's continue from the repaired placement,
# the one that the floorplan check reads. The base, the drop, eco1 and b0 keep
# the stock start, with which their settings were closed.
CTS_START := $(if $(filter c0 d0,$(LAYOUT_REV)),repaired-placement)

$(STAMPS)/cts.sha: FORCE $(PLACE_DB)
	@scripts/stamp.sh $@ -s "$(CTS_START)" $(STAMPS)/place.sha $(CTS_INPUTS)

$(CTS_DB): $(STAMPS)/cts.sha
	mkdir -p $(CTS_DIR)
	rm -f $(RESULTS)/4_* $(ORFS_DIR)/logs/sky130hd/$(TOP)/base/4_*
	$(if $(CTS_START),cp $(RESULTS)/3_5_place_dp.odb $(CTS_DIR)/stock_start.odb)
	$(if $(CTS_START),cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb)
	$(ORFS) do-cts
	cp $(ORFS_DIR)/logs/sky130hd/$(TOP)/base/4_1_cts.log $(CTS_DIR)/cts.log
	cp $(RESULTS)/4_cts.sdc $(CTS_DIR)/$(TOP).sdc
	cp $(RESULTS)/4_cts.odb $@

cts: $(CTS_DB)

# Global and detailed routing, fill, the final report and the GDS. Pin shapes
# are copied to the drawing datatype, which the kit's DRC deck reads as metal,
# by the Python that has the klayout module: the first python3 on PATH may be
# another one (a virtual environment's), so the stage stops with a message
# when the named Python can't import the module.
KLAYOUT_PYTHON       ?= $(PYTHON_EXE)
KLAYOUT_PYTHON_CHECK  = test -n "$(KLAYOUT_PYTHON)" && $(KLAYOUT_PYTHON) -c 'import klayout.db' 2>/dev/null \
                        || { echo "ERROR: no Python with the klayout module (KLAYOUT_PYTHON='$(KLAYOUT_PYTHON)'); set PYTHON_EXE or KLAYOUT_PYTHON"; exit 1; }
ROUTE_DIR    := $(B)/route
ROUTE_DB     := $(ROUTE_DIR)/$(TOP).odb
ROUTE_DEF    := $(ROUTE_DIR)/$(TOP).def
ROUTE_GDS    := $(ROUTE_DIR)/$(TOP).gds
ROUTE_INPUTS := flow/config.mk tools/flow.mk flow/tie_padding.tcl flow/route_prepare.tcl \
                flow/route_antennas.tcl tools/route_repair.tcl scripts/antenna_check.tcl scripts/gds_pins.py \
                scripts/mcon_merge.py scripts/def_to_db.tcl

# The router drops an mcon on the li1 of a pin beside the cell's own mcon,
# which the LEF leaves out, and the two merge into a cut longer than the
# kit's 0.17 um (ct.1_b; four on sdfstp_1's SET_B in the base of run
# rec12-db5b1e5). The cut of each such via is taken out of the final DEF,
# its met1 kept as a patch over the pin's met1, the database is written
# again from the DEF, and the GDS is merged from it.
CELL_LEFS  = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
MCON_MERGE = $(KLAYOUT_PYTHON) scripts/mcon_merge.py $(RESULTS)/6_final.def $(RESULTS)/6_final.mcon.def \
                 --lef $(CELL_LEFS) --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds > $(ROUTE_DIR)/mcon_merge.txt \
                 || { cat $(ROUTE_DIR)/mcon_merge.txt; exit 1; }; \
             tail -n 1 $(ROUTE_DIR)/mcon_merge.txt; \
             mv $(RESULTS)/6_final.mcon.def $(RESULTS)/6_final.def; \
             env DEF_IN=$(RESULTS)/6_final.def LEFS="$(CELL_LEFS) $(SRAM_LEF)" DB_OUT=$(RESULTS)/6_final.odb \
                 $(PNR_CMD) scripts/def_to_db.tcl > $(ROUTE_DIR)/def_to_db.log 2>&1 \
                 || { tail -5 $(ROUTE_DIR)/def_to_db.log; exit 1; }

# b0, c0, c1 and d0 are not edited: the check must find no merged mcon
MCON_CHECK = $(KLAYOUT_PYTHON) scripts/mcon_merge.py --check $(RESULTS)/6_final.def \
                 --lef $(CELL_LEFS) --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds > $(ROUTE_DIR)/mcon_merge.txt \
                 || { cat $(ROUTE_DIR)/mcon_merge.txt; exit 1; }; \
             tail -n 1 $(ROUTE_DIR)/mcon_merge.txt

$(STAMPS)/route.sha: FORCE $(CTS_DB) $(KLAYOUT_LYT)
	@scripts/stamp.sh $@ $(STAMPS)/cts.sha $(ROUTE_INPUTS) $(KLAYOUT_LYT)

$(ROUTE_DB): $(STAMPS)/route.sha
	rm -f $(ROUTE_DIR)/$(TOP).spef
	mkdir -p $(ROUTE_DIR)
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(ORFS_DIR)/logs/sky130hd/$(TOP)/base/[56]_*
	$(ORFS) do-route do-finish
	@$(KLAYOUT_PYTHON_CHECK)
	$(if $(filter b0 c0 d0,$(LAYOUT_REV)),$(MCON_CHECK),$(MCON_MERGE))
	$(ORFS) do-gds
	$(KLAYOUT_PYTHON) scripts/gds_pins.py $(RESULTS)/6_final.gds $(ROUTE_DIR)/$(TOP).tmp.gds
	mv $(ROUTE_DIR)/$(TOP).tmp.gds $(ROUTE_GDS)
	cp $(RESULTS)/6_final.def $(ROUTE_DEF)
	cp $(RESULTS)/6_final.v $(ROUTE_DIR)/$(TOP).v
	cp $(RESULTS)/6_final.sdc $(ROUTE_DIR)/$(TOP).sdc
	cp $(ORFS_DIR)/reports/sky130hd/$(TOP)/base/5_route_drc.rpt $(ROUTE_DIR)/
	cp $(RESULTS)/6_final.odb $@

route: $(ROUTE_DB)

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
	env DATABASE=$(PLACE_DB) SDC=constraints/func.sdc CLK_PERIOD_NS=$(LAYOUT_PERIOD_NS) LIBS="$(SLOW_LIB) $(SRAM_LIB)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_CMD) scripts/report_timing.tcl > $@.tmp 2>&1
	mv $@.tmp $@

report: $(REPORT)
	@grep -E "^(wns|tns|worst)" $(REPORT)

CHECK_LOG := $(PLACE_DIR)/check.log

check: $(PLACE_DB) $(SRAM_LIB)
	scripts/check_layout.sh $(PLACE_DB) $(CHECK_LOG) \
	    "$(SLOW_LIB) $(SRAM_LIB)" "CLK_PERIOD_NS=$(LAYOUT_PERIOD_NS):constraints/func.sdc constraints/shift.sdc \
	    $(subst $(space),$(comma),$(LAYOUT_SDC_ENV)):constraints/func.sdc" \
	    $(PNR_CMD)

equiv: $(PLACE_V)
	$(EQUIV_CMD) $(PLACE_V) $(B)/equiv "$(abspath $(RTL))" "$(SLOW_LIB) $(SRAM_LIB)" \
	    $(SYNTH_DIR)/stages $(EQUIV_BUDGET_S) $(NUM_CORES)

early: $(PLACE_DEF)
	cd $(SIGNOFF_ROOT) && signoff run signoff/$(SIGNOFF_LEVEL).toml -D rev=$(REV) -D build=$(abspath $(BUILD)) \
	    --early $(PLACE_DEF) --out $(B)/early

# Placed layout against the floorplan, scan and utilization targets. The
# drop starts at 46% at most; the base's bound is that over the drop's
# measured growth of 1.07, as the outline record derives.
UTIL_MAX        := $(if $(PATCHED),46.0,43.0)

FLOORPLAN_DEF   := $(PLACE_DEF)
FLOORPLAN_FROM  := $(PLACE_DEF)
FLOORPLAN_CHECK := $(dir $(FLOORPLAN_DEF))check_floorplan.txt
# d0 also judges its 3:2 outline, the spine's halves and its four solvers,
# each in the spine's quarter beside its plane's list SRAM
FLOORPLAN_D0_ARGS := $(if $(filter d0,$(REV)),--aspect 1.5 --spine-halves yes --solvers 4)
FLOORPLAN_CHECK_ARGS = --util-max $(UTIL_MAX) --scan yes --spares yes $(FLOORPLAN_D0_ARGS)

check-floorplan: $(FLOORPLAN_FROM)
	@status=0; \
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --def $(FLOORPLAN_DEF) \
	    $(FLOORPLAN_CHECK_ARGS) > $(FLOORPLAN_CHECK) 2>&1 || status=$$?; \
	grep -v -E '^\[(INFO|WARNING) ' $(FLOORPLAN_CHECK); \
	exit $$status

# Each damage in turn on a copy of the placed layout. The check must newly
# fail exactly the checks that the damage names, beside any that the
# undamaged layout fails already.
FLOORPLAN_DAMAGE_DIR := $(B)/floorplan_damaged
FLOORPLAN_DAMAGES    := cluster-removed cluster-in-crossing input-open input-foreign-tie \
                        flop-on-scan-net flop-scan-swapped conb-abutted spare-unfixed cluster-short \
                        unused-spare-on-chain $(if $(filter d0,$(REV)),solver-out-of-quarter die-widened)

.PHONY: check-floorplan-damaged
check-floorplan-damaged: $(FLOORPLAN_FROM)
	@status=0; \
	dir=$(FLOORPLAN_DAMAGE_DIR); \
	rm -rf $$dir; \
	mkdir -p $$dir; \
	names() { tr ',' '\n' | sed -e 's/^ *//' -e '/^$$/d' | sort -u; }; \
	listed() { paste -s -d, - | sed -e 's/,/, /g' -e 's/^$$/none/'; }; \
	code=0; \
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --def $(FLOORPLAN_DEF) \
	    $(FLOORPLAN_CHECK_ARGS) > $$dir/undamaged.log 2>&1 || code=$$?; \
	if [ $$code -gt 1 ]; then \
	    echo "check-floorplan-damaged: FAIL, the undamaged layout could not be checked"; \
	    exit 1; \
	fi; \
	before=$$(sed -n 's/^check_floorplan: [0-9]* failed: //p' $$dir/undamaged.log | names); \
	echo "undamaged: fails $$(echo "$$before" | listed)"; \
	for damage in $(FLOORPLAN_DAMAGES); do \
	    start=$$(date +%s); \
	    def=$$dir/$$damage.def; \
	    if ! $(OPENROAD) -python -no_splash -exit scripts/damage_floorplan.py $$damage \
	            --def $(FLOORPLAN_DEF) --out $$def > $$dir/$$damage.damage.log 2>&1; then \
	        echo "damaged $$damage: FAIL, $$(grep -m 1 -E '^(damage_floorplan|\[ERROR)' $$dir/$$damage.damage.log)"; \
	        status=1; \
	        continue; \
	    fi; \
	    expect=$$(sed -n 's/^expect: //p' $$dir/$$damage.damage.log | names); \
	    what=$$(sed -n "s/^damage_floorplan: $$damage: //p" $$dir/$$damage.damage.log); \
	    code=0; \
	    $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --def $$def \
	        $(FLOORPLAN_CHECK_ARGS) > $$dir/$$damage.log 2>&1 || code=$$?; \
	    new=$$(sed -n 's/^check_floorplan: [0-9]* failed: //p' $$dir/$$damage.log | names | grep -vxF "$$before"); \
	    if [ $$code -eq 1 ] && [ -n "$$expect" ] && [ "$$new" = "$$expect" ]; then \
	        result="caught: $$(echo "$$new" | listed)"; \
	    else \
	        result="FAIL, exit $$code, newly failed: $$(echo "$$new" | listed), wanted: $$(echo "$$expect" | listed)"; \
	        status=1; \
	    fi; \
	    rm -f $$def; \
	    echo "damaged $$damage ($$what): $$result ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "check-floorplan-damaged: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

# Nets across the SRAM columns and the channel mouths against the tracks
# there, and the map of crowded gcells, from the global route of the last
# route run, or from the one that stopped
GRT_DB         = $(firstword $(wildcard $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt-failed.odb))
GRT_REPORT     := $(ORFS_DIR)/reports/sky130hd/$(TOP)/base/congestion.rpt
CUTS           := $(ROUTE_DIR)/cuts.txt
CONGESTION_MAP := $(ROUTE_DIR)/congestion.png

cut-count:
	@test -n "$(GRT_DB)" || { echo "cut-count: no global route in $(RESULTS)"; exit 1; }
	mkdir -p $(ROUTE_DIR)
	env DB=$(GRT_DB) ROUTE_PREPARE=flow/route_prepare.tcl REPORT=$(CUTS) \
	    $(PNR_CMD) scripts/cut_count.tcl > $(ROUTE_DIR)/cuts.log 2>&1 || { tail -20 $(ROUTE_DIR)/cuts.log; exit 1; }
	cat $(CUTS)

congestion-map: $(PLACE_DEF)
	python3 scripts/congestion_map.py $(GRT_REPORT) $(PLACE_DEF) $(SRAM_DIR)/lef/$(SRAM).lef \
	    $(ROUTE_DIR)/congestion.svg $(IMAGE_WIDTH)
	magick $(ROUTE_DIR)/congestion.svg -colors 64 -strip $(CONGESTION_MAP)

# Setup endpoints with less than ENDPOINT_BOUND ns of slack at the slow
# corner, by class of path (scripts/path_classes.py), on the routed layout
# with the flow's extraction. ENDPOINT_DB and ENDPOINT_SPEF can name another
# layout and its parasitics (sign-off's, say), and ENDPOINT_PERIOD a grade's
# clk period. ENDPOINT_STAGE=place reads the placed layout with parasitics
# estimated from placement and ideal clocks.
ENDPOINT_STAGE  ?= route
ENDPOINT_DB     ?= $(if $(filter place,$(ENDPOINT_STAGE)),$(PLACE_DB),$(ROUTE_DB))
ENDPOINT_SPEF   ?= $(if $(filter place,$(ENDPOINT_STAGE)),,$(firstword $(wildcard $(ROUTE_DIR)/$(TOP).spef $(RESULTS)/6_final.spef)))
ENDPOINT_SDC    ?= constraints/func.sdc
ENDPOINT_PERIOD ?= $(LAYOUT_PERIOD_NS)
ENDPOINT_BOUND  ?= 0
ENDPOINT_REPORT ?= $(B)/endpoints.txt

.PHONY: endpoint-classes
endpoint-classes: $(SRAM_LIB)
	@test -n "$(ENDPOINT_SPEF)" -o "$(ENDPOINT_STAGE)" = place || { echo "ERROR: no parasitics for $(ENDPOINT_DB)"; exit 1; }
	env DATABASE=$(ENDPOINT_DB) SPEF=$(ENDPOINT_SPEF) SDC=$(ENDPOINT_SDC) CLK_PERIOD_NS=$(ENDPOINT_PERIOD) SDC_DIR=$(SYNTH_SDC_DIR) \
	    $(if $(filter place,$(ENDPOINT_STAGE)),IDEAL_CLOCKS=1 PLATFORM_DIR=$(PLATFORM_DIR)) \
	    LIBS="$(SLOW_LIB) $(SRAM_LIB)" BOUND_NS=$(ENDPOINT_BOUND) REPORT=$(ENDPOINT_REPORT) \
	    $(PNR_CMD) scripts/endpoint_slack.tcl > $(ENDPOINT_REPORT).log 2>&1 || { tail -5 $(ENDPOINT_REPORT).log; exit 1; }
	@tail -n 1 $(ENDPOINT_REPORT).log
	@python3 scripts/path_classes.py --allow-empty $(ENDPOINT_REPORT)

# Clock insertion delay and skew of a built tree against the block's targets.
# CHECK_CLOCK_DB can name the CTS database. The routed layout takes the flow's
# extracted SPEF, any other layout estimated parasitics.
CHECK_CLOCK_DB      ?= $(ROUTE_DB)
CHECK_CLOCK_SPEF    ?= $(if $(filter $(ROUTE_DB),$(CHECK_CLOCK_DB)),$(firstword $(wildcard $(ROUTE_DIR)/$(TOP).spef $(RESULTS)/6_final.spef)))
CHECK_CLOCK_CORNERS ?= ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
CHECK_CLOCK_MODES   ?= func shift
CHECK_CLOCK_CAPS    ?= clk 3.5 0.6
CHECK_CLOCK_LOG     ?= $(B)/check_clock.txt

.PHONY: check-clock
check-clock: $(CHECK_CLOCK_DB) $(SRAM_LIB) $(SRAM_LEF)
	@status=0; \
	env CLOCK_LAYOUT=$(CHECK_CLOCK_DB) CLOCK_SPEF="$(CHECK_CLOCK_SPEF)" CLOCK_SRAM_LIB=$(SRAM_LIB) \
	    CLOCK_LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)" \
	    CLOCK_CELL_LIB_DIR=$(CELL_DIR)/lib CLOCK_RC_TCL=$(PLATFORM_DIR)/setRC.tcl CLOCK_SDC_DIR=constraints \
	    CLK_PERIOD_NS=$(LAYOUT_PERIOD_NS) \
	    CLOCK_CORNERS="$(CHECK_CLOCK_CORNERS)" CLOCK_MODES="$(CHECK_CLOCK_MODES)" CLOCK_CAPS="$(CHECK_CLOCK_CAPS)" \
	    $(PNR_CMD) scripts/check_clock_tree.tcl > $(CHECK_CLOCK_LOG) 2>&1 || status=$$?; \
	grep -v -E '^(\[(INFO|WARNING|ERROR EST-0005)|read |generated-by)' $(CHECK_CLOCK_LOG); \
	exit $$status

# Arrival at each kind of clock gate, each gate's delay and the register
# clock pins at one corner, on the same layout and parasitics as the check
CLOCK_LEVELS_CORNER ?= ss_100C_1v60

.PHONY: clock-levels
clock-levels: $(CHECK_CLOCK_DB) $(SRAM_LIB) $(SRAM_LEF)
	@status=0; \
	env CLOCK_LAYOUT=$(CHECK_CLOCK_DB) CLOCK_SPEF="$(CHECK_CLOCK_SPEF)" CLOCK_SRAM_LIB=$(SRAM_LIB) \
	    CLOCK_CELL_LIB_DIR=$(CELL_DIR)/lib CLOCK_RC_TCL=$(PLATFORM_DIR)/setRC.tcl CLOCK_SDC_DIR=constraints \
	    CLK_PERIOD_NS=$(LAYOUT_PERIOD_NS) CLOCK_CORNER=$(CLOCK_LEVELS_CORNER) \
	    $(PNR_CMD) scripts/clock_levels.tcl > $(B)/clock_levels.log 2>&1 || status=$$?; \
	grep -v -E '^(\[(INFO|WARNING)|read |generated-by)' $(B)/clock_levels.log; \
	exit $$status

# Setup slack at ss and hold slack at ff of each SRAM port's chip select and
# of the enable of the gate that clocks the port, on the routed layout with
# sign-off's parasitics of each corner, one corner a session. GRADE=fast
# reads the 100 MHz grade's run at its clk period.
ENABLE_SLACK_DIR     := $(B)/enable_slack$(if $(GRADE),_$(GRADE))
ENABLE_SLACK_CORNERS := ss_100C_1v60:$(SLOW_LIB) ff_n40C_1v95:$(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

.PHONY: sram-enable-slack
sram-enable-slack: $(SRAM_LIB)
	@test -n "$(GRADE_PERIOD)" || { echo "sram-enable-slack: $(GRADE_CONFIG) gives no CLK_PERIOD_NS"; exit 1; }
	@test -f $(ROUTE_DB) || { echo "sram-enable-slack: no routed layout $(ROUTE_DB)"; exit 1; }
	@mkdir -p $(ENABLE_SLACK_DIR)
	@for pair in $(ENABLE_SLACK_CORNERS); do \
	    corner=$${pair%%:*}; lib=$${pair#*:}; \
	    spef=$(SIGNOFF_DIR)/$(TOP)$(if $(GRADE),_$(GRADE))/parasitics/$$corner.spef; \
	    test -f $$spef || { echo "sram-enable-slack: no parasitics $$spef"; exit 1; }; \
	    env DATABASE=$(ROUTE_DB) SPEF=$$spef SDC=$(VIEWS_SDC_DIR)/func.sdc CLK_PERIOD_NS=$(GRADE_PERIOD) \
	        SDC_DIR=$(SYNTH_SDC_DIR) LIBS="$$lib $(SRAM_LIB)" CORNER=$$corner \
	        REPORT=$(ENABLE_SLACK_DIR)/$$corner.txt \
	        $(PNR_CMD) scripts/sram_enable_slack.tcl > $(ENABLE_SLACK_DIR)/$$corner.log 2>&1 \
	        || { tail -n 3 $(ENABLE_SLACK_DIR)/$$corner.log; echo "sram-enable-slack: FAIL at $$corner"; exit 1; }; \
	    cat $(ENABLE_SLACK_DIR)/$$corner.txt; \
	done

# Setup and hold slack at ss of each solver's paths at the list SRAM that it
# reads: the half-cycle read into the capture registers, the captured word
# into the solver, and the address and controls into port 0, on the routed
# layout with sign-off's parasitics. GRADE=fast reads the 100 MHz grade's run,
# at the clk period of that grade's configuration of the revision.
# SOLVER_SLACK_DIR can name a folder outside the build.
SOLVER_SLACK_DIR    ?= $(B)/solver_slack
SOLVER_SLACK_CORNER := ss_100C_1v60
SOLVER_SLACK_RUN     = $(SIGNOFF_LEVEL)$(if $(GRADE),_$(GRADE))

.PHONY: solver-sram-slack
solver-sram-slack: $(SRAM_LIB)
	@config=$(SIGNOFF_ROOT)/signoff/$(SOLVER_SLACK_RUN).toml; \
	period=$$(sed -n 's/^vars *= *{ *CLK_PERIOD_NS *= *"\([0-9.]*\)".*/\1/p' $$config); \
	spef=$(SIGNOFF_DIR)/$(SOLVER_SLACK_RUN)/parasitics/$(SOLVER_SLACK_CORNER).spef; \
	report=$(SOLVER_SLACK_DIR)/$(SOLVER_SLACK_RUN).txt; \
	test -n "$$period" || { echo "solver-sram-slack: $$config gives no CLK_PERIOD_NS"; exit 1; }; \
	test -f $(ROUTE_DB) || { echo "solver-sram-slack: no routed layout $(ROUTE_DB)"; exit 1; }; \
	test -f $$spef || { echo "solver-sram-slack: no parasitics $$spef"; exit 1; }; \
	mkdir -p $(SOLVER_SLACK_DIR); \
	env DATABASE=$(ROUTE_DB) SPEF=$$spef SDC=$(VIEWS_SDC_DIR)/func.sdc CLK_PERIOD_NS=$$period \
	    SDC_DIR=$(SYNTH_SDC_DIR) LIBS="$(SLOW_LIB) $(SRAM_LIB)" CORNER=$(SOLVER_SLACK_CORNER) REPORT=$$report \
	    $(PNR_CMD) scripts/solver_sram_slack.tcl > $${report%.txt}.log 2>&1 \
	    || { tail -n 3 $${report%.txt}.log; echo "solver-sram-slack: FAIL"; exit 1; }; \
	cat $$report

# Clock network power of each sign-off run of a revision by class (trunk,
# ungated leaves, gates, bank gates, gated leaves, pclk), with each gate's
# open share and the registers' clock-pin power, from the power check's own
# inputs. The classes must add up to sign-off's clock figure. OpenROAD reads
# the database that sign-off writes. CLOCK_POWER_DIR can name another
# folder, and scripts/clock_power_compare.py sets two revisions side by side.
CLOCK_POWER_DIR ?= $(B)/clock_power

.PHONY: clock-power-classes
clock-power-classes:
	@mkdir -p $(CLOCK_POWER_DIR)
	@for config in $(SIGNOFF_CONFIGS); do \
	    dir=$(SIGNOFF_DIR)/$$config; \
	    test -f $$dir/report.json || { echo "clock-power-classes: no sign-off run in $$dir"; exit 1; }; \
	    env LIBS="$(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $$dir/power/macro0.lib" \
	        DATABASE=$$dir/layout/final.odb SPEF=$$dir/parasitics/tt_025C_1v80.spef \
	        SDC=$$dir/power/ports.sdc ACTIVITY=$$dir/activity/activity.tcl SIGNOFF_REPORT=$$dir/report.json \
	        CLASSES=$(CLOCK_POWER_DIR)/classes_$$config.tsv GATES=$(CLOCK_POWER_DIR)/gates_$$config.tsv \
	        LABEL=$(REV)_$$config \
	        $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_power_classes.tcl \
	        > $(CLOCK_POWER_DIR)/$$config.log 2>&1 || { tail -n 5 $(CLOCK_POWER_DIR)/$$config.log; exit 1; }; \
	    grep -v -E '^\[(INFO|WARNING)' $(CLOCK_POWER_DIR)/$$config.log; \
	done

# Hand-off views of the routed block, one corner and mode a session, because
# with several corners loaded the fast view takes the slow clock-to-output.
# The driving cells of the constraints are left out of the timing views, or
# they would count into every arc. The modes differ at the ports (case
# analysis on scan_en, test_mode and scan_in, other budgets and periods), so
# each mode has its own timing view. The SDC of each mode is written at the
# slow corner, and the netlists and the abstract at the typical one. The drop
# takes the constraints of its patched sources. VIEWS_THREADS limits the
# sessions without a change to NUM_CORES, which the layout's stamps hold.
# GRADE=fast writes the views of the 100 MHz grade into views_fast, with the
# clk period that the grade's sign-off configuration gives the functional
# constraints. The GDS, abstract and netlists are the same layout's at both
# grades.
GRADE          ?=
GRADE_CONFIG   := signoff/$(TOP)$(if $(GRADE),_$(GRADE)).toml
GRADE_PERIOD   := $(shell sed -n 's/^vars *= *{ *CLK_PERIOD_NS *= *"\([0-9.]*\)".*/\1/p' $(GRADE_CONFIG))
VIEWS_DIR      := $(B)/views$(if $(GRADE),_$(GRADE))
VIEWS_LOGS     := $(VIEWS_DIR)_logs
VIEW_CORNERS   := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
VIEW_MODES     := func shift
SDC_CORNER     := ss_100C_1v60
NETLIST_CORNER := tt_025C_1v80
REPORT_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEWS_THREADS  ?= $(NUM_CORES)
VIEWS_SDC_DIR  := $(if $(PATCHED),$(B)/src/constraints,constraints)
RCX_DIR        := $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEWS_SCRIPTS  := scripts/write_handoff.tcl scripts/timing_groups.tcl

views: $(ROUTE_DB) $(SRAM_LIB) $(VIEWS_SCRIPTS)
	@test -n "$(GRADE_PERIOD)" || { echo "ERROR: $(GRADE_CONFIG) gives no CLK_PERIOD_NS"; exit 1; }
	rm -rf $(VIEWS_DIR) $(VIEWS_LOGS)
	mkdir -p $(VIEWS_DIR)/timing $(VIEWS_LOGS)
	cp $(ROUTE_GDS) $(VIEWS_DIR)/$(TOP).gds
	for mode in $(VIEW_MODES); do \
	    sdc=$(VIEWS_SDC_DIR)/$$mode.sdc; \
	    echo "views $$mode: $$sdc at clk $(GRADE_PERIOD) ns"; \
	    sed -e '/set_driving_cell/d' $$sdc > $(VIEWS_LOGS)/$$mode.model.sdc; \
	    sed -n -e '/set_driving_cell/p' $$sdc > $(VIEWS_LOGS)/$$mode.drive.sdc; \
	done
	@for pair in $(VIEW_CORNERS); do \
	    corner=$${pair%%:*}; rules=$${pair##*:}; \
	    for mode in $(VIEW_MODES); do \
	        outputs=""; \
	        if [ $$mode = $(firstword $(VIEW_MODES)) ]; then \
	            outputs="$$outputs RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$$rules.calibre"; \
	        fi; \
	        if [ $$corner:$$mode = $(NETLIST_CORNER):$(firstword $(VIEW_MODES)) ]; then \
	            outputs="$$outputs LEF_OUT=$(VIEWS_DIR)/$(TOP).lef VERILOG_OUT=$(VIEWS_DIR)/$(TOP).v"; \
	            outputs="$$outputs SUPPLY_VERILOG_OUT=$(VIEWS_DIR)/$(TOP).supply.v"; \
	        fi; \
	        if [ $$corner = $(SDC_CORNER) ]; then \
	            outputs="$$outputs SDC_OUT=$(VIEWS_DIR)/$(TOP)_$$mode.sdc"; \
	        fi; \
	        if echo " $(REPORT_CORNERS) " | grep -q " $$corner "; then \
	            outputs="$$outputs REPORT=$(VIEWS_DIR)/timing/$${corner}_$$mode.rpt"; \
	            outputs="$$outputs SUMMARY=$(VIEWS_DIR)/timing/$${corner}_$$mode.summary"; \
	        fi; \
	        start=$$(date +%s); \
	        env THREADS=$(VIEWS_THREADS) DATABASE=$(ROUTE_DB) DESIGN=$(TOP) CORNER=$$corner MODE=$$mode \
	            CLK_PERIOD_NS=$(GRADE_PERIOD) \
	            LIBS="$(CELL_DIR)/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	            MODEL_SDC=$(VIEWS_LOGS)/$$mode.model.sdc DRIVE_SDC=$(VIEWS_LOGS)/$$mode.drive.sdc \
	            SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef LIB_OUT=$(VIEWS_DIR)/$(TOP)_$${mode}_$$corner.lib \
	            $$outputs $(PNR_CMD) scripts/write_handoff.tcl > $(VIEWS_LOGS)/$${corner}_$$mode.log 2>&1 \
	            || { tail -20 $(VIEWS_LOGS)/$${corner}_$$mode.log; exit 1; }; \
	        echo "views $$corner $$mode: $$(( $$(date +%s) - start )) s"; \
	    done; \
	done
	@cat $(VIEWS_DIR)/timing/*.summary

# The views read back, one corner and mode a session: the abstract and the
# timing view in a parent that holds the block as one instance, the netlist
# with its SPEF and SDC timed again against the report summaries, the netlist
# with supplies, and the GDS in KLayout. A missing or empty view fails, and so
# does a check that could not run. CHECK_VIEWS_DIR can name a copy.
CHECK_VIEWS_DIR  ?= $(VIEWS_DIR)
CHECK_VIEWS_LOGS  = $(CHECK_VIEWS_DIR)_check
DIE_SIZE         := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' $(LAYOUT_CONFIG)))
VIEW_CORNER_NAMES = $(foreach pair,$(VIEW_CORNERS),$(firstword $(subst :, ,$(pair))))
VIEW_FILES        = $(TOP).gds $(TOP).lef $(TOP).v $(TOP).supply.v \
                    $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc) \
                    $(foreach corner,$(VIEW_CORNER_NAMES),$(TOP)_$(corner).spef \
                        $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode)_$(corner).lib)) \
                    $(foreach corner,$(REPORT_CORNERS),$(foreach mode,$(VIEW_MODES), \
                        timing/$(corner)_$(mode).rpt timing/$(corner)_$(mode).summary))
CHECK_LEFS        = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)

# The GDS must hold fill on every layer of the fill step's rules, which the
# stock flow resolves from its own settings and the platform's. No met1 fill
# fits: the rules keep fill 3 um from any other met1, and no point of the
# core lies that far from met1, with the follow-pin rails 0.48 um wide at the
# 2.72 um row pitch and the SRAMs' met1 blockage over the macros.
FLOW_QUERY = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
             WORK_HOME=$(ORFS_DIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
FILL_EMPTY := met1

.PHONY: check-views check-views-damaged
check-views: $(SRAM_LIB) $(SRAM_LEF) $(KLAYOUT_LYT)
	@status=0; \
	rm -rf $(CHECK_VIEWS_LOGS); \
	mkdir -p $(CHECK_VIEWS_LOGS); \
	for file in $(VIEW_FILES); do \
	    test -s $(CHECK_VIEWS_DIR)/$$file || { echo "FAULT: $$file is missing or empty"; status=1; }; \
	done; \
	if ! ( $(KLAYOUT_PYTHON_CHECK) ); then \
	    status=1; \
	else \
	    flow=$$($(FLOW_QUERY) print-USE_FILL print-FILL_CONFIG) || flow=; \
	    $(KLAYOUT_PYTHON) scripts/check_gds.py $(CHECK_VIEWS_DIR)/$(TOP).gds $(TOP) --die $(DIE_SIZE) \
	        --use-fill "$$(echo "$$flow" | sed -n 's/^USE_FILL: *//p')" \
	        --fill-rules "$$(echo "$$flow" | sed -n 's/^FILL_CONFIG: *//p')" \
	        --layer-map $(KLAYOUT_LYT) --empty $(FILL_EMPTY) || status=1; \
	fi; \
	for corner in $(VIEW_CORNER_NAMES); do \
	    for mode in $(VIEW_MODES); do \
	        log=$(CHECK_VIEWS_LOGS)/parent_$${mode}_$$corner.log; \
	        env VIEWS_TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef VIEWS_LEF=$(CHECK_VIEWS_DIR)/$(TOP).lef \
	            VIEWS_LIB=$(CHECK_VIEWS_DIR)/$(TOP)_$${mode}_$$corner.lib VIEWS_DESIGN=$(TOP) \
	            VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_DIE="$(DIE_SIZE)" VIEWS_WORK=$(CHECK_VIEWS_LOGS) \
	            $(PNR_CMD) scripts/check_views.tcl > $$log 2>&1 || status=1; \
	        grep -v -E '^(\[(INFO|WARNING)|read |generated-by)' $$log; \
	        log=$(CHECK_VIEWS_LOGS)/block_$${mode}_$$corner.log; \
	        reports=""; \
	        if echo " $(REPORT_CORNERS) " | grep -q " $$corner "; then \
	            reports="BLOCK_REPORT=$(CHECK_VIEWS_DIR)/timing/$${corner}_$$mode.rpt"; \
	            reports="$$reports BLOCK_SUMMARY=$(CHECK_VIEWS_DIR)/timing/$${corner}_$$mode.summary"; \
	            [ $$corner = $(SDC_CORNER) ] && reports="$$reports BLOCK_RETIME=1"; \
	        fi; \
	        env BLOCK_TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef BLOCK_LEFS="$(CHECK_LEFS)" \
	            BLOCK_LIBS="$(CELL_DIR)/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" BLOCK_DESIGN=$(TOP) \
	            BLOCK_CORNER=$$corner BLOCK_MODE=$$mode BLOCK_NETLIST=$(CHECK_VIEWS_DIR)/$(TOP).v BLOCK_SUPPLY=0 \
	            BLOCK_SPEF=$(CHECK_VIEWS_DIR)/$(TOP)_$$corner.spef BLOCK_SDC=$(CHECK_VIEWS_DIR)/$(TOP)_$$mode.sdc \
	            $$reports $(PNR_CMD) scripts/check_block_views.tcl > $$log 2>&1 || status=1; \
	        grep -v -E '^(\[(INFO|WARNING)|read |generated-by)' $$log; \
	    done; \
	done; \
	log=$(CHECK_VIEWS_LOGS)/block_supply.log; \
	env BLOCK_TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef BLOCK_LEFS="$(CHECK_LEFS)" \
	    BLOCK_LIBS="$(CELL_DIR)/lib/sky130_fd_sc_hd__$(NETLIST_CORNER).lib $(SRAM_LIB)" BLOCK_DESIGN=$(TOP) \
	    BLOCK_CORNER=$(NETLIST_CORNER) BLOCK_MODE=$(firstword $(VIEW_MODES)) \
	    BLOCK_NETLIST=$(CHECK_VIEWS_DIR)/$(TOP).supply.v BLOCK_SUPPLY=1 \
	    $(PNR_CMD) scripts/check_block_views.tcl > $$log 2>&1 || status=1; \
	grep -v -E '^(\[(INFO|WARNING)|read |generated-by)' $$log; \
	echo "check-views: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

# Each damage in turn on a copy of the views, which check-views must fail
DAMAGE_DIR := $(B)/views_damaged
DAMAGES    := liberty-truncated lef-pin-deleted spef-deleted spef-truncated gds-truncated gds-fill-deleted \
              netlist-truncated supply-pins-open sdc-truncated summary-garbled report-deleted

check-views-damaged:
	@status=0; \
	for damage in $(DAMAGES); do \
	    start=$$(date +%s); \
	    rm -rf $(DAMAGE_DIR) $(DAMAGE_DIR)_check; \
	    cp -a $(VIEWS_DIR) $(DAMAGE_DIR); \
	    env KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) scripts/damage_views.sh $(DAMAGE_DIR) $(TOP) $$damage \
	        || { status=1; continue; }; \
	    if $(MAKE) --no-print-directory check-views CHECK_VIEWS_DIR=$(DAMAGE_DIR) > $(DAMAGE_DIR).log 2>&1; then \
	        result=FAIL; status=1; \
	    else \
	        result="caught: $$(grep -m 1 -E '^(FAULT|ERROR)' $(DAMAGE_DIR).log)"; \
	    fi; \
	    echo "damaged $$damage: $$result ($$(( $$(date +%s) - start )) s)"; \
	done; \
	rm -rf $(DAMAGE_DIR) $(DAMAGE_DIR)_check; \
	echo "check-views-damaged: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

# Shift through every scan chain of a layout netlist. SCAN_NETLIST can name
# the routed netlist, whose chains are the ones stitched at placement.
SCAN_NETLIST ?= $(PLACE_V)
SCAN_CHAINS  ?= $(PLACE_DIR)/scan_chains.txt
SCAN_THREADS ?= 4
SCAN_DIR     := $(B)/scan_shift

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST)
	env CELL_MODELS=$(CELL_DIR)/verilog SCAN_THREADS=$(SCAN_THREADS) \
	    tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)

# ----------------------------------------------------------------------------
# Mutants of eco1
# ----------------------------------------------------------------------------
# Each changed line of the eco1 RTL is mutated on its own and run against
# the bench runs and the top smoke test, in a patched copy that the run
# makes. ECO1_MUTANTS can name a few mutants by number.
ECO1_MUTANT_DIR ?= $(abspath $(BUILD))/tests/eco1_mutants
ECO1_MUTANTS    ?=

.PHONY: eco1-mutants
eco1-mutants:
	env ECO1_MUTANT_BUILD=$(abspath $(ECO1_MUTANT_DIR)) MUTANT_SIM=tools/mutant_sim.sh \
	    tests/eco1/run.sh $(ECO1_MUTANTS)

# ----------------------------------------------------------------------------
# Mutants of b0
# ----------------------------------------------------------------------------
# Each changed line of the b0 RTL is mutated on its own and run against the
# bench runs, the top smoke test and the four-solver test, in a patched copy
# that the run makes. A catch is by the SRAM gate assertion, by a testbench
# check, or by both. B0_MUTANTS can name a few mutants by number.
B0_MUTANT_DIR  ?= $(abspath $(BUILD))/tests/b0_mutants
B0_MUTANT_JOBS ?= 4
B0_MUTANTS     ?=

.PHONY: b0-mutants
b0-mutants:
	env B0_MUTANT_BUILD=$(abspath $(B0_MUTANT_DIR)) B0_MUTANT_JOBS=$(B0_MUTANT_JOBS) \
	    MUTANT_SIM=tools/mutant_sim.sh MUTANT_RUN_ARGS="$(MUTANT_RUN_ARGS)" tests/b0/run.sh $(B0_MUTANTS)

# ----------------------------------------------------------------------------
# b0 against eco1
# ----------------------------------------------------------------------------
# Every bench run of eco1 and of b0, with the ports traced on both clocks, in
# patched copies that the run makes. The traces must match cycle for cycle,
# except the data of ID reads.
B0_COMPARE_DIR ?= $(abspath $(BUILD))/tests/b0_compare

.PHONY: b0-compare
b0-compare:
	env B0_COMPARE_BUILD=$(abspath $(B0_COMPARE_DIR)) MUTANT_SIM=tools/mutant_sim.sh \
	    tests/b0/compare.sh

# ----------------------------------------------------------------------------
# Power by unit
# ----------------------------------------------------------------------------
# Sign-off's power of each instance split among the units (flops, clock
# network shared by the register clock pins below it, logic), and the
# register banks found by their hold logic with the share of the workload in
# which each loads, from the sign-off run of each grade. The trial gates'
# saving is estimated against b0 with GATING_TRIAL, a gated netlist.
POWER_UNITS_DIR := $(B)/power_units
GATING_TRIAL    ?=

.PHONY: power-units
power-units:
	@mkdir -p $(POWER_UNITS_DIR)
	@for config in $(SIGNOFF_CONFIGS); do \
	    dir=$(SIGNOFF_DIR)/$$config; \
	    python3 scripts/unit_power.py --netlist $$dir/layout/final.v --power $$dir/power/instances.tsv \
	        --macro-liberty $$dir/power/macro0.lib --report $$dir/report.json \
	        --out $(POWER_UNITS_DIR)/units_$$config.tsv || exit 1; \
	    python3 scripts/load_duty.py --netlist $$dir/layout/final.v --activity $$dir/activity/activity.tcl \
	        --macro-liberty $$dir/power/macro0.lib --out $(POWER_UNITS_DIR) --label $$config || exit 1; \
	    if [ -n "$(GATING_TRIAL)" ]; then \
	        python3 scripts/gating_saving.py --netlist $$dir/layout/final.v --power $$dir/power/instances.tsv \
	            --activity $$dir/activity/activity.tcl --macro-liberty $$dir/power/macro0.lib \
	            --trial $(GATING_TRIAL) --out $(POWER_UNITS_DIR)/gating_$$config.tsv || exit 1; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Activity and power by front-end sub-unit
# ----------------------------------------------------------------------------
# The cycles in which each sub-unit's registers load on the power workload at
# each grade's period, from a cycle trace of the RTL, with the shut cycles of
# the gates whose enables SUBUNIT_GATES names; and sign-off's clock and flop
# power split by sub-unit, the clock below the lane gates counted apart.
SUBUNIT_DIR     := $(B)/subunits
SUBUNIT_SOURCE  ?= $(SOURCE_DIR)
SUBUNIT_GATES   ?= $(if $(filter c0,$(REV)),g_lane[*].u_lane.repair_clock_enable)
SUBUNIT_PERIODS := $(TOP):12 $(TOP)_fast:10

.PHONY: subunit-activity subunit-power subunit-damaged
subunit-activity: $(if $(PATCHED),$(SOURCE_LOG))
	@mkdir -p $(SUBUNIT_DIR)
	@for pair in $(SUBUNIT_PERIODS); do \
	    config=$${pair%%:*}; period=$${pair##*:}; \
	    python3 scripts/subunit_activity.py --source $(SUBUNIT_SOURCE) --build $(SUBUNIT_DIR)/activity_$$config \
	        --period-ns $$period $(foreach gate,$(SUBUNIT_GATES),--gate '$(gate)') \
	        $(if $(wildcard $(NETLIST)),--netlist $(NETLIST)) \
	        --out $(SUBUNIT_DIR)/activity_$$config.tsv || exit 1; \
	done

subunit-power: $(if $(PATCHED),$(SOURCE_LOG))
	@mkdir -p $(SUBUNIT_DIR)
	@for config in $(SIGNOFF_CONFIGS); do \
	    python3 scripts/subunit_power.py --signoff $(SIGNOFF_DIR)/$$config --source $(SUBUNIT_SOURCE) \
	        --out $(SUBUNIT_DIR)/power_$$config.tsv || exit 1; \
	done

subunit-damaged: $(if $(PATCHED),$(SOURCE_LOG))
	tests/c0/subunit_damaged.sh $(SUBUNIT_SOURCE) $(SIGNOFF_DIR)/$(TOP) $(SUBUNIT_DIR)/damaged

# ----------------------------------------------------------------------------
# c0 against b0
# ----------------------------------------------------------------------------
# Every bench run of b0's RTL and of c0, with the ports traced on both clocks,
# in patched copies that the run makes. C0_SIDE picks c0's RTL (rtl), its
# synthesized netlist (synth) or its routed netlist (route), and a netlist
# runs on the kit's cell models. The traces must match cycle for cycle,
# except the data of ID reads.
C0_SIDE          ?= rtl
C0_COMPARE_DIR   ?= $(abspath $(BUILD))/tests/c0_compare_$(C0_SIDE)
C0_NETLIST_synth := $(abspath $(BUILD))/c0/synth/$(TOP).v
C0_NETLIST_route := $(abspath $(BUILD))/c0/route/$(TOP).v

.PHONY: c0-compare
c0-compare:
	@test -n "$(filter rtl synth route,$(C0_SIDE))" || { echo "c0-compare: C0_SIDE is rtl, synth or route"; exit 1; }
	@test "$(C0_SIDE)" = rtl || test -s $(C0_NETLIST_$(C0_SIDE)) \
	    || { echo "c0-compare: no netlist $(C0_NETLIST_$(C0_SIDE)), make REV=c0 $(C0_SIDE) first"; exit 1; }
	env C0_COMPARE_BUILD=$(abspath $(C0_COMPARE_DIR)) C0_COMPARE_LABEL=c0-$(C0_SIDE) MUTANT_SIM=tools/mutant_sim.sh \
	    CELL_MODELS=$(CELL_DIR)/verilog tests/c0/compare.sh $(C0_NETLIST_$(C0_SIDE))

# c0's front end against b0's by register correspondence, with b0's source
# against itself and a copy with an enable narrowed by one cycle, which must
# fail. C0_PROOF_SOURCES may name a b0 and a c0 source folder in place of
# the patch series.
C0_PROOF_DIR     ?= $(abspath $(BUILD))/tests/c0_proof
C0_PROOF_SOURCES ?=

.PHONY: c0-proof
c0-proof:
	tests/c0/formal/run.sh $(C0_PROOF_DIR) $(C0_PROOF_SOURCES)

# Mutants of c0's must-repair gate, against the bench runs, the top smoke
# test, the four-solver test and the front-end test. C0_GATE_SOURCE can name
# a source tree, else eco/c0 is applied. C0_GATE_MUTANTS names a few.
C0_GATE_MUTANT_DIR  ?= $(abspath $(BUILD))/tests/c0_gate_mutants
C0_GATE_MUTANT_JOBS ?= 4
C0_GATE_MUTANTS     ?=

.PHONY: c0-gate-mutants
c0-gate-mutants:
	env C0_GATE_MUTANT_BUILD=$(abspath $(C0_GATE_MUTANT_DIR)) C0_GATE_MUTANT_JOBS=$(C0_GATE_MUTANT_JOBS) \
	    MUTANT_SIM=tools/mutant_sim.sh MUTANT_RUN_ARGS="$(MUTANT_RUN_ARGS)" tests/c0/gate_mutants.sh $(C0_GATE_MUTANTS)

# ----------------------------------------------------------------------------
# c1 against c0
# ----------------------------------------------------------------------------
# Every bench run of c0's RTL and of c1, with the ports traced on both clocks,
# in patched copies that the run makes, and c1's own runs on c1 alone. C1_SIDE
# picks c1's RTL (rtl), its synthesized netlist (synth) or its routed netlist
# (route). The traces must match cycle for cycle, except the data of ID reads
# and bit 27 of the map headers, which must be set exactly in the maps that
# the cases flag.
C1_SIDE          ?= rtl
C1_COMPARE_DIR   ?= $(abspath $(BUILD))/tests/c1_compare_$(C1_SIDE)
C1_NETLIST_synth ?= $(abspath $(BUILD))/c1/synth/$(TOP).v
C1_NETLIST_route ?= $(abspath $(BUILD))/c1/route/$(TOP).v

.PHONY: c1-compare
c1-compare:
	@test -n "$(filter rtl synth route,$(C1_SIDE))" || { echo "c1-compare: C1_SIDE is rtl, synth or route"; exit 1; }
	@test "$(C1_SIDE)" = rtl || test -s $(C1_NETLIST_$(C1_SIDE)) \
	    || { echo "c1-compare: no netlist $(C1_NETLIST_$(C1_SIDE)), make REV=c1 $(C1_SIDE) first"; exit 1; }
	env C1_COMPARE_BUILD=$(abspath $(C1_COMPARE_DIR)) C1_COMPARE_LABEL=c1-$(C1_SIDE) MUTANT_SIM=tools/mutant_sim.sh \
	    CELL_MODELS=$(CELL_DIR)/verilog tests/c1/compare.sh $(C1_NETLIST_$(C1_SIDE))

# Mutants of every changed line of c1's RTL, against the bench runs, the top
# smoke test and the flag probe, in a patched copy that the run makes.
# C1_MUTANTS can name a few mutants by number.
C1_MUTANT_DIR  ?= $(abspath $(BUILD))/tests/c1_mutants
C1_MUTANT_JOBS ?= 4
C1_MUTANTS     ?=

.PHONY: c1-mutants
c1-mutants:
	env C1_MUTANT_BUILD=$(abspath $(C1_MUTANT_DIR)) C1_MUTANT_JOBS=$(C1_MUTANT_JOBS) MUTANT_SIM=tools/mutant_sim.sh \
	    tests/c1/run.sh $(C1_MUTANTS)

# ----------------------------------------------------------------------------
# d0 against c1
# ----------------------------------------------------------------------------
# Every bench run of c1's RTL and of d0, with the ports, both resets and the
# write data traced, in patched copies that the run makes. D0_SIDE picks
# d0's RTL (rtl), its synthesized netlist (synth) or its routed netlist
# (route). d0's map of plane 3 can leave sooner and move every later region,
# so the runs are compared region by region: the same words in every
# complete region and the same accesses at its end, ID reads aside, the same
# words in order where both sent them in a cut region, and no word of d0
# later than c1's while the bench's inputs are the same.
D0_SIDE          ?= rtl
D0_COMPARE_DIR   ?= $(abspath $(BUILD))/tests/d0_compare_$(D0_SIDE)
D0_COMPARE_JOBS  ?= 4
D0_NETLIST_synth ?= $(abspath $(BUILD))/d0/synth/$(TOP).v
D0_NETLIST_route ?= $(abspath $(BUILD))/d0/route/$(TOP).v

.PHONY: d0-compare
d0-compare:
	@test -n "$(filter rtl synth route,$(D0_SIDE))" || { echo "d0-compare: D0_SIDE is rtl, synth or route"; exit 1; }
	@test "$(D0_SIDE)" = rtl || test -s $(D0_NETLIST_$(D0_SIDE)) \
	    || { echo "d0-compare: no netlist $(D0_NETLIST_$(D0_SIDE)), make REV=d0 $(D0_SIDE) first"; exit 1; }
	env D0_COMPARE_BUILD=$(abspath $(D0_COMPARE_DIR)) D0_COMPARE_LABEL=d0-$(D0_SIDE) D0_COMPARE_JOBS=$(D0_COMPARE_JOBS) \
	    MUTANT_SIM=tools/mutant_sim.sh CELL_MODELS=$(CELL_DIR)/verilog tests/d0/compare.sh $(D0_NETLIST_$(D0_SIDE))

# Mutants of d0's two changed lines, the ID and the default of LANES,
# against the bench runs, the top smoke test and the four-solver test, in a
# patched copy that the run makes. Each LANES mutant is a build of its own.
# D0_MUTANTS can name a few mutants by number.
D0_MUTANT_DIR  ?= $(abspath $(BUILD))/tests/d0_mutants
D0_MUTANT_JOBS ?= 4
D0_MUTANTS     ?=

.PHONY: d0-mutants
d0-mutants:
	env D0_MUTANT_BUILD=$(abspath $(D0_MUTANT_DIR)) D0_MUTANT_JOBS=$(D0_MUTANT_JOBS) MUTANT_SIM=tools/mutant_sim.sh \
	    tests/d0/run.sh $(D0_MUTANTS)

# ----------------------------------------------------------------------------
# Clock gates of c0
# ----------------------------------------------------------------------------
# The test enable of every gate, the gates in front of every register and
# the units behind the inferred gates, on the synthesized netlist and the
# routed one. A netlist that is missing fails the check.
GATE_CHECK_DIR      := $(B)/gate_check
GATE_CHECK_NETLISTS ?= $(NETLIST) $(ROUTE_DIR)/$(TOP).v
GATE_DAMAGE_NETLIST ?= $(NETLIST)

.PHONY: check-gate-enables
check-gate-enables: $(if $(filter c0 c1 d0,$(REV)),$(NETLIST))
	@test -n "$(filter c0 c1 d0,$(REV))" || { echo "check-gate-enables: REV=c0, c1 or d0 only"; exit 1; }
	@mkdir -p $(GATE_CHECK_DIR); \
	status=0; \
	for netlist in $(GATE_CHECK_NETLISTS); do \
	    if [ ! -s $$netlist ]; then \
	        echo "check-gate-enables: no netlist $$netlist"; \
	        status=1; \
	        continue; \
	    fi; \
	    python3 scripts/check_gate_enables.py $$netlist \
	        --report $(GATE_CHECK_DIR)/$$(basename $$(dirname $$netlist)).txt || status=1; \
	done; \
	echo "check-gate-enables: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

# Worst setup and hold slack at the enables of the bank gates and, in c0,
# of the sub-unit gates as a class of their own, by corner,
# from the sign-off run of each grade
.PHONY: gate-enable-slack
gate-enable-slack:
	@for config in $(SIGNOFF_CONFIGS); do \
	    echo "$$config"; \
	    python3 scripts/gate_enable_slack.py $(SIGNOFF_DIR)/$$config $(if $(SUBUNIT_GATES),--subunit) || exit 1; \
	done

# The check must catch an inferred gate's test enable on test_mode, an
# explicit gate's on scan_en, and an inferred gate behind another
.PHONY: check-gates-damaged
check-gates-damaged: $(if $(filter c0,$(REV)),$(GATE_DAMAGE_NETLIST))
	@test "$(REV)" = c0 || { echo "check-gates-damaged: REV=c0 only"; exit 1; }
	tests/c0/check_gates_damaged.sh $(GATE_DAMAGE_NETLIST) $(GATE_CHECK_DIR)/damaged

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole run on the routed layout of this revision, once for each speed
# grade: signoff/repair_analyzer.toml at 83.3 MHz and
# signoff/repair_analyzer_fast.toml at 100 MHz sign off the same layout. Each
# grade's report goes to its own folder under the build folder, and only one
# whole run may go at a time. SIGNOFF_CONFIGS can name one grade.
SIGNOFF_DIR     := $(B)/signoff
SIGNOFF_LEVEL   := $(TOP)$(if $(filter d0,$(REV)),_d0)
SIGNOFF_CONFIGS ?= $(SIGNOFF_LEVEL) $(SIGNOFF_LEVEL)_fast

# The sign-off command for each grade, then the project's own checks on the
# same layout. The drop, eco1, b0, c0 and c1 sign off from their patched
# copies of the sources, against the base's routed layout for pins, pin order
# and outline ([frozen]).
SIGNOFF_ROOT := $(if $(PATCHED),$(SOURCE_DIR),.)
SIGNOFF_ARGS ?=
FROZEN_START := $(if $(filter d0,$(REV)),,$(abspath $(BUILD))/base/route/$(TOP).def)

ifneq ($(filter drop eco1 b0 c0 c1,$(REV)),)
$(FROZEN_START): FORCE
	$(MAKE) --no-print-directory REV=base route
endif

# Left at its default, REV gives every revision, the base first, because the
# [frozen] tables of the others but d0 read the base's routed layout
SIGNOFF_REVS := $(if $(filter command line environment,$(origin REV)),$(REV),base drop eco1 b0 c0 c1 d0)

# The chains of a routed layout, traced from the scan inputs, compared with
# the chain list of its placement
SCAN_TRACE     := $(ROUTE_DIR)/scan_chains.txt
SCAN_REFERENCE := $(PLACE_DIR)/scan_chains.txt

$(SCAN_TRACE): $(ROUTE_DB) scripts/trace_chains.py
	@status=0; \
	$(OPENROAD) -python -no_splash -exit scripts/trace_chains.py --def $(ROUTE_DEF) \
	    --reference $(SCAN_REFERENCE) --out $@ > $(ROUTE_DIR)/trace_chains.txt 2>&1 || status=$$?; \
	grep -v -E '^\[(INFO|WARNING) ' $(ROUTE_DIR)/trace_chains.txt; \
	exit $$status

.PHONY: scan-chains
scan-chains: $(SCAN_TRACE)

signoff:
	@status=0; \
	for rev in $(SIGNOFF_REVS); do \
	    $(MAKE) --no-print-directory REV=$$rev signoff-revision || status=1; \
	done; \
	echo "sign-off of $(SIGNOFF_REVS) at $(SIGNOFF_CONFIGS): $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

signoff-revision: $(ROUTE_DB) $(SRAM_LEF) $(FROZEN_START) $(NETLIST)
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    ( cd $(SIGNOFF_ROOT) && signoff run signoff/$$config.toml -D rev=$(REV) -D build=$(abspath $(BUILD)) \
	        -j $(NUM_CORES) --out $(SIGNOFF_DIR)/$$config $(SIGNOFF_ARGS) ) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-clock || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ROUTE_DIR)/$(TOP).v SCAN_CHAINS=$(PLACE_DIR)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory ci-xcheck RTL_DIR=$(abspath $(RTL_DIR)) || status=1; \
	$(if $(filter c0 c1 d0,$(REV)),$(MAKE) --no-print-directory check-gate-enables || status=1;) \
	$(if $(filter c0 c1 d0,$(REV)),$(MAKE) --no-print-directory xcheck-netlist || status=1;) \
	$(if $(filter c0,$(REV)),$(MAKE) --no-print-directory c0-proof || status=1;) \
	echo "signoff of $(REV) at $(SIGNOFF_CONFIGS) and own checks: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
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

# The routed layout for the README, the placement with a ring at each spare
# cluster, and the placement beside the global route's congestion map for
# the run records, each named by revision
ROUTED_IMAGE := $(ROUTE_DIR)/routed.png

$(ROUTED_IMAGE): $(ROUTE_DB) scripts/placed_image.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_DIR)/lef/$(SRAM).lef \
	    DEF=$(ROUTE_DEF) WIDTH=$$(( 2 * $(IMAGE_WIDTH) )) IMAGE=$@.full.png \
	    $(OPENROAD) -no_splash -exit scripts/placed_image.tcl > $(ROUTE_DIR)/image.log 2>&1
	magick $@.full.png -resize $(IMAGE_WIDTH)x -colors 64 -strip $@.tmp.png
	test "$$(magick identify -format %w $@.tmp.png)" = $(IMAGE_WIDTH)
	rm $@.full.png
	mv $@.tmp.png $@

doc-images: $(ROUTED_IMAGE) $(IMAGE) congestion-map
	mkdir -p doc/images
	cp $(ROUTED_IMAGE) doc/images/routed_$(REV).png
	python3 scripts/spare_overlay.py $(PLACE_DEF) $(IMAGE) doc/images/spares_$(REV).png
	magick $(IMAGE) $(CONGESTION_MAP) +append -resize $(IMAGE_WIDTH)x -colors 64 -strip \
	    doc/images/congestion_$(REV).png
	$(if $(filter b0 c0,$(REV)),python3 scripts/spare_overlay.py $(ROUTE_DEF) $(IMAGE) doc/images/sram_gates_$(REV).png \
	    --radius 9 --cells 'u_clk[01]_gate\.u_cell')

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Every step runs even after one fails, and ci fails if any did.
CI_DIR   := $(abspath $(BUILD))/ci
TEST_DIR := $(abspath $(BUILD))/tests
CI_STEPS := ci-function ci-model ci-solver ci-frontend ci-top ci-lanes ci-xcheck ci-drop ci-eco1 ci-b0 ci-c0 ci-c1 ci-d0 \
            ci-start-reset ci-flow \
            check-floorplan scan-shift image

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

# The function checks at 83.3 MHz; the 100 MHz grade has the same RTL and
# bench, so only its lock and design checks run again under its own
# configuration.
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/signoff-function
	signoff run signoff/$(TOP)_fast.toml --only lock,design -j 8 --out $(CI_DIR)/signoff-function-fast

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
	env XCHECK_BUILD=$(TEST_DIR)/xcheck RTL_DIR=$(abspath $(RTL_DIR)) tools/xcheck.sh

# The four-state check on a layout netlist, the routed one by default. The
# scan outputs are left out there, since the chains' last flops hold data
# without a reset outside shift.
XCHECK_NETLIST ?= $(ROUTE_DIR)/$(TOP).v

.PHONY: xcheck-netlist
xcheck-netlist:
	env XCHECK_BUILD=$(B)/xcheck_netlist XCHECK_NETLIST=$(abspath $(XCHECK_NETLIST)) tools/xcheck.sh

# The drop's patch series still applies without fuzz to the present sources
ci-drop:
	eco/drop/apply.sh $(TEST_DIR)/drop_src

# eco1's series still applies after the drop's, and its cases differ from
# the drop's only where eco1 changes them
ci-eco1:
	eco/eco1/apply.sh $(TEST_DIR)/eco1_src

# b0's series still applies after eco1's, and every bench run of b0 matches
# eco1's cycle for cycle
ci-b0:
	$(MAKE) --no-print-directory b0-compare B0_COMPARE_DIR=$(TEST_DIR)/b0_compare

# c0's series still applies after b0's, and every bench run of c0's RTL
# matches b0's
ci-c0:
	$(MAKE) --no-print-directory c0-compare C0_SIDE=rtl C0_COMPARE_DIR=$(TEST_DIR)/c0_compare

# c1's series still applies after c0's, and every bench run of c1's RTL
# matches c0's, header bit 27 and the ID aside
ci-c1:
	$(MAKE) --no-print-directory c1-compare C1_SIDE=rtl C1_COMPARE_DIR=$(TEST_DIR)/c1_compare

# d0's series applies after c1's and its sign-off configurations pass the
# lock, design and bench checks in its patched copy, every bench run of its
# RTL matches c1's region by region, and its flow runs through placement
# with its checks and sign-off's early run
D0_CI_SOURCE := $(TEST_DIR)/d0_src

ci-d0:
	@status=0; \
	rm -rf $(D0_CI_SOURCE); \
	eco/d0/apply.sh $(D0_CI_SOURCE) || status=1; \
	( cd $(D0_CI_SOURCE) && signoff run signoff/$(TOP)_d0.toml --only lock,design,bench -j 8 \
	    --out $(CI_DIR)/signoff-d0 ) || status=1; \
	( cd $(D0_CI_SOURCE) && signoff run signoff/$(TOP)_d0_fast.toml --only lock,design -j 8 \
	    --out $(CI_DIR)/signoff-d0-fast ) || status=1; \
	$(MAKE) --no-print-directory d0-compare D0_SIDE=rtl D0_COMPARE_DIR=$(TEST_DIR)/d0_compare || status=1; \
	scripts/ci_flow.sh REV=d0 || status=1; \
	exit $$status

# A core reset at any phase of a START leaves the block idle or runs the
# region once, on the base RTL and on d0's copy from ci-d0
ci-start-reset:
	@status=0; \
	env START_RESET_BUILD=$(TEST_DIR)/start_reset tests/start_reset/run.sh || status=1; \
	if [ ! -d $(D0_CI_SOURCE)/rtl ]; then eco/d0/apply.sh $(D0_CI_SOURCE) || status=1; fi; \
	env START_RESET_BUILD=$(TEST_DIR)/start_reset_d0 RTL_DIR=$(D0_CI_SOURCE)/rtl tests/start_reset/run.sh || status=1; \
	exit $$status

# The flow through placement, as CI runs it
ci-flow:
	scripts/ci_flow.sh

clean:
	rm -rf $(B)
