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

.PHONY: all lane txffe lane-synth txffe-synth lane-place txffe-place lane-cts lane-eco txffe-cts txffe-eco lane-abstract \
        lane-early-def lane-equivalence ci-flow check-floorplan txffe-checks clean

all: lane-place txffe-place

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

$(STAMPS)/lane.cts: $(LANE)/3_place.def $(COMMON_FLOW) flow/lane/setup.tcl flow/lane/cts.tcl $(LANE_SDC)
	$(content_stamp)
$(LANE)/4_cts.odb: $(STAMPS)/lane.cts
	$(call layout_stage,lane,cts,$(LANE)/3_place.odb)

$(STAMPS)/lane.eco: $(LANE)/4_cts.def $(COMMON_FLOW) flow/lane/setup.tcl flow/lane/eco.tcl $(LANE_SDC)
	$(content_stamp)
$(LANE)/5_eco.odb: FLOW_EXTRA = FLOW_CLOCK_TREE_BUILT=1
$(LANE)/5_eco.odb: $(STAMPS)/lane.eco
	$(call layout_stage,lane,eco,$(LANE)/4_cts.odb)

$(LANE)/%.def: $(LANE)/%.odb ;

# lane: views for the top, from the placed lane at the slow corner
$(STAMPS)/lane.abstract: $(LANE)/3_place.def $(COMMON_FLOW) flow/lane/setup.tcl flow/lane/abstract.tcl $(LANE_SDC)
	$(content_stamp)
$(LANE)/txffe_lane_slow.lib: FLOW_EXTRA = FLOW_OUTPUT=$(LANE)/txffe_lane
$(LANE)/txffe_lane_slow.lib: $(STAMPS)/lane.abstract
	$(call layout_script,lane,flow/lane/abstract.tcl,$(LANE)/3_place.odb,$(LANE)/logs/abstract.log)
$(LANE)/txffe_lane.lef: $(LANE)/txffe_lane_slow.lib ;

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

$(STAMPS)/txffe.cts: $(TOP)/3_place.def $(COMMON_FLOW) flow/txffe/setup.tcl flow/txffe/cts.tcl $(TOP_SDC)
	$(content_stamp)
$(TOP)/4_cts.odb: $(STAMPS)/txffe.cts
	$(call layout_stage,txffe,cts,$(TOP)/3_place.odb)

$(STAMPS)/txffe.eco: $(TOP)/4_cts.def $(COMMON_FLOW) flow/txffe/setup.tcl flow/txffe/eco.tcl $(TOP_SDC)
	$(content_stamp)
$(TOP)/5_eco.odb: FLOW_EXTRA = FLOW_CLOCK_TREE_BUILT=1
$(TOP)/5_eco.odb: $(STAMPS)/txffe.eco
	$(call layout_stage,txffe,eco,$(TOP)/4_cts.odb)

$(TOP)/%.def: $(TOP)/%.odb ;

# targets
lane-synth: $(LANE)/synth.v
txffe-synth: $(TOP)/synth.v
lane-place: $(LANE)/3_place.odb
txffe-place: $(TOP)/3_place.odb
lane-cts: $(LANE)/4_cts.odb
lane-eco: $(LANE)/5_eco.odb
txffe-cts: $(TOP)/4_cts.odb
txffe-eco: $(TOP)/5_eco.odb
lane-abstract: $(LANE)/txffe_lane_slow.lib $(LANE)/txffe_lane.lef
lane: lane-place
txffe: txffe-place

# the placed lane for signoff's early checks
lane-early-def: $(LANE)/placed.def
$(LANE)/placed.def: $(LANE)/3_place.def
	cp $< $@

# constraints, macros and supplies of a placed level, one mode a session
$(LANE)/checks.%.log: $(LANE)/3_place.def flow/common/checks.tcl $(COMMON_FLOW) flow/lane/setup.tcl constraints/lane_%.sdc constraints/lane_common.sdc
	$(call layout_script,lane,flow/common/checks.tcl,$(LANE)/3_place.odb,$@.run)
	@mv $@.run $@
$(LANE)/checks.%.log: FLOW_EXTRA = FLOW_SDC=constraints/lane_$*.sdc

$(TOP)/checks.%.log: $(TOP)/3_place.def flow/common/checks.tcl $(COMMON_FLOW) flow/txffe/setup.tcl constraints/txffe_%.sdc constraints/txffe_common.sdc
	$(call layout_script,txffe,flow/common/checks.tcl,$(TOP)/3_place.odb,$@.run)
	@mv $@.run $@
$(TOP)/checks.%.log: FLOW_EXTRA = FLOW_SDC=constraints/txffe_$*.sdc

txffe-checks: $(TOP)/checks.func.log $(TOP)/checks.shift.log

check-floorplan: $(LANE)/3_place.def
	$(call layout_script,lane,scripts/check_floorplan.tcl,$(LANE)/3_place.odb,$(LANE)/logs/check_floorplan.log)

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

clean:
	rm -rf build/lane build/txffe build/stamps
