# ==============================================================================
# b0.mk: B0 stepping by ECO on the routed A0 layouts
# ==============================================================================

B0_DIR     := build/b0
B0_PATCHES := $(sort $(wildcard eco/b0/*.patch))
B0_SLICE   := $(B0_DIR)/export_slice
B0_TOP     := $(B0_DIR)/export_unit

# ------------------------------------------------------------------------------
# B0 RTL, the frozen RTL with the ECO patches applied to a copy
# ------------------------------------------------------------------------------
# The design files of the B0 sign-off point at the copy, and every bench run
# takes the B0 shader engine.
B0_RTL_FILES := $(patsubst rtl/%,$(B0_DIR)/rtl/%,$(wildcard rtl/*.sv))
B0_SLICE_RTL := $(patsubst rtl/%,$(B0_DIR)/rtl/%,$(SLICE_RTL))
B0_TOP_RTL   := $(patsubst rtl/%,$(B0_DIR)/rtl/%,$(TOP_RTL))

.PHONY: b0-rtl b0-slice b0-top b0-slice-gds b0-top-gds b0-gds

b0-rtl: $(B0_DIR)/files.f

$(B0_DIR)/stamps/rtl: $(wildcard rtl/*.sv) $(B0_PATCHES) tb/files.f designs/export_slice.json design.json \
                      flow/eco/b0_design.py FORCE
	$(call stamp,)

$(B0_DIR)/files.f: $(B0_DIR)/stamps/rtl
	rm -rf $(B0_DIR)/rtl
	cp -r rtl $(B0_DIR)/rtl
	for patch in $(B0_PATCHES); do patch -d $(B0_DIR) -p1 --quiet --forward < $$patch; done
	python3 flow/eco/b0_design.py designs/export_slice.json $(B0_DIR)/rtl $(B0_DIR)/export_slice.json
	python3 flow/eco/b0_design.py design.json $(B0_DIR)/rtl $(B0_DIR)/export_unit.json
	sed 's|^rtl/|$(B0_DIR)/rtl/|' tb/files.f > $@

$(B0_RTL_FILES): $(B0_DIR)/files.f ;

# ------------------------------------------------------------------------------
# Patch finder
# ------------------------------------------------------------------------------
# Start and target are compared in functional mode. Scan pins and ports exist
# in the start alone, and the slices' scan inputs are stitched at the top.
ECO_SCRIPTS := flow/eco/netlist.py flow/eco/patch.py
ECO_COMPARE := --hold scan_en=0 --skip '.*/S[EI]' --skip 'scan_out.*' --skip 'u_slice[0-7]/scan_in.*'

# ------------------------------------------------------------------------------
# Slice: ECO 2, export ready one write-buffer entry earlier
# ------------------------------------------------------------------------------
b0-slice: $(B0_SLICE)/6_final.def

$(B0_SLICE)/stamps/synth: $(SYNTH_SCRIPT) tools/tools.mk $(B0_SLICE_RTL) $(SLICE_SDC) FORCE
	$(call stamp,$(DONT_USE) $(VT_TAGS))

$(B0_SLICE)/1_synth.v: $(B0_SLICE)/stamps/synth
	$(call run_stage,$(B0_SLICE),1_synth,$(SYNTH) $(SYNTH_SCRIPT) export_slice $@ $(SLICE_SDC) $(B0_SLICE_RTL))

$(B0_SLICE)/stamps/patch: $(SLICE)/6_final.v $(B0_SLICE)/1_synth.v $(ECO_SCRIPTS) FORCE
	$(call stamp,$(LIB_SS) $(ECO_COMPARE))

$(B0_SLICE)/eco_patch.tcl: $(B0_SLICE)/stamps/patch
	@mkdir -p $(B0_SLICE)/reports
	$(call run_stage,$(B0_SLICE),eco_patch,python3 flow/eco/patch.py $(addprefix --lib ,$(LIB_SS)) \
	  --start $(SLICE)/6_final.v --target $(B0_SLICE)/1_synth.v $(ECO_COMPARE) \
	  --expect 'u_export_ingress.export_ready*/D' --prefix eco2 \
	  --tcl $@ --report $(B0_SLICE)/reports/eco_patch.rpt)

$(B0_SLICE)/stamps/eco: $(B0_SLICE)/eco_patch.tcl $(SLICE)/6_final.odb $(SLICE_FLOW)/eco.tcl flow/eco/layout.tcl \
                        $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(call stamp,$(SLICE_CORNERS) $(SLICE_TOP_LAYER) $(SLICE_SEED))

$(B0_SLICE)/6_final.odb $(B0_SLICE)/6_final.def $(B0_SLICE)/6_final.v $(B0_SLICE)/6_final.spef &: \
  $(B0_SLICE)/stamps/eco
	$(call run_stage,$(B0_SLICE),6_eco,env $(SLICE_ENV) BUILD_DIR=$(B0_SLICE) START_DB=$(SLICE)/6_final.odb \
	  PATCH_TCL=$(B0_SLICE)/eco_patch.tcl CORNERS="$(SLICE_CORNERS)" $(PNR) $(SLICE_FLOW)/eco.tcl)

b0-slice-gds: $(B0_SLICE)/6_final.gds $(B0_SLICE)/views/export_slice.lef

$(B0_SLICE)/6_final.gds: $(B0_SLICE)/6_final.def flow/gds/merge.py
	$(call run_stage,$(B0_SLICE),6_gds,$(GDS_PYTHON) flow/gds/merge.py --tech $(LAYER_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)) $(addprefix --gds ,$(CELL_GDS)) \
	  --black-box 'fakeram_.*' --def $< --top export_slice --out $@)

# Views, one corner a session
B0_SLICE_VIEWS := $(B0_SLICE)/views

$(B0_SLICE)/stamps/views: $(B0_SLICE)/6_final.odb $(SLICE_FLOW)/views.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(call stamp,6_final)

$(B0_SLICE_VIEWS)/export_slice.lef $(B0_SLICE_VIEWS)/export_slice_SS.lib $(B0_SLICE_VIEWS)/export_slice_TT.lib \
$(B0_SLICE_VIEWS)/export_slice_FF.lib $(B0_SLICE_VIEWS)/export_slice_SS.clock \
$(B0_SLICE_VIEWS)/export_slice_FF.clock &: $(B0_SLICE)/stamps/views
	@mkdir -p $(B0_SLICE_VIEWS)
	sed '/set_driving_cell/d' $(SLICE_SDC) > $(B0_SLICE_VIEWS)/export_slice_views.sdc
	$(call run_stage,$(B0_SLICE),views_SS,env $(SLICE_ENV) BUILD_DIR=$(B0_SLICE) VIEW_SOURCE=6_final CORNER=SS \
	  $(PNR) $(SLICE_FLOW)/views.tcl)
	$(call run_stage,$(B0_SLICE),views_FF,env $(SLICE_ENV) BUILD_DIR=$(B0_SLICE) VIEW_SOURCE=6_final CORNER=FF \
	  $(PNR) $(SLICE_FLOW)/views.tcl)
	$(call run_stage,$(B0_SLICE),views_TT,env $(SLICE_ENV) BUILD_DIR=$(B0_SLICE) VIEW_SOURCE=6_final CORNER=TT \
	  $(PNR) $(SLICE_FLOW)/views.tcl)

# ------------------------------------------------------------------------------
# Top: ECO 1, room checked against each request's vertex count
# ------------------------------------------------------------------------------
B0_SLICE_ENV := SLICE_LEF=$(B0_SLICE_VIEWS)/export_slice.lef \
                SLICE_LIB_SS=$(B0_SLICE_VIEWS)/export_slice_SS.lib \
                SLICE_LIB_TT=$(B0_SLICE_VIEWS)/export_slice_TT.lib \
                SLICE_LIB_FF=$(B0_SLICE_VIEWS)/export_slice_FF.lib \
                SLICE_CLOCK_SS=$(B0_SLICE_VIEWS)/export_slice_SS.clock \
                SLICE_CLOCK_FF=$(B0_SLICE_VIEWS)/export_slice_FF.clock

b0-top: $(B0_TOP)/6_final.def

$(B0_TOP)/stamps/synth: $(SYNTH_SCRIPT) tools/tools.mk $(B0_TOP_RTL) $(TOP_SDC) $(B0_SLICE_VIEWS)/export_slice_SS.lib FORCE
	$(call stamp,$(DONT_USE) $(VT_TAGS))

$(B0_TOP)/1_synth.v: $(B0_TOP)/stamps/synth
	$(call run_stage,$(B0_TOP),1_synth,env LIB_SLOW="$(LIB_SS) $(B0_SLICE_VIEWS)/export_slice_SS.lib" \
	  $(SYNTH) $(SYNTH_SCRIPT) export_unit $@ $(TOP_SDC) $(B0_TOP_RTL))

# The room check alone, since synthesis of the whole top merges it into the
# grant select
$(B0_DIR)/room/stamps/synth: $(SYNTH_SCRIPT) tools/tools.mk $(B0_DIR)/rtl/export_pkg.sv eco/b0/room_check.sv \
                             eco/b0/room_check.sdc FORCE
	$(call stamp,$(DONT_USE) $(VT_TAGS))

$(B0_DIR)/room/room_check.v: $(B0_DIR)/room/stamps/synth
	$(call run_stage,$(B0_DIR)/room,1_synth,$(SYNTH) $(SYNTH_SCRIPT) room_check $@ eco/b0/room_check.sdc \
	  $(B0_DIR)/rtl/export_pkg.sv eco/b0/room_check.sv)

$(B0_TOP)/stamps/patch: $(TOP)/6_final.v $(B0_TOP)/1_synth.v $(B0_DIR)/room/room_check.v $(TOP_FLOW)/eco.py \
                        $(ECO_SCRIPTS) $(B0_SLICE_VIEWS)/export_slice_SS.lib FORCE
	$(call stamp,$(LIB_SS) $(ECO_COMPARE))

$(B0_TOP)/eco_patch.tcl: $(B0_TOP)/stamps/patch
	@mkdir -p $(B0_TOP)/reports
	$(call run_stage,$(B0_TOP),eco_patch,python3 $(TOP_FLOW)/eco.py \
	  $(addprefix --lib ,$(LIB_SS) $(B0_SLICE_VIEWS)/export_slice_SS.lib) \
	  --start $(TOP)/6_final.v --target $(B0_TOP)/1_synth.v --check $(B0_DIR)/room/room_check.v \
	  $(ECO_COMPARE) --prefix eco1 --tcl $@ --report $(B0_TOP)/reports/eco_patch.rpt)

$(B0_TOP)/stamps/eco: $(B0_TOP)/eco_patch.tcl $(TOP)/6_final.odb $(TOP_FLOW)/eco.tcl flow/eco/layout.tcl \
                      $(TOP_LATE_TCL) $(B0_SLICE_VIEWS)/export_slice_SS.lib $(B0_SLICE_VIEWS)/export_slice_FF.lib \
                      $(B0_SLICE_VIEWS)/export_slice_SS.clock $(B0_SLICE_VIEWS)/export_slice_FF.clock FORCE
	$(call stamp,$(TOP_CORNERS) $(TOP_BOTTOM_LAYER) $(TOP_TOP_LAYER))

$(B0_TOP)/6_final.odb $(B0_TOP)/6_final.def $(B0_TOP)/6_final.v &: $(B0_TOP)/stamps/eco
	$(call run_stage,$(B0_TOP),6_eco,env $(TOP_LATE_ENV) $(B0_SLICE_ENV) BUILD_DIR=$(B0_TOP) \
	  START_DB=$(TOP)/6_final.odb PATCH_TCL=$(B0_TOP)/eco_patch.tcl $(PNR) $(TOP_FLOW)/eco.tcl)

b0-top-gds: $(B0_TOP)/6_final.gds

$(B0_TOP)/6_final.gds: $(B0_TOP)/6_final.def $(B0_SLICE)/6_final.gds $(B0_SLICE_VIEWS)/export_slice.lef \
                       $(TOP_FLOW)/merge_gds.py
	$(call run_stage,$(B0_TOP),6_gds,python3 $(TOP_FLOW)/merge_gds.py --def $< --out $@ --tech $(TOP_GDS_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(B0_SLICE_VIEWS)/export_slice.lef) \
	  $(addprefix --gds ,$(B0_SLICE)/6_final.gds $(TOP_GDS_LIBS)) --empty 'fakeram_*')

b0-gds: b0-slice-gds b0-top-gds
