# ECO LAYOUT
# laypnr runs the ECO's scripts of flow/, one a stage, each into its own folder under the
# ECO's build folder: $(call eco_stage,STAGE,SCRIPT,INPUT)
define eco_stage
	@mkdir -p $(ECO)/$(1)
	@start=$$(date +%s); \
	STAGE=$(1) IN_FILE=$(3) STAGE_DIR=$(ECO)/$(1) laypnr -exit flow/$(2).tcl > $(ECO)/$(1)/$(1).log 2>&1 \
	    || { tail -40 $(ECO)/$(1)/$(1).log; exit 1; }; \
	echo "eco $(1): $$(( $$(date +%s) - start )) s"; \
	grep -E "^(ECO|BUDGET|SLACK|ROUTE|LIMITS)" $(ECO)/$(1)/$(1).log || true
endef

# ECO EQUIVALENCE
# eqcheck proves the ECO's final netlist equal to the base's, register by register and with
# scan included, since the ECO changes no register. It refuses paths through links and
# inputs in its own folder, so it runs in the real folder with the inputs in in/.
ECO_EQUIV_DIR := $(shell realpath -m $(ECO)/equiv)

$(ECO)/equiv/run.log: $(ECO_FINAL_DB) $(ECO_BASE).odb
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	cp $(ECO_BASE).v $(ECO_EQUIV_DIR)/in/base.v
	cp $(ECO_NETLIST) $(ECO_EQUIV_DIR)/in/eco.v
	cp $(SLOW_LIB) $(SRAM_LIB) $(ECO_EQUIV_DIR)/in/
	{ echo "input_paths: ['in/base.v', 'in/eco.v']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: ['in/$(notdir $(SLOW_LIB))', 'in/$(notdir $(SRAM_LIB))']"; \
	  echo "registers: paired"; \
	  echo "clock: [clk_core, clk_link, clk_fabric]"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'equiv.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(ECO_EQUIV_DIR)/job.yaml
	cd $(ECO_EQUIV_DIR) && eqcheck --config job.yaml > run.log.part 2>&1; status=$$?; \
	    grep -E "Verdict" run.log.part; if [ $$status = 0 ]; then mv run.log.part run.log; fi; exit $$status

