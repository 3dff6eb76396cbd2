DESIGN_TOP  ?= usb3_video
RTL_STREAMS := $(shell sed -n 's/.*parameter int NUM_STREAMS *= *\([0-9]*\).*/\1/p' rtl/usb3_video.sv | head -1)
NUM_STREAMS ?= $(RTL_STREAMS)
THREADS     ?= 8
BUILD       ?= build

# The level's design file holds its clocks, which the constraints read. VIEW_NAME names its
# hand-off views.
DESIGN_FILE ?= design.json
VIEW_NAME   ?= $(DESIGN_TOP)

# The outline (base or compact) sets the floorplan's utilization, aspect and regions.
OUTLINE     ?= base

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
PDK_ROOT     ?= /opt/pdk
KIT_DIR      := $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB     := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB     := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_LEF := $(KIT_DIR)/sky130_sram_macros/lef/$(SRAM).lef
SRAM_KIT_LIB := $(KIT_DIR)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF     := build/views/$(SRAM).lef
SRAM_LIB     := build/views/$(SRAM)_TT_1p8V_25C.lib
CELL_GDS     := $(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(KIT_DIR)/sky130_sram_macros/gds/$(SRAM).gds

# Cells that the flow never picks: probe and low-power cells, enable flops (their scan twin is
# about twice as slow as a scan flop behind a multiplexer) and flops with both set and clear.
DONT_USE_CELLS := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__sdfbb*

export DESIGN_FILE DESIGN_TOP OUTLINE NUM_STREAMS THREADS PDK_ROOT PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIB FAST_LIB SRAM SRAM_LEF SRAM_LIB DONT_USE_CELLS

# STAGES
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN_TOP).v
FLOORPLAN_DB  := $(BUILD)/floorplan/$(DESIGN_TOP).odb
SCAN_DB       := $(BUILD)/scan/$(DESIGN_TOP).odb
GRID_DB       := $(BUILD)/grid/$(DESIGN_TOP).odb
GPL_DB        := $(BUILD)/gpl/$(DESIGN_TOP).odb
SPARES_DB     := $(BUILD)/spares/$(DESIGN_TOP).odb
STITCH_DB     := $(BUILD)/stitch/$(DESIGN_TOP).odb
PLACE_DB      := $(BUILD)/place/$(DESIGN_TOP).odb
PLACE_DEF     := $(BUILD)/place/$(DESIGN_TOP).def
CTS_DB        := $(BUILD)/cts/$(DESIGN_TOP).odb
DIODES_DB     := $(BUILD)/diodes/$(DESIGN_TOP).odb
GRT_DB        := $(BUILD)/grt/$(DESIGN_TOP).odb
ROUTE_DB      := $(BUILD)/route/$(DESIGN_TOP).odb
BALANCE_DB    := $(BUILD)/balance/$(DESIGN_TOP).odb
FINAL_DB      := $(BUILD)/final/$(DESIGN_TOP).odb
FINAL_DEF     := $(BUILD)/final/$(DESIGN_TOP).def
FINAL_GDS     := $(BUILD)/final/$(DESIGN_TOP).gds

.PHONY: pin-tables views synth floorplan scan grid gpl spares place cts diodes grt route balance final handoff handoff-commit feed-points picture check-place \
        check-floorplan-fails check-floorplan-compact-fails check-spares check-spares-fails spare-table clock-report clock-report-fails equiv clean-flow
.DELETE_ON_ERROR:

# A change of NUM_STREAMS on the command line reruns synthesis through this stamp.
STREAMS_STAMP := $(BUILD)/synth/streams.$(NUM_STREAMS)

$(STREAMS_STAMP):
	@mkdir -p $(@D) && rm -f $(BUILD)/synth/streams.* && touch $@

views: $(SRAM_LEF) $(SRAM_LIB)
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
grid: $(GRID_DB)
gpl: $(STITCH_DB)
spares: $(SPARES_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
diodes: $(DIODES_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
balance: $(BALANCE_DB)
final: $(FINAL_DB) $(FINAL_GDS)
picture: $(BUILD)/place.png

$(SRAM_LEF) $(SRAM_LIB) &: flow/sram_views.tcl $(SRAM_KIT_LEF) $(SRAM_KIT_LIB)
	tclsh flow/sram_views.tcl $(SRAM_KIT_LEF) $(SRAM_KIT_LIB) build/views

include tools/tools.mk

# PIN TABLES
# The committed tables for the top level, base, ECO revision and compact derivative, written
# from the ordering rules. The floorplan places every pin from the level's table, which for
# the base and its speed grade is the base table.
PIN_TABLE         ?= handoff/$(DESIGN_TOP).pins.csv
ECO_PIN_TABLE     := handoff/$(DESIGN_TOP)_eco.pins.csv
COMPACT_PIN_TABLE := handoff/$(DESIGN_TOP)_compact.pins.csv
export PIN_TABLE

pin-tables:
	tclsh scripts/pin_table.tcl base handoff/$(DESIGN_TOP).pins.csv
	tclsh scripts/pin_table.tcl eco $(ECO_PIN_TABLE)
	tclsh scripts/pin_table.tcl compact $(COMPACT_PIN_TABLE)

# Each layout stage reads the database of the stage before it and writes its own.
$(FLOORPLAN_DB): flow/floorplan.tcl flow/load.tcl flow/place_pin_table.tcl $(PIN_TABLE) $(SYNTH_NETLIST) $(SDC_FILES) $(SRAM_LEF) $(SRAM_LIB)
	$(call layout_stage,floorplan,$(SYNTH_NETLIST))

$(SCAN_DB): flow/scan_swap.tcl flow/load.tcl $(FLOORPLAN_DB)
	$(call layout_stage,scan,$(FLOORPLAN_DB))

$(GRID_DB): flow/power_grid.tcl flow/load.tcl $(SCAN_DB)
	$(call layout_stage,grid,$(SCAN_DB))

$(GPL_DB): flow/global_place.tcl flow/load.tcl $(GRID_DB)
	$(call layout_stage,gpl,$(GRID_DB))

$(SPARES_DB): flow/spare_cells.tcl flow/load.tcl $(GPL_DB)
	$(call layout_stage,spares,$(GPL_DB))

$(STITCH_DB): flow/scan_stitch.tcl flow/load.tcl $(SPARES_DB)
	$(call layout_stage,stitch,$(SPARES_DB))

$(PLACE_DB): flow/detail_place.tcl flow/load.tcl $(STITCH_DB)
	$(call layout_stage,place,$(STITCH_DB))

$(CTS_DB): flow/clock_tree.tcl flow/clock_gates.tcl flow/clock_trunk.tcl flow/load.tcl $(PLACE_DB)
	$(call layout_stage,cts,$(PLACE_DB))

$(DIODES_DB): flow/pin_diodes.tcl flow/place_pin_diodes.tcl flow/load.tcl $(CTS_DB)
	$(call layout_stage,diodes,$(CTS_DB))

$(GRT_DB): flow/global_route.tcl flow/load.tcl $(DIODES_DB)
	$(call layout_stage,grt,$(DIODES_DB))

$(ROUTE_DB): flow/detail_route.tcl flow/load.tcl $(GRT_DB)
	$(call layout_stage,route,$(GRT_DB))

$(BALANCE_DB): flow/clock_balance.tcl flow/load.tcl $(ROUTE_DB)
	$(call layout_stage,balance,$(ROUTE_DB))

$(FINAL_DB): flow/final.tcl flow/load.tcl $(BALANCE_DB)
	$(call layout_stage,final,$(BALANCE_DB))

# GDS
# KLayout merges the kit's cell and SRAM layouts into the routed DEF.
$(FINAL_GDS): flow/stream_gds.py $(FINAL_DB)
	@start=$$(date +%s); \
	DEF_FILE=$(FINAL_DEF) GDS_FILE=$@ LYT_FILE=$(PLATFORM_DIR)/sky130hd.lyt \
	    LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" CELL_GDS_FILES="$(CELL_GDS) $(SRAM_GDS)" \
	    klayout -zz -r flow/stream_gds.py > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s"; grep -E "^GDS" $(BUILD)/final/gds.log

# HAND-OFF VIEWS
# The abstract, the netlist, the parasitics and the layout of the routed block, with timing
# views and constraints for the level above, named after the kit's corners. Each timing view
# is written in a session of its own corner, so that no other corner's delays leak into it.
# The LEF, the timing views and the pin table are committed in handoff/, and sign-off compares
# them with the ones built here.
HANDOFF  := $(BUILD)/handoff
TYP_LIB  := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CORNER_NAMES := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LIB_ss_100C_1v60  := $(SLOW_LIB)
LIB_tt_025C_1v80  := $(TYP_LIB)
LIB_ff_n40C_1v95  := $(FAST_LIB)
SPEF_ss_100C_1v60 := slow
SPEF_tt_025C_1v80 := typical
SPEF_ff_n40C_1v95 := fast
HANDOFF_FILES := $(HANDOFF)/$(VIEW_NAME).gds $(HANDOFF)/$(VIEW_NAME).lef $(HANDOFF)/$(VIEW_NAME).v \
    $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/$(VIEW_NAME).$(corner).lib $(HANDOFF)/$(VIEW_NAME).$(corner).spef) \
    $(HANDOFF)/$(VIEW_NAME).func.sdc $(HANDOFF)/$(VIEW_NAME).shift.sdc $(HANDOFF)/$(VIEW_NAME).pins.csv

handoff: $(HANDOFF_FILES)

$(HANDOFF)/$(VIEW_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(@D) && cp $< $@

# The pin table read back from the routed DEF, which sign-off compares with the committed one.
$(HANDOFF)/$(VIEW_NAME).pins.csv: scripts/pin_table.tcl $(FINAL_DB)
	@mkdir -p $(@D) && tclsh scripts/pin_table.tcl def $(FINAL_DEF) $@

$(HANDOFF)/$(VIEW_NAME).v: $(FINAL_DB)
	@mkdir -p $(@D) && cp $(BUILD)/final/$(DESIGN_TOP).v $@

$(HANDOFF)/$(VIEW_NAME).%.spef: $(FINAL_DB)
	@mkdir -p $(@D) && cp $(BUILD)/final/$(DESIGN_TOP).$(SPEF_$*).spef $@

$(HANDOFF)/$(VIEW_NAME).lef $(HANDOFF)/$(VIEW_NAME).func.sdc &: flow/abstract.tcl $(FINAL_DB)
	$(call view_session,abstract,MODE_SDC=constraints/func.sdc OUT_LEF=$(HANDOFF)/$(VIEW_NAME).lef OUT_SDC=$(HANDOFF)/$(VIEW_NAME).func.sdc)
	@# The first line of each written view names the script that wrote it.
	@sed -i '1s|.*|# Abstract of $(VIEW_NAME), written by flow/abstract.tcl from the final layout (make handoff)|' $(HANDOFF)/$(VIEW_NAME).lef

$(HANDOFF)/$(VIEW_NAME).shift.sdc: flow/abstract.tcl $(FINAL_DB)
	$(call view_session,abstract,MODE_SDC=constraints/shift.sdc OUT_SDC=$@)

$(HANDOFF)/$(VIEW_NAME).%.lib: flow/timing_model.tcl $(FINAL_DB)
	$(call view_session,timing_model,CORNER=$* CORNER_LIB=$(LIB_$*) IN_SPEF=$(BUILD)/final/$(DESIGN_TOP).$(SPEF_$*).spef OUT_LIB=$@)
	@sed -i '1s|.*|/* Timing view of $(VIEW_NAME) at $*, written by flow/timing_model.tcl from the final layout (make handoff) */|' $@

# Copies the views that sign-off compares into handoff/, after a change of the layout.
handoff-commit: $(HANDOFF)/$(VIEW_NAME).lef $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/$(VIEW_NAME).$(corner).lib)
	@mkdir -p handoff && cp $^ handoff/

# FEED POINTS
# The top level joins the met5 straps at their ends. The base, its ECO revision and its grade
# share one grid, so the sources that their sign-off configurations include are read from the
# base's final DEF. The compact derivative's straps are shorter, and its sources are its own.
FEED_POINTS ?= signoff/feed_points.toml

feed-points: scripts/feed_points.tcl $(FINAL_DB)
	tclsh scripts/feed_points.tcl $(FINAL_DEF) $(FEED_POINTS)

# PICTURE
# OpenROAD cannot read the layout tool's database, so pictures and checks read the DEF.
OPENROAD := openroad -no_init -no_splash -exit

$(BUILD)/place.png: flow/picture.tcl $(PLACE_DB)
	@QT_QPA_PLATFORM=offscreen IN_DEF=$(PLACE_DEF) OUT_PNG=$@ $(OPENROAD) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# CHECKS
# The layout must time every endpoint with queries that all match, hold its macros legally and
# join every supply pin, in both modes. The floorplan check holds the first floorplan and the
# stitched layout to the floorplan and scan targets.
STITCH_DEF    := $(BUILD)/stitch/$(DESIGN_TOP).def
FLOORPLAN_DEF := $(BUILD)/floorplan/$(DESIGN_TOP).def

check-place: $(STITCH_DB)
	@CHECK_DEF=$(STITCH_DEF) CHECK_SDC=constraints/func.sdc CHECK_MODE=func $(OPENROAD) scripts/check_layout.tcl > $(BUILD)/stitch/check_func.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(BUILD)/stitch/check_func.log; exit $$status
	@CHECK_DEF=$(STITCH_DEF) CHECK_SDC=constraints/shift.sdc CHECK_MODE=shift $(OPENROAD) scripts/check_layout.tcl > $(BUILD)/stitch/check_shift.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(BUILD)/stitch/check_shift.log; exit $$status
	@CHECK_DEF=$(FLOORPLAN_DEF) CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan/check.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(BUILD)/floorplan/check.log; exit $$status
	@CHECK_DEF=$(STITCH_DEF) CHECK_STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/stitch/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(BUILD)/stitch/check_floorplan.log; exit $$status
	@tclsh scripts/pin_table.tcl def $(STITCH_DEF) $(BUILD)/stitch/$(DESIGN_TOP).pins.csv > /dev/null
	@cmp $(BUILD)/stitch/$(DESIGN_TOP).pins.csv $(PIN_TABLE) && echo "PASS pin table: the stitched layout's pins equal $(PIN_TABLE)"

# Clock insertion delay and skew at the slow corner on the routed block, SRAM clock pins
# included. Every level is held to the same insertion delay, and the skew limit stands in the
# script.
MAX_INSERTION ?= 3.0
CLOCK_REPORT = MAX_INSERTION=$(MAX_INSERTION) CHECK_DEF=$(FINAL_DEF) CHECK_SDC=constraints/func.sdc CHECK_SPEF=$(BUILD)/final/$(DESIGN_TOP).slow.spef \
    CLOCK_LIB=$(SLOW_LIB) $(OPENROAD) scripts/clock_report.tcl

clock-report: $(FINAL_DB)
	@$(CLOCK_REPORT) > $(BUILD)/final/clock_report.log 2>&1; status=$$?; \
	    sed -n '/^Limits/,$$p' $(BUILD)/final/clock_report.log; exit $$status

# The same report with the skew limit lowered to 50 ps must fail.
clock-report-fails: $(FINAL_DB)
	@mkdir -p $(BUILD)/tests
	@! MAX_SKEW=0.05 $(CLOCK_REPORT) > $(BUILD)/tests/clock_skew_limit.log 2>&1
	@grep -E "^FAIL clk_core: skew .* exceeds 0.050 ns" $(BUILD)/tests/clock_skew_limit.log

# A pixel pin on the north edge's west fifth must be rejected.
check-floorplan-fails:
	@mkdir -p $(BUILD)/tests
	@! CHECK_DEF=tests/cases/pixel_pin_on_north_edge.def CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/tests/pixel_pin_on_north_edge.log 2>&1
	@grep -E "^FAIL pins: .*pix_tdata\[0\] on the north edge" $(BUILD)/tests/pixel_pin_on_north_edge.log

# The derivative's outline sized by the base's rule, a 3:1 die at 432 rows, with its macros and
# some of its pins but no cells, must be rejected on its utilization and its aspect.
check-floorplan-compact-fails:
	@mkdir -p $(BUILD)/tests
	@! OUTLINE=compact CHECK_DEF=tests/cases/compact_fixed_aspect.def CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/tests/compact_fixed_aspect.log 2>&1
	@grep -q -E "^FAIL utilization: .*utilization 52.4% at the start" $(BUILD)/tests/compact_fixed_aspect.log
	@grep -q -E "^FAIL outline: .*core 3698.9 x 1175.0 um is 3.15:1" $(BUILD)/tests/compact_fixed_aspect.log
	@echo "PASS check_floorplan_compact_fails: the derivative at 432 rows without its cells is rejected on utilization and aspect"

# Spare cells of a layout against the list that the spare stage wrote: kinds, ties, chains, the
# distance from logic to the nearest cluster and from the register block's fabric registers to
# the nearest fabric spare flop.
SPARE_LIST  := $(BUILD)/spares/spares.tsv
SPARE_CHECK := $(OPENROAD) scripts/check_spares.tcl

check-spares: $(STITCH_DB)
	@CHECK_DEF=$(STITCH_DEF) SPARE_LIST=$(SPARE_LIST) $(SPARE_CHECK) > $(BUILD)/stitch/check_spares.log 2>&1; \
	    status=$$?; grep -E "^(FIGURE|PASS|FAIL)" $(BUILD)/stitch/check_spares.log; exit $$status

# A spare gate with a floating input, the stitched layout held to 150 um and a fabric register
# 150 um from the only fabric spare flop must all fail.
check-spares-fails: $(STITCH_DB)
	@mkdir -p $(BUILD)/tests
	@! CHECK_DEF=tests/cases/spare_floating_input.def SPARE_LIST=tests/cases/spare_floating_input.tsv \
	    $(SPARE_CHECK) > $(BUILD)/tests/spare_floating_input.log 2>&1
	@grep -q -E "^FAIL spare_ties: .*spare_c00_nand2_1_0/B floats" $(BUILD)/tests/spare_floating_input.log
	@! MAX_DISTANCE=150 CHECK_DEF=$(STITCH_DEF) SPARE_LIST=$(SPARE_LIST) $(SPARE_CHECK) > $(BUILD)/tests/spare_distance_limit.log 2>&1
	@grep -q -E "^FAIL spare_distance: .* over 150 um" $(BUILD)/tests/spare_distance_limit.log
	@! CHECK_DEF=tests/cases/spare_fabric_flop_far.def SPARE_LIST=tests/cases/spare_fabric_flop_far.tsv \
	    $(SPARE_CHECK) > $(BUILD)/tests/spare_fabric_flop_far.log 2>&1
	@grep -q -E "^FAIL spare_fabric: .*u_ahb_registers\.irq_status.* 150\.0 um from a fabric spare flop" $(BUILD)/tests/spare_fabric_flop_far.log
	@echo "PASS check_spares_fails: a floating spare input, the stitched layout at 150 um and a fabric register 150 um from its spare flop are rejected"

# The spare-cell table of the final layout for the integration notes.
spare-table: $(FINAL_DB)
	@TABLE_DEF=$(FINAL_DEF) SPARE_LIST=$(SPARE_LIST) $(OPENROAD) scripts/spare_table.tcl 2>&1 \
	    | grep -v "^\[INFO" > $(BUILD)/final/spare_table.rst
	@cat $(BUILD)/final/spare_table.rst

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/grid $(BUILD)/gpl $(BUILD)/spares $(BUILD)/stitch $(BUILD)/place \
	    $(BUILD)/cts $(BUILD)/diodes $(BUILD)/grt $(BUILD)/route $(BUILD)/balance $(BUILD)/final $(BUILD)/handoff $(BUILD)/place.png

# 100 MHZ SPEED GRADE
# The grade is built from the same sources in its own folder, with the core period of its
# design file: make grade-TARGET runs TARGET for it (grade-final, grade-handoff and so on).
GRADE_BUILD := build/g100
GRADE_VARS  := BUILD=$(GRADE_BUILD) DESIGN_FILE=designs/usb3_video_100.json VIEW_NAME=usb3_video_100

grade-%:
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# COMPACT DERIVATIVE
# The base revision's function on a strip of about 3:1 at 60% starting utilization, with its
# own outline, pin table and feed points: make compact-TARGET runs TARGET for it.
COMPACT_BUILD := build/compact
COMPACT_VARS  := BUILD=$(COMPACT_BUILD) DESIGN_FILE=designs/usb3_video_compact.json VIEW_NAME=usb3_video_compact \
    OUTLINE=compact PIN_TABLE=$(COMPACT_PIN_TABLE) FEED_POINTS=signoff/feed_points_compact.toml

compact-%:
	$(MAKE) --no-print-directory $(COMPACT_VARS) $*

include signoff.mk
include eco.mk
include top.mk

