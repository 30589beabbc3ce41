# ==============================================================================
# grade.mk: the 1 GHz grade, B0's function implemented afresh at both levels
# ==============================================================================
# The grade runs the stages of flow.mk and top.mk in a make of its own, with
# the build folders, constraints, RTL and settings below in place of A0's.
# make grade-TARGET makes TARGET of the grade: grade-slice-place,
# grade-top-gds and so on.

GRADE       := 1ghz
GRADE_DIR   := build/$(GRADE)
GRADE_SLICE := $(GRADE_DIR)/export_slice
GRADE_TOP   := $(GRADE_DIR)/export_unit

GRADE_SLICE_SDC   := constraints/export_slice_1ghz_func.sdc
GRADE_SLICE_SHIFT := constraints/export_slice_1ghz_shift.sdc
GRADE_TOP_SDC     := constraints/export_unit_1ghz_func.sdc
GRADE_TOP_SHIFT   := constraints/export_unit_1ghz_shift.sdc

# The grade's own stages, each of which sources the 850 MHz stage where it
# changes nothing, so that those scripts count in its stamps too. The
# outlines are A0's.
# The pins of both levels stand where A0's do, from the committed pin orders.
GRADE_SLICE_FLOW := flow/export_slice_1ghz
GRADE_TOP_FLOW   := flow/export_unit_1ghz
GRADE_SETTINGS ?=
GRADE_SETTINGS += SLICE_FLOW=$(GRADE_SLICE_FLOW) \
                  SLICE_COMMON="$(sort $(wildcard $(GRADE_SLICE_FLOW)/*.tcl flow/export_slice/*.tcl)) flow/common.tcl \
                                tools/layout_procs.tcl flow/eco/layout.tcl flow/frozen_pins.tcl doc/export_slice_pins.csv" \
                  TOP_SETUP_MARGIN=30 TOP_ROUTE_SETUP_MARGIN=15 \
                  TOP_FLOW=$(GRADE_TOP_FLOW) \
                  TOP_COMMON="$(sort $(wildcard $(GRADE_TOP_FLOW)/*.tcl flow/export_unit/*.tcl)) flow/common.tcl \
                              tools/layout_procs.tcl flow/eco/layout.tcl flow/frozen_pins.tcl doc/export_unit_pins.csv $(GRADE_SLICE_LIBS)"

# The top reads the slice's Liberty as the hand-off corrects it (flow/handoff.mk),
# since the view writer leaves out paths through an adder's carry-to-sum arc.
GRADE_SLICE_LIBS = $(foreach corner,SS TT FF,$(HANDOFF)/$(GRADE)/export_slice/export_slice_$(corner).lib)

GRADE_VARS = SLICE=$(GRADE_SLICE) TOP=$(GRADE_TOP) \
             $(foreach corner,SS TT FF,SLICE_LIB_$(corner)=$(HANDOFF)/$(GRADE)/export_slice/export_slice_$(corner).lib) \
             SLICE_SDC=$(GRADE_SLICE_SDC) SLICE_SHIFT=$(GRADE_SLICE_SHIFT) \
             TOP_SDC=$(GRADE_TOP_SDC) TOP_SHIFT=$(GRADE_TOP_SHIFT) \
             TOP_SYNTH_SDC=constraints/export_unit_1ghz_synth.sdc \
             SLICE_RTL="$(GRADE_SLICE_RTL)" TOP_RTL="$(GRADE_TOP_RTL)" \
             $(GRADE_SETTINGS)

# ------------------------------------------------------------------------------
# RTL and design descriptions: B0's, with the grade's timing patches, period and
# constraints
# ------------------------------------------------------------------------------
# The grade's RTL is a copy of B0's with the timing-only patches of eco/1ghz
# applied, each of which keeps every port's cycle behaviour.
GRADE_PERIOD_NS := 1.0
GRADE_PATCHES   := $(sort $(wildcard eco/1ghz/*.patch))
GRADE_SLICE_RTL := $(patsubst $(B0_DIR)/rtl/%,$(GRADE_DIR)/rtl/%,$(B0_SLICE_RTL))
GRADE_TOP_RTL   := $(patsubst $(B0_DIR)/rtl/%,$(GRADE_DIR)/rtl/%,$(B0_TOP_RTL))

# B0's stamp holds the hash of its RTL and design descriptions, which the
# list of files alone does not change with.
$(GRADE_DIR)/stamps/rtl: $(B0_DIR)/stamps/rtl $(B0_DIR)/files.f $(GRADE_PATCHES) flow/grade_design.py FORCE
	$(call stamp,$(GRADE_PERIOD_NS) $(GRADE_SLICE_SDC) $(GRADE_TOP_SDC))

$(GRADE_DIR)/files.f: $(GRADE_DIR)/stamps/rtl
	rm -rf $(GRADE_DIR)/rtl
	cp -r $(B0_DIR)/rtl $(GRADE_DIR)/rtl
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_DIR) -p1 --quiet --forward < $$patch; done
	for level in export_slice export_unit; do \
	  sed 's|"$(B0_DIR)/rtl/|"$(GRADE_DIR)/rtl/|' $(B0_DIR)/$$level.json > $(GRADE_DIR)/$$level.b0.json; done
	python3 flow/grade_design.py $(GRADE_DIR)/export_slice.b0.json $(GRADE_PERIOD_NS) $(GRADE_SLICE_SDC) \
	  $(GRADE_DIR)/export_slice.json
	python3 flow/grade_design.py $(GRADE_DIR)/export_unit.b0.json $(GRADE_PERIOD_NS) $(GRADE_TOP_SDC) \
	  $(GRADE_DIR)/export_unit.json
	sed 's|^$(B0_DIR)/rtl/|$(GRADE_DIR)/rtl/|' $(B0_DIR)/files.f > $@

$(GRADE_DIR)/export_slice.json $(GRADE_DIR)/export_unit.json $(sort $(GRADE_SLICE_RTL) $(GRADE_TOP_RTL)): \
  $(GRADE_DIR)/files.f ;

.PHONY: grade-rtl
grade-rtl: $(GRADE_DIR)/files.f

grade-%: grade-rtl
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# ------------------------------------------------------------------------------
# Layouts, function and early sign-off of the grade
# ------------------------------------------------------------------------------
.PHONY: grade-gds grade-function grade-early grade-signoff-views
grade-gds: grade-rtl
	$(MAKE) --no-print-directory slice-gds $(GRADE_VARS)
	$(MAKE) --no-print-directory $(GRADE_SLICE_LIBS)
	$(MAKE) --no-print-directory top-gds $(GRADE_VARS)

# Lock, design and bench of both grade levels, for CI: the locked bench at the
# grade's period
grade-function: grade-rtl
	status=0; \
	signoff run signoff/export_slice_1ghz.toml --only lock,design,bench -j $(THREADS) \
	  --out build/signoff/function_slice_1ghz || status=1; \
	signoff run signoff/export_unit_1ghz.toml --only lock,design,bench -j $(THREADS) \
	  --out build/signoff/function_top_1ghz || status=1; \
	exit $$status

# Both grade levels placed, and the early run of each
grade-early: grade-rtl
	$(MAKE) --no-print-directory slice-gds $(GRADE_VARS)
	$(MAKE) --no-print-directory $(GRADE_SLICE_LIBS)
	$(MAKE) --no-print-directory top-place $(GRADE_VARS)
	signoff run signoff/export_slice_1ghz.toml --early $(GRADE_SLICE)/3_place.def -j $(THREADS) \
	  --out build/signoff/early_export_slice_1ghz
	signoff run signoff/export_unit_1ghz.toml --early $(GRADE_TOP)/3_place.def -j $(THREADS) \
	  --out build/signoff/early_export_unit_1ghz

# ------------------------------------------------------------------------------
# Own checks of the grade
# ------------------------------------------------------------------------------
# The grade's layouts, runs and constraints, B0's RTL, the grade's IR shares,
# and a grant loop that needs only to close in one cycle
GRADE_CHECK_INPUTS := CHECKS_DIR=$(CURDIR)/build/checks_$(GRADE) \
                      CHECK_SLICE_DEF=$(GRADE_SLICE)/6_final.def CHECK_TOP_DEF=$(GRADE_TOP)/6_final.def \
                      CHECK_SLICE_NETLIST=$(GRADE_SLICE)/6_final.v SLICE_LEF=$(GRADE_SLICE)/views/export_slice.lef \
                      SIGNOFF_SLICE=build/signoff/export_slice_$(GRADE) SIGNOFF_TOP=build/signoff/export_unit_$(GRADE) \
                      TOP_RTL="$(GRADE_TOP_RTL)" TOP_SDC=$(GRADE_TOP_SDC) TOP_SHIFT=$(GRADE_TOP_SHIFT) \
                      IR_SLICE=0.8 IR_TOP=2.2 LOOP_SLACK=0

.PHONY: grade-checks
grade-checks:
	$(MAKE) --no-print-directory checks $(GRADE_CHECK_INPUTS)
