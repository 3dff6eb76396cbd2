# TOP-LEVEL TRIAL
# A minimal top around the hand-off abstract: the block placed in a larger die, supply trunks
# joined to every met5 strap end, one port a signal pin, routing and its checks.
TRIAL_LEF      ?= handoff/$(VIEW_NAME).lef
TRIAL_DIR      ?= $(BUILD)/top_trial
TRIAL_THREADS  := 4

.PHONY: top-trial top-trial-picture

top-trial:
	@mkdir -p $(TRIAL_DIR)
	@start=$$(date +%s%N); \
	THREADS=$(TRIAL_THREADS) $(call top_trial,$(TRIAL_LEF),$(TRIAL_DIR)); status=$$?; \
	echo "top trial: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	grep -E "^(TRIAL|PASS|FAIL)" $(TRIAL_DIR)/top_trial.log; exit $$status

# The whole top and its west end, from the trial's DEF.
top-trial-picture:
	@QT_QPA_PLATFORM=offscreen TRIAL_LEF=$(TRIAL_LEF) IN_DEF=$(TRIAL_DIR)/usb3_video_top.def OUT_PNG=$(TRIAL_DIR)/top.png \
	    OUT_DETAIL_PNG=$(TRIAL_DIR)/top_west.png $(OPENROAD) flow/top_picture.tcl > $(TRIAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(TRIAL_DIR)/picture.log; exit 1; }
	@ls $(TRIAL_DIR)/top.png $(TRIAL_DIR)/top_west.png
