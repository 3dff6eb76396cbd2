# ECO REVISION
# The late change is a script on the routed base database. It moves the pixel pins to the
# west fifth of the north edge as the ECO pin table gives them, and rereads the layout at the
# new port budgets. ECO_BASE may name another routed base, such as a frozen one.
ECO            ?= $(BUILD)/eco
ECO_BASE       ?= $(BUILD)/final/$(DESIGN_TOP)
ECO_PIN_TABLE  ?= handoff/$(DESIGN_TOP)_eco.pins.csv
ECO_DESIGN     := $(DESIGN_TOP)_eco
ECO_PINS       := pix_*
ECO_CELL_LIMIT := 1500

ECO_SDC        := $(ECO)/constraints/func.sdc
ECO_BASE_CELLS := $(ECO)/place/base_cells.txt
ECO_PLACE_DB   := $(ECO)/place/$(ECO_DESIGN).odb
ECO_ROUTE_DB   := $(ECO)/route/$(ECO_DESIGN).odb
ECO_FINAL_DB   := $(ECO)/final/$(ECO_DESIGN).odb
ECO_FINAL_DEF  := $(ECO)/final/$(ECO_DESIGN).def
ECO_FINAL_GDS  := $(ECO)/final/$(ECO_DESIGN).gds
ECO_NETLIST    := $(ECO)/final/$(ECO_DESIGN).v
ECO_BUDGETS    := $(ECO)/budgets/budgets.rpt
ECO_SPARE_LIST := $(dir $(ECO_BASE))../spares/spares.tsv

export ECO_SDC ECO_DESIGN ECO_PIN_TABLE ECO_PINS ECO_CELL_LIMIT ECO_BASE_CELLS

.PHONY: eco eco-sdc eco-budgets eco-place eco-route eco-final eco-checks eco-pins-fails eco-budgets-fails eco-handoff eco-early

eco: eco-final eco-checks

eco-sdc: $(ECO_SDC)
eco-budgets: $(ECO_BUDGETS)
eco-place: $(ECO_PLACE_DB)
eco-route: $(ECO_ROUTE_DB)
eco-final: $(ECO_FINAL_DB) $(ECO_FINAL_GDS)

# CONSTRAINTS
# The ECO's budgets are a patch on a copy of the committed constraints.
$(ECO_SDC): $(SDC_FILES) eco/constraints.patch
	rm -rf $(ECO)/constraints && mkdir -p $(ECO)/constraints
	cp $(SDC_FILES) $(ECO)/constraints/
	patch -s -d $(ECO) -p1 < eco/constraints.patch

include tools/eco.mk

# STAGES
# The base is first read at the new budgets, with its own extraction, for the run record.
$(ECO_BUDGETS): flow/eco_budgets.tcl flow/eco_load.tcl flow/load.tcl $(ECO_SDC) $(ECO_BASE).odb
	$(call eco_stage,budgets,eco_budgets,$(ECO_BASE).odb)

$(ECO_PLACE_DB): flow/eco_place.tcl flow/place_pin_diodes.tcl flow/eco_load.tcl flow/load.tcl $(ECO_SDC) $(ECO_PIN_TABLE) $(ECO_BASE).odb $(ECO_BUDGETS)
	$(call eco_stage,place,eco_place,$(ECO_BASE).odb)

$(ECO_ROUTE_DB): flow/eco_route.tcl flow/eco_load.tcl flow/load.tcl $(ECO_PLACE_DB)
	$(call eco_stage,route,eco_route,$(ECO_PLACE_DB))

$(ECO_FINAL_DB): flow/eco_final.tcl flow/eco_load.tcl flow/load.tcl $(ECO_ROUTE_DB)
	$(call eco_stage,final,eco_final,$(ECO_ROUTE_DB))

$(ECO_FINAL_GDS): flow/stream_gds.py $(ECO_FINAL_DB)
	@start=$$(date +%s); \
	DEF_FILE=$(ECO_FINAL_DEF) GDS_FILE=$@ LYT_FILE=$(PLATFORM_DIR)/sky130hd.lyt \
	    LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" CELL_GDS_FILES="$(CELL_GDS) $(SRAM_GDS)" \
	    klayout -zz -r flow/stream_gds.py > $(ECO)/final/gds.log 2>&1 || { tail -20 $(ECO)/final/gds.log; exit 1; }; \
	echo "eco gds: $$(( $$(date +%s) - start )) s"; grep -E "^GDS" $(ECO)/final/gds.log

# CHECKS
# Equivalence with the base's netlist, the scan shift through all eight chains, the four-state
# reset check, the pin sides, the base's spare cells, which the ECO leaves unused, and a diode
# beside every input pin. The scan and reset scripts write under the build folder beside their
# own folder, so they are started through links in the ECO's check folder to keep the base's
# results. Each check runs even when one before it fails. The equivalence proof runs in a make
# of its own, told that both layouts are up to date, so that it never rebuilds the base. Its
# old result is removed first, since that make would not judge it stale.
ECO_CHECKS := $(ECO)/checks

.PHONY: eco-equiv
eco-equiv: $(ECO)/equiv/run.log

eco-checks: $(ECO_FINAL_DB) $(ECO)/handoff/$(ECO_DESIGN).func.sdc $(HANDOFF)/$(DESIGN_TOP).func.sdc
	@rm -rf $(ECO_CHECKS) $(ECO)/equiv && mkdir -p $(ECO_CHECKS)/build
	@for folder in scripts tools model; do ln -s $(CURDIR)/$$folder $(ECO_CHECKS)/$$folder; done
	@failed=""; \
	$(MAKE) --no-print-directory -o $(ECO_BASE).odb -o $(ECO_FINAL_DB) eco-equiv > $(ECO_CHECKS)/equiv.log 2>&1 || failed="$$failed equiv"; \
	$(ECO_CHECKS)/scripts/scan_shift.sh $(ECO_NETLIST) > $(ECO_CHECKS)/scan_shift.log 2>&1 || failed="$$failed scan_shift"; \
	$(ECO_CHECKS)/scripts/reset_check.sh $(ECO_NETLIST) > $(ECO_CHECKS)/reset_check.log 2>&1 || failed="$$failed reset_check"; \
	tclsh scripts/check_eco_pins.tcl $(ECO_FINAL_DEF) $(ECO_BASE).def $(ECO_PIN_TABLE) > $(ECO_CHECKS)/pins.log 2>&1 || failed="$$failed pins"; \
	CHECK_DEF=$(ECO_FINAL_DEF) SPARE_LIST=$(ECO_SPARE_LIST) $(SPARE_CHECK) > $(ECO_CHECKS)/spares.log 2>&1 || failed="$$failed spares"; \
	CHECK_DEF=$(ECO_FINAL_DEF) $(PIN_DIODE_CHECK) > $(ECO_CHECKS)/pin_diodes.log 2>&1 || failed="$$failed pin_diodes"; \
	$(MAKE) --no-print-directory eco-pins-fails > $(ECO_CHECKS)/pins_fails.log 2>&1 || failed="$$failed pins_fails"; \
	tclsh scripts/check_port_budgets.tcl $(ECO_HANDOFF)/$(ECO_DESIGN).func.sdc eco > $(ECO_CHECKS)/port_budgets.log 2>&1 || failed="$$failed port_budgets"; \
	$(MAKE) --no-print-directory eco-budgets-fails > $(ECO_CHECKS)/port_budgets_fails.log 2>&1 || failed="$$failed port_budgets_fails"; \
	grep -h -E "^(FIGURE|PASS|FAIL)|Verdict" $(ECO_CHECKS)/*.log; \
	if [ -n "$$failed" ]; then echo "eco checks failed:$$failed"; exit 1; fi

# The base's constraints must fail the ECO's port budgets.
eco-budgets-fails: $(HANDOFF)/$(DESIGN_TOP).func.sdc
	@mkdir -p $(ECO_CHECKS)
	@! tclsh scripts/check_port_budgets.tcl $< eco > $(ECO_CHECKS)/budgets_on_base.txt 2>&1
	@grep -q -E "^FAIL port_budgets: .* input delay 7.2000 ns, expected 8.8000 ns" $(ECO_CHECKS)/budgets_on_base.txt
	@echo "PASS eco_budgets_fails: the base's link and pixel budgets are rejected at the late change's shares"

# A pixel pin east of the west fifth and a link pin off its base place must both be rejected.
eco-pins-fails:
	@mkdir -p $(ECO_CHECKS)
	@! tclsh scripts/check_eco_pins.tcl tests/cases/eco_pins_off_fifth.def tests/cases/eco_pins_base.def \
	    tests/cases/eco_pins.csv > $(ECO_CHECKS)/pins_off_fifth.txt 2>&1
	@grep -q -E "^FAIL eco_pins: 2 problems, .*pix_tdata\[1\] on met2 at \(1025.53, 1203.84\) um, not on the north edge's west fifth; ltx_valid" \
	    $(ECO_CHECKS)/pins_off_fifth.txt
	@echo "PASS eco_pins_fails: a pixel pin off the west fifth and a moved link pin are rejected"

# EARLY CHECK
# The ECO's constraints are judged on the base's synthesized netlist, because the routed base
# that the ECO starts from is not built in CI.
eco-early: $(SYNTH_NETLIST) $(ECO_SDC) $(SRAM_LEF) $(SRAM_LIB)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --early $(SYNTH_NETLIST) --out $(ECO)/signoff/early

# HAND-OFF VIEWS
# The same views as the base's, named after the kit's corners, from the ECO's layout and
# constraints. Each timing view is written in a session of its own corner, from constraints
# without the driving cell. The pin table is read back from the ECO's final DEF.
ECO_HANDOFF := $(ECO)/handoff
ECO_HANDOFF_FILES := $(ECO_HANDOFF)/$(ECO_DESIGN).gds $(ECO_HANDOFF)/$(ECO_DESIGN).lef $(ECO_HANDOFF)/$(ECO_DESIGN).v \
    $(foreach corner,$(CORNER_NAMES),$(ECO_HANDOFF)/$(ECO_DESIGN).$(corner).lib $(ECO_HANDOFF)/$(ECO_DESIGN).$(corner).spef) \
    $(ECO_HANDOFF)/$(ECO_DESIGN).func.sdc $(ECO_HANDOFF)/$(ECO_DESIGN).shift.sdc $(ECO_HANDOFF)/$(ECO_DESIGN).pins.csv

eco-handoff: $(ECO_HANDOFF_FILES)

$(ECO_HANDOFF)/$(ECO_DESIGN).gds: $(ECO_FINAL_GDS)
	@mkdir -p $(@D) && cp $< $@

$(ECO_HANDOFF)/$(ECO_DESIGN).pins.csv: scripts/pin_table.tcl $(ECO_FINAL_DB)
	@mkdir -p $(@D) && tclsh scripts/pin_table.tcl def $(ECO_FINAL_DEF) $@

$(ECO_HANDOFF)/$(ECO_DESIGN).v: $(ECO_FINAL_DB)
	@mkdir -p $(@D) && cp $(ECO_NETLIST) $@

$(ECO_HANDOFF)/$(ECO_DESIGN).%.spef: $(ECO_FINAL_DB)
	@mkdir -p $(@D) && cp $(ECO)/final/$(ECO_DESIGN).$(SPEF_$*).spef $@

$(ECO_HANDOFF)/$(ECO_DESIGN).lef $(ECO_HANDOFF)/$(ECO_DESIGN).func.sdc &: flow/abstract.tcl $(ECO_FINAL_DB) $(ECO_SDC)
	$(call view_session,abstract,IN_FILE=$(ECO_FINAL_DB) MODE_SDC=$(ECO_SDC) OUT_LEF=$(ECO_HANDOFF)/$(ECO_DESIGN).lef OUT_SDC=$(ECO_HANDOFF)/$(ECO_DESIGN).func.sdc)
	@sed -i '1s|.*|# Abstract of $(DESIGN_TOP), ECO revision, written by flow/abstract.tcl from the ECO layout (make eco-handoff)|' $(ECO_HANDOFF)/$(ECO_DESIGN).lef

$(ECO_HANDOFF)/$(ECO_DESIGN).shift.sdc: flow/abstract.tcl $(ECO_FINAL_DB) $(ECO_SDC)
	$(call view_session,abstract,IN_FILE=$(ECO_FINAL_DB) MODE_SDC=$(ECO)/constraints/shift.sdc OUT_SDC=$@)

$(ECO_HANDOFF)/$(ECO_DESIGN).%.lib: flow/eco_timing_model.tcl $(ECO_FINAL_DB) $(ECO_SDC)
	$(call view_session,eco_timing_model,IN_FILE=$(ECO_FINAL_DB) CORNER=$* CORNER_LIB=$(LIB_$*) IN_SPEF=$(ECO)/final/$(ECO_DESIGN).$(SPEF_$*).spef OUT_LIB=$@)
	@sed -i '1s|.*|/* Timing view of $(DESIGN_TOP), ECO revision, at $*, written by flow/eco_timing_model.tcl from the ECO layout (make eco-handoff) */|' $@
