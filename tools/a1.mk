# A1 LAYOUT
# laypnr runs the A1 scripts of flow/, one a stage, each into its own folder under the level's
# A1 folder: $(call a1_stage,STAGE,INPUT)
define a1_stage
	@mkdir -p $(A1_OUT)/$(1)
	@start=$$(date +%s); \
	STAGE=$(1) IN_FILE=$(2) STAGE_DIR=$(A1_OUT)/$(1) A1_LEVEL=$(A1_LEVEL_$(A1_KEY)) A1_DESIGN=$(A1_NAME) \
	    A1_SPARES=eco/a1/spares.tsv CHANGED_NETS=$(A1_CHANGED) MODE_SDC=$(A1_SDC_$(A1_KEY)) \
	    laypnr -exit flow/a1_$(1).tcl > $(A1_OUT)/$(1)/$(1).log 2>&1 \
	    || { tail -40 $(A1_OUT)/$(1)/$(1).log; exit 1; }; \
	echo "a1 $(A1_KEY) $(1): $$(( $$(date +%s) - start )) s"; \
	grep -E "^(A1|SLACK|ROUTE|LIMITS)" $(A1_OUT)/$(1)/$(1).log || true
endef
