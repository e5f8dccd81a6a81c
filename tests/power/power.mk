.PHONY: power-op-lane power-op-top power-locked power-breakdown power-locked-rerun power-selftest power-check-corrupt \
        power-check-cell power-check-top-corrupt

POWER_BUILD ?= build
POWER_LANE ?= lane
POWER_TOP ?= txffe
POWER_REVISION ?= base
POWER_OUT ?= build/power
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff
POWER_LANE_CONFIG ?= $(POWER_LANE)
POWER_TOP_CONFIG ?= $(POWER_TOP)
POWER_LIMITS ?= signoff/lane.limits.toml
POWER_CYCLES ?= 4000
POWER_TOP_CYCLES ?= 3000
POWER_SEED ?= 1
POWER_PERIOD_NS ?= 0.941
POWER_KEEP_VCD ?=

POWER_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
POWER_LIB_DIR := $(POWER_PLATFORM)/lib/NLDM
POWER_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(POWER_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
POWER_MEMORY_LIBS := $(POWER_LIB_DIR)/fakeregfile_128x64.lib $(POWER_LIB_DIR)/fakeram_32x46.lib
POWER_KIT_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(POWER_PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)
POWER_MEMORY_MODELS := models/fakeregfile_128x64.v models/fakeram_32x46.v
POWER_SIM_CELLS := tests/sim/cells
POWER_CODE := $(wildcard tests/power/*.sv tests/power/*.py tests/power/*.tcl) scripts/power_breakdown.py tests/sim/netlist.py

POWER_LANE_RUN := $(POWER_OUT)/$(POWER_LANE)
POWER_TOP_RUN := $(POWER_OUT)/$(POWER_TOP)
POWER_LANE_DIR := $(POWER_BUILD)/$(POWER_LANE)
POWER_TOP_DIR := $(POWER_BUILD)/$(POWER_TOP)

# Sources of the revision: the tree's own, the final revision's patched copy, or a release's sources
# given as a folder with the tree's layout (rtl, model, tb, designs).
POWER_PATCHED := $(POWER_OUT)/src-final
POWER_SRC ?= $(if $(filter final,$(POWER_REVISION)),$(POWER_PATCHED),.)
POWER_SOURCES := $(if $(filter $(POWER_PATCHED),$(POWER_SRC)),$(POWER_PATCHED)/patched,\
  $(sort $(wildcard $(POWER_SRC)/rtl/* $(POWER_SRC)/model/* $(POWER_SRC)/tb/*)) $(POWER_SRC)/designs/lane.json $(POWER_SRC)/design.json)
power_files = $(addprefix $(POWER_SRC)/,$(shell test -f $(POWER_SRC)/$(1) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(POWER_SRC)/$(1)))
POWER_LANE_RTL = $(call power_files,designs/lane.json)
POWER_TOP_RTL = $(call power_files,design.json)
POWER_LANE_MODEL = $(POWER_SRC)/model/txffe_lane_model.sv
POWER_TOP_MODEL = $(POWER_SRC)/model/txffe_model.sv

$(POWER_PATCHED)/patched: $(sort $(wildcard rtl/* model/* tb/* designs/*.json eco/*.patch)) design.json
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl model tb designs design.json $(@D)/
	@for patch in $(sort $(wildcard eco/*.patch)); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; \
	done
	@touch $@

# A level's outputs, named by absolute path so that a missing layout stops the measurement instead of
# starting the layout's own rules
power_layout = $(abspath $(addprefix $(1)/outputs/$(2),.v .typical.spef .func.sdc))

# A memory's read data and a lane's outputs have edge arcs from the clock. The timer then takes the
# pin's activity from the cell's function, which these views lack, and drops the simulated one, so
# the power runs read copies whose arcs are combinational. Power does not use the arcs' kind.
define power_views
	@mkdir -p $(2)
	@for view in $(1); do \
	  sed 's/timing_type : rising_edge;/timing_type : combinational;/' $$view > $(2)/$$(basename $$view) || exit 1; \
	done
endef

# $(call power_run,NETLIST,TOP,SDC,SPEF,ACTIVITY,LIBS,GROUP_LIBS,MACROS,FOLDER)
define power_run
	@POWER_LIBS="$(6)" POWER_NETLIST=$(1) POWER_TOP=$(2) POWER_SDC=$(3) POWER_SPEF=$(4) POWER_ACTIVITY=$(5) \
	  POWER_OUT=$(9) sta -no_splash -exit tests/power/power.tcl > $(9)/power.log 2>&1 \
	  || { grep -E "^(FAIL|annotated|Error)" $(9)/power.log; exit 1; }
	@grep -E "^(annotated|power|PASS)" $(9)/power.log
	@POWER_LIBS="$(7)" POWER_NETLIST=$(1) POWER_TOP=$(2) POWER_SDC=$(3) POWER_MACROS="$(8)" \
	  POWER_OUT=$(9) sta -no_splash -exit tests/power/groups.tcl > $(9)/groups.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(9)/groups.log; exit 1; }
	@grep -E "^groups" $(9)/groups.log
endef

# lane at the operating point: the bench on the RTL, then on the routed netlist with its activity dumped
power-op-lane: $(POWER_LANE_RUN)/breakdown.json

$(POWER_LANE_RUN)/breakdown.json: $(POWER_SOURCES) $(POWER_CODE) $(call power_layout,$(POWER_LANE_DIR),txffe_lane)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call simulate,lane_power_tb,$(POWER_MEMORY_MODELS) $(POWER_LANE_RTL) $(POWER_LANE_MODEL) tests/power/lane_power_tb.sv,,$(POWER_SIM_CELLS),$(@D)/rtl.log,+seed=$(POWER_SEED) +cycles=$(POWER_CYCLES) +period_ns=$(POWER_PERIOD_NS))
	python3 tests/sim/netlist.py copy $(POWER_LANE_DIR)/outputs/txffe_lane.v $(@D)/txffe_lane.v
	$(call simulate,lane_power_tb,$(POWER_KIT_MODELS) $(POWER_MEMORY_MODELS) $(@D)/txffe_lane.v $(POWER_LANE_MODEL) tests/power/lane_power_tb.sv,,$(POWER_SIM_CELLS),$(@D)/netlist.log,+seed=$(POWER_SEED) +cycles=$(POWER_CYCLES) +period_ns=$(POWER_PERIOD_NS) +vcd=$(@D)/lane.vcd)
	python3 tests/power/vcd_activity.py --vcd $(@D)/lane.vcd --scope lane_power_tb.dut --log $(@D)/netlist.log \
	  --clock clk_tx=$(POWER_PERIOD_NS) --out $(@D)/activity.tcl
	@$(if $(POWER_KEEP_VCD),true,rm -f $(@D)/lane.vcd)
	$(call power_views,$(POWER_MEMORY_LIBS),$(@D)/views)
	$(call power_run,$(POWER_LANE_DIR)/outputs/txffe_lane.v,txffe_lane,$(POWER_LANE_DIR)/outputs/txffe_lane.func.sdc,$(POWER_LANE_DIR)/outputs/txffe_lane.typical.spef,$(@D)/activity.tcl,$(POWER_CELL_LIBS) $(addprefix $(@D)/views/,$(notdir $(POWER_MEMORY_LIBS))),$(POWER_CELL_LIBS) $(POWER_MEMORY_LIBS),fakeregfile_128x64 fakeram_32x46,$(@D))
	python3 scripts/power_breakdown.py --instances $(@D)/instances.tsv --groups $(@D)/groups.txt \
	  --netlist $(POWER_LANE_DIR)/outputs/txffe_lane.v --level lane --limits $(POWER_LIMITS) \
	  --title "$(POWER_LANE) operating point" --csv $(@D)/breakdown.csv --json $(@D).json.part | tee $(@D)/breakdown.txt
	@mv $(@D).json.part $@

# The block at the operating point: the routed top with its lanes as RTL, which its equivalence check
# makes the same at their ports and which simulates several times faster. Only the top's own cells
# take activity from this run, and each lane counts at the power of the lane's own run.
power-op-top: $(POWER_TOP_RUN)/breakdown.json

$(POWER_TOP_RUN)/breakdown.json: $(POWER_LANE_RUN)/breakdown.json $(POWER_SOURCES) $(POWER_CODE) \
                                 $(call power_layout,$(POWER_TOP_DIR),txffe) $(abspath $(POWER_LANE_DIR)/txffe_lane_typical.lib)
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 tests/sim/netlist.py copy $(POWER_TOP_DIR)/outputs/txffe.v $(@D)/txffe.v
	$(call simulate,txffe_power_tb,$(POWER_KIT_MODELS) $(POWER_MEMORY_MODELS) $(POWER_LANE_RTL) $(@D)/txffe.v $(POWER_LANE_MODEL) $(POWER_TOP_MODEL) tests/power/txffe_power_tb.sv,,$(POWER_SIM_CELLS),$(@D)/netlist.log,+seed=$(POWER_SEED) +cycles=$(POWER_TOP_CYCLES) +period_ns=$(POWER_PERIOD_NS) +vcd=$(@D)/txffe.vcd)
	python3 tests/power/vcd_activity.py --vcd $(@D)/txffe.vcd --scope txffe_power_tb.dut --log $(@D)/netlist.log \
	  --clock clk_tx=$(POWER_PERIOD_NS) --clock clk_bc=3.2 --clock clk_cfg=4.0 --out $(@D)/activity.tcl
	@$(if $(POWER_KEEP_VCD),true,rm -f $(@D)/txffe.vcd)
	$(call power_views,$(POWER_LANE_DIR)/txffe_lane_typical.lib,$(@D)/views)
	$(call power_run,$(POWER_TOP_DIR)/outputs/txffe.v,txffe,$(POWER_TOP_DIR)/outputs/txffe.func.sdc,$(POWER_TOP_DIR)/outputs/txffe.typical.spef,$(@D)/activity.tcl,$(POWER_CELL_LIBS) $(@D)/views/txffe_lane_typical.lib,$(POWER_CELL_LIBS) $(POWER_LANE_DIR)/txffe_lane_typical.lib,txffe_lane,$(@D))
	python3 scripts/power_breakdown.py --instances $(@D)/instances.tsv --groups $(@D)/groups.txt \
	  --netlist $(POWER_TOP_DIR)/outputs/txffe.v --level top \
	  --lane-mw $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["power_mw"])' $<) \
	  --title "$(POWER_TOP) operating point" --csv $(@D)/breakdown.csv --json $(@D).json.part | tee $(@D)/breakdown.txt
	@mv $(@D).json.part $@

# the locked workload, from sign-off's power tables of both levels
POWER_LOCKED := $(POWER_OUT)/locked
power-locked:
	@mkdir -p $(POWER_LOCKED)
	python3 scripts/power_breakdown.py --instances $(POWER_SIGNOFF)/$(POWER_LANE_CONFIG)/power/instances.tsv \
	  --groups $(POWER_SIGNOFF)/$(POWER_LANE_CONFIG)/power/clocks.log --netlist $(POWER_LANE_DIR)/outputs/txffe_lane.v \
	  --level lane --limits $(POWER_LIMITS) --title "$(POWER_LANE) locked workload" \
	  --csv $(POWER_LOCKED)/$(POWER_LANE).csv --json $(POWER_LOCKED)/$(POWER_LANE).json | tee $(POWER_LOCKED)/$(POWER_LANE).txt
	python3 scripts/power_breakdown.py --instances $(POWER_SIGNOFF)/$(POWER_TOP_CONFIG)/power/instances.tsv \
	  --groups $(POWER_SIGNOFF)/$(POWER_TOP_CONFIG)/power/clocks.log --netlist $(POWER_TOP_DIR)/outputs/txffe.v --level top \
	  --lane-mw $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(POWER_SIGNOFF)/$(POWER_LANE_CONFIG)/report.json) \
	  --title "$(POWER_TOP) locked workload" \
	  --csv $(POWER_LOCKED)/$(POWER_TOP).csv --json $(POWER_LOCKED)/$(POWER_TOP).json | tee $(POWER_LOCKED)/$(POWER_TOP).txt

# both workloads at both levels, in one table
power-breakdown: power-locked power-op-lane power-op-top
	python3 scripts/power_breakdown.py --summary $(POWER_LOCKED)/$(POWER_LANE).json $(POWER_LANE_RUN)/breakdown.json \
	  $(POWER_LOCKED)/$(POWER_TOP).json $(POWER_TOP_RUN)/breakdown.json --csv $(POWER_OUT)/summary-$(POWER_LANE).csv \
	  | tee $(POWER_OUT)/summary-$(POWER_LANE).txt

# Each check must be seen to fail on a bad input: a wrong expectation in either bench, a netlist with
# one cell changed, and activity that leaves an eighth of the nets out.
POWER_SELFTEST := $(POWER_OUT)/selftest
POWER_CHECK_MAKE = $(MAKE) --no-print-directory -f tools/tools.mk -f tests/power/power.mk

power-check-corrupt:
	$(call simulate,lane_power_tb,$(POWER_MEMORY_MODELS) $(POWER_LANE_RTL) $(POWER_LANE_MODEL) tests/power/lane_power_tb.sv,,$(POWER_SIM_CELLS),$(POWER_SELFTEST)/corrupt.log,+cycles=600 +corrupt_cycle=500)

power-check-cell:
	$(call simulate,lane_power_tb,$(POWER_KIT_MODELS) $(POWER_MEMORY_MODELS) $(POWER_SELFTEST)/changed.v $(POWER_LANE_MODEL) tests/power/lane_power_tb.sv,,$(POWER_SIM_CELLS),$(POWER_SELFTEST)/cell.log,+cycles=600)

power-check-top-corrupt:
	$(call simulate,txffe_power_tb,$(POWER_MEMORY_MODELS) $(POWER_TOP_RTL) $(POWER_LANE_MODEL) $(POWER_TOP_MODEL) tests/power/txffe_power_tb.sv,,$(POWER_SIM_CELLS),$(POWER_SELFTEST)/top_corrupt.log,+cycles=600 +corrupt_cycle=500)

power-selftest: $(POWER_LANE_RUN)/breakdown.json
	@rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)
	@if $(POWER_CHECK_MAKE) power-check-corrupt > $(POWER_SELFTEST)/corrupt.make 2>&1; then \
	  echo "FAIL power-selftest: the lane bench passed a wrong expectation"; exit 1; fi
	@grep -m1 "^ERROR" $(POWER_SELFTEST)/corrupt.log
	@if $(POWER_CHECK_MAKE) power-check-top-corrupt > $(POWER_SELFTEST)/top_corrupt.make 2>&1; then \
	  echo "FAIL power-selftest: the block bench passed a wrong expectation"; exit 1; fi
	@grep -m1 "^ERROR" $(POWER_SELFTEST)/top_corrupt.log
	@python3 tests/power/change_cell.py $(POWER_LANE_RUN)/txffe_lane.v $(POWER_SELFTEST)/changed.v
	@if $(POWER_CHECK_MAKE) power-check-cell > $(POWER_SELFTEST)/cell.make 2>&1; then \
	  echo "FAIL power-selftest: the lane bench passed a netlist with a changed cell"; exit 1; fi
	@grep -m1 "^ERROR" $(POWER_SELFTEST)/cell.log
	@mkdir -p $(POWER_SELFTEST)/sparse
	@awk 'NR <= 2 || NR % 8 != 0' $(POWER_LANE_RUN)/activity.tcl > $(POWER_SELFTEST)/sparse/activity.tcl
	@cp -r $(POWER_LANE_RUN)/views $(POWER_SELFTEST)/sparse/
	@if POWER_LIBS="$(POWER_CELL_LIBS) $(addprefix $(POWER_SELFTEST)/sparse/views/,$(notdir $(POWER_MEMORY_LIBS)))" \
	  POWER_NETLIST=$(POWER_LANE_DIR)/outputs/txffe_lane.v POWER_TOP=txffe_lane POWER_SDC=$(POWER_LANE_DIR)/outputs/txffe_lane.func.sdc \
	  POWER_SPEF=$(POWER_LANE_DIR)/outputs/txffe_lane.typical.spef POWER_ACTIVITY=$(POWER_SELFTEST)/sparse/activity.tcl \
	  POWER_OUT=$(POWER_SELFTEST)/sparse sta -no_splash -exit tests/power/power.tcl > $(POWER_SELFTEST)/sparse/power.log 2>&1; then \
	  echo "FAIL power-selftest: the power run passed sparse activity"; exit 1; fi
	@grep -E "^(annotated|FAIL)" $(POWER_SELFTEST)/sparse/power.log
	@echo "PASS power-selftest: 4 bad inputs failed"

# The locked workload through this measurement, on the lane's netlist, to compare with sign-off's figure
POWER_RERUN := $(POWER_OUT)/rerun-$(POWER_LANE)
power-locked-rerun: $(POWER_LANE_RUN)/breakdown.json
	@rm -rf $(POWER_RERUN) && mkdir -p $(POWER_RERUN)
	$(call simulate,lane_locked_power,$(POWER_KIT_MODELS) $(POWER_MEMORY_MODELS) $(POWER_LANE_RUN)/txffe_lane.v $(POWER_LANE_MODEL) $(POWER_SRC)/tb/lane_tb.sv tests/power/lane_locked_power.sv,,$(POWER_SIM_CELLS),$(POWER_RERUN)/netlist.log,+test=workload +seed=1 +period_ns=$(POWER_PERIOD_NS) +vcd=$(POWER_RERUN)/lane.vcd)
	python3 tests/power/vcd_activity.py --vcd $(POWER_RERUN)/lane.vcd --scope lane_locked_power.bench.dut --log $(POWER_RERUN)/netlist.log \
	  --clock clk_tx=$(POWER_PERIOD_NS) --out $(POWER_RERUN)/activity.tcl
	@$(if $(POWER_KEEP_VCD),true,rm -f $(POWER_RERUN)/lane.vcd)
	@cp -r $(POWER_LANE_RUN)/views $(POWER_RERUN)/
	$(call power_run,$(POWER_LANE_DIR)/outputs/txffe_lane.v,txffe_lane,$(POWER_LANE_DIR)/outputs/txffe_lane.func.sdc,$(POWER_LANE_DIR)/outputs/txffe_lane.typical.spef,$(POWER_RERUN)/activity.tcl,$(POWER_CELL_LIBS) $(addprefix $(POWER_RERUN)/views/,$(notdir $(POWER_MEMORY_LIBS))),$(POWER_CELL_LIBS) $(POWER_MEMORY_LIBS),fakeregfile_128x64 fakeram_32x46,$(POWER_RERUN))
	python3 scripts/power_breakdown.py --instances $(POWER_RERUN)/instances.tsv --groups $(POWER_RERUN)/groups.txt \
	  --netlist $(POWER_LANE_DIR)/outputs/txffe_lane.v --level lane --limits $(POWER_LIMITS) \
	  --title "$(POWER_LANE) locked workload, measured here" --json $(POWER_RERUN)/breakdown.json | tee $(POWER_RERUN)/breakdown.txt
	python3 scripts/power_breakdown.py --summary $(POWER_LOCKED)/$(POWER_LANE).json $(POWER_RERUN)/breakdown.json
