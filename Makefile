SHELL := /bin/bash
THREADS ?= 8

include tools/tools.mk

PLATFORM := $(FLOW_HOME)/platforms/asap7
STAMPS := build/stamps

# Grade: the standard grade (clk_tx 941 ps) by default, GRADE=112g for the 112G grade (892.8 ps).
# A grade's levels, build folders, views and hand-off files carry its rate in their names, and its
# settings sit in flow/LEVEL_112g/ and constraints/LEVEL_112g_MODE.sdc, so that the standard grade
# is built from exactly the files of release 2.0.
GRADE ?=
G := $(if $(GRADE),_$(GRADE))
LANE_NAME := lane$(G)
TOP_NAME := txffe$(G)
FINAL_LANE_NAME := lane_final$(G)
FINAL_TOP_NAME := txffe_final$(G)
LANE := build/$(LANE_NAME)
TOP := build/$(TOP_NAME)
# a graded level's own setup and stage files
grade_flow = $(if $(G),$(wildcard flow/$(1)$(G)/*.tcl))

json_list = $(shell test -f $(1) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2))

LANE_RTL := $(call json_list,designs/lane.json,files)
LANE_INC := $(call json_list,designs/lane.json,inc)
TOP_RTL := $(call json_list,design.json,files)
TOP_INC := $(call json_list,design.json,inc)

MEMORY_LIBS := $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM)/lib/NLDM/fakeram_32x46.lib
MEMORY_LEFS := $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram_32x46.lef
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

COMMON_FLOW := flow/common/run.tcl flow/common/platform.tcl flow/common/procs.tcl flow/common/spares.tcl tools/hooks.tcl
LANE_FUNC_SDC := constraints/lane$(G)_func.sdc
TOP_FUNC_SDC := constraints/txffe$(G)_func.sdc
LANE_SDC := $(sort $(LANE_FUNC_SDC) constraints/lane_func.sdc constraints/lane_common.sdc)
TOP_SDC := $(sort $(TOP_FUNC_SDC) constraints/txffe_func.sdc constraints/txffe_common.sdc)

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
# stage before; every stage from the tree on times the ports from the mean clock arrival. Power
# recovery runs on the globally routed design, ahead of detailed routing.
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

$(STAMPS)/$(1).recover: $(2)/5_1_grt.def $(COMMON_FLOW) flow/$(1)/setup.tcl flow/common/recover.tcl $(3)
	$$(content_stamp)
$(2)/5_1_recover.odb: private FLOW_EXTRA = FLOW_CLOCK_TREE_BUILT=1
$(2)/5_1_recover.odb: $(STAMPS)/$(1).recover
	$$(call layout_stage,$(1),recover,$(2)/5_1_grt.odb)

$(STAMPS)/$(1).route: $(2)/5_1_recover.def $(COMMON_FLOW) flow/$(1)/setup.tcl flow/common/route.tcl $(3)
	$$(content_stamp)
$(2)/5_2_route.odb: private FLOW_EXTRA = FLOW_CLOCK_TREE_BUILT=1
$(2)/5_2_route.odb: $(STAMPS)/$(1).route
	$$(call layout_stage,$(1),route,$(2)/5_1_recover.odb)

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
        lane-outline final lane-final-rev txffe-final-rev lane-final-rev-synth lane-final-rev-place lane-final-rev-route \
        txffe-final-rev-synth txffe-final-rev-place check-floorplan-final \
        txffe-cts txffe-grt txffe-route txffe-eco txffe-final lane-gds txffe-gds lane-abstract txffe-abstract lane-bands \
        handoff pictures lane-early-def txffe-early-def lane-equivalence ci ci-flow check-floorplan txffe-checks clean \
        check-floorplan-routed check-floorplan-routed-final check-floorplan-fault \
        scan-sim-lane scan-sim-txffe xreset-lane xreset-txffe

all: handoff pictures

# lane: synthesis
$(STAMPS)/$(LANE_NAME).synth: designs/lane.json $(LANE_RTL) tools/synth.tcl $(LANE_SDC)
	$(content_stamp)

$(LANE)/synth.v: export SYNTH_TOP = txffe_lane
$(LANE)/synth.v: export SYNTH_FILES = $(LANE_RTL)
$(LANE)/synth.v: export SYNTH_INCLUDES = $(LANE_INC)
$(LANE)/synth.v: export SYNTH_SDC = $(LANE_FUNC_SDC)
$(LANE)/synth.v: export SYNTH_MACRO_LIBS = $(MEMORY_LIBS)
$(LANE)/synth.v: export SYNTH_MACRO_LEFS = $(MEMORY_LEFS)
$(LANE)/synth.v: export SYNTH_BLACKBOXES = fakeregfile_128x64 fakeram_32x46
$(LANE)/synth.v: export SYNTH_KEEP_MODULES =
$(LANE)/synth.v: export SYNTH_RESETS = rst_n
$(LANE)/synth.v: $(STAMPS)/$(LANE_NAME).synth
	$(synthesize)

# lane: layout stages, each restarted from the last one whose inputs changed
LANE_FLOW := $(call grade_flow,lane)
$(STAMPS)/$(LANE_NAME).floorplan: $(LANE)/synth.v $(COMMON_FLOW) flow/lane/setup.tcl flow/lane/floorplan.tcl flow/lane/spares.tcl signoff/frozen/lane-1.0.def $(LANE_SDC) $(LANE_FLOW)
	$(content_stamp)
$(LANE)/2_1_floorplan.odb: $(STAMPS)/$(LANE_NAME).floorplan
	$(call layout_stage,$(LANE_NAME),floorplan,$(LANE)/synth.v)

$(STAMPS)/$(LANE_NAME).pdn: $(LANE)/2_1_floorplan.def $(COMMON_FLOW) flow/lane/setup.tcl flow/lane/pdn.tcl $(LANE_SDC) $(LANE_FLOW)
	$(content_stamp)
$(LANE)/2_2_pdn.odb: $(STAMPS)/$(LANE_NAME).pdn
	$(call layout_stage,$(LANE_NAME),pdn,$(LANE)/2_1_floorplan.odb)

$(STAMPS)/$(LANE_NAME).place: $(LANE)/2_2_pdn.def $(COMMON_FLOW) flow/lane/setup.tcl flow/lane/place.tcl $(LANE_SDC) $(LANE_FLOW)
	$(content_stamp)
$(LANE)/3_place.odb: $(STAMPS)/$(LANE_NAME).place
	$(call layout_stage,$(LANE_NAME),place,$(LANE)/2_2_pdn.odb)

# lane: clock tree, global and detailed routing, ECO and final checks, each from the stage before
$(eval $(call routed_stages,$(LANE_NAME),$(LANE),$(LANE_SDC) $(LANE_FLOW)))
$(LANE)/%.def: $(LANE)/%.odb ;

# lane: parasitics, netlist and constraints of the routed lane
$(STAMPS)/$(LANE_NAME).outputs: $(LANE)/6_final.def flow/common/outputs.tcl $(COMMON_FLOW) flow/lane/setup.tcl $(LANE_SDC) $(LANE_FLOW)
	$(content_stamp)
$(LANE)/outputs/txffe_lane.v: private FLOW_EXTRA = FLOW_OUTPUT=$(LANE)/outputs
$(LANE)/outputs/txffe_lane.v: $(STAMPS)/$(LANE_NAME).outputs
	$(call layout_script,$(LANE_NAME),flow/common/outputs.tcl,$(LANE)/6_final.odb,$(LANE)/logs/outputs.log)

# Views of a level, one corner a session: $(call views,LEVEL,FOLDER,TOP). The router's own timing
# model adds a second, far later arc to every output, so OpenROAD writes the views from the routed DEF.
OPENROAD ?= openroad
define views
$(STAMPS)/$(1).abstract: $(2)/outputs/$(3).v flow/common/abstract.tcl flow/common/view_arcs.tcl scripts/view_model.py \
  flow/common/platform.tcl flow/$(1)/setup.tcl $(4)
	$$(content_stamp)
$(2)/$(3)_%.lib: $(STAMPS)/$(1).abstract
	@FLOW_LEVEL=$(1) FLOW_CORNERS=$$* FLOW_INPUT=$(2)/6_final.def FLOW_OUTPUT=$(2)/$(3) FLOW_SPEF=$(2)/outputs/$(3).$$*.spef \
	  $$(OPENROAD) -exit flow/common/abstract.tcl > $(2)/logs/abstract_$$*.log 2>&1 || { tail -20 $(2)/logs/abstract_$$*.log; exit 1; }
	@FLOW_VIEW_MODE=shift FLOW_LEVEL=$(1) FLOW_CORNERS=$$* FLOW_INPUT=$(2)/6_final.def FLOW_OUTPUT=$(2)/$(3) \
	  FLOW_SPEF=$(2)/outputs/$(3).$$*.spef $$(OPENROAD) -exit flow/common/abstract.tcl > $(2)/logs/abstract_shift_$$*.log 2>&1 \
	  || { tail -20 $(2)/logs/abstract_shift_$$*.log; exit 1; }
	@grep -E "^(abstract|view_model)" $(2)/logs/abstract_$$*.log $(2)/logs/abstract_shift_$$*.log
$(2)/$(3).lef: $(2)/$(3)_slow.lib ;
$(2)/$(3)_built_%.lib: $(2)/$(3)_%.lib ;
$(2)/$(3)_shift_%.lib: $(2)/$(3)_%.lib ;
endef
$(eval $(call views,$(LANE_NAME),$(LANE),txffe_lane,$(LANE_SDC) $(LANE_FLOW)))
LANE_VIEWS := $(foreach corner,$(CORNERS),$(LANE)/txffe_lane_$(corner).lib) $(LANE)/txffe_lane.lef

# The standard grade's tops were laid out on the lane's models as the timer writes them, without the
# lane's derates, and keep reading them (the built views), so that their layouts stay release 2.0's.
# The 112G grade's tops are laid out on the views. Sign-off, flat timing and the hand-off read the views.
LANE_BUILT_VIEWS := $(foreach corner,$(CORNERS),$(LANE)/txffe_lane_built_$(corner).lib) $(LANE)/txffe_lane.lef
TOP_LANE_VIEWS := $(if $(G),$(LANE_VIEWS),$(LANE_BUILT_VIEWS))

# Constraints of a routed level by mode, as the timer reads them on the routed wires:
# $(call mode_constraints,LEVEL,FOLDER,TOP,CONSTRAINTS)
MODES := func shift
define mode_constraints
$(2)/outputs/$(3).%.sdc: $(2)/outputs/$(3).v flow/common/constraints.tcl constraints/$(4)$(G)_%.sdc constraints/$(4)_%.sdc constraints/$(4)_common.sdc
	$$(call layout_script,$(1),flow/common/constraints.tcl,$(2)/6_final.odb,$(2)/logs/constraints_$$*.log)
$(2)/outputs/$(3).%.sdc: private FLOW_EXTRA = FLOW_SDC=constraints/$(4)$(G)_$$*.sdc FLOW_SPEF=$(2)/outputs/$(3).slow.spef FLOW_OUTPUT=$$@
endef
$(eval $(call mode_constraints,$(LANE_NAME),$(LANE),txffe_lane,lane))

# lane: layout, with the memories' cells left empty, since the platform has no layout of them
$(LANE)/6_final.gds: $(LANE)/6_final.def scripts/stream_gds.py
	$(call stream,$(LANE)/6_final.def,$@,$(MEMORY_LEFS),,fake.*,1)

# lane: nothing of the lane in the reserved M6 bands
lane-bands: $(LANE)/6_final.gds scripts/check_bands.py
	$(KLAYOUT) -zz -r scripts/check_bands.py -rd gds=$(LANE)/6_final.gds -rd floorplan=$(LANE)/2_1_floorplan.def -rd layer=M6

# top
$(STAMPS)/$(TOP_NAME).synth: design.json $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(firstword $(TOP_LANE_VIEWS))
	$(content_stamp)

$(TOP)/synth.v: export SYNTH_TOP = txffe
$(TOP)/synth.v: export SYNTH_FILES = $(TOP_RTL)
$(TOP)/synth.v: export SYNTH_INCLUDES = $(TOP_INC)
$(TOP)/synth.v: export SYNTH_SDC = $(TOP_FUNC_SDC)
$(TOP)/synth.v: export SYNTH_MACRO_LIBS = $(firstword $(TOP_LANE_VIEWS))
$(TOP)/synth.v: export SYNTH_MACRO_LEFS = $(LANE)/txffe_lane.lef
$(TOP)/synth.v: export SYNTH_BLACKBOXES = txffe_lane
$(TOP)/synth.v: export SYNTH_KEEP_MODULES = reset_sync sync_2ff
$(TOP)/synth.v: export SYNTH_RESETS =
$(TOP)/synth.v: $(STAMPS)/$(TOP_NAME).synth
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

TOP_FLOW := $(call grade_flow,txffe)
$(STAMPS)/$(TOP_NAME).floorplan: $(TOP)/synth.v $(TOP_LANE_VIEWS) $(COMMON_FLOW) flow/txffe/setup.tcl flow/txffe/floorplan.tcl flow/txffe/spares.tcl signoff/frozen/txffe-1.0.def $(TOP_SDC) $(TOP_FLOW)
	$(content_stamp)
$(TOP)/2_1_floorplan.odb: $(STAMPS)/$(TOP_NAME).floorplan
	$(call layout_stage,$(TOP_NAME),floorplan,$(TOP)/synth.v)

$(STAMPS)/$(TOP_NAME).pdn: $(TOP)/2_1_floorplan.def $(COMMON_FLOW) flow/txffe/setup.tcl flow/txffe/pdn.tcl $(TOP_SDC) $(TOP_FLOW)
	$(content_stamp)
$(TOP)/2_2_pdn.odb: $(STAMPS)/$(TOP_NAME).pdn
	$(call layout_stage,$(TOP_NAME),pdn,$(TOP)/2_1_floorplan.odb)

$(STAMPS)/$(TOP_NAME).place: $(TOP)/2_2_pdn.def $(COMMON_FLOW) flow/txffe/setup.tcl flow/txffe/place.tcl $(TOP_SDC) $(TOP_FLOW)
	$(content_stamp)
$(TOP)/3_place.odb: $(STAMPS)/$(TOP_NAME).place
	$(call layout_stage,$(TOP_NAME),place,$(TOP)/2_2_pdn.odb)

$(eval $(call routed_stages,$(TOP_NAME),$(TOP),flow/txffe/cts.tcl flow/common/lane_clock_driver.tcl $(TOP_SDC) $(TOP_LANE_VIEWS) $(TOP_FLOW)))

$(STAMPS)/$(TOP_NAME).outputs: $(TOP)/6_final.def flow/common/outputs.tcl $(COMMON_FLOW) flow/txffe/setup.tcl $(TOP_SDC) $(TOP_LANE_VIEWS) $(TOP_FLOW)
	$(content_stamp)
$(TOP)/outputs/txffe.v: private FLOW_EXTRA = FLOW_OUTPUT=$(TOP)/outputs
$(TOP)/outputs/txffe.v: $(STAMPS)/$(TOP_NAME).outputs
	$(call layout_script,$(TOP_NAME),flow/common/outputs.tcl,$(TOP)/6_final.odb,$(TOP)/logs/outputs.log)

# top: views for the level above
$(eval $(call views,$(TOP_NAME),$(TOP),txffe,$(TOP_SDC) $(LANE_VIEWS) $(TOP_FLOW)))
TOP_VIEWS := $(foreach corner,$(CORNERS),$(TOP)/txffe_$(corner).lib) $(TOP)/txffe.lef
$(eval $(call mode_constraints,$(TOP_NAME),$(TOP),txffe,txffe))

# top: layout merged with the lane's
$(TOP)/6_final.gds: $(TOP)/6_final.def $(LANE)/txffe_lane.gds $(LANE)/txffe_lane.lef scripts/stream_gds.py
	$(call stream,$(TOP)/6_final.def,$@,$(LANE)/txffe_lane.lef,$(LANE)/txffe_lane.gds,fake.*,0)

$(TOP)/%.def: $(TOP)/%.odb ;

# final revision: the patches of eco/ applied to a copy of the RTL, model, benches and design
# descriptions, which make starts afresh whenever a patch or a copied file changes
FINAL := build/final
FINAL_SOURCES := $(FINAL)/src
FINAL_LANE := build/$(FINAL_LANE_NAME)
FINAL_TOP := build/$(FINAL_TOP_NAME)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
COPIED := $(sort $(wildcard rtl/* model/* tb/* designs/*.json)) design.json
final_files = $(addprefix $(FINAL_SOURCES)/,$(call json_list,$(FINAL_SOURCES)/$(1),$(2)))

$(STAMPS)/final.sources: $(COPIED) $(ECO_PATCHES)
	$(content_stamp)
$(FINAL_SOURCES)/patched: $(STAMPS)/final.sources
	@rm -rf $(FINAL_SOURCES) && mkdir -p $(FINAL_SOURCES)
	@cp -r rtl model tb designs design.json $(FINAL_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch: $$patch"; patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FINAL_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

# design descriptions of the copy for sign-off, its own files taken from the copy
$(FINAL)/lane.json: $(FINAL_SOURCES)/patched flow/final/design.py
	python3 flow/final/design.py $(FINAL_SOURCES)/designs/lane.json $(FINAL_SOURCES) $@
$(FINAL)/txffe.json: $(FINAL_SOURCES)/patched flow/final/design.py
	python3 flow/final/design.py $(FINAL_SOURCES)/design.json $(FINAL_SOURCES) $@

# The 112G grade's design descriptions for sign-off: each revision's with clk_tx at the grade's period,
# which every bench run applies, and the grade's constraints.
PERIOD_112G_NS := 0.8928
GRADE_DESIGNS := build/designs
grade_design = python3 scripts/grade_design.py $(1) $(2) --clock clk_tx=$(PERIOD_112G_NS) --sdc $(3)
$(GRADE_DESIGNS)/lane_112g.json: designs/lane.json scripts/grade_design.py
	@mkdir -p $(@D)
	$(call grade_design,$<,$@,constraints/lane_112g_func.sdc)
$(GRADE_DESIGNS)/txffe_112g.json: design.json scripts/grade_design.py
	@mkdir -p $(@D)
	$(call grade_design,$<,$@,constraints/txffe_112g_func.sdc)
$(FINAL)/lane_112g.json: $(FINAL)/lane.json scripts/grade_design.py
	$(call grade_design,$<,$@,constraints/lane_112g_func.sdc)
$(FINAL)/txffe_112g.json: $(FINAL)/txffe.json scripts/grade_design.py
	$(call grade_design,$<,$@,constraints/txffe_112g_func.sdc)
GRADE_DESIGN_FILES := $(if $(G),$(GRADE_DESIGNS)/lane_112g.json $(GRADE_DESIGNS)/txffe_112g.json $(FINAL)/lane_112g.json $(FINAL)/txffe_112g.json)

# final lane: synthesis
$(STAMPS)/$(FINAL_LANE_NAME).synth: $(FINAL_SOURCES)/patched $(STAMPS)/final.sources tools/synth.tcl $(LANE_SDC)
	$(content_stamp)

$(FINAL_LANE)/synth.v: export SYNTH_TOP = txffe_lane
$(FINAL_LANE)/synth.v: export SYNTH_FILES = $(call final_files,designs/lane.json,files)
$(FINAL_LANE)/synth.v: export SYNTH_INCLUDES = $(call final_files,designs/lane.json,inc)
$(FINAL_LANE)/synth.v: export SYNTH_SDC = $(LANE_FUNC_SDC)
$(FINAL_LANE)/synth.v: export SYNTH_MACRO_LIBS = $(MEMORY_LIBS)
$(FINAL_LANE)/synth.v: export SYNTH_MACRO_LEFS = $(MEMORY_LEFS)
$(FINAL_LANE)/synth.v: export SYNTH_BLACKBOXES = fakeregfile_128x64 fakeram_32x46
$(FINAL_LANE)/synth.v: export SYNTH_KEEP_MODULES =
$(FINAL_LANE)/synth.v: export SYNTH_RESETS = rst_n
$(FINAL_LANE)/synth.v: $(STAMPS)/$(FINAL_LANE_NAME).synth
	$(synthesize)

# Final lane: the base lane's database after floorplan and grid without its netlist, then the final
# netlist on that floorplan, placed, given its clock tree, routed and repaired by the base's stages.
# Pins, outline, memories, grid and reserved bands are the base's.
FINAL_LANE_SETUP := flow/lane_final/setup.tcl flow/lane/setup.tcl $(call grade_flow,lane_final) $(LANE_FLOW)
$(STAMPS)/$(FINAL_LANE_NAME).base: $(LANE)/2_2_pdn.def $(COMMON_FLOW) $(FINAL_LANE_SETUP) flow/common/base.tcl
	$(content_stamp)
$(FINAL_LANE)/2_0_base.odb: $(STAMPS)/$(FINAL_LANE_NAME).base
	$(call layout_stage,$(FINAL_LANE_NAME),base,$(LANE)/2_2_pdn.odb)

$(STAMPS)/$(FINAL_LANE_NAME).floorplan: $(FINAL_LANE)/synth.v $(FINAL_LANE)/2_0_base.def $(COMMON_FLOW) $(FINAL_LANE_SETUP) flow/lane_final/floorplan.tcl \
  flow/lane/spares.tcl flow/common/base_floorplan.tcl $(LANE_SDC)
	$(content_stamp)
$(FINAL_LANE)/2_2_pdn.odb: $(STAMPS)/$(FINAL_LANE_NAME).floorplan
	$(call layout_stage,$(FINAL_LANE_NAME),floorplan,$(FINAL_LANE)/synth.v)

$(STAMPS)/$(FINAL_LANE_NAME).place: $(FINAL_LANE)/2_2_pdn.def $(COMMON_FLOW) $(FINAL_LANE_SETUP) flow/lane_final/place.tcl flow/lane/place.tcl $(LANE_SDC)
	$(content_stamp)
$(FINAL_LANE)/3_place.odb: $(STAMPS)/$(FINAL_LANE_NAME).place
	$(call layout_stage,$(FINAL_LANE_NAME),place,$(FINAL_LANE)/2_2_pdn.odb)

$(eval $(call routed_stages,$(FINAL_LANE_NAME),$(FINAL_LANE),flow/lane/setup.tcl flow/lane/cts.tcl $(LANE_SDC) $(FINAL_LANE_SETUP)))
$(FINAL_LANE)/%.def: $(FINAL_LANE)/%.odb ;

$(STAMPS)/$(FINAL_LANE_NAME).outputs: $(FINAL_LANE)/6_final.def flow/common/outputs.tcl $(COMMON_FLOW) $(FINAL_LANE_SETUP) $(LANE_SDC)
	$(content_stamp)
$(FINAL_LANE)/outputs/txffe_lane.v: private FLOW_EXTRA = FLOW_OUTPUT=$(FINAL_LANE)/outputs
$(FINAL_LANE)/outputs/txffe_lane.v: $(STAMPS)/$(FINAL_LANE_NAME).outputs
	$(call layout_script,$(FINAL_LANE_NAME),flow/common/outputs.tcl,$(FINAL_LANE)/6_final.odb,$(FINAL_LANE)/logs/outputs.log)

$(eval $(call views,$(FINAL_LANE_NAME),$(FINAL_LANE),txffe_lane,$(FINAL_LANE_SETUP) $(LANE_SDC)))
FINAL_LANE_VIEWS := $(foreach corner,$(CORNERS),$(FINAL_LANE)/txffe_lane_$(corner).lib) $(FINAL_LANE)/txffe_lane.lef
FINAL_LANE_BUILT_VIEWS := $(foreach corner,$(CORNERS),$(FINAL_LANE)/txffe_lane_built_$(corner).lib) $(FINAL_LANE)/txffe_lane.lef
FINAL_TOP_LANE_VIEWS := $(if $(G),$(FINAL_LANE_VIEWS),$(FINAL_LANE_BUILT_VIEWS))
$(eval $(call mode_constraints,$(FINAL_LANE_NAME),$(FINAL_LANE),txffe_lane,lane))

$(FINAL_LANE)/6_final.gds: $(FINAL_LANE)/6_final.def scripts/stream_gds.py
	$(call stream,$(FINAL_LANE)/6_final.def,$@,$(MEMORY_LEFS),,fake.*,1)
$(FINAL_LANE)/txffe_lane.gds: $(FINAL_LANE)/6_final.gds
	cp $< $@

# Final top: the base top's database after floorplan and grid without its netlist, since the pin
# placer follows the netlist, then the base top's stages on the final lane's views, whose outline
# and pins are the base lane's.
FINAL_TOP_SETUP := flow/txffe_final/setup.tcl flow/txffe/setup.tcl $(call grade_flow,txffe_final) $(TOP_FLOW)
$(STAMPS)/$(FINAL_TOP_NAME).synth: $(FINAL_SOURCES)/patched $(STAMPS)/final.sources tools/synth.tcl $(TOP_SDC) $(firstword $(FINAL_TOP_LANE_VIEWS))
	$(content_stamp)

$(FINAL_TOP)/synth.v: export SYNTH_TOP = txffe
$(FINAL_TOP)/synth.v: export SYNTH_FILES = $(call final_files,design.json,files)
$(FINAL_TOP)/synth.v: export SYNTH_INCLUDES = $(call final_files,design.json,inc)
$(FINAL_TOP)/synth.v: export SYNTH_SDC = $(TOP_FUNC_SDC)
$(FINAL_TOP)/synth.v: export SYNTH_MACRO_LIBS = $(firstword $(FINAL_TOP_LANE_VIEWS))
$(FINAL_TOP)/synth.v: export SYNTH_MACRO_LEFS = $(FINAL_LANE)/txffe_lane.lef
$(FINAL_TOP)/synth.v: export SYNTH_BLACKBOXES = txffe_lane
$(FINAL_TOP)/synth.v: export SYNTH_KEEP_MODULES = reset_sync sync_2ff
$(FINAL_TOP)/synth.v: export SYNTH_RESETS =
$(FINAL_TOP)/synth.v: $(STAMPS)/$(FINAL_TOP_NAME).synth
	$(synthesize)

$(STAMPS)/$(FINAL_TOP_NAME).base: $(TOP)/2_2_pdn.def $(COMMON_FLOW) $(FINAL_TOP_SETUP) flow/common/base.tcl $(FINAL_TOP_LANE_VIEWS)
	$(content_stamp)
$(FINAL_TOP)/2_0_base.odb: $(STAMPS)/$(FINAL_TOP_NAME).base
	$(call layout_stage,$(FINAL_TOP_NAME),base,$(TOP)/2_2_pdn.odb)

$(STAMPS)/$(FINAL_TOP_NAME).floorplan: $(FINAL_TOP)/synth.v $(FINAL_TOP)/2_0_base.def $(COMMON_FLOW) $(FINAL_TOP_SETUP) flow/txffe_final/floorplan.tcl \
  flow/txffe/spares.tcl flow/common/base_floorplan.tcl $(TOP_SDC)
	$(content_stamp)
$(FINAL_TOP)/2_2_pdn.odb: $(STAMPS)/$(FINAL_TOP_NAME).floorplan
	$(call layout_stage,$(FINAL_TOP_NAME),floorplan,$(FINAL_TOP)/synth.v)

$(STAMPS)/$(FINAL_TOP_NAME).place: $(FINAL_TOP)/2_2_pdn.def $(COMMON_FLOW) $(FINAL_TOP_SETUP) flow/txffe_final/place.tcl flow/txffe/place.tcl $(TOP_SDC)
	$(content_stamp)
$(FINAL_TOP)/3_place.odb: $(STAMPS)/$(FINAL_TOP_NAME).place
	$(call layout_stage,$(FINAL_TOP_NAME),place,$(FINAL_TOP)/2_2_pdn.odb)

$(eval $(call routed_stages,$(FINAL_TOP_NAME),$(FINAL_TOP),flow/txffe/setup.tcl flow/txffe/cts.tcl flow/common/lane_clock_driver.tcl $(TOP_SDC) $(FINAL_TOP_LANE_VIEWS) $(FINAL_TOP_SETUP)))
$(FINAL_TOP)/%.def: $(FINAL_TOP)/%.odb ;

$(STAMPS)/$(FINAL_TOP_NAME).outputs: $(FINAL_TOP)/6_final.def flow/common/outputs.tcl $(COMMON_FLOW) $(FINAL_TOP_SETUP) $(TOP_SDC) $(FINAL_TOP_LANE_VIEWS)
	$(content_stamp)
$(FINAL_TOP)/outputs/txffe.v: private FLOW_EXTRA = FLOW_OUTPUT=$(FINAL_TOP)/outputs
$(FINAL_TOP)/outputs/txffe.v: $(STAMPS)/$(FINAL_TOP_NAME).outputs
	$(call layout_script,$(FINAL_TOP_NAME),flow/common/outputs.tcl,$(FINAL_TOP)/6_final.odb,$(FINAL_TOP)/logs/outputs.log)

$(eval $(call views,$(FINAL_TOP_NAME),$(FINAL_TOP),txffe,$(FINAL_TOP_SETUP) $(TOP_SDC) $(FINAL_LANE_VIEWS)))
FINAL_TOP_VIEWS := $(foreach corner,$(CORNERS),$(FINAL_TOP)/txffe_$(corner).lib) $(FINAL_TOP)/txffe.lef
$(eval $(call mode_constraints,$(FINAL_TOP_NAME),$(FINAL_TOP),txffe,txffe))

$(FINAL_TOP)/6_final.gds: $(FINAL_TOP)/6_final.def $(FINAL_LANE)/txffe_lane.gds $(FINAL_LANE)/txffe_lane.lef scripts/stream_gds.py
	$(call stream,$(FINAL_TOP)/6_final.def,$@,$(FINAL_LANE)/txffe_lane.lef,$(FINAL_LANE)/txffe_lane.gds,fake.*,0)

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
lane: lane-gds lane-abstract $(LANE)/txffe_lane.gds $(GRADE_DESIGN_FILES)
txffe: txffe-gds
lane-final-rev-synth: $(FINAL_LANE)/synth.v
lane-final-rev-place: $(FINAL_LANE)/3_place.odb
lane-final-rev-route: $(FINAL_LANE)/5_2_route.odb
lane-final-rev: $(FINAL_LANE)/6_final.gds $(FINAL_LANE_VIEWS) $(FINAL_LANE)/txffe_lane.gds $(FINAL)/lane.json
txffe-final-rev-synth: $(FINAL_TOP)/synth.v
txffe-final-rev-place: $(FINAL_TOP)/3_place.odb
txffe-final-rev: $(FINAL_TOP)/6_final.gds $(FINAL)/txffe.json
final: lane-final-rev txffe-final-rev $(GRADE_DESIGN_FILES)

# the outline that the synthesized lane would give at the sizing rule, for a new freeze
lane-outline: $(LANE)/synth.v
	$(call layout_script,$(LANE_NAME),flow/lane/outline.tcl,$(LANE)/synth.v,$(LANE)/logs/outline.log)
	@grep "^outline:" $(LANE)/logs/outline.log

# Hand-off views of both revisions at both levels of the grade, each in build/handoff/LEVEL, with the
# grade's rate in every folder and file name of the 112G grade: $(call handoff_level,FOLDER,TOP,LEVEL)
HANDOFF := build/handoff
define handoff_level
	@rm -rf $(HANDOFF)/$(3) && mkdir -p $(HANDOFF)/$(3)
	cp $(1)/6_final.gds $(HANDOFF)/$(3)/$(2)$(G).gds
	$(foreach corner,$(CORNERS),cp $(1)/$(2)_$(corner).lib $(HANDOFF)/$(3)/$(2)$(G)_$(corner).lib;) cp $(1)/$(2).lef $(HANDOFF)/$(3)/$(2)$(G).lef
	$(foreach corner,$(CORNERS),cp $(1)/$(2)_shift_$(corner).lib $(HANDOFF)/$(3)/$(2)$(G)_shift_$(corner).lib;)
	cp $(1)/outputs/$(2).v $(HANDOFF)/$(3)/$(2)$(G).v
	$(foreach corner,$(CORNERS),cp $(1)/outputs/$(2).$(corner).spef $(HANDOFF)/$(3)/$(2)$(G).$(corner).spef;)
	$(foreach mode,$(MODES),cp $(1)/outputs/$(2).$(mode).sdc $(HANDOFF)/$(3)/$(2)$(G).$(mode).sdc;)
endef
handoff_inputs = $(1)/6_final.gds $(foreach corner,$(CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_shift_$(corner).lib) $(1)/$(2).lef $(1)/outputs/$(2).v \
  $(foreach mode,$(MODES),$(1)/outputs/$(2).$(mode).sdc)
handoff: $(call handoff_inputs,$(LANE),txffe_lane) $(call handoff_inputs,$(TOP),txffe) \
         $(call handoff_inputs,$(FINAL_LANE),txffe_lane) $(call handoff_inputs,$(FINAL_TOP),txffe)
	$(call handoff_level,$(LANE),txffe_lane,$(LANE_NAME))
	$(call handoff_level,$(TOP),txffe,$(TOP_NAME))
	$(call handoff_level,$(FINAL_LANE),txffe_lane,$(FINAL_LANE_NAME))
	$(call handoff_level,$(FINAL_TOP),txffe,$(FINAL_TOP_NAME))
	@ls $(foreach level,$(LANE_NAME) $(TOP_NAME) $(FINAL_LANE_NAME) $(FINAL_TOP_NAME),$(HANDOFF)/$(level))

# pictures of both routed layouts: $(call picture,DEF,LEFS)
define picture
	@mkdir -p $(basename $@)/logs
	@$(OPENROAD) -python -exit scripts/render_layout.py --def $(1) --lefs "$(2)" --out $@ > $(basename $@)/logs/picture.log 2>&1 \
	  || { tail -20 $(basename $@)/logs/picture.log; exit 1; }
	@grep -E "^(picture|units):" $(basename $@)/logs/picture.log
endef

pictures: build/$(LANE_NAME).png build/$(TOP_NAME).png
build/$(LANE_NAME).png: $(LANE)/6_final.def scripts/render_layout.py
	$(call picture,$<,$(CELL_LEFS) $(MEMORY_LEFS))
build/$(TOP_NAME).png: $(TOP)/6_final.def $(LANE)/txffe_lane.lef scripts/render_layout.py
	$(call picture,$<,$(CELL_LEFS) $(LANE)/txffe_lane.lef)

# The base configurations' [frozen] start: die, rows and pins of release 1.0's routed layouts, from
# a build of commit 07a6394 in RELEASE_BUILD. The files are committed.
.PHONY: frozen-starts
frozen-starts:
	python3 scripts/frozen_start.py --release 1.0 --commit 07a6394 $(RELEASE_BUILD)/lane/6_final.def signoff/frozen/lane-1.0.def
	python3 scripts/frozen_start.py --release 1.0 --commit 07a6394 $(RELEASE_BUILD)/txffe/6_final.def signoff/frozen/txffe-1.0.def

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
$(LANE)/checks.%.log: $(LANE)/3_place.def flow/common/checks.tcl $(COMMON_FLOW) flow/lane/setup.tcl constraints/lane$(G)_%.sdc constraints/lane_common.sdc
	$(call layout_script,$(LANE_NAME),flow/common/checks.tcl,$(LANE)/3_place.odb,$@.run)
	@mv $@.run $@
$(LANE)/checks.%.log: private FLOW_EXTRA = FLOW_SDC=constraints/lane$(G)_$*.sdc

$(TOP)/checks.%.log: $(TOP)/3_place.def flow/common/checks.tcl $(COMMON_FLOW) flow/txffe/setup.tcl constraints/txffe$(G)_%.sdc constraints/txffe_common.sdc
	$(call layout_script,$(TOP_NAME),flow/common/checks.tcl,$(TOP)/3_place.odb,$@.run)
	@mv $@.run $@
$(TOP)/checks.%.log: private FLOW_EXTRA = FLOW_SDC=constraints/txffe$(G)_$*.sdc

txffe-checks: $(TOP)/checks.func.log $(TOP)/checks.shift.log

check-floorplan: $(LANE)/3_place.def
	$(call layout_script,$(LANE_NAME),scripts/check_floorplan.tcl,$(LANE)/3_place.odb,$(LANE)/logs/check_floorplan.log)
check-floorplan-final: $(FINAL_LANE)/3_place.def
	$(call layout_script,$(FINAL_LANE_NAME),scripts/check_floorplan.tcl,$(FINAL_LANE)/3_place.odb,$(FINAL_LANE)/logs/check_floorplan.log)

# The memory clock rule seen failing: a copy of the routed lane with the bank's clock pin behind a
# clock gate must fail the check, and on that rule.
FLOORPLAN_FAULT := build/floorplan_fault$(G)
check-floorplan-fault: private FLOW_EXTRA = FLOW_OUTPUT=$(FLOORPLAN_FAULT)/gated_memory_clock.odb
check-floorplan-fault: $(LANE)/6_final.def
	@rm -rf $(FLOORPLAN_FAULT) && mkdir -p $(FLOORPLAN_FAULT)
	$(call layout_script,$(LANE_NAME),tests/floorplan/gated_memory_clock.tcl,$(LANE)/6_final.odb,$(FLOORPLAN_FAULT)/fault.log)
	@grep "^fault:" $(FLOORPLAN_FAULT)/fault.log
	$(call layout_script_status,$(LANE_NAME),scripts/check_floorplan.tcl,$(FLOORPLAN_FAULT)/gated_memory_clock.odb,$(FLOORPLAN_FAULT)/check.log)
	@[ "$$(cat $(FLOORPLAN_FAULT)/check.log.status)" != 0 ] || { echo "check-floorplan-fault: the check passed a lane with a gated memory clock"; exit 1; }
	@grep -q "^FAIL: memory clock .* is ungated in the RTL but sits behind" $(FLOORPLAN_FAULT)/check.log \
	  || { echo "check-floorplan-fault: the check failed, but not on the memory clock"; tail -5 $(FLOORPLAN_FAULT)/check.log; exit 1; }
	@grep "^FAIL" $(FLOORPLAN_FAULT)/check.log
	@echo "check-floorplan-fault: the floorplan check fails on the faulty copy, as it must"

# the same rules on the routed lanes, with the memory clocks on the built tree
check-floorplan-routed: $(LANE)/6_final.def
	$(call layout_script,$(LANE_NAME),scripts/check_floorplan.tcl,$(LANE)/6_final.odb,$(LANE)/logs/check_floorplan_routed.log)
check-floorplan-routed-final: $(FINAL_LANE)/6_final.def
	$(call layout_script,$(FINAL_LANE_NAME),scripts/check_floorplan.tcl,$(FINAL_LANE)/6_final.odb,$(FINAL_LANE)/logs/check_floorplan_routed.log)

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
SIMCHECKS ?= /var/cache/txffe-simchecks$(G)
CHECKED_BUILD ?= build
SIM_CELLS := tests/sim/cells
KIT_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)
MEMORY_MODELS := models/fakeregfile_128x64.v models/fakeram_32x46.v
LANE_NETLIST ?= $(CHECKED_BUILD)/$(LANE_NAME)/outputs/txffe_lane.v
TOP_NETLIST ?= $(CHECKED_BUILD)/$(TOP_NAME)/outputs/txffe.v
LANE_SYNTH ?= $(CHECKED_BUILD)/$(LANE_NAME)/synth.v
TOP_SYNTH ?= $(CHECKED_BUILD)/$(TOP_NAME)/synth.v
# flow folders whose placement logs give the chains' lengths
LANE_LEVEL ?= $(LANE_NAME)
TOP_LEVEL ?= $(TOP_NAME)
LANE_PLACE_LOG := $(CHECKED_BUILD)/$(LANE_NAME)/logs/place.log
TOP_PLACE_LOG := $(CHECKED_BUILD)/$(TOP_NAME)/logs/place.log

# scan shift through every chain of the final netlists, the top with eight copies of the lane's
SCAN_LANE := $(SIMCHECKS)/scan-lane
scan-sim-lane: $(LANE_NETLIST) $(LANE_PLACE_LOG)
	@rm -rf $(SCAN_LANE) && mkdir -p $(SCAN_LANE)
	python3 tests/sim/netlist.py copy $(LANE_NETLIST) $(SCAN_LANE)/txffe_lane.v
	python3 tests/scan/scan_chains.py --top txffe_lane --netlist $(SCAN_LANE)/txffe_lane.v --level $(LANE_LEVEL) \
	  --log $(LANE_PLACE_LOG) --clock '*=clk_tx' --table $(SCAN_LANE)/chains.svh --report $(SCAN_LANE)/chains.txt
	$(call simulate,lane_scan_tb,$(KIT_MODELS) $(MEMORY_MODELS) $(SCAN_LANE)/txffe_lane.v tests/scan/lane_scan_tb.sv,$(SCAN_LANE) tests/scan,$(SIM_CELLS),$(SCAN_LANE)/shift.log)

SCAN_TOP := $(SIMCHECKS)/scan-txffe
scan-sim-txffe: $(TOP_NETLIST) $(LANE_NETLIST) $(TOP_PLACE_LOG) $(LANE_PLACE_LOG)
	@rm -rf $(SCAN_TOP) && mkdir -p $(SCAN_TOP)
	python3 tests/sim/netlist.py copy $(LANE_NETLIST) $(SCAN_TOP)/txffe_lane.v
	python3 tests/sim/netlist.py copy $(TOP_NETLIST) $(SCAN_TOP)/txffe.v
	python3 tests/scan/scan_chains.py --top txffe --netlist $(SCAN_TOP)/txffe.v --netlist $(SCAN_TOP)/txffe_lane.v \
	  --partition txffe_lane=$(LANE_LEVEL) --level $(TOP_LEVEL) --log $(TOP_PLACE_LOG) --log $(LANE_PLACE_LOG) \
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
	rm -rf $(foreach level,lane txffe lane_final txffe_final,build/$(level) build/$(level).png build/$(level)_112g build/$(level)_112g.png) \
	  build/final build/stamps build/handoff build/signoff-logs

# FIFO reset protocol: unbounded proof, then reachability of resume after reset
.PHONY: formal-fifo
FORMAL := build/formal
formal-fifo:
	@mkdir -p $(FORMAL)
	cd tests/formal && timeout 600 sby -f -d ../../$(FORMAL)/fifo_reset_prove fifo_reset.sby prove
	cd tests/formal && timeout 600 sby -f -d ../../$(FORMAL)/fifo_reset_data fifo_reset.sby data
	cd tests/formal && timeout 600 sby -f -d ../../$(FORMAL)/fifo_reset_cover fifo_reset.sby cover

# project checks on the built layouts, beyond what sign-off measures
.PHONY: flat-timing flat-timing-final dac-timing dac-timing-final proof target-checks band-ir signoff target-checks-final band-ir-final scan-sim-final xreset-final
STA ?= sta
SIGNOFF ?= signoff
LANE_SIGNOFF ?= build/signoff/$(LANE_NAME)
FLAT_SDC := constraints/txffe$(G)_{mode}.sdc

# The guard band of both grades (specification, Revision B, Targets, and 112G grade, Closure): setup
# at SS and hold at FF, in both modes; setup at FF and hold at SS are held to 0. Each level is held to
# the same band by goals in its sign-off configuration.
FLAT_BAND := --band setup:slow=10 --band hold:fast=5
FLAT_TIMING = python3 scripts/flat_timing.py --sta $(STA) --sdc $(FLAT_SDC)

flat-timing:
	$(FLAT_TIMING) --folder build/flat_timing$(G) --lane $(LANE) --top $(TOP) $(FLAT_BAND)

flat-timing-final:
	$(FLAT_TIMING) --folder build/flat_timing_final$(G) --lane $(FINAL_LANE) --top $(FINAL_TOP) $(FLAT_BAND)

# The base layout against a hold band of 12 ps at FF, above its flat hold in both grades: must fail
.PHONY: flat-timing-fault
flat-timing-fault:
	! $(FLAT_TIMING) --folder build/flat_timing_fault$(G) --lane $(LANE) --top $(TOP) --band setup:slow=10 --band hold:fast=12 \
	  > build/flat_timing_fault$(G).log
	cat build/flat_timing_fault$(G).log
	! grep -q "did not finish\|without parasitics" build/flat_timing_fault$(G).log
	grep -q "^func   fast   hold .*  FAIL$$" build/flat_timing_fault$(G).log

# Paths across every lane pin on the lanes' views against flat timing of the same layout, in func and
# shift at SS setup and FF hold, and the block's own views against the whole block flat; a view may read
# at most 3 ps better than flat. The lane's built views, the models as the timer writes them, must fail.
VIEW_CORRELATION = python3 scripts/view_correlation.py --sta $(STA) --sdc $(FLAT_SDC)
.PHONY: view-correlation view-correlation-final view-correlation-fault
view-correlation:
	$(VIEW_CORRELATION) --folder build/view_correlation$(G) --top $(TOP) --lane $(LANE) --views $(LANE) --block-views $(TOP) \
	  --label $(TOP_NAME)

view-correlation-final:
	$(VIEW_CORRELATION) --folder build/view_correlation_final$(G) --top $(FINAL_TOP) --lane $(FINAL_LANE) --views $(FINAL_LANE) \
	  --block-views $(FINAL_TOP) --label $(FINAL_TOP_NAME)

view-correlation-fault:
	! $(VIEW_CORRELATION) --folder build/view_correlation_fault$(G) --top $(TOP) --lane $(LANE) --views $(LANE) --built \
	  --label "$(TOP_NAME) on the built views"
	grep -q "  FAIL$$" build/view_correlation_fault$(G)/correlation.rpt

# The exchange and DAC budgets summed with the measured top paths and clock terms of flat timing at SS
# (Port budgets); fails when a sum leaves less than 10 ps or anything could not be measured
BUDGET_LANE ?= $(LANE)
BUDGET_TOP ?= $(TOP)
.PHONY: budget-check budget-check-final
budget-check: $(BUDGET_LANE)/outputs/txffe_lane.v $(BUDGET_TOP)/outputs/txffe.v
	python3 scripts/budget_check.py --folder build/budget_check$(G) --sta $(STA) --lane $(BUDGET_LANE) --top $(BUDGET_TOP) \
	  --lane-sdc $(LANE_FUNC_SDC) --top-sdc $(TOP_FUNC_SDC)

budget-check-final: $(FINAL_LANE)/outputs/txffe_lane.v $(FINAL_TOP)/outputs/txffe.v
	python3 scripts/budget_check.py --folder build/budget_check_final$(G) --sta $(STA) --lane $(FINAL_LANE) --top $(FINAL_TOP) \
	  --lane-sdc $(LANE_FUNC_SDC) --top-sdc $(TOP_FUNC_SDC)

# Clock-pin-to-DAC-pin delay of every code bit at SS and FF, at the lane and flat at the top, and
# the window in which the codes change, held to the specification's (DAC timing at the analog row)
DAC_WINDOW := --window-limit slow=190 --window-limit fast=90
dac-timing:
	python3 scripts/dac_timing.py --folder build/dac_timing$(G) --sta $(STA) --lane $(LANE) --top $(TOP) $(DAC_WINDOW) \
	  --lane-sdc $(LANE_FUNC_SDC) --top-sdc $(TOP_FUNC_SDC)

dac-timing-final:
	python3 scripts/dac_timing.py --folder build/dac_timing_final$(G) --sta $(STA) --lane $(FINAL_LANE) --top $(FINAL_TOP) $(DAC_WINDOW) \
	  --lane-sdc $(LANE_FUNC_SDC) --top-sdc $(TOP_FUNC_SDC)

TARGET_GRADE := $(if $(GRADE),$(GRADE),standard)
target-checks:
	@status=0; \
	  python3 scripts/target_checks.py --grade $(TARGET_GRADE) --lane-netlist $(LANE)/outputs/txffe_lane.v \
	    --top-netlist $(TOP)/outputs/txffe.v --lane-synth $(LANE)/synth.v --lane-floorplan $(LANE)/2_1_floorplan.def \
	    --lane-def $(LANE)/6_final.def --top-def $(TOP)/6_final.def --lane-lef $(LANE)/txffe_lane.lef \
	    --lane-clock-log $(LANE)/logs/outputs.log --lane-signoff build/signoff/$(LANE_NAME)/report.json \
	    --top-signoff build/signoff/$(TOP_NAME)/report.json || status=1; \
	  for level in $(LANE) $(TOP); do \
	    echo "bands: $$level"; $(KLAYOUT) -zz -r scripts/check_bands.py -rd gds=$$level/6_final.gds -rd floorplan=$$level/2_1_floorplan.def -rd layer=M6 || status=1; \
	  done; \
	  exit $$status

band-ir:
	python3 scripts/band_ir.py $(LANE_SIGNOFF)

# the same checks of the final revision, whose floorplans come with the base's grid
target-checks-final:
	@status=0; \
	  python3 scripts/target_checks.py --grade $(TARGET_GRADE) --revision final --lane-netlist $(FINAL_LANE)/outputs/txffe_lane.v \
	    --top-netlist $(FINAL_TOP)/outputs/txffe.v --lane-synth $(FINAL_LANE)/synth.v --lane-floorplan $(FINAL_LANE)/2_2_pdn.def \
	    --lane-def $(FINAL_LANE)/6_final.def --top-def $(FINAL_TOP)/6_final.def --lane-lef $(FINAL_LANE)/txffe_lane.lef \
	    --lane-clock-log $(FINAL_LANE)/logs/outputs.log --lane-signoff build/signoff/$(FINAL_LANE_NAME)/report.json \
	    --top-signoff build/signoff/$(FINAL_TOP_NAME)/report.json || status=1; \
	  for level in $(FINAL_LANE) $(FINAL_TOP); do \
	    echo "bands: $$level"; $(KLAYOUT) -zz -r scripts/check_bands.py -rd gds=$$level/6_final.gds -rd floorplan=$$level/2_2_pdn.def -rd layer=M6 || status=1; \
	  done; \
	  exit $$status

band-ir-final:
	python3 scripts/band_ir.py build/signoff/$(FINAL_LANE_NAME)

scan-sim-final:
	$(MAKE) scan-sim-lane scan-sim-txffe SIMCHECKS=$(SIMCHECKS)/final LANE_LEVEL=$(FINAL_LANE_NAME) TOP_LEVEL=$(FINAL_TOP_NAME) \
	  LANE_NETLIST=$(FINAL_LANE)/outputs/txffe_lane.v TOP_NETLIST=$(FINAL_TOP)/outputs/txffe.v \
	  LANE_PLACE_LOG=$(FINAL_LANE)/logs/place.log TOP_PLACE_LOG=$(FINAL_TOP)/logs/place.log

xreset-final: $(FINAL_SOURCES)/patched
	$(MAKE) xreset-lane xreset-txffe SIMCHECKS=$(SIMCHECKS)/final \
	  LANE_SYNTH=$(FINAL_LANE)/synth.v TOP_SYNTH=$(FINAL_TOP)/synth.v \
	  XRESET_LANE_RTL="$(call final_files,designs/lane.json,files)" XRESET_TOP_RTL="$(call final_files,design.json,files)"

# A project check of the 112G grade: NAME-112g is NAME with GRADE=112g.
%-112g:
	@$(MAKE) --no-print-directory GRADE=112g $*

# Both revisions at every level of both grades from nothing to GDS (the grades side by side), then
# the eight sign-off runs in two streams (a lane before its top), then the project's own checks and
# simulations in five streams. A failed build stops it, and every later step runs even when one
# before it failed. Each step's output is in build/signoff-logs. With four sign-off streams the
# machine ran out of memory: the routing check's openroad was killed (-9).
SIGNOFF_STREAMS := "lane txffe lane_112g txffe_112g" "lane_final txffe_final lane_final_112g txffe_final_112g"
SIGNOFF_CONFIGURATIONS := lane txffe lane_final txffe_final lane_112g txffe_112g lane_final_112g txffe_final_112g
TIMING_CHECKS := flat-timing flat-timing-fault dac-timing flat-timing-final dac-timing-final budget-check budget-check-final target-checks \
  target-checks-final view-correlation view-correlation-final view-correlation-fault
LAYOUT_CHECKS := band-ir band-ir-final scan-sim-lane scan-sim-txffe scan-sim-final xreset-lane xreset-txffe xreset-final \
  check-floorplan check-floorplan-final check-floorplan-routed check-floorplan-routed-final check-floorplan-fault
CHECK_STREAMS := "digest-check digest-fault $(TIMING_CHECKS)" \
  "$(TIMING_CHECKS:%=%-112g) roundtrip-standard roundtrip-112g roundtrip-fault" \
  "$(LAYOUT_CHECKS)" \
  "$(LAYOUT_CHECKS:%=%-112g) scan-exception-112g scan-exception-final-112g scan-exception-fault" \
  "formal-fifo proof power-operating-point power-locked-breakdown"
SIGNOFF_LOGS := build/signoff-logs

# $(call in_streams,STREAMS,COMMAND): each stream's items one after another, the streams side by side;
# COMMAND gets the item as $$item and writes $(SIGNOFF_LOGS)/ITEM.log. Prints each item's last line
# and leaves the failed items in $$failed.
define in_streams
	mkdir -p $(SIGNOFF_LOGS); \
	  for stream in $(1); do for item in $$stream; do rm -f $(SIGNOFF_LOGS)/$$item.status; done; done; \
	  for stream in $(1); do \
	    ( for item in $$stream; do \
	        { $(2); } > $(SIGNOFF_LOGS)/$$item.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$item.status; \
	        echo "$$item: $$(tail -1 $(SIGNOFF_LOGS)/$$item.log)"; \
	      done ) & \
	  done; \
	  wait; \
	  for stream in $(1); do for item in $$stream; do \
	    [ "$$(cat $(SIGNOFF_LOGS)/$$item.status 2>/dev/null)" = 0 ] || failed="$$failed $$item"; \
	  done; done
endef

signoff:
	$(MAKE) clean
	$(MAKE) $(FINAL)/lane.json $(FINAL)/txffe.json
	@mkdir -p $(SIGNOFF_LOGS); \
	  $(MAKE) -j2 lane txffe final handoff pictures > $(SIGNOFF_LOGS)/build.log 2>&1 & standard=$$!; \
	  $(MAKE) -j2 GRADE=112g lane txffe final handoff pictures > $(SIGNOFF_LOGS)/build-112g.log 2>&1; grade=$$?; \
	  wait $$standard; standard=$$?; \
	  echo "build: standard grade exit $$standard, 112G grade exit $$grade"; \
	  [ $$standard = 0 ] && [ $$grade = 0 ] || { tail -20 $(SIGNOFF_LOGS)/build.log $(SIGNOFF_LOGS)/build-112g.log; exit 1; }
	@failed=""; \
	  $(call in_streams,$(SIGNOFF_STREAMS),$(SIGNOFF) run signoff/$$item.toml $(SIGNOFF_FLAGS)); \
	  $(call in_streams,$(CHECK_STREAMS),$(MAKE) $$item); \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	  echo "signoff: every step passed"

# The release bars on every configuration, after a run with SIGNOFF_FLAGS=--record on the same
# layouts, since a release run compares its figures with the record.
.PHONY: release
release:
	@failed=""; \
	  $(call in_streams,$(SIGNOFF_STREAMS),$(SIGNOFF) run signoff/$$item.toml --release --out build/release/$$item); \
	  if [ -n "$$failed" ]; then echo "release: failed:$$failed"; exit 1; fi; \
	  echo "release: every configuration passed"

# The figures of every configuration recorded in runs/signoff.csv, on the built layouts
.PHONY: record
record:
	@failed=""; \
	  $(call in_streams,$(SIGNOFF_STREAMS),$(SIGNOFF) run signoff/$$item.toml --record); \
	  if [ -n "$$failed" ]; then echo "record: failed:$$failed"; exit 1; fi; \
	  echo "record: every configuration passed"

# The project's own power run at the engine's operating point, both revisions at both levels, held to
# release 1.2's figures from the same run (run record revision-b-power); then the breakdown of
# sign-off's locked-workload tables. Figures of release 1.2 in mW: lane, block, final lane, final block.
POWER_RELEASE_1_2 := 30.403 248.474 31.472 256.880
.PHONY: power-operating-point power-locked-breakdown
# The 112G grade's figures at the operating point are reported beside them, at its own period.
power-operating-point:
	$(MAKE) --no-print-directory power-op-top POWER_LANE=lane POWER_TOP=txffe POWER_REVISION=base
	$(MAKE) --no-print-directory power-op-top POWER_LANE=lane_final POWER_TOP=txffe_final POWER_REVISION=final
	$(MAKE) --no-print-directory power-op-top POWER_LANE=lane_112g POWER_TOP=txffe_112g POWER_REVISION=base POWER_PERIOD_NS=0.8928
	$(MAKE) --no-print-directory power-op-top POWER_LANE=lane_final_112g POWER_TOP=txffe_final_112g POWER_REVISION=final \
	  POWER_PERIOD_NS=0.8928
	python3 scripts/power_compare.py \
	  --level lane build/power/lane/breakdown.json $(word 1,$(POWER_RELEASE_1_2)) \
	  --level txffe build/power/txffe/breakdown.json $(word 2,$(POWER_RELEASE_1_2)) \
	  --level lane_final build/power/lane_final/breakdown.json $(word 3,$(POWER_RELEASE_1_2)) \
	  --level txffe_final build/power/txffe_final/breakdown.json $(word 4,$(POWER_RELEASE_1_2)) \
	  --report lane_112g build/power/lane_112g/breakdown.json \
	  --report txffe_112g build/power/txffe_112g/breakdown.json \
	  --report lane_final_112g build/power/lane_final_112g/breakdown.json \
	  --report txffe_final_112g build/power/txffe_final_112g/breakdown.json

power-locked-breakdown:
	$(MAKE) --no-print-directory power-locked POWER_LANE=lane POWER_TOP=txffe
	$(MAKE) --no-print-directory power-locked POWER_LANE=lane_final POWER_TOP=txffe_final
	$(MAKE) --no-print-directory power-locked POWER_LANE=lane_112g POWER_TOP=txffe_112g POWER_LIMITS=signoff/lane_112g.limits.toml
	$(MAKE) --no-print-directory power-locked POWER_LANE=lane_final_112g POWER_TOP=txffe_final_112g POWER_LIMITS=signoff/lane_112g.limits.toml

# lane RTL proofs: revision B against release 1.2 in both revisions, and base against final
include tests/proof/proof.mk
include tests/power/power.mk
include tests/mutants/mutants.mk
include tests/digest/digest.mk
include tests/roundtrip/roundtrip.mk
include tests/scanfunc/scanfunc.mk
