# SIGN-OFF, MODELS AND CONTINUOUS INTEGRATION
SIGNOFF_CONFIG := signoff/usb3_video.toml
GRADE_CONFIG   := signoff/usb3_video_100.toml
FINAL_NETLIST  := $(BUILD)/final/$(DESIGN_TOP).v
OWN_CHECKS     := $(BUILD)/own_checks

.PHONY: model bench ci ci-early ci-grade signoff own-checks own-checks-fail current-density current-density-fails

# The replay models run outside CI (about three minutes together).
model:
	model/murphi/run.sh
	model/murphi/run.sh --plants

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

ci-early: $(STITCH_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(STITCH_DEF) --out $(BUILD)/signoff/early

ci: views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage
	$(MAKE) gpl
	$(MAKE) check-place check-floorplan-fails check-spares check-spares-fails eco-pins-fails current-density-fails
	$(MAKE) top-trials top-trial-fails pin-diodes-fails
	$(MAKE) equiv
	$(MAKE) ci-early
	$(MAKE) ci-grade

# The speed grade's bench at its own core period, then its layout through global placement and
# scan stitching, with its constraints and taps judged on the stitched DEF.
ci-grade:
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(GRADE_BUILD)/signoff/bench
	$(MAKE) $(GRADE_VARS) gpl check-spares
	signoff run $(GRADE_CONFIG) --early $(GRADE_BUILD)/stitch/$(DESIGN_TOP).def --out $(GRADE_BUILD)/signoff/early

# The base revision, its ECO revision and the 100 MHz grade from their sources to GDS and
# hand-off views, each judged by a whole release run of sign-off, one at a time, then the
# project's own checks of each. Every step runs even when one before it fails, and the target
# fails if any did.
ECO_SIGNOFF_CONFIG := signoff/usb3_video_eco.toml

signoff: final handoff
	$(MAKE) eco-final eco-handoff
	$(MAKE) $(GRADE_VARS) final handoff
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --release || failed="$$failed base"; \
	signoff run $(ECO_SIGNOFF_CONFIG) --release || failed="$$failed eco"; \
	signoff run $(GRADE_CONFIG) --release || failed="$$failed grade"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) eco-checks || failed="$$failed eco-checks"; \
	$(MAKE) $(GRADE_VARS) own-checks || failed="$$failed grade-own-checks"; \
	$(MAKE) current-density current-density-fails || failed="$$failed current-density"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

own-checks: $(FINAL_DB) $(HANDOFF)/$(VIEW_NAME).func.sdc
	@mkdir -p $(OWN_CHECKS)
	@failed=""; \
	BUILD=$(BUILD) scripts/scan_shift.sh $(FINAL_NETLIST) > $(OWN_CHECKS)/scan_shift.log 2>&1 || failed="$$failed scan_shift"; \
	BUILD=$(BUILD) scripts/reset_check.sh $(FINAL_NETLIST) > $(OWN_CHECKS)/reset_check.log 2>&1 || failed="$$failed reset_check"; \
	$(MAKE) --no-print-directory clock-report > $(OWN_CHECKS)/clock_report.log 2>&1 || failed="$$failed clock_report"; \
	TB_BUILD=$(BUILD)/tb scripts/ack_to_header.sh > $(OWN_CHECKS)/ack_to_header.log 2>&1 || failed="$$failed ack_to_header_cycles"; \
	tclsh scripts/check_port_budgets.tcl $(HANDOFF)/$(VIEW_NAME).func.sdc base $(DESIGN_FILE) > $(OWN_CHECKS)/port_budgets.log 2>&1 || failed="$$failed port_budgets"; \
	CHECK_DEF=$(FINAL_DEF) CHECK_STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl > $(OWN_CHECKS)/floorplan.log 2>&1 || failed="$$failed floorplan"; \
	CHECK_DEF=$(FINAL_DEF) SPARE_LIST=$(SPARE_LIST) $(SPARE_CHECK) > $(OWN_CHECKS)/spares.log 2>&1 || failed="$$failed spares"; \
	CHECK_DEF=$(FINAL_DEF) $(PIN_DIODE_CHECK) > $(OWN_CHECKS)/pin_diodes.log 2>&1 || failed="$$failed pin_diodes"; \
	grep -h -E "^(FIGURE|PASS|FAIL)" $(OWN_CHECKS)/*.log; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# CURRENT DENSITY
# Each level's supply currents come from its last sign-off run's IR analysis, so these run
# after sign-off. Pairs of sign-off name and the final DEF that the run judged.
DENSITY_LEVELS := usb3_video:$(BUILD)/final/$(DESIGN_TOP).def \
    usb3_video_eco:$(BUILD)/eco/final/usb3_video_eco.def \
    usb3_video_100:$(GRADE_BUILD)/final/$(DESIGN_TOP).def
DENSITY_CHECK := python3 scripts/check_current_density.py $(TECH_LEF)

current-density:
	@mkdir -p $(BUILD)/current_density
	@failed=""; \
	for level in $(DENSITY_LEVELS); do \
	    name=$${level%%:*}; def=$${level#*:}; \
	    for net in VPWR VGND; do \
	        $(DENSITY_CHECK) $$def $(SRAM_LEF) $(BUILD)/signoff/$$name/ir/$$net.current.csv $$net \
	            > $(BUILD)/current_density/$$name.$$net.log 2>&1 || failed="$$failed $$name.$$net"; \
	        sed "s/^/$$name: /" $(BUILD)/current_density/$$name.$$net.log | grep -E ": (FIGURE|FAIL)|via4"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "current density failed:$$failed"; exit 1; fi

# A via4 cut over its limit, a rail over its limit and an unparsed line must each fail. The
# stitched DEF has the final grid, so CI can run this.
current-density-fails: $(STITCH_DB)
	@mkdir -p $(BUILD)/tests
	@for case in current_over_via4 current_over_rail current_unparsed; do \
	    ! $(DENSITY_CHECK) $(STITCH_DEF) $(SRAM_LEF) tests/cases/$$case.csv VPWR > $(BUILD)/tests/$$case.log 2>&1 || exit 1; \
	done
	@grep -q "^FAIL current_density VPWR via4: 2.600 mA/cut" $(BUILD)/tests/current_over_via4.log
	@grep -q "^FAIL current_density VPWR met1: 3.125 mA/um" $(BUILD)/tests/current_over_rail.log
	@grep -q "^FAIL current_density: .*unparsed line 2" $(BUILD)/tests/current_unparsed.log
	@echo "PASS current_density_fails: a via4 cut and a rail over their limits and an unparsed line are rejected"
