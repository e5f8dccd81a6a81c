SHELL := /bin/bash
THREADS ?= 8

include tools/tools.mk

PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE := build/lane
TOP := build/txffe
STAMPS := build/stamps

json_list = $(shell test -f $(1) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2))

LANE_RTL := $(call json_list,designs/lane.json,files)
LANE_INC := $(call json_list,designs/lane.json,inc)
TOP_RTL := $(call json_list,design.json,files)
TOP_INC := $(call json_list,design.json,inc)

MEMORY_LIBS := $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM)/lib/NLDM/fakeram_32x46.lib
MEMORY_LEFS := $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram_32x46.lef
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

COMMON_FLOW := flow/common/run.tcl flow/common/platform.tcl flow/common/procs.tcl
LANE_SDC := constraints/lane_func.sdc constraints/lane_common.sdc
TOP_SDC := constraints/txffe_func.sdc constraints/txffe_common.sdc

# A stamp holds the hash of its prerequisites' content and is rewritten only when that changes,
# so a stage is redone for a change of content and never for a date alone.
define content_stamp
	@mkdir -p $(@D)
	@sum=$$(sha256sum $^ | sha256sum | cut -d' ' -f1); \
	  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi
endef

CORNERS := slow typical fast
KLAYOUT ?= klayout
LAYER_MAP := $(PLATFORM)/KLayout/asap7.lyt
LAYER_PROPERTIES := $(PLATFORM)/KLayout/asap7.lyp
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# Stages after placement: $(call routed_stages,LEVEL,FOLDER,INPUTS). Each reads the database of the
# stage before; every stage from the tree on times the ports from the mean clock arrival.
define routed_stages
$(STAMPS)/$(1).cts: $(2)/3_place.def $(COMMON_FLOW) flow/$(1)/setup.tcl flow/$(1)/cts.tcl $(3)
	$$(content_stamp)
$(2)/4_cts.odb: $(STAMPS)/$(1).cts
	$$(call layout_stage,$(1),cts,$(2)/3_place.odb)

$(STAMPS)/$(1).grt: $(2)/4_cts.def $(COMMON_FLOW) flow/$(1)/setup.tcl flow/common/grt.tcl $(3)
	$$(content_stamp)
$(2)/5_1_grt.odb: private FLOW_EXTRA = FLOW_CLOCK_TREE_BUILT=1
$(2)/5_1_grt.odb: $(STAMPS)/$(1).grt
	$$(call layout_stage,$(1),grt,$(2)/4_cts.odb)

$(STAMPS)/$(1).route: $(2)/5_1_grt.def $(COMMON_FLOW) flow/$(1)/setup.tcl flow/common/route.tcl $(3)
	$$(content_stamp)
$(2)/5_2_route.odb: private FLOW_EXTRA = FLOW_CLOCK_TREE_BUILT=1
$(2)/5_2_route.odb: $(STAMPS)/$(1).route
	$$(call layout_stage,$(1),route,$(2)/5_1_grt.odb)

$(STAMPS)/$(1).eco: $(2)/5_2_route.def $(COMMON_FLOW) flow/$(1)/setup.tcl flow/common/eco.tcl $(3)
	$$(content_stamp)
$(2)/5_3_eco.odb: private FLOW_EXTRA = FLOW_CLOCK_TREE_BUILT=1
$(2)/5_3_eco.odb: $(STAMPS)/$(1).eco
	$$(call layout_stage,$(1),eco,$(2)/5_2_route.odb)

$(STAMPS)/$(1).final: $(2)/5_3_eco.def $(COMMON_FLOW) flow/$(1)/setup.tcl flow/common/final.tcl $(3)
	$$(content_stamp)
$(2)/6_final.odb: private FLOW_EXTRA = FLOW_CLOCK_TREE_BUILT=1
$(2)/6_final.odb: $(STAMPS)/$(1).final
	$$(call layout_stage,$(1),final,$(2)/5_3_eco.odb)
endef

# GDS from a DEF: $(call stream,DEF,GDS,MACRO_LEFS,MACRO_GDS,EMPTY_CELLS,PINS_DRAWN)
define stream
	@echo "stream: $(1) -> $(2)"
	@$(KLAYOUT) -zz -r scripts/stream_gds.py -rd source=$(1) -rd out=$(2) -rd tech=$(LAYER_MAP) \
	  -rd lefs="$(CELL_LEFS) $(3)" -rd gds="$(CELL_GDS) $(4)" -rd empty="$(5)" -rd pins_drawn=$(6) \
	  > $(basename $(2)).stream.log 2>&1 || { tail -20 $(basename $(2)).stream.log; exit 1; }
	@tail -3 $(basename $(2)).stream.log
endef

.PHONY: txffe-early-synth all lane txffe lane-synth txffe-synth lane-place txffe-place lane-cts lane-grt lane-route lane-eco lane-final \
        txffe-cts txffe-grt txffe-route txffe-eco txffe-final lane-gds txffe-gds lane-abstract txffe-abstract lane-bands \
        handoff pictures lane-early-def txffe-early-def lane-equivalence ci ci-flow check-floorplan txffe-checks clean \
        scan-sim-lane scan-sim-txffe xreset-lane xreset-txffe

all: handoff pictures

# lane: synthesis
$(STAMPS)/lane.synth: designs/lane.json $(LANE_RTL) tools/synth.tcl $(LANE_SDC)
	$(content_stamp)

$(LANE)/synth.v: export SYNTH_TOP = txffe_lane
$(LANE)/synth.v: export SYNTH_FILES = $(LANE_RTL)
$(LANE)/synth.v: export SYNTH_INCLUDES = $(LANE_INC)
$(LANE)/synth.v: export SYNTH_SDC = constraints/lane_func.sdc
$(LANE)/synth.v: export SYNTH_MACRO_LIBS = $(MEMORY_LIBS)
$(LANE)/synth.v: export SYNTH_MACRO_LEFS = $(MEMORY_LEFS)
$(LANE)/synth.v: export SYNTH_BLACKBOXES = fakeregfile_128x64 fakeram_32x46
$(LANE)/synth.v: export SYNTH_KEEP_MODULES =
$(LANE)/synth.v: export SYNTH_RESETS = rst_n
$(LANE)/synth.v: $(STAMPS)/lane.synth
	$(synthesize)

# lane: layout stages, each restarted from the last one whose inputs changed
$(STAMPS)/lane.floorplan: $(LANE)/synth.v $(COMMON_FLOW) flow/lane/setup.tcl flow/lane/floorplan.tcl $(LANE_SDC)
	$(content_stamp)
$(LANE)/2_1_floorplan.odb: $(STAMPS)/lane.floorplan
	$(call layout_stage,lane,floorplan,$(LANE)/synth.v)

$(STAMPS)/lane.pdn: $(LANE)/2_1_floorplan.def $(COMMON_FLOW) flow/lane/setup.tcl flow/lane/pdn.tcl $(LANE_SDC)
	$(content_stamp)
$(LANE)/2_2_pdn.odb: $(STAMPS)/lane.pdn
	$(call layout_stage,lane,pdn,$(LANE)/2_1_floorplan.odb)

$(STAMPS)/lane.place: $(LANE)/2_2_pdn.def $(COMMON_FLOW) flow/lane/setup.tcl flow/lane/place.tcl $(LANE_SDC)
	$(content_stamp)
$(LANE)/3_place.odb: $(STAMPS)/lane.place
	$(call layout_stage,lane,place,$(LANE)/2_2_pdn.odb)

# lane: clock tree, global and detailed routing, ECO and final checks, each from the stage before
$(eval $(call routed_stages,lane,$(LANE),$(LANE_SDC)))
$(LANE)/%.def: $(LANE)/%.odb ;

# lane: parasitics, netlist and constraints of the routed lane
$(STAMPS)/lane.outputs: $(LANE)/6_final.def flow/common/outputs.tcl $(COMMON_FLOW) flow/lane/setup.tcl $(LANE_SDC)
	$(content_stamp)
$(LANE)/outputs/txffe_lane.v: private FLOW_EXTRA = FLOW_OUTPUT=$(LANE)/outputs
$(LANE)/outputs/txffe_lane.v: $(STAMPS)/lane.outputs
	$(call layout_script,lane,flow/common/outputs.tcl,$(LANE)/6_final.odb,$(LANE)/logs/outputs.log)

# Views of a level, one corner a session: $(call views,LEVEL,FOLDER,TOP). The router's own timing
# model adds a second, far later arc to every output, so OpenROAD writes the views from the routed DEF.
OPENROAD ?= openroad
define views
$(STAMPS)/$(1).abstract: $(2)/outputs/$(3).v flow/common/abstract.tcl flow/common/platform.tcl flow/$(1)/setup.tcl $(4)
	$$(content_stamp)
$(2)/$(3)_%.lib: $(STAMPS)/$(1).abstract
	@FLOW_LEVEL=$(1) FLOW_CORNERS=$$* FLOW_INPUT=$(2)/6_final.def FLOW_OUTPUT=$(2)/$(3) FLOW_SPEF=$(2)/outputs/$(3).$$*.spef \
	  $$(OPENROAD) -exit flow/common/abstract.tcl > $(2)/logs/abstract_$$*.log 2>&1 || { tail -20 $(2)/logs/abstract_$$*.log; exit 1; }
	@grep -E "^abstract" $(2)/logs/abstract_$$*.log
$(2)/$(3).lef: $(2)/$(3)_slow.lib ;
endef
$(eval $(call views,lane,$(LANE),txffe_lane,$(LANE_SDC)))
LANE_VIEWS := $(foreach corner,$(CORNERS),$(LANE)/txffe_lane_$(corner).lib) $(LANE)/txffe_lane.lef

# lane: layout, with the memories' cells left empty, since the platform has no layout of them
$(LANE)/6_final.gds: $(LANE)/6_final.def scripts/stream_gds.py
	$(call stream,$(LANE)/6_final.def,$@,$(MEMORY_LEFS),,fake.*,1)

# lane: nothing of the lane in the reserved M6 bands
lane-bands: $(LANE)/6_final.gds scripts/check_bands.py
	$(KLAYOUT) -zz -r scripts/check_bands.py -rd gds=$(LANE)/6_final.gds -rd floorplan=$(LANE)/2_1_floorplan.def -rd layer=M6

# top
$(STAMPS)/txffe.synth: design.json $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(LANE)/txffe_lane_slow.lib
	$(content_stamp)

$(TOP)/synth.v: export SYNTH_TOP = txffe
$(TOP)/synth.v: export SYNTH_FILES = $(TOP_RTL)
$(TOP)/synth.v: export SYNTH_INCLUDES = $(TOP_INC)
$(TOP)/synth.v: export SYNTH_SDC = constraints/txffe_func.sdc
$(TOP)/synth.v: export SYNTH_MACRO_LIBS = $(LANE)/txffe_lane_slow.lib
$(TOP)/synth.v: export SYNTH_MACRO_LEFS = $(LANE)/txffe_lane.lef
$(TOP)/synth.v: export SYNTH_BLACKBOXES = txffe_lane
$(TOP)/synth.v: export SYNTH_KEEP_MODULES = reset_sync sync_2ff
$(TOP)/synth.v: export SYNTH_RESETS =
$(TOP)/synth.v: $(STAMPS)/txffe.synth
	$(synthesize)

# top for CI: the lane as a black box with its RTL's ports and no timing view, so that the top's
# constraints can be judged before the lane is routed
$(STAMPS)/txffe_early.synth: design.json $(TOP_RTL) tools/synth.tcl $(TOP_SDC)
	$(content_stamp)

build/txffe_early/synth.v: export SYNTH_TOP = txffe
build/txffe_early/synth.v: export SYNTH_FILES = $(TOP_RTL)
build/txffe_early/synth.v: export SYNTH_INCLUDES = $(TOP_INC)
build/txffe_early/synth.v: export SYNTH_SDC = constraints/txffe_func.sdc
build/txffe_early/synth.v: export SYNTH_MACRO_LIBS =
build/txffe_early/synth.v: export SYNTH_MACRO_LEFS =
build/txffe_early/synth.v: export SYNTH_BLACKBOXES = txffe_lane
build/txffe_early/synth.v: export SYNTH_KEEP_MODULES = reset_sync sync_2ff
build/txffe_early/synth.v: export SYNTH_RESETS =
build/txffe_early/synth.v: $(STAMPS)/txffe_early.synth
	$(synthesize)

txffe-early-synth: build/txffe_early/synth.v

$(STAMPS)/txffe.floorplan: $(TOP)/synth.v $(LANE)/txffe_lane.lef $(COMMON_FLOW) flow/txffe/setup.tcl flow/txffe/floorplan.tcl $(TOP_SDC)
	$(content_stamp)
$(TOP)/2_1_floorplan.odb: $(STAMPS)/txffe.floorplan
	$(call layout_stage,txffe,floorplan,$(TOP)/synth.v)

$(STAMPS)/txffe.pdn: $(TOP)/2_1_floorplan.def $(COMMON_FLOW) flow/txffe/setup.tcl flow/txffe/pdn.tcl $(TOP_SDC)
	$(content_stamp)
$(TOP)/2_2_pdn.odb: $(STAMPS)/txffe.pdn
	$(call layout_stage,txffe,pdn,$(TOP)/2_1_floorplan.odb)

$(STAMPS)/txffe.place: $(TOP)/2_2_pdn.def $(COMMON_FLOW) flow/txffe/setup.tcl flow/txffe/place.tcl $(TOP_SDC)
	$(content_stamp)
$(TOP)/3_place.odb: $(STAMPS)/txffe.place
	$(call layout_stage,txffe,place,$(TOP)/2_2_pdn.odb)

$(eval $(call routed_stages,txffe,$(TOP),$(TOP_SDC) $(LANE_VIEWS)))

$(STAMPS)/txffe.outputs: $(TOP)/6_final.def flow/common/outputs.tcl $(COMMON_FLOW) flow/txffe/setup.tcl $(TOP_SDC) $(LANE_VIEWS)
	$(content_stamp)
$(TOP)/outputs/txffe.v: private FLOW_EXTRA = FLOW_OUTPUT=$(TOP)/outputs
$(TOP)/outputs/txffe.v: $(STAMPS)/txffe.outputs
	$(call layout_script,txffe,flow/common/outputs.tcl,$(TOP)/6_final.odb,$(TOP)/logs/outputs.log)

# top: views for the level above
$(eval $(call views,txffe,$(TOP),txffe,$(TOP_SDC) $(LANE_VIEWS)))
TOP_VIEWS := $(foreach corner,$(CORNERS),$(TOP)/txffe_$(corner).lib) $(TOP)/txffe.lef

# top: layout merged with the lane's
$(TOP)/6_final.gds: $(TOP)/6_final.def $(LANE)/txffe_lane.gds $(LANE)/txffe_lane.lef scripts/stream_gds.py
	$(call stream,$(TOP)/6_final.def,$@,$(LANE)/txffe_lane.lef,$(LANE)/txffe_lane.gds,fake.*,0)

$(TOP)/%.def: $(TOP)/%.odb ;

# targets
lane-synth: $(LANE)/synth.v
txffe-synth: $(TOP)/synth.v
lane-place: $(LANE)/3_place.odb $(LANE)/placed.def
txffe-place: $(TOP)/3_place.odb $(TOP)/placed.def
lane-cts: $(LANE)/4_cts.odb
lane-grt: $(LANE)/5_1_grt.odb
lane-route: $(LANE)/5_2_route.odb
lane-eco: $(LANE)/5_3_eco.odb
lane-final: $(LANE)/6_final.odb
lane-gds: $(LANE)/6_final.gds
txffe-cts: $(TOP)/4_cts.odb
txffe-grt: $(TOP)/5_1_grt.odb
txffe-route: $(TOP)/5_2_route.odb
txffe-eco: $(TOP)/5_3_eco.odb
txffe-final: $(TOP)/6_final.odb
txffe-gds: $(TOP)/6_final.gds
lane-abstract: $(LANE_VIEWS)
txffe-abstract: $(TOP_VIEWS)
lane: lane-gds lane-abstract $(LANE)/txffe_lane.gds
txffe: txffe-gds

# hand-off views of both levels
HANDOFF := build/handoff
handoff: $(LANE)/6_final.gds $(LANE_VIEWS) $(LANE)/outputs/txffe_lane.v $(TOP)/6_final.gds $(TOP_VIEWS) $(TOP)/outputs/txffe.v
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/lane $(HANDOFF)/txffe
	cp $(LANE)/6_final.gds $(HANDOFF)/lane/txffe_lane.gds
	cp $(LANE_VIEWS) $(HANDOFF)/lane/
	cp $(LANE)/outputs/txffe_lane.* $(HANDOFF)/lane/
	cp $(TOP)/6_final.gds $(HANDOFF)/txffe/txffe.gds
	cp $(TOP_VIEWS) $(HANDOFF)/txffe/
	cp $(TOP)/outputs/txffe.* $(HANDOFF)/txffe/
	@ls $(HANDOFF)/lane $(HANDOFF)/txffe

# pictures of both layouts
pictures: build/lane.png build/txffe.png
build/lane.png: $(LANE)/6_final.gds scripts/render_layout.py
	$(KLAYOUT) -zz -r scripts/render_layout.py -rd gds=$< -rd lyp=$(LAYER_PROPERTIES) -rd out=$@
build/txffe.png: $(TOP)/6_final.gds scripts/render_layout.py
	$(KLAYOUT) -zz -r scripts/render_layout.py -rd gds=$< -rd lyp=$(LAYER_PROPERTIES) -rd out=$@

# the placed levels for signoff's early checks
lane-early-def: $(LANE)/placed.def
$(LANE)/placed.def: $(LANE)/3_place.def
	cp $< $@
txffe-early-def: $(TOP)/placed.def
$(TOP)/placed.def: $(TOP)/3_place.def
	cp $< $@

# the lane's layout under the name that the top's sign-off gives it
$(LANE)/txffe_lane.gds: $(LANE)/6_final.gds
	cp $< $@

# constraints, macros and supplies of a placed level, one mode a session
$(LANE)/checks.%.log: $(LANE)/3_place.def flow/common/checks.tcl $(COMMON_FLOW) flow/lane/setup.tcl constraints/lane_%.sdc constraints/lane_common.sdc
	$(call layout_script,lane,flow/common/checks.tcl,$(LANE)/3_place.odb,$@.run)
	@mv $@.run $@
$(LANE)/checks.%.log: private FLOW_EXTRA = FLOW_SDC=constraints/lane_$*.sdc

$(TOP)/checks.%.log: $(TOP)/3_place.def flow/common/checks.tcl $(COMMON_FLOW) flow/txffe/setup.tcl constraints/txffe_%.sdc constraints/txffe_common.sdc
	$(call layout_script,txffe,flow/common/checks.tcl,$(TOP)/3_place.odb,$@.run)
	@mv $@.run $@
$(TOP)/checks.%.log: private FLOW_EXTRA = FLOW_SDC=constraints/txffe_$*.sdc

txffe-checks: $(TOP)/checks.func.log $(TOP)/checks.shift.log

check-floorplan: $(LANE)/3_place.def
	$(call layout_script,lane,scripts/check_floorplan.tcl,$(LANE)/3_place.odb,$(LANE)/logs/check_floorplan.log)

ci:
	bash scripts/ci.sh

# CI: the lane through global placement, held to its constraints, macros, supplies and floorplan
ci-flow: $(LANE)/checks.func.log $(LANE)/checks.shift.log check-floorplan

# equivalence of the lane's placed and stitched netlist with its RTL
lane-equivalence: EQ_LEVEL = lane
lane-equivalence: EQ_TOP = txffe_lane
lane-equivalence: EQ_DB = $(LANE)/3_place.odb
lane-equivalence: EQ_DIR = $(LANE)/equivalence
lane-equivalence: EQ_FILES = $(LANE_RTL)
lane-equivalence: EQ_INCLUDES = $(LANE_INC)
lane-equivalence: EQ_BOXES = fakeregfile_128x64 fakeram_32x46
lane-equivalence: EQ_BOX_LIBS = $(MEMORY_LIBS)
lane-equivalence: EQ_REMOVED = scan_out
lane-equivalence: EQ_STAGES = $(LANE)/stages
lane-equivalence: EQ_CLOCKS = clk_tx
lane-equivalence: EQ_CONSTANTS = scan_en=0
lane-equivalence: EQ_WALL = 1800
lane-equivalence: EQ_LIBS = $(CELL_LIBS)
lane-equivalence: $(LANE)/3_place.odb
	$(equivalence)

# Simulation checks read a build folder (CHECKED_BUILD) and write to SIMCHECKS. Netlists are
# copied with every cell in the R flavour, the only one with models, and without fill cells.
SIMCHECKS ?= /var/cache/txffe-simchecks
CHECKED_BUILD ?= build
SIM_CELLS := tests/sim/cells
KIT_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)
MEMORY_MODELS := models/fakeregfile_128x64.v models/fakeram_32x46.v
LANE_NETLIST ?= $(CHECKED_BUILD)/lane/outputs/txffe_lane.v
TOP_NETLIST ?= $(CHECKED_BUILD)/txffe/outputs/txffe.v
LANE_SYNTH ?= $(CHECKED_BUILD)/lane/synth.v
TOP_SYNTH ?= $(CHECKED_BUILD)/txffe/synth.v
LANE_PLACE_LOG := $(CHECKED_BUILD)/lane/logs/place.log
TOP_PLACE_LOG := $(CHECKED_BUILD)/txffe/logs/place.log

# scan shift through every chain of the final netlists, the top with eight copies of the lane's
SCAN_LANE := $(SIMCHECKS)/scan-lane
scan-sim-lane: $(LANE_NETLIST) $(LANE_PLACE_LOG)
	@rm -rf $(SCAN_LANE) && mkdir -p $(SCAN_LANE)
	python3 tests/sim/netlist.py copy $(LANE_NETLIST) $(SCAN_LANE)/txffe_lane.v
	python3 tests/scan/scan_chains.py --top txffe_lane --netlist $(SCAN_LANE)/txffe_lane.v --level lane \
	  --log $(LANE_PLACE_LOG) --clock '*=clk_tx' --table $(SCAN_LANE)/chains.svh --report $(SCAN_LANE)/chains.txt
	$(call simulate,lane_scan_tb,$(KIT_MODELS) $(MEMORY_MODELS) $(SCAN_LANE)/txffe_lane.v tests/scan/lane_scan_tb.sv,$(SCAN_LANE) tests/scan,$(SIM_CELLS),$(SCAN_LANE)/shift.log)

SCAN_TOP := $(SIMCHECKS)/scan-txffe
scan-sim-txffe: $(TOP_NETLIST) $(LANE_NETLIST) $(TOP_PLACE_LOG) $(LANE_PLACE_LOG)
	@rm -rf $(SCAN_TOP) && mkdir -p $(SCAN_TOP)
	python3 tests/sim/netlist.py copy $(LANE_NETLIST) $(SCAN_TOP)/txffe_lane.v
	python3 tests/sim/netlist.py copy $(TOP_NETLIST) $(SCAN_TOP)/txffe.v
	python3 tests/scan/scan_chains.py --top txffe --netlist $(SCAN_TOP)/txffe.v --netlist $(SCAN_TOP)/txffe_lane.v \
	  --partition txffe_lane=lane --level txffe --log $(TOP_PLACE_LOG) --log $(LANE_PLACE_LOG) \
	  --clock '*=clk_tx' --clock 33=clk_bc --clock 34=clk_cfg --table $(SCAN_TOP)/chains.svh --report $(SCAN_TOP)/chains.txt
	$(call simulate,txffe_scan_tb,$(KIT_MODELS) $(MEMORY_MODELS) $(SCAN_TOP)/txffe_lane.v $(SCAN_TOP)/txffe.v tests/scan/txffe_scan_tb.sv,$(SCAN_TOP) tests/scan,$(SIM_CELLS),$(SCAN_TOP)/shift.log)

# four-state reset from unknown registers, on the RTL and on the synthesized netlists
XRESET_LANE_RTL ?= $(LANE_RTL)
XRESET_TOP_RTL ?= $(TOP_RTL)
XRESET_LANE := $(SIMCHECKS)/xreset-lane
xreset-lane: $(LANE_SYNTH)
	@rm -rf $(XRESET_LANE) && mkdir -p $(XRESET_LANE)
	$(call simulate,lane_xreset_tb,$(MEMORY_MODELS) $(XRESET_LANE_RTL) tests/xreset/lane_xreset_tb.sv,,$(SIM_CELLS),$(XRESET_LANE)/rtl.log,$(XRESET_PLUSARGS))
	python3 tests/sim/netlist.py copy $(LANE_SYNTH) $(XRESET_LANE)/txffe_lane.v
	$(call simulate,lane_xreset_tb,$(KIT_MODELS) $(MEMORY_MODELS) $(XRESET_LANE)/txffe_lane.v tests/xreset/lane_xreset_tb.sv,,$(SIM_CELLS),$(XRESET_LANE)/synth.log,$(XRESET_PLUSARGS))

XRESET_TOP := $(SIMCHECKS)/xreset-txffe
xreset-txffe: $(TOP_SYNTH) $(LANE_SYNTH)
	@rm -rf $(XRESET_TOP) && mkdir -p $(XRESET_TOP)
	$(call simulate,txffe_xreset_tb,$(MEMORY_MODELS) $(XRESET_TOP_RTL) tests/xreset/txffe_xreset_tb.sv,,$(SIM_CELLS),$(XRESET_TOP)/rtl_tx_first.log,+order=tx_first $(XRESET_PLUSARGS))
	$(call simulate,txffe_xreset_tb,$(MEMORY_MODELS) $(XRESET_TOP_RTL) tests/xreset/txffe_xreset_tb.sv,,$(SIM_CELLS),$(XRESET_TOP)/rtl_cfg_first.log,+order=cfg_first $(XRESET_PLUSARGS))
	python3 tests/sim/netlist.py copy $(LANE_SYNTH) $(XRESET_TOP)/txffe_lane.v
	python3 tests/sim/netlist.py copy $(TOP_SYNTH) $(XRESET_TOP)/txffe.v
	$(call simulate,txffe_xreset_tb,$(KIT_MODELS) $(MEMORY_MODELS) $(XRESET_TOP)/txffe_lane.v $(XRESET_TOP)/txffe.v tests/xreset/txffe_xreset_tb.sv,,$(SIM_CELLS),$(XRESET_TOP)/synth_tx_first.log,+order=tx_first $(XRESET_PLUSARGS))
	$(call simulate,txffe_xreset_tb,$(KIT_MODELS) $(MEMORY_MODELS) $(XRESET_TOP)/txffe_lane.v $(XRESET_TOP)/txffe.v tests/xreset/txffe_xreset_tb.sv,,$(SIM_CELLS),$(XRESET_TOP)/synth_cfg_first.log,+order=cfg_first $(XRESET_PLUSARGS))

clean:
	rm -rf build/lane build/txffe build/stamps build/handoff build/lane.png build/txffe.png

# FIFO reset protocol: unbounded proof, then reachability of resume after reset
.PHONY: formal-fifo
FORMAL := build/formal
formal-fifo:
	@mkdir -p $(FORMAL)
	cd tests/formal && timeout 600 sby -f -d ../../$(FORMAL)/fifo_reset_prove fifo_reset.sby prove
	cd tests/formal && timeout 600 sby -f -d ../../$(FORMAL)/fifo_reset_data fifo_reset.sby data
	cd tests/formal && timeout 600 sby -f -d ../../$(FORMAL)/fifo_reset_cover fifo_reset.sby cover

# project checks on the built layouts, beyond what sign-off measures
.PHONY: flat-timing target-checks band-ir signoff
STA ?= sta
SIGNOFF ?= signoff
LANE_SIGNOFF ?= build/signoff/lane

flat-timing:
	python3 scripts/flat_timing.py --folder build/flat_timing --sta $(STA)

target-checks:
	@status=0; \
	  python3 scripts/target_checks.py || status=1; \
	  for level in $(LANE) $(TOP); do \
	    echo "bands: $$level"; $(KLAYOUT) -zz -r scripts/check_bands.py -rd gds=$$level/6_final.gds -rd floorplan=$$level/2_1_floorplan.def -rd layer=M6 || status=1; \
	  done; \
	  exit $$status

band-ir:
	python3 scripts/band_ir.py $(LANE_SIGNOFF)

# Every level from nothing to GDS, both sign-off runs one after the other, then the project's own
# checks and simulations. A failed build stops it, and every later step runs even when one before it failed.
SIGNOFF_CHECKS := flat-timing target-checks band-ir scan-sim-lane scan-sim-txffe xreset-lane xreset-txffe
signoff:
	$(MAKE) clean
	$(MAKE) lane txffe handoff
	@failed=""; \
	  $(SIGNOFF) run signoff/lane.toml || failed="$$failed lane"; \
	  $(SIGNOFF) run signoff/txffe.toml || failed="$$failed txffe"; \
	  for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	  echo "signoff: every step passed"
