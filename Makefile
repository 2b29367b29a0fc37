SHELL := /bin/bash
.DEFAULT_GOAL := place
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
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

# DFFHQx4 has no scan twin, and scan flops come only from the swap after the floorplan
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
DONT_USE_SYNTH := $(DONT_USE_COMMON) SDFH*
DONT_USE_LAYOUT := $(DONT_USE_COMMON)

export PLATFORM_DIR CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS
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

# layout stages: floorplan, global placement, placement

COMMON_TCL := flow/common/platform.tcl flow/common/timing_setup.tcl flow/common/scan.tcl \
  flow/common/report.tcl flow/common/save.tcl

# partitions stand in the top as their abstracts
ABSTRACT := $(BUILD)/ovl_pipe/abstract/ovl_pipe
BLOCK_LEFS_ovl_top := $(ABSTRACT).lef
BLOCK_LIBS_ovl_top := $(ABSTRACT).lib
export BLOCK_LEFS BLOCK_LIBS

# $(call stage,DESIGN,SCRIPT,IN,OUT)
stage = DESIGN=$(1) FLOW_BLOCK=flow/$(1) SDC=constraints/$(1).func.sdc \
  BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" \
  NETLIST=$(BUILD)/$(1)/synth/$(1).v STAGE_IN=$(3) STAGE_OUT=$(4) \
  $(call layout,$(2),$(4).log)

define layout_rules
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/synth/$(1).v $(BLOCK_LEFS_$(1)) $(COMMON_TCL) flow/common/floorplan.tcl \
    flow/common/scan_swap.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1).func.sdc
	@echo "$(1): flow/common/floorplan.tcl"
	@$$(call stage,$(1),flow/common/floorplan.tcl,,$(BUILD)/$(1)/2_floorplan)

$(BUILD)/$(1)/3_gplace.odb: $(BUILD)/$(1)/2_floorplan.odb $(COMMON_TCL) flow/common/open_stage.tcl \
    flow/common/global_place.tcl flow/common/scan_stitch.tcl flow/$(1)/setup.tcl
	@echo "$(1): flow/common/global_place.tcl"
	@$$(call stage,$(1),flow/common/global_place.tcl,$$<,$(BUILD)/$(1)/3_gplace)

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/3_gplace.odb $(COMMON_TCL) flow/common/open_stage.tcl \
    flow/common/place.tcl flow/$(1)/setup.tcl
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
