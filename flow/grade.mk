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
GRADE_SLICE_FLOW := flow/export_slice_1ghz
GRADE_SETTINGS ?=
GRADE_SETTINGS += SLICE_FLOW=$(GRADE_SLICE_FLOW) \
                  SLICE_COMMON="$(sort $(wildcard $(GRADE_SLICE_FLOW)/*.tcl flow/export_slice/*.tcl)) flow/common.tcl"

GRADE_VARS = SLICE=$(GRADE_SLICE) TOP=$(GRADE_TOP) \
             SLICE_SDC=$(GRADE_SLICE_SDC) SLICE_SHIFT=$(GRADE_SLICE_SHIFT) \
             TOP_SDC=$(GRADE_TOP_SDC) TOP_SHIFT=$(GRADE_TOP_SHIFT) \
             SLICE_RTL="$(B0_SLICE_RTL)" TOP_RTL="$(B0_TOP_RTL)" \
             $(GRADE_SETTINGS)

# ------------------------------------------------------------------------------
# Design descriptions: B0's, with the grade's period and constraints
# ------------------------------------------------------------------------------
GRADE_PERIOD_NS := 1.0

$(GRADE_DIR)/export_slice.json: $(B0_DIR)/files.f flow/grade_design.py
	@mkdir -p $(@D)
	python3 flow/grade_design.py $(B0_DIR)/export_slice.json $(GRADE_PERIOD_NS) $(GRADE_SLICE_SDC) $@

$(GRADE_DIR)/export_unit.json: $(B0_DIR)/files.f flow/grade_design.py
	@mkdir -p $(@D)
	python3 flow/grade_design.py $(B0_DIR)/export_unit.json $(GRADE_PERIOD_NS) $(GRADE_TOP_SDC) $@

.PHONY: grade-rtl
grade-rtl: $(B0_DIR)/files.f $(GRADE_DIR)/export_slice.json $(GRADE_DIR)/export_unit.json

grade-%: grade-rtl
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# ------------------------------------------------------------------------------
# Layouts, function and early sign-off of the grade
# ------------------------------------------------------------------------------
.PHONY: grade-gds grade-function grade-early grade-signoff-views
grade-gds: grade-rtl
	$(MAKE) --no-print-directory slice-gds top-gds $(GRADE_VARS)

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
	$(MAKE) --no-print-directory slice-place top-place $(GRADE_VARS)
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
                      TOP_RTL="$(B0_TOP_RTL)" TOP_SDC=$(GRADE_TOP_SDC) TOP_SHIFT=$(GRADE_TOP_SHIFT) \
                      IR_SLICE=0.8 IR_TOP=2.2 LOOP_SLACK=0

.PHONY: grade-checks
grade-checks:
	$(MAKE) --no-print-directory checks $(GRADE_CHECK_INPUTS)
