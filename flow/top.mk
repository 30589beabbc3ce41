# ==============================================================================
# top.mk: build stages of the top
# ==============================================================================
# make top-synth top-floorplan top-place top-image top-early

TOP        := build/export_unit
TOP_FLOW   := flow/export_unit
TOP_RTL    := $(call design_files,design.json)
TOP_SDC    := constraints/export_unit_func.sdc
TOP_SHIFT  := constraints/export_unit_shift.sdc
TOP_COMMON := $(TOP_FLOW)/setup.tcl flow/common.tcl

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

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Sizes in um. TOP_BAND empty sizes the band from the netlist's area at
# TOP_BAND_UTILIZATION percent after TOP_GROWTH percent of layout growth.
TOP_STRIP            ?= 5
TOP_CHANNEL          ?= 6
TOP_BAND             ?=
TOP_BAND_UTILIZATION ?= 30
TOP_GROWTH           ?= 25
TOP_SEED             ?= 1

export SLICE_LEF SLICE_LIB_SS SLICE_LIB_TT SLICE_LIB_FF
export TOP_STRIP TOP_CHANNEL TOP_BAND TOP_BAND_UTILIZATION TOP_GROWTH TOP_SEED

TOP_ENV = DESIGN=export_unit BUILD_DIR=$(TOP) FLOW_DIR=$(TOP_FLOW) \
          SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT)

.PHONY: top-synth top-floorplan top-place top-image top-early
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place:     $(TOP)/3_place.odb
top-image:     $(TOP)/placed.png

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(TOP)/stamps/synth: $(SYNTH_SCRIPT) tools/tools.mk $(TOP_RTL) $(TOP_SDC) design.json $(SLICE_LIB_SS) FORCE
	$(call stamp,$(DONT_USE) $(VT_TAGS))

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	$(call run_stage,$(TOP),1_synth,env LIB_SLOW="$(LIB_SS) $(SLICE_LIB_SS)" \
	  $(SYNTH) $(SYNTH_SCRIPT) export_unit $@ $(TOP_SDC) $(TOP_RTL))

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
