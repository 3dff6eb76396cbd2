# TOP-LEVEL TRIAL
# A minimal top around the hand-off abstract: the block placed in a larger die, supply trunks
# joined to every met5 strap end, one port a signal pin, routing and its checks. It must pass
# on the committed abstract and fail on the older one, whose met5 obstruction covers the
# whole outline so that no strap end can be reached.
TRIAL_LEF      ?= handoff/$(VIEW_NAME).lef
TRIAL_DIR      ?= $(BUILD)/top_trial
TRIAL_THREADS  := 4
TRIAL_BAD_LEF  := tests/cases/usb3_video_met5_whole_outline.lef
TRIAL_BAD_DIR  := $(BUILD)/tests/top_trial_met5_whole_outline

.PHONY: top-trial top-trial-fails top-trial-picture

top-trial:
	@mkdir -p $(TRIAL_DIR)
	@start=$$(date +%s%N); \
	THREADS=$(TRIAL_THREADS) $(call top_trial,$(TRIAL_LEF),$(TRIAL_DIR)); status=$$?; \
	echo "top trial: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	grep -E "^(TRIAL|PASS|FAIL)" $(TRIAL_DIR)/top_trial.log; exit $$status

top-trial-fails:
	@mkdir -p $(TRIAL_BAD_DIR)
	@! THREADS=$(TRIAL_THREADS) $(call top_trial,$(TRIAL_BAD_LEF),$(TRIAL_BAD_DIR))
	@grep -E "^FAIL" $(TRIAL_BAD_DIR)/top_trial.log
	@grep -q -E "^FAIL strap_ends_VPWR: 0 of 86 " $(TRIAL_BAD_DIR)/top_trial.log
	@grep -q -E "^FAIL strap_ends_VGND: 0 of 86 " $(TRIAL_BAD_DIR)/top_trial.log
	@echo "PASS top_trial_fails: no strap end is reached through a whole-outline met5 obstruction"

# The whole top and its west end, from the trial's DEF.
top-trial-picture:
	@QT_QPA_PLATFORM=offscreen TRIAL_LEF=$(TRIAL_LEF) IN_DEF=$(TRIAL_DIR)/usb3_video_top.def OUT_PNG=$(TRIAL_DIR)/top.png \
	    OUT_DETAIL_PNG=$(TRIAL_DIR)/top_west.png $(OPENROAD) flow/top_picture.tcl > $(TRIAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(TRIAL_DIR)/picture.log; exit 1; }
	@ls $(TRIAL_DIR)/top.png $(TRIAL_DIR)/top_west.png
