# ==============================================================================
# handoff.mk: hand-off views of the A0 and B0 revisions and the 1 GHz grade
# ==============================================================================

$(if $(B0_SLICE_VIEWS),,$(error handoff.mk must be included after flow/flow.mk and flow/b0.mk))

HANDOFF         := build/handoff
HANDOFF_CORNERS := SS TT FF

# Largest difference between a slice view's input arc and its own timing, in ps
VIEW_ARC_TOLERANCE ?= 5.0

# ------------------------------------------------------------------------------
# Build folders of each revision
# ------------------------------------------------------------------------------
# A0's folders and constraints are named here, not taken from SLICE and TOP,
# which a make of the 1 GHz grade sets to the grade's.
HANDOFF_SLICE_A0       := build/export_slice
HANDOFF_SLICE_VIEWS_A0 := build/export_slice/views
HANDOFF_TOP_A0         := build/export_unit
HANDOFF_SDC_A0         := constraints/export_slice_func.sdc constraints/export_slice_shift.sdc \
                          constraints/export_unit_func.sdc constraints/export_unit_shift.sdc

HANDOFF_SLICE_B0       := $(B0_SLICE)
HANDOFF_SLICE_VIEWS_B0 := $(B0_SLICE_VIEWS)
HANDOFF_TOP_B0         := $(B0_TOP)

# ------------------------------------------------------------------------------
# Delivered files, by level
# ------------------------------------------------------------------------------
HANDOFF_SLICE_VIEWS := export_slice.lef $(foreach corner,$(HANDOFF_CORNERS),export_slice_$(corner).lib \
                       export_slice_$(corner).clock)
HANDOFF_SLICE_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),export_slice_$(corner).lib)
HANDOFF_SLICE_COPY  := export_slice.gds export_slice.v export_slice.spef \
                       $(filter-out $(HANDOFF_SLICE_LIBS),$(HANDOFF_SLICE_VIEWS)) \
                       export_slice_func.sdc export_slice_shift.sdc export_slice_pins.csv
HANDOFF_SLICE_FILES := $(HANDOFF_SLICE_COPY) $(HANDOFF_SLICE_LIBS)
HANDOFF_UNIT_VIEWS  := export_unit.spef export_unit.lef $(foreach corner,$(HANDOFF_CORNERS),export_unit_$(corner).lib)
HANDOFF_UNIT_FILES  := export_unit.gds export_unit.v $(HANDOFF_UNIT_VIEWS) export_unit_func.sdc export_unit_shift.sdc \
                       export_unit_pins.csv

# Files that the top's constraints source
HANDOFF_SDC_SOURCES := $(shell sed -n 's/^source //p' $(TOP_SDC))

HANDOFF_UNIT_SCRIPTS := flow/handoff/parasitics.tcl flow/handoff/views.tcl $(TOP_COMMON)
handoff_unit_inputs   = $(sort $(LIB_SS) $(LIB_TT) $(LIB_FF)) $(1) $(HANDOFF_SDC_SOURCES) \
                        $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Stamps on files read where they lie
# ------------------------------------------------------------------------------
# The build folders' files are never prerequisites here, so that a hand-off
# runs no layout stage again while others work on the same checkout. The stamp
# hashes them with its prerequisites instead, keeps the list of hashes beside
# it for the check at the end, and stops on a missing or empty file.
# $(call input_stamp,FILES)
define input_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	@sha256sum $(sort $(1) $(filter-out FORCE,$^)) > $@.files
	@sha256sum < $@.files > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# A made file older than its source means that the level is being rebuilt, or
# was left part way.
# $(call not_older,MADE,SOURCES)
define not_older
	@for made in $(1); do for source in $(2); do \
	  for file in $$made $$source; do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done; \
	  test ! $$made -ot $$source || { echo "handoff: $$made is older than $$source"; exit 1; }; \
	done; done
endef

# ------------------------------------------------------------------------------
# Rules of one revision
# ------------------------------------------------------------------------------
# $(call handoff_revision,REVISION,SLICE_DIR,SLICE_VIEWS_DIR,TOP_DIR,SLICE_SDC,SLICE_SHIFT_SDC,TOP_SDC,TOP_SHIFT_SDC)
define handoff_revision

# Slice: its views as built, and the pin order from its DEF
$(HANDOFF)/$(1)/work/stamps/slice: flow/handoff/pin_order.py FORCE
	$$(call not_older,$(2)/6_final.gds,$(2)/6_final.def)
	$$(call not_older,$(addprefix $(3)/,$(HANDOFF_SLICE_VIEWS)),$(2)/6_final.odb)
	$$(call input_stamp,$(2)/6_final.gds $(2)/6_final.v $(2)/6_final.spef $(2)/6_final.def $(2)/6_final.odb \
	  $(addprefix $(3)/,$(HANDOFF_SLICE_VIEWS) export_slice_views.sdc) $(5) $(6))

$(addprefix $(HANDOFF)/$(1)/export_slice/,$(HANDOFF_SLICE_COPY)) &: $(HANDOFF)/$(1)/work/stamps/slice
	@mkdir -p $(HANDOFF)/$(1)/export_slice
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/export_slice/export_slice.gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/export_slice/export_slice.v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/export_slice/export_slice.spef
	cp $(addprefix $(3)/,$(filter-out $(HANDOFF_SLICE_LIBS),$(HANDOFF_SLICE_VIEWS))) $(HANDOFF)/$(1)/export_slice/
	cp $(5) $(HANDOFF)/$(1)/export_slice/export_slice_func.sdc
	cp $(6) $(HANDOFF)/$(1)/export_slice/export_slice_shift.sdc
	python3 flow/handoff/pin_order.py --def $(2)/6_final.def --out $(HANDOFF)/$(1)/export_slice/export_slice_pins.csv

# Slice Liberty: the view writer leaves out paths through an adder's CON to SN
# arc, so each input arc is moved to the margin that a session on the same
# database times, and the written file is judged again.
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/export_slice/export_slice_$(corner).lib: $(HANDOFF)/$(1)/work/stamps/slice \
  flow/handoff/view_arcs.tcl flow/handoff/view_arcs.py
	@mkdir -p $(HANDOFF)/$(1)/export_slice
	$$(call run_stage,$(HANDOFF)/$(1)/work,slice_margins_$(corner),env $(SLICE_ENV) BUILD_DIR=$(2) CORNER=$(corner) \
	  VIEW_SDC=$(3)/export_slice_views.sdc MARGINS_FILE=$(HANDOFF)/$(1)/work/slice_margins_$(corner).txt \
	  $(PNR) flow/handoff/view_arcs.tcl)
	python3 flow/handoff/view_arcs.py --lib $(3)/export_slice_$(corner).lib \
	  --margins $(HANDOFF)/$(1)/work/slice_margins_$(corner).txt --tolerance 0.05 --correct $$@.new \
	  --out $(HANDOFF)/$(1)/work/slice_arcs_$(corner).rpt
	mv -f $$@.new $$@
)

# Top: GDS with the slices merged, netlist and constraints as built
$(HANDOFF)/$(1)/work/stamps/unit: FORCE
	$$(call not_older,$(4)/6_final.gds,$(4)/6_final.def $(2)/6_final.gds $(3)/export_slice.lef)
	$$(call input_stamp,$(4)/6_final.gds $(4)/6_final.v $(4)/6_final.def $(7) $(8))

$(addprefix $(HANDOFF)/$(1)/export_unit/,export_unit.gds export_unit.v export_unit_func.sdc export_unit_shift.sdc \
  export_unit_pins.csv) &: $(HANDOFF)/$(1)/work/stamps/unit flow/handoff/pin_order.py
	@mkdir -p $(HANDOFF)/$(1)/export_unit
	cp $(4)/6_final.gds $(HANDOFF)/$(1)/export_unit/export_unit.gds
	cp $(4)/6_final.v $(HANDOFF)/$(1)/export_unit/export_unit.v
	cp $(7) $(HANDOFF)/$(1)/export_unit/export_unit_func.sdc
	cp $(8) $(HANDOFF)/$(1)/export_unit/export_unit_shift.sdc
	python3 flow/handoff/pin_order.py --def $(4)/6_final.def --level top \
	  --out $(HANDOFF)/$(1)/export_unit/export_unit_pins.csv

# Top: parasitics of the final database, then its abstract and timing views,
# one corner a session, on the revision's slice views
$(HANDOFF)/$(1)/work/stamps/unit_views: $(HANDOFF_UNIT_SCRIPTS) \
  $(addprefix $(HANDOFF)/$(1)/export_slice/,$(HANDOFF_SLICE_LIBS)) FORCE
	$$(call not_older,$(4)/6_final.odb,$(foreach corner,$(HANDOFF_CORNERS),$(3)/export_slice_$(corner).lib))
	$$(call input_stamp,$(4)/6_final.odb $(call handoff_unit_inputs,$(7)))

$(addprefix $(HANDOFF)/$(1)/export_unit/,$(HANDOFF_UNIT_VIEWS)) &: $(HANDOFF)/$(1)/work/stamps/unit_views
	@mkdir -p $(HANDOFF)/$(1)/export_unit
	sed '/set_driving_cell/d' $(7) > $(HANDOFF)/$(1)/work/export_unit_views.sdc
	$$(call run_stage,$(HANDOFF)/$(1)/work,parasitics,env -u CORNERS CORNER=SS FLOW_DIR=$(TOP_FLOW) \
	  SLICE_LIB_SS=$(HANDOFF)/$(1)/export_slice/export_slice_SS.lib TOP_DB=$(4)/6_final.odb \
	  SPEF_FILE=$(HANDOFF)/$(1)/export_unit/export_unit.spef $(PNR) flow/handoff/parasitics.tcl)
	$(foreach corner,$(HANDOFF_CORNERS),
	$$(call run_stage,$(HANDOFF)/$(1)/work,views_$(corner),env -u CORNERS CORNER=$(corner) FLOW_DIR=$(TOP_FLOW) \
	  SLICE_LIB_$(corner)=$(HANDOFF)/$(1)/export_slice/export_slice_$(corner).lib TOP_DB=$(4)/6_final.odb \
	  SPEF_FILE=$(HANDOFF)/$(1)/export_unit/export_unit.spef VIEWS_SDC=$(HANDOFF)/$(1)/work/export_unit_views.sdc \
	  VIEW_DIR=$(HANDOFF)/$(1)/export_unit $(PNR) flow/handoff/views.tcl))

# Every input must still hold the content that its stamp was taken on.
.PHONY: handoff-$(1)
handoff-$(1): $(addprefix $(HANDOFF)/$(1)/export_slice/,$(HANDOFF_SLICE_FILES)) \
              $(addprefix $(HANDOFF)/$(1)/export_unit/,$(HANDOFF_UNIT_FILES))
	@sha256sum --check --quiet $(addprefix $(HANDOFF)/$(1)/work/stamps/,slice.files unit.files unit_views.files) \
	  || { echo "handoff: inputs of $(1) changed during the hand-off, run it again"; exit 1; }
	@echo "handoff $(1): $(HANDOFF)/$(1)"

# Port slack of the top's views against flat timing, setup at SS and hold at FF
$(HANDOFF)/$(1)/work/stamps/compare: $(addprefix $(HANDOFF)/$(1)/export_slice/,export_slice.v export_slice.spef) \
  $(addprefix $(HANDOFF)/$(1)/export_unit/,export_unit.v export_unit.spef export_unit_SS.lib export_unit_FF.lib) \
  $(7) $(HANDOFF_SDC_SOURCES) flow/handoff/port_paths.tcl flow/common.tcl tools/layout_procs.tcl FORCE
	$$(call stamp,$(LIB_SS) $(LIB_FF))

$(HANDOFF)/$(1)/work/port_paths_SS.txt $(HANDOFF)/$(1)/work/port_paths_FF.txt &: $(HANDOFF)/$(1)/work/stamps/compare
	$(foreach corner,SS FF,
	$$(call run_stage,$(HANDOFF)/$(1)/work,flat_$(corner),env CORNER=$(corner) LEVEL=flat \
	  SLICE_NETLIST=$(HANDOFF)/$(1)/export_slice/export_slice.v SLICE_SPEF=$(HANDOFF)/$(1)/export_slice/export_slice.spef \
	  TOP_NETLIST=$(HANDOFF)/$(1)/export_unit/export_unit.v TOP_SPEF=$(HANDOFF)/$(1)/export_unit/export_unit.spef \
	  SDC_FILE=$(7) FIGURES_FILE=$(HANDOFF)/$(1)/work/flat_$(corner).txt $(PNR) flow/handoff/port_paths.tcl)
	$$(call run_stage,$(HANDOFF)/$(1)/work,view_$(corner),env CORNER=$(corner) LEVEL=view \
	  TOP_LIB=$(HANDOFF)/$(1)/export_unit/export_unit_$(corner).lib TOP_NETLIST=$(HANDOFF)/$(1)/export_unit/export_unit.v \
	  SDC_FILE=$(7) WORK_DIR=$(HANDOFF)/$(1)/work FIGURES_FILE=$(HANDOFF)/$(1)/work/flat_$(corner).txt \
	  TABLE_FILE=$(HANDOFF)/$(1)/work/port_paths_$(corner).txt $(PNR) flow/handoff/port_paths.tcl))

.PHONY: handoff-compare-$(1)
handoff-compare-$(1): $(HANDOFF)/$(1)/work/port_paths_SS.txt $(HANDOFF)/$(1)/work/port_paths_FF.txt
	@cat $$^

# The flow's slice views, as the top was built and signed off on them, against
# a session on the same database, one corner each
$(foreach corner,SS FF,
.PHONY: handoff-view-arcs-$(1)-$(corner)
handoff-view-arcs-$(1)-$(corner):
	$$(call not_older,$(3)/export_slice_$(corner).lib $(3)/export_slice_views.sdc,$(2)/6_final.odb $(2)/6_final.spef)
	$$(call run_stage,$(HANDOFF)/view_arcs,$(1)_$(corner),env $(SLICE_ENV) BUILD_DIR=$(2) CORNER=$(corner) \
	  VIEW_SDC=$(3)/export_slice_views.sdc MARGINS_FILE=$(HANDOFF)/view_arcs/$(1)_$(corner).margins \
	  $(PNR) flow/handoff/view_arcs.tcl)
	python3 flow/handoff/view_arcs.py --lib $(3)/export_slice_$(corner).lib \
	  --margins $(HANDOFF)/view_arcs/$(1)_$(corner).margins --tolerance $(VIEW_ARC_TOLERANCE) \
	  --out $(HANDOFF)/view_arcs/$(1)_$(corner).rpt
)

endef

$(eval $(call handoff_revision,A0,$(HANDOFF_SLICE_A0),$(HANDOFF_SLICE_VIEWS_A0),$(HANDOFF_TOP_A0),$(word 1,$(HANDOFF_SDC_A0)),$(word 2,$(HANDOFF_SDC_A0)),$(word 3,$(HANDOFF_SDC_A0)),$(word 4,$(HANDOFF_SDC_A0))))
$(eval $(call handoff_revision,B0,$(HANDOFF_SLICE_B0),$(HANDOFF_SLICE_VIEWS_B0),$(HANDOFF_TOP_B0),$(word 1,$(HANDOFF_SDC_A0)),$(word 2,$(HANDOFF_SDC_A0)),$(word 3,$(HANDOFF_SDC_A0)),$(word 4,$(HANDOFF_SDC_A0))))
$(eval $(call handoff_revision,$(GRADE),$(GRADE_SLICE),$(GRADE_SLICE)/views,$(GRADE_TOP),$(GRADE_SLICE_SDC),$(GRADE_SLICE_SHIFT),$(GRADE_TOP_SDC),$(GRADE_TOP_SHIFT)))

# ------------------------------------------------------------------------------
# Entry points
# ------------------------------------------------------------------------------
# The pin order in the documents is A0's. The revisions are built one after the
# other, so that no more than one session of THREADS threads runs at a time.
.PHONY: handoff handoff-views handoff-compare
.NOTPARALLEL: handoff-views

# The layouts of both revisions are brought up to date first, in a make of
# their own, and the views are then taken from them as they lie.
handoff:
	$(MAKE) slice-gds top-gds b0-gds grade-gds
	$(MAKE) handoff-views

# The pin orders in the documents are A0's, which the 1 GHz grade's floorplans
# read, and the grade must give the same.
handoff-views: handoff-A0 handoff-B0 handoff-$(GRADE)
	$(MAKE) pin-order-docs
	cmp $(HANDOFF)/A0/export_slice/export_slice_pins.csv $(HANDOFF)/$(GRADE)/export_slice/export_slice_pins.csv
	cmp $(HANDOFF)/A0/export_unit/export_unit_pins.csv $(HANDOFF)/$(GRADE)/export_unit/export_unit_pins.csv

.PHONY: pin-order-docs
pin-order-docs: $(HANDOFF)/A0/export_slice/export_slice_pins.csv $(HANDOFF)/A0/export_unit/export_unit_pins.csv
	@cmp -s $(word 1,$^) doc/export_slice_pins.csv || { cp $(word 1,$^) doc/export_slice_pins.csv; echo "pin order: doc/export_slice_pins.csv written"; }
	@cmp -s $(word 2,$^) doc/export_unit_pins.csv || { cp $(word 2,$^) doc/export_unit_pins.csv; echo "pin order: doc/export_unit_pins.csv written"; }

handoff-compare: handoff-compare-A0

# Every corner of both revisions is run, and a miss fails the target at the end.
.PHONY: handoff-view-arcs
handoff-view-arcs:
	status=0; \
	$(foreach revision,A0 B0,$(foreach corner,SS FF,$(MAKE) handoff-view-arcs-$(revision)-$(corner) || status=1; )) \
	exit $$status

# The view check on cut-down cases: a matching view passes, the adder gap
# fails, its correction passes, and a correction of too many arcs stops.
VIEW_ARCS_CASES := build/view_arcs_cases
VIEW_ARCS       := python3 flow/handoff/view_arcs.py --lib tests/cases/view_arcs_slice.lib
.PHONY: view-arcs-cases
view-arcs-cases:
	@mkdir -p $(VIEW_ARCS_CASES)
	$(VIEW_ARCS) --margins tests/cases/view_arcs_match.txt --tolerance 5 --out $(VIEW_ARCS_CASES)/match.rpt
	if $(VIEW_ARCS) --margins tests/cases/view_arcs_adder_gap.txt --tolerance 5 \
	  --out $(VIEW_ARCS_CASES)/gap.rpt > $(VIEW_ARCS_CASES)/gap.log; then \
	  echo "view-arcs-cases: the adder gap passed"; exit 1; fi
	grep -q 'FAIL, 2 arcs beyond 5.00 ps' $(VIEW_ARCS_CASES)/gap.log
	$(VIEW_ARCS) --margins tests/cases/view_arcs_adder_gap.txt --tolerance 0.05 \
	  --correct $(VIEW_ARCS_CASES)/corrected.lib --out $(VIEW_ARCS_CASES)/corrected.rpt
	grep -q '"87.33,89.05"' $(VIEW_ARCS_CASES)/corrected.lib
	if $(VIEW_ARCS) --margins tests/cases/view_arcs_adder_gap.txt --tolerance 0.05 --max-moved 1 \
	  --correct $(VIEW_ARCS_CASES)/refused.lib --out $(VIEW_ARCS_CASES)/refused.rpt; then \
	  echo "view-arcs-cases: a correction of too many arcs was written"; exit 1; fi
	@echo "view-arcs-cases: pass"
