SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD := build

# kit

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
MACROS := fakeram7_256x34 fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeram_256x64

# slow corner, RVT first so that it gives the flops and clock buffers; the macros come last
SLOW_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)

# fast and typical corners, for hold repair from the clock tree on and for the partition's views
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

# DFFHQx4 has no scan twin, and scan flops come only from the swap after the floorplan
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
DONT_USE_SYNTH := $(DONT_USE_COMMON) SDFH*
DONT_USE_LAYOUT := $(DONT_USE_COMMON)

export PLATFORM_DIR CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS FAST_LIBS TYPICAL_LIBS
export DONT_USE := $(DONT_USE_LAYOUT)
export FLOW_COMMON := flow/common

# synthesis

FILELIST_ovl_pipe ?= rtl/ovl_pipe.f
FILELIST_ovl_top ?= rtl/ovl_top.f
sources = $(shell grep -v -E '^[[:space:]]*($$|#|//)' $(1) 2>/dev/null)

$(BUILD)/ovl_pipe/synth/ovl_pipe.v: $(FILELIST_ovl_pipe) $(call sources,$(FILELIST_ovl_pipe)) \
    constraints/ovl_pipe.func.sdc tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	@echo "synthesis of $(notdir $(basename $@))"
	@$(call synthesize,ovl_pipe,$(FILELIST_ovl_pipe),constraints/ovl_pipe.func.sdc,)

# the top times its partitions by the abstract of the placed partition
$(BUILD)/ovl_top/synth/ovl_top.v: $(FILELIST_ovl_top) $(call sources,$(FILELIST_ovl_top)) \
    constraints/ovl_top.func.sdc tools/synth.tcl tools/tools.mk $(BUILD)/ovl_pipe/abstract/ovl_pipe.lib
	@mkdir -p $(@D)
	@echo "synthesis of $(notdir $(basename $@))"
	@$(call synthesize,ovl_top,$(FILELIST_ovl_top),constraints/ovl_top.func.sdc,ovl_pipe,$(BUILD)/ovl_pipe/abstract/ovl_pipe.lib)

.PHONY: synth
synth: $(BUILD)/ovl_pipe/synth/ovl_pipe.v $(BUILD)/ovl_top/synth/ovl_top.v

# netlists that the layouts start from
LAYOUT_NETLIST_ovl_pipe := $(BUILD)/ovl_pipe/synth/ovl_pipe.v
LAYOUT_NETLIST_ovl_top := $(BUILD)/ovl_top/synth/ovl_top.v

# layout stages: floorplan, global placement, placement

COMMON_TCL := flow/common/platform.tcl flow/common/timing_setup.tcl flow/common/scan.tcl \
  flow/common/report.tcl flow/common/save.tcl

# The top is synthesized against the partition's placement-stage abstract and laid out with its
# final views. For early work on the top, the abstract can stand in for the views on the command
# line (BLOCK_LEFS_ovl_top, BLOCK_LIBS_ovl_top and FAST_BLOCK_LIBS_ovl_top).
ABSTRACT := $(BUILD)/ovl_pipe/abstract/ovl_pipe
PIPE_VIEWS := $(BUILD)/ovl_pipe/views/ovl_pipe
BLOCK_LEFS_ovl_top := $(PIPE_VIEWS).lef
BLOCK_LIBS_ovl_top := $(PIPE_VIEWS)_SS.lib
FAST_BLOCK_LIBS_ovl_top := $(PIPE_VIEWS)_FF.lib
export BLOCK_LEFS BLOCK_LIBS

# $(call stage,DESIGN,SCRIPT,IN,OUT)
stage = DESIGN=$(1) FLOW_BLOCK=flow/$(1) SDC=constraints/$(1).func.sdc \
  BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" \
  NETLIST=$(LAYOUT_NETLIST_$(1)) STAGE_IN=$(3) STAGE_OUT=$(4) \
  $(call layout,$(2),$(4).log)

define layout_rules
$(BUILD)/$(1)/2_floorplan.odb: $(LAYOUT_NETLIST_$(1)) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) \
    $(FAST_BLOCK_LIBS_$(1)) $(COMMON_TCL) flow/common/floorplan.tcl \
    flow/common/scan_swap.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1).func.sdc
	@echo "$(1): flow/common/floorplan.tcl"
	@$$(call stage,$(1),flow/common/floorplan.tcl,,$(BUILD)/$(1)/2_floorplan)

$(BUILD)/$(1)/3_gplace.odb: $(BUILD)/$(1)/2_floorplan.odb $(COMMON_TCL) flow/common/open_stage.tcl \
    flow/common/global_place.tcl flow/common/scan_stitch.tcl flow/$(1)/setup.tcl
	@echo "$(1): flow/common/global_place.tcl"
	@$$(call stage,$(1),flow/common/global_place.tcl,$$<,$(BUILD)/$(1)/3_gplace)

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/3_gplace.odb $(COMMON_TCL) flow/common/open_stage.tcl \
    flow/common/place.tcl flow/common/spares.tcl flow/$(1)/setup.tcl
	@echo "$(1): flow/common/place.tcl"
	@$$(call stage,$(1),flow/common/place.tcl,$$<,$(BUILD)/$(1)/4_place)

$(BUILD)/$(1)/4_place.png: $(BUILD)/$(1)/4_place.odb flow/common/picture.tcl
	PICTURE_DEF=$(BUILD)/$(1)/4_place.def PICTURE=$$@ BLOCK_LEFS="$(BLOCK_LEFS_$(1))" \
	  QT_QPA_PLATFORM=offscreen openroad -threads $$(THREADS) -no_splash -exit flow/common/picture.tcl \
	  > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

.PHONY: floorplan-$(1) gplace-$(1) place-$(1) picture-$(1)
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
gplace-$(1): $(BUILD)/$(1)/3_gplace.odb
place-$(1): $(BUILD)/$(1)/4_place.odb
picture-$(1): $(BUILD)/$(1)/4_place.png
endef
$(eval $(call layout_rules,ovl_pipe))
$(eval $(call layout_rules,ovl_top))

$(BUILD)/%/4_place.def $(BUILD)/%/4_place.v: $(BUILD)/%/4_place.odb
	@test -f $@

# the partition's abstract for the top, from its placed layout at the slow corner
$(BUILD)/ovl_pipe/abstract/ovl_pipe.lib: $(BUILD)/ovl_pipe/4_place.odb flow/common/abstract.tcl
	@mkdir -p $(@D)
	@echo "ovl_pipe: abstract"
	@DESIGN=ovl_pipe FLOW_BLOCK=flow/ovl_pipe SDC=constraints/ovl_pipe.func.sdc STAGE_IN=$< \
	  ABSTRACT=$(@D)/ovl_pipe $(call layout,flow/common/abstract.tcl,$(@D)/abstract.log)
$(BUILD)/ovl_pipe/abstract/ovl_pipe.lef: $(BUILD)/ovl_pipe/abstract/ovl_pipe.lib
	@test -f $@

# partition back end: clock tree, global and detailed routing, ECO, final layout, GDS and views

PIPE := $(BUILD)/ovl_pipe
PIPE_TCL := $(COMMON_TCL) flow/common/corners.tcl flow/common/open_corners.tcl flow/common/corner_report.tcl \
  flow/ovl_pipe/setup.tcl constraints/ovl_pipe.func.sdc
ROUTE_THREADS ?= $(THREADS)
export ROUTE_THREADS

$(PIPE)/5_cts.odb: $(PIPE)/4_place.odb $(PIPE_TCL) flow/common/clock_tree.tcl flow/common/clock_report.tcl \
    flow/ovl_pipe/clock.tcl flow/ovl_pipe/spine_clock.tcl flow/ovl_pipe/spine.tcl
	@echo "ovl_pipe: flow/common/clock_tree.tcl"
	@$(call stage,ovl_pipe,flow/common/clock_tree.tcl,$<,$(PIPE)/5_cts)

$(PIPE)/6_grt.odb: $(PIPE)/5_cts.odb $(PIPE_TCL) flow/common/global_route.tcl
	@echo "ovl_pipe: flow/common/global_route.tcl"
	@$(call stage,ovl_pipe,flow/common/global_route.tcl,$<,$(PIPE)/6_grt)

$(PIPE)/7_route.odb: $(PIPE)/6_grt.odb $(PIPE_TCL) flow/common/detail_route.tcl flow/common/routed_report.tcl
	@echo "ovl_pipe: flow/common/detail_route.tcl"
	@$(call stage,ovl_pipe,flow/common/detail_route.tcl,$<,$(PIPE)/7_route)

$(PIPE)/8_eco.odb: $(PIPE)/7_route.odb $(PIPE_TCL) flow/common/eco.tcl flow/common/routed_report.tcl flow/ovl_pipe/eco.tcl \
    flow/ovl_pipe/spine_clock.tcl flow/ovl_pipe/spine.tcl
	@echo "ovl_pipe: flow/common/eco.tcl"
	@ECO_SPEF=$(PIPE)/7_route.spef $(call stage,ovl_pipe,flow/common/eco.tcl,$<,$(PIPE)/8_eco)

# the final layout is the ECO's, as DEF for sign-off and the GDS merge
$(PIPE)/final/ovl_pipe.def: $(PIPE)/8_eco.odb
	@mkdir -p $(@D)
	cp $(PIPE)/8_eco.def $@
	cp $(PIPE)/8_eco.v $(@D)/ovl_pipe.v
	cp $(PIPE)/8_eco.odb $(@D)/ovl_pipe.odb
	cp $(PIPE)/8_eco.spef $(@D)/ovl_pipe.spef

# fakeram has no layout in the kit, so its instances stay empty cells of the GDS
$(PIPE)/final/ovl_pipe.gds: $(PIPE)/final/ovl_pipe.def flow/common/merge_gds.py
	@echo "ovl_pipe: GDS"
	@DEF=$< GDS=$@ TOP=ovl_pipe LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	  CELL_GDS="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" EMPTY_CELLS="fakeram.*" \
	  LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt klayout -zz -r flow/common/merge_gds.py > $(PIPE)/final/gds.log 2>&1 \
	  && test -f $@ || { tail -20 $(PIPE)/final/gds.log; exit 1; }

# views for the top: the abstract and one Liberty per corner, each timed in its own session
$(PIPE)/views/ovl_pipe.views.sdc: constraints/ovl_pipe.func.sdc
	@mkdir -p $(@D)
	@echo "# generated from $< by the Makefile, without the ports' driving cell" > $@
	grep -v '^set_driving_cell' $< >> $@

$(PIPE)/views/ovl_pipe_%.lib: $(PIPE)/final/ovl_pipe.def $(PIPE)/views/ovl_pipe.views.sdc flow/common/views.tcl \
    flow/ovl_pipe/spine.tcl
	@echo "ovl_pipe: view $*"
	@DESIGN=ovl_pipe FLOW_BLOCK=flow/ovl_pipe SDC=$(PIPE)/views/ovl_pipe.views.sdc STAGE_IN=$(PIPE)/final/ovl_pipe.odb \
	  VIEW_CORNER=$* VIEW_SPEF=$(PIPE)/final/ovl_pipe.spef VIEW_LIBS="$(if $(filter SS,$*),$(SLOW_LIBS),$(if $(filter FF,$*),$(FAST_LIBS),$(TYPICAL_LIBS))) $(MACRO_LIBS)" \
	  VIEW_OUT=$(PIPE)/views/ovl_pipe $(call layout,flow/common/views.tcl,$(PIPE)/views/view_$*.log)
$(PIPE)/views/ovl_pipe.lef: $(PIPE)/views/ovl_pipe_TT.lib
	@test -f $@
$(PIPE)/views/ovl_pipe_%.spine: $(PIPE)/views/ovl_pipe_%.lib
	@test -f $@
$(PIPE)/views/ovl_pipe_%.ports: $(PIPE)/views/ovl_pipe_%.lib
	@test -f $@

# drop of the partition's grid as an estimate, while sign-off's workload cannot run
$(PIPE)/final/ir.rpt: $(PIPE)/final/ovl_pipe.def flow/ovl_pipe/ir_estimate.tcl
	@echo "ovl_pipe: drop estimate"
	@SDC=constraints/ovl_pipe.func.sdc STAGE_IN=$(PIPE)/final/ovl_pipe.odb IR_SPEF=$(PIPE)/final/ovl_pipe.spef \
	  IR_ACTIVITY=0.2 IR_OUT=$(PIPE)/final/ir $(call layout,flow/ovl_pipe/ir_estimate.tcl,$(PIPE)/final/ir.log)
	@grep -E "Net|Total power|Percentage" $@

$(PIPE)/5_cts.png $(PIPE)/6_grt.png $(PIPE)/7_route.png $(PIPE)/final/ovl_pipe.png: %.png: %.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=1000 BLOCK_LEFS= QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash \
	  -exit flow/common/picture.tcl > $(basename $@).picture.log 2>&1 || { tail -20 $(basename $@).picture.log; exit 1; }
$(PIPE)/5_cts.def $(PIPE)/6_grt.def $(PIPE)/7_route.def: %.def: %.odb
	@test -f $@

# Targets: cts-, grt-, route- and eco-ovl_pipe run the stages up to each (a database, DEF, netlist
# and reports in build/ovl_pipe), gds-ovl_pipe merges the final GDS, views-ovl_pipe writes the LEF
# and the Liberty of each corner for the top, ir-ovl_pipe estimates the grid's drop.
.PHONY: cts-ovl_pipe grt-ovl_pipe route-ovl_pipe eco-ovl_pipe gds-ovl_pipe views-ovl_pipe ir-ovl_pipe signoff-ovl_pipe
cts-ovl_pipe: $(PIPE)/5_cts.odb
grt-ovl_pipe: $(PIPE)/6_grt.odb
route-ovl_pipe: $(PIPE)/7_route.odb
eco-ovl_pipe: $(PIPE)/final/ovl_pipe.def
gds-ovl_pipe: $(PIPE)/final/ovl_pipe.gds
ir-ovl_pipe: $(PIPE)/final/ir.rpt
views-ovl_pipe: $(PIPE)/views/ovl_pipe.lef $(PIPE)/views/ovl_pipe_SS.lib $(PIPE)/views/ovl_pipe_TT.lib \
  $(PIPE)/views/ovl_pipe_FF.lib $(PIPE)/views/ovl_pipe_SS.spine $(PIPE)/views/ovl_pipe_FF.spine \
  $(PIPE)/views/ovl_pipe_SS.ports $(PIPE)/views/ovl_pipe_FF.ports

# The whole sign-off of the partition takes up to 36 GB, so it waits for no other whole run but
# refuses to start beside one. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
signoff-ovl_pipe: $(PIPE)/final/ovl_pipe.def $(PIPE)/final/ovl_pipe.gds $(BUILD)/ovl_pipe/synth/ovl_pipe.v \
    $(PIPE)/handoff/MANIFEST.tsv
	@if pgrep -f 'signoff [r]un .*_full' > /dev/null; then echo "another whole sign-off is running"; exit 1; fi
	signoff run signoff/ovl_pipe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ovl_pipe_full

# top back end: power grid and bumps in the floorplan, clock tree, early drop of the grid, global
# and detailed routing, GDS with the partitions, bump sources for sign-off

TOP := $(BUILD)/ovl_top
TOP_TCL := $(COMMON_TCL) flow/common/corners.tcl flow/common/open_corners.tcl flow/common/corner_report.tcl \
  flow/ovl_top/setup.tcl constraints/ovl_top.func.sdc $(BLOCK_LEFS_ovl_top) $(BLOCK_LIBS_ovl_top) $(FAST_BLOCK_LIBS_ovl_top) \
  $(PIPE_VIEWS)_SS.spine $(PIPE_VIEWS)_FF.spine
TOP_PORTS := $(PIPE_VIEWS)_SS.ports $(PIPE_VIEWS)_FF.ports
top_stage = FAST_BLOCK_LIBS="$(FAST_BLOCK_LIBS_ovl_top)" $(call stage,ovl_top,$(1),$(2),$(3))

$(TOP)/2_floorplan.odb: flow/ovl_top/power.tcl flow/ovl_top/isolation.tcl

$(TOP)/5_cts.odb: $(TOP)/4_place.odb $(TOP_TCL) flow/common/clock_tree.tcl flow/common/clock_report.tcl \
    flow/ovl_top/clock.tcl flow/ovl_top/alignment.tcl
	@echo "ovl_top: flow/common/clock_tree.tcl"
	@$(call top_stage,flow/common/clock_tree.tcl,$<,$(TOP)/5_cts)

# partition registers against the top's registers at the spine ports, after the tree and once routed
$(TOP)/5_cts.alignment.rpt: $(TOP)/5_cts.odb $(TOP_TCL) $(TOP_PORTS) flow/ovl_top/clock_alignment.tcl flow/ovl_top/alignment.tcl \
    flow/ovl_top/port_alignment.tcl
	@echo "ovl_top: clock alignment after the tree"
	@$(call top_stage,flow/ovl_top/clock_alignment.tcl,$<,$(TOP)/5_cts.alignment)
$(TOP)/8_trim.alignment.rpt: $(TOP)/8_trim.odb $(TOP)/7_route.spef $(TOP_TCL) $(TOP_PORTS) flow/ovl_top/clock_alignment.tcl \
    flow/ovl_top/alignment.tcl flow/ovl_top/port_alignment.tcl
	@echo "ovl_top: clock alignment on extracted wires"
	@SPEF=$(TOP)/7_route.spef \
	  $(call top_stage,flow/ovl_top/clock_alignment.tcl,$<,$(TOP)/8_trim.alignment)

# Drop of the top's grid before routing, at an estimated peak current: each partition's logic at
# the estimated activity and its macros at the specification's figures, the top's cells likewise.
IR_ACTIVITY := 0.2
$(TOP)/ir/pipe_power.txt: $(PIPE)/final/ovl_pipe.def flow/ovl_top/pipe_power.tcl
	@mkdir -p $(@D)
	@echo "ovl_pipe: power estimate for the top's grid"
	@DESIGN=ovl_pipe FLOW_BLOCK=flow/ovl_pipe SDC=constraints/ovl_pipe.func.sdc STAGE_IN=$(PIPE)/final/ovl_pipe.odb \
	  SLOW_LIBS="$(TYPICAL_LIBS)" BLOCK_LEFS= BLOCK_LIBS= IR_ACTIVITY=$(IR_ACTIVITY) PIPE_POWER=$@ \
	  $(call layout,flow/ovl_top/pipe_power.tcl,$(@D)/pipe_power.log)
$(TOP)/ir/ir.rpt: $(TOP)/5_cts.odb $(TOP)/ir/pipe_power.txt flow/ovl_top/ir.tcl flow/ovl_top/setup.tcl
	@echo "ovl_top: early drop of the grid"
	@DESIGN=ovl_top FLOW_BLOCK=flow/ovl_top SDC=constraints/ovl_top.func.sdc STAGE_IN=$< \
	  SLOW_LIBS="$(TYPICAL_LIBS)" BLOCK_LEFS="$(BLOCK_LEFS_ovl_top)" BLOCK_LIBS="$(BLOCK_LIBS_ovl_top)" \
	  IR_ACTIVITY=$(IR_ACTIVITY) PIPE_POWER=$(TOP)/ir/pipe_power.txt IR_OUT=$(@D) \
	  $(call layout,flow/ovl_top/ir.tcl,$(@D)/ir.log)

$(TOP)/6_grt.odb: $(TOP)/5_cts.odb $(TOP_TCL) flow/ovl_top/global_route.tcl
	@echo "ovl_top: flow/ovl_top/global_route.tcl"
	@$(call top_stage,flow/ovl_top/global_route.tcl,$<,$(TOP)/6_grt)

$(TOP)/7_route.odb: $(TOP)/6_grt.odb $(TOP_TCL) flow/ovl_top/detail_route.tcl flow/ovl_top/held_trunk.tcl \
    flow/ovl_top/held_splice.tcl
	@echo "ovl_top: flow/ovl_top/detail_route.tcl"
	@$(call top_stage,flow/ovl_top/detail_route.tcl,$<,$(TOP)/7_route)

# The trunk, the column pads, each partition's own clock cells and the leaf buffers of the worst pairs
# take the threshold flavours that best align the registers on both sides of each spine port at both
# corners, read port by port from the partition's table; flavours share footprints, so the routing
# stands.
$(TOP)/8_trim.odb: $(TOP)/7_route.odb $(TOP)/7_route.spef $(TOP_TCL) $(TOP_PORTS) flow/ovl_top/clock_trim.tcl flow/ovl_top/alignment.tcl \
  flow/ovl_top/port_alignment.tcl flow/ovl_top/port_paths.tcl
	@echo "ovl_top: flow/ovl_top/clock_trim.tcl"
	@SPEF=$(TOP)/7_route.spef $(call top_stage,flow/ovl_top/clock_trim.tcl,$<,$(TOP)/8_trim)

$(TOP)/5_cts.def $(TOP)/6_grt.def $(TOP)/7_route.def $(TOP)/8_trim.def: %.def: %.odb
	@test -f $@
$(TOP)/8_trim.v: $(TOP)/8_trim.odb
	@test -f $@
$(TOP)/7_route.spef: $(TOP)/7_route.odb
	@test -f $@

# the final layout is the trimmed database, as DEF for sign-off and the GDS merge
$(TOP)/final/ovl_top.def: $(TOP)/8_trim.odb
	@mkdir -p $(@D)
	cp $(TOP)/8_trim.def $@
	cp $(TOP)/8_trim.v $(@D)/ovl_top.v
	cp $(TOP)/8_trim.odb $(@D)/ovl_top.odb
	cp $(TOP)/7_route.spef $(@D)/ovl_top.spef

# the partitions' own GDS goes into their instances, mirrored in the south row by the DEF
$(TOP)/final/ovl_top.gds: $(TOP)/final/ovl_top.def $(PIPE)/final/ovl_pipe.gds flow/common/merge_gds.py
	@echo "ovl_top: GDS"
	@DEF=$< GDS=$@ TOP=ovl_top LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(BLOCK_LEFS_ovl_top)" \
	  CELL_GDS="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(PIPE)/final/ovl_pipe.gds" \
	  LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt klayout -zz -r flow/common/merge_gds.py > $(TOP)/final/gds.log 2>&1 \
	  || { tail -20 $(TOP)/final/gds.log; exit 1; }

# Bump sources for sign-off, from the bump pins of the final layout. The committed copy is held
# to the built one by sign-off.
$(TOP)/final/ovl_top.bumps.toml: $(TOP)/final/ovl_top.def flow/ovl_top/bumps.tcl scripts/bump_picture.py
	@echo "ovl_top: bump sources"
	@DESIGN=ovl_top FLOW_BLOCK=flow/ovl_top STAGE_IN=$(TOP)/final/ovl_top.odb BUMPS=$@ BUMP_TABLE=$(@D)/ovl_top.bumps.csv \
	  BLOCK_LEFS="$(BLOCK_LEFS_ovl_top)" BLOCK_LIBS="$(BLOCK_LIBS_ovl_top)" \
	  $(call layout,flow/ovl_top/bumps.tcl,$(TOP)/final/bumps.log)
	@python3 scripts/bump_picture.py --table $(@D)/ovl_top.bumps.csv --def $< --lef $(BLOCK_LEFS_ovl_top) \
	  --out $(@D)/ovl_top_bumps.png >> $(TOP)/final/bumps.log 2>&1 || { tail -5 $(TOP)/final/bumps.log; exit 1; }

# power intent read against the final layout: domains, supplies, isolation strategies and clamps
$(TOP)/upf.ok: $(TOP)/final/ovl_top.def upf/ovl_top.upf flow/ovl_top/upf_check.tcl
	@echo "ovl_top: power intent"
	@FLOW_BLOCK=flow/ovl_top STAGE_IN=$(TOP)/final/ovl_top.odb STAGE_OUT=$(TOP)/final/ovl_top UPF=upf/ovl_top.upf \
	  BLOCK_LEFS="$(BLOCK_LEFS_ovl_top)" \
	  BLOCK_LIBS="$(BLOCK_LIBS_ovl_top)" $(call layout,flow/ovl_top/upf_check.tcl,$(TOP)/upf.log)
	@touch $@

# pictures for the run records
$(PIPE)/spares.png: $(PIPE)/final/ovl_pipe.def scripts/spare_picture.py
	@python3 scripts/spare_picture.py --def $< --lef $(MACRO_LEFS) --title ovl_pipe --out $@ > $(PIPE)/spares.log 2>&1 \
	  || { tail -5 $(PIPE)/spares.log; exit 1; }
$(TOP)/spares.png: $(TOP)/final/ovl_top.def scripts/spare_picture.py
	@python3 scripts/spare_picture.py --def $< --lef $(BLOCK_LEFS_ovl_top) --title ovl_top --out $@ > $(TOP)/spares.log 2>&1 \
	  || { tail -5 $(TOP)/spares.log; exit 1; }
$(TOP)/5_cts.png $(TOP)/final/ovl_top.png: %.png: %.def flow/ovl_top/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=900 BLOCK_LEFS="$(BLOCK_LEFS_ovl_top)" QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/ovl_top/picture.tcl > $(basename $@).picture.log 2>&1 \
	  || { tail -20 $(basename $@).picture.log; exit 1; }
$(TOP)/6_grt.congestion.png: $(TOP)/6_grt.def flow/ovl_top/congestion_picture.tcl
	PICTURE_DEF=$< PICTURE=$@ FLOW_BLOCK=flow/ovl_top BLOCK_LEFS="$(BLOCK_LEFS_ovl_top)" QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/ovl_top/congestion_picture.tcl > $(TOP)/congestion.log 2>&1 \
	  || { tail -20 $(TOP)/congestion.log; exit 1; }

.PHONY: cts-ovl_top ir-ovl_top grt-ovl_top route-ovl_top trim-ovl_top gds-ovl_top bumps-ovl_top bumps-commit upf-ovl_top \
  pictures-ovl_top ovl_top signoff-ovl_top all
cts-ovl_top: $(TOP)/5_cts.odb $(TOP)/5_cts.alignment.rpt
ir-ovl_top: $(TOP)/ir/ir.rpt
grt-ovl_top: $(TOP)/6_grt.odb
route-ovl_top: $(TOP)/7_route.odb
trim-ovl_top: $(TOP)/8_trim.odb $(TOP)/8_trim.alignment.rpt
gds-ovl_top: $(TOP)/final/ovl_top.gds
bumps-ovl_top: $(TOP)/final/ovl_top.bumps.toml
# the bump sources are committed, and sign-off holds them equal to the built ones
bumps-commit: $(TOP)/final/ovl_top.bumps.toml
	cp $< signoff/ovl_top.bumps.toml
upf-ovl_top: $(TOP)/upf.ok
pictures-ovl_top: $(TOP)/final/ovl_top.png $(TOP)/6_grt.congestion.png $(TOP)/spares.png $(PIPE)/spares.png
ovl_top: cts-ovl_top ir-ovl_top route-ovl_top trim-ovl_top gds-ovl_top bumps-ovl_top upf-ovl_top pictures-ovl_top
all: gds-ovl_pipe views-ovl_pipe ovl_top

# Both levels to GDS with their hand-off views, the sign-off command on each in turn, then the
# project's own checks. Each step runs even when one before it failed, and the make fails after.
.PHONY: signoff
signoff:
	@failed=""; \
	for target in all views signoff-ovl_pipe signoff-ovl_top checks; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# the whole sign-off of the top, after the partition's; one whole sign-off at a time on the machine
signoff-ovl_top: $(TOP)/final/ovl_top.def $(TOP)/final/ovl_top.gds $(TOP)/final/ovl_top.bumps.toml $(TOP)/synth/ovl_top.v \
    $(TOP)/handoff/MANIFEST.tsv
	signoff run signoff/ovl_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ovl_top_full

.PHONY: place
place: place-ovl_pipe

# checks

# the placed partition held to its constraints in both modes, its macros and its supplies
$(BUILD)/ovl_pipe/checks.ok: $(BUILD)/ovl_pipe/4_place.odb flow/common/checks.tcl flow/ovl_pipe/setup.tcl \
    constraints/ovl_pipe.func.sdc constraints/ovl_pipe.shift.sdc
	@echo "ovl_pipe: flow checks"
	@for mode in func shift; do \
	  FLOW_BLOCK=flow/ovl_pipe SDC=constraints/ovl_pipe.$$mode.sdc STAGE_IN=$< \
	    $(call layout,flow/common/checks.tcl,$(BUILD)/ovl_pipe/checks.$$mode.log) || exit 1; \
	done
	@touch $@

$(BUILD)/%/floorplan.ok: $(BUILD)/%/4_place.odb scripts/check_floorplan.tcl flow/%/setup.tcl
	@echo "$*: floorplan check"
	@FLOW_BLOCK=flow/$* STAGE_IN=$< BLOCK_LEFS="$(BLOCK_LEFS_$*)" BLOCK_LIBS="$(BLOCK_LIBS_$*)" \
	  $(call layout,scripts/check_floorplan.tcl,$(BUILD)/$*/check_floorplan.log)
	@touch $@

.PHONY: check-floorplan-ovl_top
check-floorplan-ovl_top: $(BUILD)/ovl_top/floorplan.ok

$(BUILD)/ovl_pipe/equivalence/proved: $(BUILD)/ovl_pipe/4_place.odb tools/equiv.tcl
	@echo "ovl_pipe: equivalence"
	@$(call equivalence,ovl_pipe,$(FILELIST_ovl_pipe),$(BUILD)/ovl_pipe/4_place.v,$(BUILD)/ovl_pipe/equivalence) \
	  > $(BUILD)/ovl_pipe/equivalence.log 2>&1 || { tail -20 $(BUILD)/ovl_pipe/equivalence.log; exit 1; }
	@touch $@

# continuous integration

.PHONY: ci-flow ci-equiv ci-check-floorplan ci-early-inputs
ci-flow: $(BUILD)/ovl_pipe/checks.ok
ci-equiv: $(BUILD)/ovl_pipe/equivalence/proved
ci-check-floorplan: $(BUILD)/ovl_pipe/floorplan.ok
ci-early-inputs: $(BUILD)/ovl_pipe/4_place.def $(BUILD)/ovl_top/synth/ovl_top.v

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/ovl_pipe $(BUILD)/ovl_top

# continuous integration
include mk/ci.mk

# testbench runs
include tools/sim.mk

# the project's own checks of the final netlists
include mk/checks.mk

# protocol models, outside continuous integration
include model/model.mk

include mk/views.mk
