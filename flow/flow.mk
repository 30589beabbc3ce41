# ==============================================================================
# flow.mk: layout stages of the slice partition and the top
# ==============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
SRAM_LEF  := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# The SRAM has only a typical view, which stands in at every corner.
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
VT_TAGS  := LVT RVT

cell_libs = $(foreach vt,$(VT_TAGS), \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIB_SS := $(call cell_libs,SS) $(SRAM_LIB)
LIB_FF := $(call cell_libs,FF) $(SRAM_LIB)
LIB_TT := $(call cell_libs,TT) $(SRAM_LIB)
LIB_SLOW := $(LIB_SS)

# DFFHQx4 has Q but no scan twin, the low-phase and set/reset flops have none
# either, and scan flops are put in after the floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF*

export PLATFORM_DIR LIB_DIR TECH_LEF CELL_LEFS SRAM_LEF SRAM_LIB
export LIB_SS LIB_FF LIB_TT LIB_SLOW DONT_USE THREADS

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates.
# Its outputs depend on a stamp alone, which holds a hash of the inputs
# (scripts, RTL, SDC, settings and the upstream database) and is rewritten only
# when that hash changes. $(call stamp,SETTINGS) is the stamp's recipe.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# $(call run_stage,DIR,NAME,COMMAND) keeps the log, wall time and peak memory.
define run_stage
	@mkdir -p $(1)/logs
	@echo "$(2): $(1)/logs/$(2).log"
	@/usr/bin/time -f 'wall_s %e peak_kb %M' -o $(1)/logs/$(2).time $(3) > $(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(1)/logs/$(2).log; exit 1; }
	@cat $(1)/logs/$(2).time
endef

DRAW := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: FORCE
FORCE:

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# ------------------------------------------------------------------------------
# Slice partition
# ------------------------------------------------------------------------------
SLICE        ?= build/export_slice
SLICE_FLOW   := flow/export_slice
SLICE_RTL    ?= $(call design_files,designs/export_slice.json)
SLICE_SDC    := constraints/export_slice_func.sdc
SLICE_SHIFT  := constraints/export_slice_shift.sdc
SLICE_COMMON := $(SLICE_FLOW)/setup.tcl flow/common.tcl tools/layout_procs.tcl flow/frozen_pins.tcl flow/eco/layout.tcl \
                doc/export_slice_pins.csv

# Die outline in um as "WIDTH HEIGHT", frozen at RTL freeze from the outline
# that the netlist's area gave at SLICE_UTILIZATION percent with SLICE_GROWTH
# percent of layout growth. Empty computes it again.
SLICE_OUTLINE     ?= 257.472 105.840
SLICE_UTILIZATION ?= 46
SLICE_GROWTH      ?= 40
SLICE_ASPECT      ?= 2.5
SLICE_SEED        ?= 1

# Keep-out around the SRAMs in um, scan chains and routing layers
SLICE_HALO      := 1.08
SLICE_CHAINS    := 2
SLICE_TOP_LAYER := M6

export SLICE_OUTLINE SLICE_UTILIZATION SLICE_GROWTH SLICE_ASPECT SLICE_SEED
export SLICE_HALO SLICE_CHAINS SLICE_TOP_LAYER

SLICE_ENV = DESIGN=export_slice BUILD_DIR=$(SLICE) FLOW_DIR=$(SLICE_FLOW) \
            SDC_FILE=$(SLICE_SDC) SHIFT_SDC_FILE=$(SLICE_SHIFT)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final \
        slice-views slice-gds slice-image
slice-synth:     $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place:     $(SLICE)/3_place.odb
slice-cts:       $(SLICE)/4_cts.odb
slice-grt:       $(SLICE)/5_1_grt.odb
slice-route:     $(SLICE)/5_2_route.odb
slice-final:     $(SLICE)/6_final.def
slice-views:     $(SLICE)/views/export_slice.lef
slice-gds:       $(SLICE)/6_final.gds slice-views
slice-image:     $(SLICE)/placed.png

# Synthesis
$(SLICE)/stamps/synth: $(SYNTH_SCRIPT) tools/tools.mk $(SLICE_RTL) $(SLICE_SDC) designs/export_slice.json FORCE
	$(call stamp,$(DONT_USE) $(VT_TAGS))

$(SLICE)/1_synth.v: $(SLICE)/stamps/synth
	$(call run_stage,$(SLICE),1_synth,$(SYNTH) $(SYNTH_SCRIPT) export_slice $@ $(SLICE_SDC) $(SLICE_RTL))

# Floorplan, macros, pins, taps, grid and scan flops
SLICE_FLOORPLAN_TCL := $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/grid.tcl

$(SLICE)/stamps/floorplan: $(SLICE)/1_synth.v $(SLICE_FLOORPLAN_TCL) $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(call stamp,$(SLICE_OUTLINE) $(SLICE_UTILIZATION) $(SLICE_GROWTH) $(SLICE_ASPECT) $(SLICE_HALO))

$(SLICE)/2_floorplan.odb: $(SLICE)/stamps/floorplan
	$(call run_stage,$(SLICE),2_floorplan,env $(SLICE_ENV) $(PNR) $(SLICE_FLOW)/floorplan.tcl)

# Placement with scan stitching after the first global placement
$(SLICE)/stamps/place: $(SLICE)/2_floorplan.odb $(SLICE_FLOW)/place.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(call stamp,$(SLICE_SEED) $(SLICE_CHAINS) $(SLICE_TOP_LAYER))

$(SLICE)/3_place.odb $(SLICE)/3_place.def &: $(SLICE)/stamps/place
	$(call run_stage,$(SLICE),3_place,env $(SLICE_ENV) $(PNR) $(SLICE_FLOW)/place.tcl)

# Clock tree, then repair with SS for setup and FF for hold
SLICE_CORNERS := SS FF

$(SLICE)/stamps/cts: $(SLICE)/3_place.odb $(SLICE_FLOW)/cts.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(call stamp,$(SLICE_CORNERS) $(SLICE_TOP_LAYER))

$(SLICE)/4_cts.odb: $(SLICE)/stamps/cts
	$(call run_stage,$(SLICE),4_cts,env $(SLICE_ENV) CORNERS="$(SLICE_CORNERS)" $(PNR) $(SLICE_FLOW)/cts.tcl)

# Global route and repair on its wires
$(SLICE)/stamps/grt: $(SLICE)/4_cts.odb $(SLICE_FLOW)/grt.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(call stamp,$(SLICE_CORNERS) $(SLICE_TOP_LAYER))

$(SLICE)/5_1_grt.odb: $(SLICE)/stamps/grt
	$(call run_stage,$(SLICE),5_1_grt,env $(SLICE_ENV) CORNERS="$(SLICE_CORNERS)" $(PNR) $(SLICE_FLOW)/grt.tcl)

# Detailed route
$(SLICE)/stamps/route: $(SLICE)/5_1_grt.odb $(SLICE_FLOW)/route.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(call stamp,$(SLICE_CORNERS) $(SLICE_TOP_LAYER) $(SLICE_SEED))

$(SLICE)/5_2_route.odb: $(SLICE)/stamps/route
	$(call run_stage,$(SLICE),5_2_route,env $(SLICE_ENV) CORNERS="$(SLICE_CORNERS)" $(PNR) $(SLICE_FLOW)/route.tcl)

# Fill, final database and DEF, parasitics and timing
$(SLICE)/stamps/final: $(SLICE)/5_2_route.odb $(SLICE_FLOW)/final.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(call stamp,$(SLICE_CORNERS))

$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef &: $(SLICE)/stamps/final
	$(call run_stage,$(SLICE),6_final,env $(SLICE_ENV) CORNERS="$(SLICE_CORNERS)" $(PNR) $(SLICE_FLOW)/final.tcl)

# GDS: the DEF's wiring merged with the cells' layout, which stay instances
GDS_PYTHON := $(or $(PYTHON_EXE),python3)
CELL_GDS   := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(SLICE)/6_final.gds: $(SLICE)/6_final.def flow/gds/merge.py
	$(call run_stage,$(SLICE),6_gds,$(GDS_PYTHON) flow/gds/merge.py --tech $(LAYER_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)) $(addprefix --gds ,$(CELL_GDS)) \
	  --black-box 'fakeram_.*' --def $< --top export_slice --out $@)

# Abstract and timing views, one corner a session
SLICE_VIEW_SOURCE ?= 6_final

$(SLICE)/stamps/views: $(SLICE)/$(SLICE_VIEW_SOURCE).odb $(SLICE_FLOW)/views.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(call stamp,$(SLICE_VIEW_SOURCE))

$(SLICE)/views/export_slice.lef $(SLICE)/views/export_slice_SS.lib $(SLICE)/views/export_slice_TT.lib \
$(SLICE)/views/export_slice_FF.lib $(SLICE)/views/export_slice_SS.clock \
$(SLICE)/views/export_slice_FF.clock &: $(SLICE)/stamps/views
	@mkdir -p $(SLICE)/views
	sed '/set_driving_cell/d' $(SLICE_SDC) > $(SLICE)/views/export_slice_views.sdc
	$(call run_stage,$(SLICE),views_SS,env $(SLICE_ENV) VIEW_SOURCE=$(SLICE_VIEW_SOURCE) CORNER=SS $(PNR) $(SLICE_FLOW)/views.tcl)
	$(call run_stage,$(SLICE),views_FF,env $(SLICE_ENV) VIEW_SOURCE=$(SLICE_VIEW_SOURCE) CORNER=FF $(PNR) $(SLICE_FLOW)/views.tcl)
	$(call run_stage,$(SLICE),views_TT,env $(SLICE_ENV) VIEW_SOURCE=$(SLICE_VIEW_SOURCE) CORNER=TT $(PNR) $(SLICE_FLOW)/views.tcl)

# Picture of the placed slice
$(SLICE)/placed.png: $(SLICE)/3_place.def $(SLICE_FLOW)/image.tcl
	env $(SLICE_ENV) DEF_FILE=$< IMAGE_FILE=$@ $(DRAW) $(SLICE_FLOW)/image.tcl > $(SLICE)/logs/image.log 2>&1

# Early sign-off and the floorplan check
SLICE_CHECK = python3 flow/check_floorplan.py $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) \
              --utilization $(SLICE_UTILIZATION) --tolerance 4 --halo $(SLICE_HALO) \
              --chains $(SLICE_CHAINS) --top-layer $(SLICE_TOP_LAYER) --supply-layer $(SLICE_TOP_LAYER)

.PHONY: slice-early slice-check slice-check-bad
slice-early: $(SLICE)/3_place.def
	signoff run signoff/export_slice.toml --early $<

slice-check: $(SLICE)/3_place.def
	$(SLICE_CHECK) --def $<

# A placed slice whose first bank pair faces away from its channel must fail.
slice-check-bad:
	@mkdir -p $(SLICE)/logs
	if $(SLICE_CHECK) --def tests/cases/export_slice_bad_macro.def > $(SLICE)/logs/check_bad.log; \
	  then status=0; else status=$$?; fi; \
	  cat $(SLICE)/logs/check_bad.log; \
	  test $$status -eq 1 && grep -q "^FAIL orientation" $(SLICE)/logs/check_bad.log

# ------------------------------------------------------------------------------
# Placement on faulty inputs
# ------------------------------------------------------------------------------
# Each case runs the placement stage on a faulty copy of a good input, and
# passes only if the stage stops with the expected message.
# $(call expect_failure,DIR,COMMAND,MESSAGE)
define expect_failure
	@echo "$(notdir $(1)): $(1)/place.log"
	@if $(2) > $(1)/place.log 2>&1; then echo "$(notdir $(1)): placement passed"; exit 1; fi
	@grep -m 1 -e '$(3)' $(1)/place.log || { tail -n 5 $(1)/place.log; echo "$(notdir $(1)): no '$(3)'"; exit 1; }
endef

SLICE_FAULTS := $(SLICE)/faults
SLICE_CASES  := unmatched_port open_outputs macro_outside no_power_rule
SLICE_PLACE  := $(PNR) $(SLICE_FLOW)/place.tcl

.PHONY: flow-check-faults slice-check-faults
flow-check-faults: slice-check-faults top-check-faults

slice-check-faults: $(SLICE)/2_floorplan.odb
	@rm -rf $(SLICE_FAULTS)
	@mkdir -p $(addprefix $(SLICE_FAULTS)/,$(SLICE_CASES))

	@cp $< $(SLICE_FAULTS)/unmatched_port/
	@cat $(SLICE_SDC) tests/cases/export_slice_unmatched_port.sdc > $(SLICE_FAULTS)/unmatched_port/func.sdc
	$(call expect_failure,$(SLICE_FAULTS)/unmatched_port,env $(SLICE_ENV) BUILD_DIR=$(SLICE_FAULTS)/unmatched_port \
	  SDC_FILE=$(SLICE_FAULTS)/unmatched_port/func.sdc $(SLICE_PLACE),queries in .* match nothing)

	@cp $< $(SLICE_FAULTS)/open_outputs/
	@sed -f tests/cases/export_slice_open_outputs.sed $(SLICE_SDC) > $(SLICE_FAULTS)/open_outputs/func.sdc
	$(call expect_failure,$(SLICE_FAULTS)/open_outputs,env $(SLICE_ENV) BUILD_DIR=$(SLICE_FAULTS)/open_outputs \
	  SDC_FILE=$(SLICE_FAULTS)/open_outputs/func.sdc $(SLICE_PLACE),unconstrained endpoints under)

	@env GOOD_DB=$< BAD_DB=$(SLICE_FAULTS)/macro_outside/2_floorplan.odb \
	  $(PNR) tests/cases/export_slice_macro_outside.tcl > $(SLICE_FAULTS)/macro_outside/fault.log 2>&1 \
	  || { tail -n 5 $(SLICE_FAULTS)/macro_outside/fault.log; exit 1; }
	$(call expect_failure,$(SLICE_FAULTS)/macro_outside,env $(SLICE_ENV) BUILD_DIR=$(SLICE_FAULTS)/macro_outside \
	  $(SLICE_PLACE),is outside the core)

	@env GOOD_DB=$< BAD_DB=$(SLICE_FAULTS)/no_power_rule/2_floorplan.odb \
	  $(PNR) tests/cases/export_slice_no_power_rule.tcl > $(SLICE_FAULTS)/no_power_rule/fault.log 2>&1 \
	  || { tail -n 5 $(SLICE_FAULTS)/no_power_rule/fault.log; exit 1; }
	$(call expect_failure,$(SLICE_FAULTS)/no_power_rule,env $(SLICE_ENV) BUILD_DIR=$(SLICE_FAULTS)/no_power_rule \
	  $(SLICE_PLACE),supply pins off VDD and VSS)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
include flow/top.mk

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
include tools/equiv.mk
