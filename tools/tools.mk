# SYNTHESIS
# gatesyn runs the script in tools/synth.tcl at the slow corner. Its SDC reads only below
# DESIGN_HOME and DESIGN_DIR and follows no link out of them, so a design file under build/,
# which may be a link, is passed by its real path and folder.
$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(DESIGN_FILE) $(SRAM_LIB) $(STREAMS_STAMP)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	SYNTH_DIR=$(@D) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc SIGNOFF_SDC_DIR=/opt/signoff DESIGN_HOME=$(CURDIR) \
	    DESIGN_FILE=$(realpath $(DESIGN_FILE)) DESIGN_DIR=$(dir $(realpath $(DESIGN_FILE))) \
	    gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s"; \
	grep -E "^(cells|registers|area|worst slack|total negative slack)" $(@D)/synth.log

# LAYOUT
# laypnr runs the OpenROAD scripts of flow/, one a stage: $(call layout_stage,STAGE,INPUT)
define layout_stage
	@mkdir -p $(BUILD)/$(1)
	@start=$$(date +%s); \
	STAGE=$(1) IN_FILE=$(2) STAGE_DIR=$(BUILD)/$(1) laypnr -exit flow/$(LAYOUT_SCRIPT_$(1)).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"; \
	grep -E "^(FLOORPLAN|SCAN|PIXEL|PORT|SPARE|SRAM|SLACK|ROUTE|LIMITS|BALANCE)" $(BUILD)/$(1)/$(1).log || true
endef

LAYOUT_SCRIPT_floorplan := floorplan
LAYOUT_SCRIPT_scan      := scan_swap
LAYOUT_SCRIPT_grid      := power_grid
LAYOUT_SCRIPT_gpl       := global_place
LAYOUT_SCRIPT_spares    := spare_cells
LAYOUT_SCRIPT_stitch    := scan_stitch
LAYOUT_SCRIPT_place     := detail_place
LAYOUT_SCRIPT_cts       := clock_tree
LAYOUT_SCRIPT_diodes    := pin_diodes
LAYOUT_SCRIPT_grt       := global_route
LAYOUT_SCRIPT_route     := detail_route
LAYOUT_SCRIPT_balance   := clock_balance
LAYOUT_SCRIPT_final     := final

# EQUIVALENCE
# eqcheck proves the stitched netlist equal to the RTL with scan_en held low. It refuses paths
# through links and inputs in its own folder, so it runs in the real folder with the inputs in in/.
EQUIV_DIR := $(shell realpath -m $(BUILD)/equiv)

equiv: $(STITCH_DB) tools/equiv_netlist.tcl tools/equiv_job.tcl
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	cp $(SLOW_LIB) $(SRAM_LIB) $(EQUIV_DIR)/in/
	IN_FILE=$(STITCH_DB) OUT_NETLIST=$(EQUIV_DIR)/in/netlist.v \
	    laypnr -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	gatesyn ref --top $(DESIGN_TOP) -G NUM_STREAMS=$(NUM_STREAMS) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	    --remove-port scan_out \
	    --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	tclsh tools/equiv_job.tcl $(EQUIV_DIR)/job.yaml $(SLOW_LIB) $(SRAM_LIB)
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# VIEWS
# laypnr writes the hand-off views from the final database: $(call view_session,SCRIPT,SETTINGS),
# where SETTINGS may name another database as IN_FILE.
define view_session
	@mkdir -p $(@D)/logs
	@IN_FILE=$(FINAL_DB) $(2) laypnr -exit flow/$(1).tcl > $(@D)/logs/$(@F).log 2>&1 \
	    || { tail -20 $(@D)/logs/$(@F).log; exit 1; }
	@grep -E "^VIEW" $(@D)/logs/$(@F).log
endef

# TOP-LEVEL TRIAL
# laypnr runs flow/top_trial.tcl on an abstract: $(call top_trial,LEF,FOLDER) is one shell
# command, whose status is the trial's. laypnr's detailed router cures antennas at the end of
# the route unless told not to, and the trial must judge the abstract's own diodes.
top_trial = TRIAL_ROUTE_OPTIONS=-skip_antennas TRIAL_LEF=$(1) STAGE_DIR=$(2) laypnr -exit flow/top_trial.tcl > $(2)/top_trial.log 2>&1
