# REVISION A1
# A1 is a change in metal alone on each released layout. Its RTL, reference model and bench
# are patches in eco/a1/ on a copy of the A0 sources, which stay as they are. The copy's
# design files name the patched files.
A1          ?= $(BUILD)/a1
A1_SRC      := $(A1)/src
A1_PATCHES  := $(sort $(wildcard eco/a1/*.patch))
A1_DESIGN   := $(A1_SRC)/design.json
A1_SOURCES  := $(shell find rtl model tb -type f -not -path "model/murphi/*") design.json designs/usb3_video_100.json

.PHONY: a1-src

a1-src: $(A1_DESIGN)

$(A1_DESIGN): $(A1_SOURCES) $(A1_PATCHES)
	rm -rf $(A1_SRC) && mkdir -p $(A1_SRC)/designs
	cp -r rtl model tb design.json $(A1_SRC)/ && cp designs/usb3_video_100.json $(A1_SRC)/designs/
	rm -rf $(A1_SRC)/model/murphi
	for patch in $(A1_PATCHES); do patch -s -d $(A1_SRC) -p1 < $$patch || exit 1; done
	sed -i -E 's#"(rtl|model|tb)/#"$(A1_SRC)/\1/#; s#"tb"#"$(A1_SRC)/tb"#' $(A1_DESIGN) $(A1_SRC)/designs/usb3_video_100.json
	@touch $@

# SYNTHESIS
# The patched RTL, synthesized as A0's, is the netlist that equivalence holds each A1 layout
# to. The late-change revision shares the base's.
A1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1_DESIGN)"))["files"]))')

.PHONY: a1-synth a1-grade-synth
a1-synth: $(A1_DESIGN)
	$(MAKE) --no-print-directory BUILD=$(A1)/base DESIGN_FILE=$(A1_DESIGN) RTL_FILES="$(A1_RTL_FILES)" synth

a1-grade-synth: $(A1_DESIGN)
	$(MAKE) --no-print-directory BUILD=build/g100/a1 DESIGN_FILE=$(A1_SRC)/designs/usb3_video_100.json RTL_FILES="$(A1_RTL_FILES)" synth

# LAYOUT
# Each A1 level starts from its A0 level's routed database, in a folder of its own:
# patch (the spare cells rewired by query), route (the changed nets alone, every other net
# held), splice (their wiring into the patched DEF), final (checks, netlist, parasitics).
# make a1-LEVEL builds one, with LEVEL base, eco or grade.
A1_LEVEL_base  := usb3_video
A1_LEVEL_eco   := usb3_video_eco
A1_LEVEL_grade := usb3_video_100
A1_START_base  := build/final/usb3_video.odb
A1_START_eco   := build/eco/final/usb3_video_eco.odb
A1_START_grade := build/g100/final/usb3_video.odb
A1_OUT_base    := $(A1)/base
A1_OUT_eco     := $(A1)/eco
A1_OUT_grade   := build/g100/a1
A1_SDC_base    := constraints/func.sdc
A1_SDC_eco     := build/eco/constraints/func.sdc
A1_SDC_grade   := constraints/func.sdc
A1_FILE_base   := design.json
A1_FILE_eco    := design.json
A1_FILE_grade  := designs/usb3_video_100.json

.PHONY: a1-base a1-eco a1-grade a1-layouts
a1-layouts: a1-base a1-eco a1-grade

a1-base a1-eco a1-grade: a1-%:
	$(MAKE) --no-print-directory A1_KEY=$* DESIGN_FILE=$(A1_FILE_$*) a1-level

A1_KEY       ?= base
A1_NAME      := $(A1_LEVEL_$(A1_KEY))_a1
A1_OUT       := $(A1_OUT_$(A1_KEY))
A1_PATCH_DB  := $(A1_OUT)/patch/$(A1_NAME).odb
A1_SCRATCH   := $(A1_OUT)/route/scratch.def
A1_SPLICED   := $(A1_OUT)/route/$(A1_NAME).spliced.def
A1_FINAL_DB  := $(A1_OUT)/final/$(A1_NAME).odb
A1_FINAL_GDS := $(A1_OUT)/final/$(A1_NAME).gds
A1_CHANGED   := $(A1_OUT)/patch/changed_nets.txt

.PHONY: a1-level
a1-level: $(A1_FINAL_DB) $(A1_FINAL_GDS)

include tools/a1.mk

$(A1_PATCH_DB): flow/a1_patch.tcl flow/a1_wires.tcl flow/load.tcl eco/a1/spares.tsv $(A1_START_$(A1_KEY))
	$(call a1_stage,patch,$(A1_START_$(A1_KEY)))

$(A1_SCRATCH): flow/a1_route.tcl flow/a1_wires.tcl $(A1_PATCH_DB)
	$(call a1_stage,route,$(A1_OUT)/patch/$(A1_NAME).def)

$(A1_SPLICED): flow/a1_splice.py $(A1_SCRATCH)
	python3 flow/a1_splice.py $(A1_OUT)/patch/$(A1_NAME).def $(A1_SCRATCH) $(A1_CHANGED) $@

$(A1_FINAL_DB): flow/a1_final.tcl flow/load.tcl $(A1_SPLICED) $(A1_SDC_$(A1_KEY))
	$(call a1_stage,final,$(A1_SPLICED))

$(A1_FINAL_GDS): flow/stream_gds.py $(A1_FINAL_DB)
	@DEF_FILE=$(A1_OUT)/final/$(A1_NAME).def GDS_FILE=$@ LYT_FILE=$(PLATFORM_DIR)/sky130hd.lyt \
	    LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" CELL_GDS_FILES="$(CELL_GDS) $(SRAM_GDS)" \
	    klayout -zz -r flow/stream_gds.py > $(A1_OUT)/final/gds.log 2>&1 || { tail -20 $(A1_OUT)/final/gds.log; exit 1; }
	@grep -E "^GDS" $(A1_OUT)/final/gds.log

# HAND-OFF VIEWS
# The views of A0 for each A1 level, from its final layout and its level's constraints, each
# timing view in a session of its own corner. The pin table is read back from the final DEF.
A1_HANDOFF := $(A1_OUT)/handoff
A1_FINAL   := $(A1_OUT)/final/$(A1_NAME)
A1_SHIFT_base  := constraints/shift.sdc
A1_SHIFT_eco   := build/eco/constraints/shift.sdc
A1_SHIFT_grade := constraints/shift.sdc
A1_HANDOFF_FILES := $(A1_HANDOFF)/$(A1_NAME).gds $(A1_HANDOFF)/$(A1_NAME).lef $(A1_HANDOFF)/$(A1_NAME).v \
    $(foreach corner,$(CORNER_NAMES),$(A1_HANDOFF)/$(A1_NAME).$(corner).lib $(A1_HANDOFF)/$(A1_NAME).$(corner).spef) \
    $(A1_HANDOFF)/$(A1_NAME).func.sdc $(A1_HANDOFF)/$(A1_NAME).shift.sdc $(A1_HANDOFF)/$(A1_NAME).pins.csv

.PHONY: a1-level-handoff a1-handoff a1-handoff-commit
a1-level-handoff: $(A1_HANDOFF_FILES)

a1-handoff:
	$(MAKE) --no-print-directory A1_KEY=base a1-level-handoff
	$(MAKE) --no-print-directory A1_KEY=eco a1-level-handoff
	$(MAKE) --no-print-directory A1_KEY=grade DESIGN_FILE=$(A1_FILE_grade) a1-level-handoff

$(A1_HANDOFF)/$(A1_NAME).gds: $(A1_FINAL_GDS)
	@mkdir -p $(@D) && cp $< $@

$(A1_HANDOFF)/$(A1_NAME).pins.csv: scripts/pin_table.tcl $(A1_FINAL_DB)
	@mkdir -p $(@D) && tclsh scripts/pin_table.tcl def $(A1_FINAL).def $@

$(A1_HANDOFF)/$(A1_NAME).v: $(A1_FINAL_DB)
	@mkdir -p $(@D) && cp $(A1_FINAL).v $@

$(A1_HANDOFF)/$(A1_NAME).%.spef: $(A1_FINAL_DB)
	@mkdir -p $(@D) && cp $(A1_FINAL).$(SPEF_$*).spef $@

$(A1_HANDOFF)/$(A1_NAME).lef $(A1_HANDOFF)/$(A1_NAME).func.sdc &: flow/abstract.tcl $(A1_FINAL_DB)
	$(call view_session,abstract,IN_FILE=$(A1_FINAL_DB) MODE_SDC=$(A1_SDC_$(A1_KEY)) OUT_LEF=$(A1_HANDOFF)/$(A1_NAME).lef OUT_SDC=$(A1_HANDOFF)/$(A1_NAME).func.sdc)
	@sed -i '1s|.*|# Abstract of $(A1_NAME), written by flow/abstract.tcl from the A1 layout (make a1-handoff)|' $(A1_HANDOFF)/$(A1_NAME).lef

$(A1_HANDOFF)/$(A1_NAME).shift.sdc: flow/abstract.tcl $(A1_FINAL_DB)
	$(call view_session,abstract,IN_FILE=$(A1_FINAL_DB) MODE_SDC=$(A1_SHIFT_$(A1_KEY)) OUT_SDC=$@)

$(A1_HANDOFF)/$(A1_NAME).%.lib: flow/eco_timing_model.tcl $(A1_FINAL_DB)
	$(call view_session,eco_timing_model,IN_FILE=$(A1_FINAL_DB) ECO_SDC=$(A1_SDC_$(A1_KEY)) ECO_DESIGN=$(A1_NAME) CORNER=$* CORNER_LIB=$(LIB_$*) IN_SPEF=$(A1_FINAL).$(SPEF_$*).spef OUT_LIB=$@)
	@sed -i '1s|.*|/* Timing view of $(A1_NAME) at $*, written by flow/eco_timing_model.tcl from the A1 layout (make a1-handoff) */|' $@

# Copies the views that sign-off compares into handoff/.
a1-handoff-commit:
	@mkdir -p handoff
	@for key in base eco grade; do \
	    out=$$($(MAKE) --no-print-directory -s A1_KEY=$$key a1-print-handoff); \
	    cp $$out handoff/ || exit 1; \
	done

.PHONY: a1-print-handoff
a1-print-handoff:
	@echo $(A1_HANDOFF)/$(A1_NAME).lef $(A1_HANDOFF)/$(A1_NAME).pins.csv $(foreach corner,$(CORNER_NAMES),$(A1_HANDOFF)/$(A1_NAME).$(corner).lib)

# CHECKS
# The scan shift through all eight chains, the four-state reset check, the spare check with
# the spares that A1 took into use, the late change's port budgets on its level, and the
# figures of the fix: spares used, nets changed, wire per layer and the masks that change.
A1_SPARE_LIST_base  ?= build/spares/spares.tsv
A1_SPARE_LIST_eco   ?= build/spares/spares.tsv
A1_SPARE_LIST_grade ?= build/g100/spares/spares.tsv
A1_CHECKS := $(A1_OUT)/checks

.PHONY: a1-checks a1-level-checks a1-spares-fails
a1-checks:
	@failed=""; \
	for key in base eco grade; do \
	    $(MAKE) --no-print-directory A1_KEY=$$key DESIGN_FILE=$$( [ $$key = grade ] && echo $(A1_FILE_grade) || echo design.json ) a1-level-checks || failed="$$failed $$key"; \
	done; \
	$(MAKE) --no-print-directory a1-spares-fails || failed="$$failed spares_fails"; \
	if [ -n "$$failed" ]; then echo "a1 checks failed:$$failed"; exit 1; fi

a1-level-checks: $(A1_FINAL_DB) $(A1_HANDOFF)/$(A1_NAME).func.sdc
	@rm -rf $(A1_CHECKS) && mkdir -p $(A1_CHECKS)
	@cut -f1,2 $(A1_OUT)/patch/spares_used.txt > $(A1_CHECKS)/spares_used.tsv
	@failed=""; \
	BUILD=$(A1_OUT) scripts/scan_shift.sh $(A1_FINAL).v > $(A1_CHECKS)/scan_shift.log 2>&1 || failed="$$failed scan_shift"; \
	BUILD=$(A1_OUT) scripts/reset_check.sh $(A1_FINAL).v > $(A1_CHECKS)/reset_check.log 2>&1 || failed="$$failed reset_check"; \
	CHECK_DEF=$(A1_FINAL).def SPARE_LIST=$(A1_SPARE_LIST_$(A1_KEY)) USED_SPARES=$(A1_CHECKS)/spares_used.tsv \
	    $(SPARE_CHECK) > $(A1_CHECKS)/spares.log 2>&1 || failed="$$failed spares"; \
	if [ $(A1_KEY) = eco ]; then \
	    tclsh scripts/check_port_budgets.tcl $(A1_HANDOFF)/$(A1_NAME).func.sdc eco > $(A1_CHECKS)/port_budgets.log 2>&1 || failed="$$failed port_budgets"; \
	fi; \
	python3 scripts/a1_figures.py $(A1_NAME) $(A1_OUT)/patch $(A1_OUT)/route > $(A1_CHECKS)/figures.log 2>&1 || failed="$$failed figures"; \
	grep -h -E "^(FIGURE|PASS|FAIL|SPARE used)" $(A1_CHECKS)/*.log; \
	if [ -n "$$failed" ]; then echo "a1 $(A1_KEY) checks failed:$$failed"; exit 1; fi

# A spare that the list calls used but that is still tied, with its output open, must fail.
a1-spares-fails: $(A1_FINAL_DB)
	@mkdir -p $(A1_CHECKS)
	@cut -f1,2 $(A1_OUT)/patch/spares_used.txt | cat - tests/cases/a1_used_still_tied.tsv > $(A1_CHECKS)/used_still_tied.tsv
	@! CHECK_DEF=$(A1_FINAL).def SPARE_LIST=$(A1_SPARE_LIST_$(A1_KEY)) USED_SPARES=$(A1_CHECKS)/used_still_tied.tsv \
	    $(SPARE_CHECK) > $(A1_CHECKS)/used_still_tied.log 2>&1
	@grep -q -E "^FAIL spare_ties: .*used spare output spare_c00_nand2_1_0/Y drives nothing" $(A1_CHECKS)/used_still_tied.log
	@echo "PASS a1_spares_fails: a used spare that is still tied is rejected"
