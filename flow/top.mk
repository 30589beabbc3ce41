# ==============================================================================
# top.mk: build stages of the top
# ==============================================================================
# make top-synth top-floorplan top-place top-image top-early top-gds

TOP        := build/export_unit
TOP_FLOW   := flow/export_unit
TOP_RTL    := $(call design_files,design.json)
TOP_SDC    := constraints/export_unit_func.sdc
# Synthesis may read constraints of its own, which source the functional ones.
TOP_SYNTH_SDC ?= $(TOP_SDC)
TOP_SHIFT  := constraints/export_unit_shift.sdc
TOP_COMMON := $(TOP_FLOW)/setup.tcl flow/common.tcl tools/layout_procs.tcl flow/frozen_pins.tcl \
              doc/export_unit_pins.csv

# ------------------------------------------------------------------------------
# Slice views
# ------------------------------------------------------------------------------
# The slices are hardened blocks at the top, read by their abstract and their
# timing views. Synthesis takes the slice's Liberty in place of its RTL.
SLICE_VIEWS  ?= $(SLICE)/views
SLICE_LEF    := $(SLICE_VIEWS)/export_slice.lef
SLICE_LIB_SS := $(SLICE_VIEWS)/export_slice_SS.lib
SLICE_LIB_TT := $(SLICE_VIEWS)/export_slice_TT.lib
SLICE_LIB_FF := $(SLICE_VIEWS)/export_slice_FF.lib
SLICE_CLOCK_SS := $(SLICE_VIEWS)/export_slice_SS.clock
SLICE_CLOCK_FF := $(SLICE_VIEWS)/export_slice_FF.clock

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Sizes in um. TOP_BAND empty sizes the band from the netlist's area at
# TOP_BAND_UTILIZATION percent after TOP_GROWTH percent of layout growth.
TOP_STRIP            ?= 10
TOP_CHANNEL          ?= 6
TOP_BAND             ?=
TOP_BAND_UTILIZATION ?= 30
TOP_GROWTH           ?= 25
TOP_SEED             ?= 1

# From the clock tree on: corners loaded together, repair margins in ps and
# the routing layers. Hold is repaired in full only on extracted wires after
# routing. On estimates, which run high on the tree's wires, only misses of
# over 1 ps are padded, because a margin there cost thousands of buffers.
TOP_CORNERS               := SS FF
TOP_SETUP_MARGIN          ?= 10
# Flat timing found hold on port paths into a slice up to 5 ps worse than the
# slice's view showed, so the routed margin covers that.
TOP_HOLD_MARGIN           ?= 8
TOP_ROUTE_SETUP_MARGIN    ?= 5
TOP_ESTIMATE_HOLD_MARGIN  ?= -1
TOP_LOOP_SLACK            ?= 235
TOP_BOTTOM_LAYER          := M2
TOP_TOP_LAYER             := M7

# Fill cells, without decaps, which can break spacing to wires put in before them
TOP_FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# The routed slice's layout, merged into the top's GDS
SLICE_GDS ?= $(SLICE)/6_final.gds

# Settings of the team's router that its OpenROAD commands do not reach, such as
# turning off its crosstalk cures
LAYOUT_HOOK ?= tools/layout_hook.tcl

export SLICE_LEF SLICE_LIB_SS SLICE_LIB_TT SLICE_LIB_FF SLICE_CLOCK_SS SLICE_CLOCK_FF
export TOP_STRIP TOP_CHANNEL TOP_BAND TOP_BAND_UTILIZATION TOP_GROWTH TOP_SEED
export TOP_SETUP_MARGIN TOP_ROUTE_SETUP_MARGIN TOP_HOLD_MARGIN TOP_ESTIMATE_HOLD_MARGIN TOP_LOOP_SLACK TOP_BOTTOM_LAYER TOP_TOP_LAYER
export TOP_FILL_CELLS LAYOUT_HOOK

TOP_ENV = DESIGN=export_unit BUILD_DIR=$(TOP) FLOW_DIR=$(TOP_FLOW) \
          SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT)

.PHONY: top-synth top-floorplan top-place top-image top-early
.PHONY: top-cts top-repair top-groute top-route top-fill top-def top-gds
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place:     $(TOP)/3_place.odb
top-image:     $(TOP)/placed.png
top-cts:       $(TOP)/4_cts.odb
top-repair:    $(TOP)/4_repair.odb
top-groute:    $(TOP)/5_groute.odb
top-route:     $(TOP)/5_route.odb
top-fill:      $(TOP)/5_fill.odb
top-def:       $(TOP)/6_final.def
top-gds:       $(TOP)/6_final.gds

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(TOP)/stamps/synth: $(SYNTH_SCRIPT) tools/tools.mk $(TOP_RTL) $(sort $(TOP_SDC) $(TOP_SYNTH_SDC)) design.json \
                     $(SLICE_LIB_SS) FORCE
	$(call stamp,$(DONT_USE) $(VT_TAGS))

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	$(call run_stage,$(TOP),1_synth,env LIB_SLOW="$(LIB_SS) $(SLICE_LIB_SS)" \
	  $(SYNTH) $(SYNTH_SCRIPT) export_unit $@ $(TOP_SYNTH_SDC) $(TOP_RTL))

# ------------------------------------------------------------------------------
# Floorplan: die, slices, taps, scan flops, pins, port buffers and grid
# ------------------------------------------------------------------------------
TOP_FLOORPLAN_TCL := $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/taps.tcl $(TOP_FLOW)/strips.tcl \
                     $(TOP_FLOW)/grid.tcl

$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(TOP_FLOORPLAN_TCL) $(TOP_COMMON) $(TOP_SDC) $(SLICE_LEF) \
                         $(SLICE_LIB_SS) FORCE
	$(call stamp,$(TOP_STRIP) $(TOP_CHANNEL) $(TOP_BAND) $(TOP_BAND_UTILIZATION) $(TOP_GROWTH))

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call run_stage,$(TOP),2_floorplan,env $(TOP_ENV) $(PNR) $(TOP_FLOW)/floorplan.tcl)

# ------------------------------------------------------------------------------
# Placement with scan stitching after the first global placement
# ------------------------------------------------------------------------------
$(TOP)/stamps/place: $(TOP)/2_floorplan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan.tcl $(TOP_COMMON) \
                     $(TOP_SDC) FORCE
	$(call stamp,$(TOP_SEED))

$(TOP)/3_place.odb $(TOP)/3_place.def &: $(TOP)/stamps/place
	$(call run_stage,$(TOP),3_place,env $(TOP_ENV) $(PNR) $(TOP_FLOW)/place.tcl)

# ------------------------------------------------------------------------------
# Clock tree, balanced against the slices' own trees
# ------------------------------------------------------------------------------
TOP_LATE_ENV = $(TOP_ENV) CORNERS="$(TOP_CORNERS)"
TOP_LATE_TCL = $(TOP_COMMON) $(TOP_FLOW)/timing.tcl $(TOP_FLOW)/balance.tcl $(TOP_FLOW)/hold.tcl $(TOP_SDC) \
               $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(SLICE_CLOCK_SS) $(SLICE_CLOCK_FF) $(LAYOUT_HOOK)

$(TOP)/stamps/cts: $(TOP)/3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_LATE_TCL) FORCE
	$(call stamp,$(TOP_CORNERS))

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(call run_stage,$(TOP),4_cts,env $(TOP_LATE_ENV) $(PNR) $(TOP_FLOW)/cts.tcl)

# ------------------------------------------------------------------------------
# Repair after the tree: setup at SS, hold at FF
# ------------------------------------------------------------------------------
$(TOP)/stamps/repair: $(TOP)/4_cts.odb $(TOP_FLOW)/repair.tcl $(TOP_LATE_TCL) FORCE
	$(call stamp,$(TOP_CORNERS) $(TOP_SETUP_MARGIN) $(TOP_ESTIMATE_HOLD_MARGIN) $(TOP_LOOP_SLACK))

$(TOP)/4_repair.odb: $(TOP)/stamps/repair
	$(call run_stage,$(TOP),4_repair,env $(TOP_LATE_ENV) $(PNR) $(TOP_FLOW)/repair.tcl)

# ------------------------------------------------------------------------------
# Global route and repair on its estimates
# ------------------------------------------------------------------------------
$(TOP)/stamps/groute: $(TOP)/4_repair.odb $(TOP_FLOW)/groute.tcl $(TOP_LATE_TCL) FORCE
	$(call stamp,$(TOP_CORNERS) $(TOP_SETUP_MARGIN) $(TOP_ESTIMATE_HOLD_MARGIN) $(TOP_LOOP_SLACK) \
	  $(TOP_BOTTOM_LAYER) $(TOP_TOP_LAYER))

$(TOP)/5_groute.odb: $(TOP)/stamps/groute
	$(call run_stage,$(TOP),5_groute,env $(TOP_LATE_ENV) $(PNR) $(TOP_FLOW)/groute.tcl)

# ------------------------------------------------------------------------------
# Detailed route to M7
# ------------------------------------------------------------------------------
$(TOP)/stamps/route: $(TOP)/5_groute.odb $(TOP_FLOW)/route.tcl $(TOP_LATE_TCL) FORCE
	$(call stamp,$(TOP_CORNERS) $(TOP_ROUTE_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_BOTTOM_LAYER) $(TOP_TOP_LAYER))

$(TOP)/5_route.odb: $(TOP)/stamps/route
	$(call run_stage,$(TOP),5_route,env $(TOP_LATE_ENV) $(PNR) $(TOP_FLOW)/route.tcl)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
$(TOP)/stamps/fill: $(TOP)/5_route.odb $(TOP_FLOW)/fill.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(TOP_FILL_CELLS))

$(TOP)/5_fill.odb: $(TOP)/stamps/fill
	$(call run_stage,$(TOP),5_fill,env $(TOP_ENV) $(PNR) $(TOP_FLOW)/fill.tcl)

# ------------------------------------------------------------------------------
# Final DEF, netlist and timing on extracted wires
# ------------------------------------------------------------------------------
$(TOP)/stamps/final: $(TOP)/5_fill.odb $(TOP_FLOW)/final.tcl $(TOP_LATE_TCL) FORCE
	$(call stamp,$(TOP_CORNERS))

$(TOP)/6_final.def $(TOP)/6_final.odb $(TOP)/6_final.v &: $(TOP)/stamps/final
	$(call run_stage,$(TOP),6_final,env $(TOP_LATE_ENV) $(PNR) $(TOP_FLOW)/final.tcl)

# ------------------------------------------------------------------------------
# GDS with the slices merged
# ------------------------------------------------------------------------------
TOP_GDS_LIBS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
TOP_GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(TOP)/6_final.gds: $(TOP)/6_final.def $(SLICE_GDS) $(SLICE_LEF) $(TOP_FLOW)/merge_gds.py
	$(call run_stage,$(TOP),6_gds,python3 $(TOP_FLOW)/merge_gds.py --def $< --out $@ --tech $(TOP_GDS_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(SLICE_LEF)) \
	  $(addprefix --gds ,$(SLICE_GDS) $(TOP_GDS_LIBS)) --empty 'fakeram_*')

# ------------------------------------------------------------------------------
# Supply feed points under the chip's bumps
# ------------------------------------------------------------------------------
# The sign-off configurations of both revisions include the committed points.
# top-bumps writes them again from the final DEF, and top-bumps-check fails
# where they no longer match the layout's straps.
TOP_BUMPS := signoff/export_unit_bumps.toml

.PHONY: top-bumps top-bumps-check
top-bumps: $(TOP)/6_final.def flow/export_unit/bumps.py
	python3 flow/export_unit/bumps.py --def $< --out $(TOP_BUMPS)

top-bumps-check: $(TOP)/6_final.def flow/export_unit/bumps.py
	python3 flow/export_unit/bumps.py --def $< --out $(TOP)/bumps.toml
	cmp $(TOP)/bumps.toml $(TOP_BUMPS)

# ------------------------------------------------------------------------------
# Picture and early sign-off
# ------------------------------------------------------------------------------
$(TOP)/placed.png: $(TOP)/3_place.def $(TOP_FLOW)/image.tcl
	env $(TOP_ENV) DEF_FILE=$< IMAGE_FILE=$@ $(DRAW) $(TOP_FLOW)/image.tcl > $(TOP)/logs/image.log 2>&1

top-early: $(TOP)/3_place.def
	signoff run signoff/export_unit.toml --early $<

# ------------------------------------------------------------------------------
# Placement on a faulty input
# ------------------------------------------------------------------------------
TOP_FAULTS := $(TOP)/faults

.PHONY: top-check-faults
top-check-faults: $(TOP)/2_floorplan.odb
	@rm -rf $(TOP_FAULTS)
	@mkdir -p $(TOP_FAULTS)/slice_overlap
	@env GOOD_DB=$< BAD_DB=$(TOP_FAULTS)/slice_overlap/2_floorplan.odb \
	  $(PNR) tests/cases/export_unit_slice_overlap.tcl > $(TOP_FAULTS)/slice_overlap/fault.log 2>&1 \
	  || { tail -n 5 $(TOP_FAULTS)/slice_overlap/fault.log; exit 1; }
	$(call expect_failure,$(TOP_FAULTS)/slice_overlap,env $(TOP_ENV) BUILD_DIR=$(TOP_FAULTS)/slice_overlap \
	  $(PNR) $(TOP_FLOW)/place.tcl,overlaps u_slice)

# ------------------------------------------------------------------------------
# Clock tree trials on the committed placement (run record K9)
# ------------------------------------------------------------------------------
# Each trial builds the tree with one named set of options and prints the
# tree's size and the band's register arrivals at each corner; nothing is
# written back. The summary is $(TOP)/cts_trials/summary.txt.
TOP_CTS_TRIALS := timing wide_skew untimed full_load

.PHONY: top-cts-trials
top-cts-trials: $(TOP)/3_place.odb
	rm -rf $(TOP)/cts_trials
	mkdir -p $(TOP)/cts_trials
	for name in $(TOP_CTS_TRIALS); do \
	  env $(TOP_LATE_ENV) CTS_TRIAL=$$name $(PNR) flow/trials/cts_options.tcl \
	    > $(TOP)/cts_trials/$$name.log 2>&1 || { echo "trial $$name failed"; exit 1; }; \
	  grep "^trial" $(TOP)/cts_trials/$$name.log | sed "s/^/$$name /" >> $(TOP)/cts_trials/summary.txt; \
	done
	cat $(TOP)/cts_trials/summary.txt

# ------------------------------------------------------------------------------
# Output ports driven from the core
# ------------------------------------------------------------------------------
# Counts the outputs whose driver stands outside the port strips, in A0, B0
# and the grade, on layouts that are already built.
.PHONY: port-drivers
port-drivers:
	@for level in "$(TOP) $(SLICE)/views" "$(B0_TOP) $(B0_SLICE_VIEWS)" "build/1ghz/export_unit build/1ghz/export_slice/views"; do \
	  set -- $$level; echo "$$1"; \
	  DEF=$$1/6_final.def SLICE_LEF=$$2/export_slice.lef openroad -no_init -no_splash -exit flow/port_drivers.tcl \
	    | grep '^port drivers' || exit 1; \
	done
