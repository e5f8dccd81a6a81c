# codes of the routed 112G tops in func with random and with zero scan inputs, which the grade's func
# constraints rely on (integration notes, Scan ports in func)

# The netlists are named by absolute path, so that the check never starts a layout: a missing netlist
# stops it, and a changed one runs it again through the content stamp.
.PHONY: scan-exception-112g scan-exception-final-112g scan-exception-fault

SCANFUNC ?= build/scanfunc
SCANFUNC_ARGS := +seed=11 +scan_seed=12 +cycles=3000
SCANFUNC_CODE := tests/scanfunc/txffe_scanfunc_tb.sv tests/scanfunc/scanfunc.mk tests/sim/netlist.py \
  $(KIT_MODELS) $(MEMORY_MODELS) $(wildcard $(SIM_CELLS)/*.v)
scanfunc_netlist = $(abspath $(CHECKED_BUILD)/$(1)/outputs/$(2).v)

# $(call scanfunc_runs,FOLDER,LANE_NETLIST,TOP_NETLIST): both runs on simulation copies of the netlists
define scanfunc_runs
$(SCANFUNC)/$(1)/inputs.stamp: $(2) $(3) $(SCANFUNC_CODE)
	$$(content_stamp)
$(SCANFUNC)/$(1)/simulated: $(SCANFUNC)/$(1)/inputs.stamp
	@rm -rf $$@ $(SCANFUNC)/$(1)/sim $(SCANFUNC)/$(1)/*.codes $(SCANFUNC)/$(1)/*.log && mkdir -p $(SCANFUNC)/$(1)/sim
	python3 tests/sim/netlist.py copy $(2) $(SCANFUNC)/$(1)/sim/txffe_lane.v
	python3 tests/sim/netlist.py copy $(3) $(SCANFUNC)/$(1)/sim/txffe.v
	$$(call simulate,txffe_scanfunc_tb,$(KIT_MODELS) $(MEMORY_MODELS) $(SCANFUNC)/$(1)/sim/txffe_lane.v $(SCANFUNC)/$(1)/sim/txffe.v \
	  tests/scanfunc/txffe_scanfunc_tb.sv,,$(SIM_CELLS),$(SCANFUNC)/$(1)/zero.log,$(SCANFUNC_ARGS) +scan_in=zero +codes=$(SCANFUNC)/$(1)/zero.codes)
	$$(call simulate,txffe_scanfunc_tb,$(KIT_MODELS) $(MEMORY_MODELS) $(SCANFUNC)/$(1)/sim/txffe_lane.v $(SCANFUNC)/$(1)/sim/txffe.v \
	  tests/scanfunc/txffe_scanfunc_tb.sv,,$(SIM_CELLS),$(SCANFUNC)/$(1)/random.log,$(SCANFUNC_ARGS) +scan_in=random +codes=$(SCANFUNC)/$(1)/random.codes)
	@touch $$@
endef

# the comparison of a folder's two runs, with its exit status in compare.status
define scanfunc_compare
	@python3 tests/scanfunc/compare_codes.py $(SCANFUNC)/$(1)/zero.codes $(SCANFUNC)/$(1)/random.codes \
	  > $(SCANFUNC)/$(1)/compare.txt 2>&1; echo $$? > $(SCANFUNC)/$(1)/compare.status; cat $(SCANFUNC)/$(1)/compare.txt
endef

$(eval $(call scanfunc_runs,txffe_112g,$(call scanfunc_netlist,lane_112g,txffe_lane),$(call scanfunc_netlist,txffe_112g,txffe)))
$(eval $(call scanfunc_runs,txffe_final_112g,$(call scanfunc_netlist,lane_final_112g,txffe_lane),$(call scanfunc_netlist,txffe_final_112g,txffe)))

scan-exception-112g: $(SCANFUNC)/txffe_112g/simulated
	$(call scanfunc_compare,txffe_112g)
	@[ "$$(cat $(SCANFUNC)/txffe_112g/compare.status)" = 0 ]

scan-exception-final-112g: $(SCANFUNC)/txffe_final_112g/simulated
	$(call scanfunc_compare,txffe_final_112g)
	@[ "$$(cat $(SCANFUNC)/txffe_final_112g/compare.status)" = 0 ]

# The base 112G netlists with one scan multiplexer broken: the first flop of one chain of one lane,
# whose scan input comes from a scan_in port and whose output reaches the codes, takes SI in func, in
# a copy of the lane module that only that instance uses. The comparison must fail on that lane.
SCANFUNC_FAULT := $(SCANFUNC)/fault_112g
SCANFUNC_FAULT_INSTANCE := u_lane_3
SCANFUNC_FAULT_CHAIN := 0

$(SCANFUNC_FAULT)/broken.stamp: $(call scanfunc_netlist,lane_112g,txffe_lane) $(call scanfunc_netlist,txffe_112g,txffe) \
  tests/scanfunc/break_scan_mux.py tests/scan/scan_chains.py tests/sim/netlist.py tests/scanfunc/scanfunc.mk
	$(content_stamp)
$(SCANFUNC_FAULT)/netlists/txffe.v: $(SCANFUNC_FAULT)/broken.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	@python3 tests/scanfunc/break_scan_mux.py --lane $(call scanfunc_netlist,lane_112g,txffe_lane) \
	  --top $(call scanfunc_netlist,txffe_112g,txffe) --instance $(SCANFUNC_FAULT_INSTANCE) --chain $(SCANFUNC_FAULT_CHAIN) \
	  --out-lane $(@D)/txffe_lane.v --out-top $(@D)/txffe.v > $(@D)/fault.txt 2>&1 \
	  || { cat $(@D)/fault.txt; rm -f $(@D)/*.v; exit 1; }
$(SCANFUNC_FAULT)/netlists/txffe_lane.v: $(SCANFUNC_FAULT)/netlists/txffe.v ;

$(eval $(call scanfunc_runs,fault_112g,$(SCANFUNC_FAULT)/netlists/txffe_lane.v,$(SCANFUNC_FAULT)/netlists/txffe.v))

scan-exception-fault: $(SCANFUNC_FAULT)/simulated
	@cat $(SCANFUNC_FAULT)/netlists/fault.txt
	$(call scanfunc_compare,fault_112g)
	@lane=$$(sed -n 's/^fault: lane \([0-7]\) .*/\1/p' $(SCANFUNC_FAULT)/netlists/fault.txt); \
	  if [ "$$(cat $(SCANFUNC_FAULT)/compare.status)" != 1 ] || [ -z "$$lane" ] \
	    || ! grep -q "^FAIL codes differ: .*; lanes \[$$lane\]$$" $(SCANFUNC_FAULT)/compare.txt; then \
	    echo "scan-exception-fault: the comparison did not fail on the codes of the broken lane $$lane alone"; exit 1; \
	  fi; \
	  echo "scan-exception-fault: with one scan multiplexer of lane $$lane broken the codes differ in that lane alone, as they must"
