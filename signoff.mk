# SIGN-OFF, MODELS AND CONTINUOUS INTEGRATION
SIGNOFF_CONFIG := signoff/usb3_video.toml
GRADE_CONFIG   := signoff/usb3_video_100.toml
ECO_SIGNOFF_CONFIG := signoff/usb3_video_eco.toml
COMPACT_CONFIG := signoff/usb3_video_compact.toml
FINAL_NETLIST  := $(BUILD)/final/$(DESIGN_TOP).v
OWN_CHECKS     := $(BUILD)/own_checks

.PHONY: model bench signoff own-checks ack-to-header-fails current-density current-density-fails

# The replay models run outside CI (about three minutes together).
model:
	model/murphi/run.sh
	model/murphi/run.sh --plants

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# CONTINUOUS INTEGRATION
# The steps run as jobs of one make, CI_LANES at a time, in the order of CI_STEPS as their
# prerequisites allow. A step that fails stops only the steps that need it, and make ci then
# fails. Sign-off holds four cores for each of its three bench builds (bench, coverage and
# mutants) and starts the next build only while a core is left free. At seven cores the
# mutants' build started 620 s late and the function checks took 1,316 s (r34), so they get
# every core. Each build compiles one long file on one core for most of its time, and the
# other two lanes, at CI_THREADS each, run beside them.
CI_CORES          ?= $(shell nproc)
CI_THREADS        ?= 4
CI_LANES          := 3
CI_TIMES          := $(BUILD)/ci/times.txt
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
CI_BENCH_CHECKS   := lock,design,bench
CI_STEPS          := function grade-bench layout checks equiv early eco-early top-trial grade-layout grade-spares grade-early \
                     compact-layout compact-checks compact-early

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_LANES) --output-sync=target THREADS=$(CI_THREADS) $(addprefix ci-,$(CI_STEPS)); status=$$?; \
	echo "CI step times on $(CI_CORES) cores (load $$(cut -d' ' -f1-3 /proc/loadavg)):"; \
	for step in $(CI_STEPS); do \
	    awk -v step=$$step '$$1 == step { printf "  %-13s %5d s  exit %d\n", $$1, $$2, $$3; found = 1 } \
	        END { if (!found) printf "  %-13s     - s  not run\n", step }' $(CI_TIMES); \
	done; \
	echo "CI total: $$(( $$(date +%s) - start )) s"; exit $$status

# $(call ci_step,NAME,COMMAND) runs COMMAND and prints and keeps its wall time.
define ci_step
	@mkdir -p $(BUILD)/ci
	@start=$$(date +%s); $(2); status=$$?; seconds=$$(( $$(date +%s) - start )); \
	    echo "CI $(1): $$seconds s, exit $$status"; echo "$(1) $$seconds $$status" >> $(CI_TIMES); exit $$status
endef

# SIGN-OFF FUNCTION CHECKS
ci-function: views
	$(call ci_step,function,signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only $(CI_FUNCTION_CHECKS))

# The grade's bench at its own core period found an RTL fault that the base's clock ratio hid.
ci-grade-bench: views
	$(call ci_step,grade-bench,signoff run $(GRADE_CONFIG) -j $(THREADS) --only $(CI_BENCH_CHECKS) --out $(GRADE_BUILD)/signoff/bench)

# BASE LAYOUT THROUGH SCAN STITCHING
ci-layout: views
	$(call ci_step,layout,$(MAKE) --no-print-directory gpl)

ci-checks: ci-layout
	$(call ci_step,checks,$(MAKE) --no-print-directory check-place check-floorplan-fails check-spares check-spares-fails eco-pins-fails current-density-fails)

ci-equiv: ci-layout
	$(call ci_step,equiv,$(MAKE) --no-print-directory equiv)

# EARLY CHECKS
# The base is judged on its stitched DEF and the ECO revision on the base's synthesized
# netlist with its own constraints, since CI does not route the base that the ECO starts from.
ci-early: ci-layout
	$(call ci_step,early,signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(STITCH_DEF) --out $(BUILD)/signoff/early)

ci-eco-early: ci-layout
	$(call ci_step,eco-early,$(MAKE) --no-print-directory eco-early)

# TOP-LEVEL TRIAL
# The trial routes a top around each level's committed abstract.
CI_TRIAL_GOALS := top-trials top-trial-fails pin-diodes-fails

ci-top-trial: views
	$(call ci_step,top-trial,$(MAKE) --no-print-directory $(CI_TRIAL_GOALS))

# SPEED GRADE
# The grade's layout through scan stitching, its spares and its early check on the stitched DEF.
ci-grade-layout: views
	$(call ci_step,grade-layout,$(MAKE) --no-print-directory $(GRADE_VARS) gpl)

ci-grade-spares: ci-grade-layout
	$(call ci_step,grade-spares,$(MAKE) --no-print-directory $(GRADE_VARS) check-spares)

ci-grade-early: ci-grade-layout
	$(call ci_step,grade-early,signoff run $(GRADE_CONFIG) -j $(THREADS) --early $(GRADE_BUILD)/stitch/$(DESIGN_TOP).def --out $(GRADE_BUILD)/signoff/early)

# COMPACT DERIVATIVE
# Its layout through scan stitching, its floorplan, scan and pin table check, its spares and its
# early check on the stitched DEF. The top-level trial of its abstract runs with the others.
ci-compact-layout: views
	$(call ci_step,compact-layout,$(MAKE) --no-print-directory $(COMPACT_VARS) gpl)

ci-compact-checks: ci-compact-layout
	$(call ci_step,compact-checks,$(MAKE) --no-print-directory $(COMPACT_VARS) check-place check-spares check-floorplan-compact-fails)

ci-compact-early: ci-compact-layout
	$(call ci_step,compact-early,signoff run $(COMPACT_CONFIG) -j $(THREADS) --early $(COMPACT_BUILD)/stitch/$(DESIGN_TOP).def --out $(COMPACT_BUILD)/signoff/early)

# The base revision, its ECO revision, the 100 MHz grade and the compact derivative from their
# sources to GDS and hand-off views, each judged by a whole release run of sign-off, one at a
# time, then the project's own checks of each. Every step runs even when one before it fails,
# and the target fails if any did.
signoff: final handoff
	$(MAKE) eco-final eco-handoff
	$(MAKE) $(GRADE_VARS) final handoff
	$(MAKE) $(COMPACT_VARS) final handoff
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --release || failed="$$failed base"; \
	signoff run $(ECO_SIGNOFF_CONFIG) --release || failed="$$failed eco"; \
	signoff run $(GRADE_CONFIG) --release || failed="$$failed grade"; \
	signoff run $(COMPACT_CONFIG) --release || failed="$$failed compact"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) ack-to-header-fails || failed="$$failed ack-to-header-fails"; \
	$(MAKE) eco-checks || failed="$$failed eco-checks"; \
	$(MAKE) $(GRADE_VARS) own-checks || failed="$$failed grade-own-checks"; \
	$(MAKE) $(COMPACT_VARS) own-checks || failed="$$failed compact-own-checks"; \
	$(MAKE) current-density current-density-fails || failed="$$failed current-density"; \
	$(MAKE) top-trials top-trial-fails || failed="$$failed top-trial"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

# The ACK-to-header figure belongs to the RTL and the core period, which the compact derivative
# shares with the base, so it is measured for the base and the grade only.
own-checks: $(FINAL_DB) $(HANDOFF)/$(VIEW_NAME).func.sdc
	@mkdir -p $(OWN_CHECKS)
	@failed=""; \
	BUILD=$(BUILD) scripts/scan_shift.sh $(FINAL_NETLIST) > $(OWN_CHECKS)/scan_shift.log 2>&1 || failed="$$failed scan_shift"; \
	BUILD=$(BUILD) scripts/reset_check.sh $(FINAL_NETLIST) > $(OWN_CHECKS)/reset_check.log 2>&1 || failed="$$failed reset_check"; \
	$(MAKE) --no-print-directory clock-report > $(OWN_CHECKS)/clock_report.log 2>&1 || failed="$$failed clock_report"; \
	[ "$(OUTLINE)" = compact ] || TB_BUILD=$(BUILD)/tb scripts/ack_to_header.sh > $(OWN_CHECKS)/ack_to_header.log 2>&1 || failed="$$failed ack_to_header_cycles"; \
	tclsh scripts/check_port_budgets.tcl $(HANDOFF)/$(VIEW_NAME).func.sdc base $(DESIGN_FILE) > $(OWN_CHECKS)/port_budgets.log 2>&1 || failed="$$failed port_budgets"; \
	CHECK_DEF=$(FINAL_DEF) CHECK_STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl > $(OWN_CHECKS)/floorplan.log 2>&1 || failed="$$failed floorplan"; \
	CHECK_DEF=$(FINAL_DEF) SPARE_LIST=$(SPARE_LIST) $(SPARE_CHECK) > $(OWN_CHECKS)/spares.log 2>&1 || failed="$$failed spares"; \
	CHECK_DEF=$(FINAL_DEF) $(PIN_DIODE_CHECK) > $(OWN_CHECKS)/pin_diodes.log 2>&1 || failed="$$failed pin_diodes"; \
	grep -h -E "^(FIGURE|PASS|FAIL)" $(OWN_CHECKS)/*.log; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# The ACK-to-header check with every ACK 12 cycles late and with a kit cell that the kit does
# not have must fail. It reuses the shared probe build.
ack-to-header-fails:
	@BUILD=$(BUILD) scripts/ack_to_header_fails.sh

# CURRENT DENSITY
# Each level's supply currents come from its last sign-off run's IR analysis, so these run
# after sign-off. Pairs of sign-off name and the final DEF that the run judged.
DENSITY_LEVELS := usb3_video:$(BUILD)/final/$(DESIGN_TOP).def \
    usb3_video_eco:$(BUILD)/eco/final/usb3_video_eco.def \
    usb3_video_100:$(GRADE_BUILD)/final/$(DESIGN_TOP).def \
    usb3_video_compact:$(COMPACT_BUILD)/final/$(DESIGN_TOP).def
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

# A via4 cut over its limit, one over 80% of it, a rail over its limit and an unparsed line must
# each fail. The stitched DEF has the final grid, so CI can run this.
current-density-fails: $(STITCH_DB)
	@mkdir -p $(BUILD)/tests
	@for case in current_over_via4 current_over_share current_over_rail current_unparsed; do \
	    ! $(DENSITY_CHECK) $(STITCH_DEF) $(SRAM_LEF) tests/cases/$$case.csv VPWR > $(BUILD)/tests/$$case.log 2>&1 || exit 1; \
	done
	@grep -q "^FAIL current_density VPWR via4: 2.600 mA/cut" $(BUILD)/tests/current_over_via4.log
	@grep -q "^FAIL current_density VPWR via4: 2.200 mA/cut of 2.49 (88.4%)" $(BUILD)/tests/current_over_share.log
	@grep -q "^FAIL current_density VPWR met1: 3.125 mA/um" $(BUILD)/tests/current_over_rail.log
	@grep -q "^FAIL current_density: .*unparsed line 2" $(BUILD)/tests/current_unparsed.log
	@echo "PASS current_density_fails: a via4 cut over its limit, one over 80% of it, a rail over its limit and an unparsed line are rejected"
