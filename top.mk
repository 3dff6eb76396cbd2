# TOP-LEVEL TRIAL
# A minimal top around the hand-off abstract: the block placed in a larger die, supply trunks
# joined to every met5 strap end, one port a signal pin, routing with no antenna repair and
# its checks. It must pass on the committed abstract of every level and fail on the older
# one, whose met5 obstruction covers the whole outline so that no strap end can be reached,
# and whose input pins have no diodes.
TRIAL_LEF      ?= handoff/$(VIEW_NAME).lef
TRIAL_DIR      ?= $(BUILD)/top_trial
TRIAL_THREADS  := 4
TRIAL_LEVELS   := usb3_video usb3_video_eco usb3_video_100 usb3_video_compact
TRIAL_BAD_LEF  := tests/cases/usb3_video_met5_whole_outline.lef
TRIAL_BAD_DIR  := $(BUILD)/tests/top_trial_met5_whole_outline

.PHONY: top-trial top-trials top-trial-fails top-trial-picture pin-diodes-fails

top-trial:
	@mkdir -p $(TRIAL_DIR)
	@start=$$(date +%s%N); \
	THREADS=$(TRIAL_THREADS) $(call top_trial,$(TRIAL_LEF),$(TRIAL_DIR)); status=$$?; \
	echo "top trial: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	grep -E "^(TRIAL|PASS|FAIL)" $(TRIAL_DIR)/top_trial.log; exit $$status

# Each level's committed abstract in a folder of its own. Every trial runs even when one
# before it fails.
top-trials:
	@failed=""; \
	for level in $(TRIAL_LEVELS); do \
	    echo "$$level:"; \
	    $(MAKE) --no-print-directory top-trial TRIAL_LEF=handoff/$$level.lef TRIAL_DIR=$(BUILD)/top_trial_$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "top trial failed:$$failed"; exit 1; fi

top-trial-fails:
	@mkdir -p $(TRIAL_BAD_DIR)
	@! THREADS=$(TRIAL_THREADS) $(call top_trial,$(TRIAL_BAD_LEF),$(TRIAL_BAD_DIR))
	@grep -E "^FAIL" $(TRIAL_BAD_DIR)/top_trial.log
	@grep -q -E "^FAIL strap_ends_VPWR: 0 of 86 " $(TRIAL_BAD_DIR)/top_trial.log
	@grep -q -E "^FAIL strap_ends_VGND: 0 of 86 " $(TRIAL_BAD_DIR)/top_trial.log
	@grep -q -E "^FAIL antennas: [1-9][0-9]* nets over the antenna ratio" $(TRIAL_BAD_DIR)/top_trial.log
	@grep -q -E "^FAIL pin_diodes: 24 of 221 input pins .*ahb_haddr\[0\]" $(TRIAL_BAD_DIR)/top_trial.log
	@echo "PASS top_trial_fails: no strap end is reached through a whole-outline met5 obstruction, and input pins without diodes break the antenna rules"

# The whole top and its west end, from the trial's DEF.
top-trial-picture:
	@QT_QPA_PLATFORM=offscreen TRIAL_LEF=$(TRIAL_LEF) IN_DEF=$(TRIAL_DIR)/usb3_video_top.def OUT_PNG=$(TRIAL_DIR)/top.png \
	    OUT_DETAIL_PNG=$(TRIAL_DIR)/top_west.png $(OPENROAD) flow/top_picture.tcl > $(TRIAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(TRIAL_DIR)/picture.log; exit 1; }
	@ls $(TRIAL_DIR)/top.png $(TRIAL_DIR)/top_west.png

# PIN DIODES
# Every input port of a layout must have a fixed diode on its net within 30 um of its pin. The
# ECO revision's pixel pins with a diode left at the west edge, one not fixed and one missing
# must fail.
PIN_DIODE_CHECK := $(OPENROAD) scripts/check_pin_diodes.tcl

pin-diodes-fails:
	@mkdir -p $(BUILD)/tests
	@! CHECK_DEF=tests/cases/pin_diodes_left_behind.def $(PIN_DIODE_CHECK) > $(BUILD)/tests/pin_diodes_left_behind.log 2>&1
	@grep -q -E "^FAIL pin_diodes: 3 problems, such as pix_tvalid has its diode 227.3 um away; pix_tdata\[1\] has no fixed diode on its net; lrx_valid has no fixed diode on its net" \
	    $(BUILD)/tests/pin_diodes_left_behind.log
	@echo "PASS pin_diodes_fails: a diode left behind by a moved pin, one not fixed and one missing are rejected"
