GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Synthesis of one level. The target sets SYNTH_TOP, SYNTH_FILES, SYNTH_INCLUDES, SYNTH_SDC,
# SYNTH_MACRO_LIBS, SYNTH_MACRO_LEFS, SYNTH_BLACKBOXES, SYNTH_KEEP_MODULES and SYNTH_RESETS.
define synthesize
	@mkdir -p $(@D)/synth_reports
	@rm -rf $(@D)/stages
	@echo "synthesis: $(SYNTH_TOP) -> $@"
	@THREADS=$(THREADS) SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(@D)/synth_reports \
	  $(GATESYN) tools/synth.tcl > $(@D)/synth_reports/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth_reports/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(@D)/synth_reports/synth.log | cut -c1-200
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(@D)/synth_reports/synth.log
endef

# One stage of layout: $(call layout_stage,LEVEL,STAGE,INPUT); the target is the stage's .odb.
define layout_stage
	@mkdir -p $(@D)/logs
	@echo "layout: $(1) $(2) -> $@"
	@THREADS=$(THREADS) FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_INPUT=$(3) FLOW_OUTPUT=$(basename $@) \
	  FLOW_REPORTS=$(@D)/reports $(FLOW_EXTRA) $(LAYPNR) -exit flow/common/run.tcl > $(@D)/logs/$(2).log 2>&1 \
	  || { grep -E "ERROR|Error" $(@D)/logs/$(2).log | tail -20; tail -5 $(@D)/logs/$(2).log; exit 1; }
	@grep -E "^(base|floorplan|global_place|place|cts|grt|recover|route|eco|final|scan|check)[a-z_]*:" $(@D)/logs/$(2).log || true
endef

# A script that reads a stage's database: $(call layout_script,LEVEL,SCRIPT,INPUT,LOG)
define layout_script
	@mkdir -p $(dir $(4))
	@THREADS=$(THREADS) FLOW_LEVEL=$(1) FLOW_INPUT=$(3) FLOW_REPORTS=$(dir $(4)) $(FLOW_EXTRA) \
	  $(LAYPNR) -exit $(2) > $(4) 2>&1 || { grep -E "ERROR|Error|FAIL" $(4) | tail -30; exit 1; }
	@grep -E "^(check|abstract|outputs|pass|FAIL)" $(4) || true
endef

# The same for a script that must fail on a faulty input: its exit status is left in LOG.status.
define layout_script_status
	@mkdir -p $(dir $(4))
	@THREADS=$(THREADS) FLOW_LEVEL=$(1) FLOW_INPUT=$(3) FLOW_REPORTS=$(dir $(4)) $(FLOW_EXTRA) \
	  $(LAYPNR) -exit $(2) > $(4) 2>&1; echo $$? > $(4).status
endef

# Equivalence of a level's placed netlist with its RTL; scan outputs are taken off both sides and scan_en held at 0.
# The checker refuses paths through symbolic links and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below.
define equivalence
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@THREADS=$(THREADS) FLOW_LEVEL=$(EQ_LEVEL) FLOW_INPUT=$(EQ_DB) EQ_NETLIST=$$(realpath $(EQ_DIR))/in/netlist.v \
	  $(LAYPNR) -exit tools/eqcheck_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	@$(GATESYN) ref --top $(EQ_TOP) $(foreach lib,$(EQ_LIBS) $(EQ_BOX_LIBS),--lib $(lib)) $(foreach box,$(EQ_BOXES),--blackbox $(box)) $(foreach port,$(EQ_REMOVED),--remove-port $(port)) \
	  $(foreach dir,$(EQ_INCLUDES),-I $(dir)) --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(EQ_FILES) \
	  > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	@cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	@python3 tools/eqcheck_job.py $(EQ_DIR) $(EQ_TOP) "$(EQ_CLOCKS)" "$(EQ_CONSTANTS)" $(EQ_WALL) $(THREADS) $(EQ_LIBS) $(EQ_BOX_LIBS) > $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -15 eqcheck.log; echo "equivalence: exit $$status"; exit $$status
endef

# Four-state simulation of a testbench from unknown registers, with specify blocks off and the
# cells that the kit's models lack taken from a library folder:
# $(call simulate,TOP,FILES,INCLUDE_DIRS,CELL_DIR,LOG,PLUSARGS). Only exit 0 with a PASS line passes.
POPPY ?= poppy
SIM_WALL ?= 1800
define simulate
	@mkdir -p $(dir $(5))
	@echo "simulation: $(1) $(6) -> $(5)"
	@timeout $(SIM_WALL) $(POPPY) sim --timescale 1ns/1ps -nospecify --threads 4 $(foreach dir,$(3),-I $(dir)) \
	  -y $(4) +libext+.v $(2) --top $(1) $(6) > $(5) 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|FATAL|chain)|[Ee]rror" $(5) | head -60; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS" $(5); then echo "simulation failed (exit $$status): $(5)"; exit 1; fi
endef
