# ---------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points of the export unit
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
THREADS     ?= 4

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/b0.mk
include flow/grade.mk
include flow/handoff.mk
include tools/sim.mk
include models/model.mk
include checks/checks.mk

# ---------------------------------------------------------------------------
# Entry points
# ---------------------------------------------------------------------------

.PHONY: help ci function slice-function top-function early images handoff signoff

help:
	@echo "make ci             every check of a landing"
	@echo "make function       testbench, coverage and mutants under the sign-off command, both levels"
	@echo "make sim            every testbench run in the simulator"
	@echo "make sim-b0         testbench runs of the B0 revision on the patched RTL"
	@echo "make sim-power-up   power-up with a late fabric clock from eight random states (sim-b0-power-up: B0)"
	@echo "make slice-place    slice flow through placement"
	@echo "make top-place      top flow through placement"
	@echo "make early          early sign-off of both placed levels"
	@echo "make signoff        A0, B0 and the 1 GHz grade, both levels to GDS, a whole sign-off run of each, and the own checks"
	@echo "make b0-gds         B0 layouts of both levels by ECO on the A0 layouts"
	@echo "make grade-gds      layouts of both levels of the 1 GHz grade (make grade-TARGET: any flow target of it)"
	@echo "make grade-checks   own checks of the 1 GHz grade, after make signoff"
	@echo "make checks         own checks: scan shift, four-state, targets, IR sum, flat timing"
	@echo "make checks-bad     each own check on its bad case, which it must fail"
	@echo "make model          protocol models, outside CI"
	@echo "make images         layout pictures for the documents"
	@echo "make release        the release bars of every configuration, after make signoff"
	@echo "make handoff        GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and revisions"
	@echo "make handoff-compare  the top's A0 Liberty against flat timing on port paths"

# ---------------------------------------------------------------------------
# Function, by the sign-off command
# ---------------------------------------------------------------------------
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function: top-function slice-function

top-function:
	signoff run signoff/export_unit.toml --only $(FUNCTION_CHECKS) -j $(THREADS) \
	  --out build/signoff/function_export_unit

slice-function:
	signoff run signoff/export_slice.toml --only $(FUNCTION_CHECKS) -j $(THREADS) \
	  --out build/signoff/function_export_slice

# ---------------------------------------------------------------------------
# Early sign-off of both placed levels
# ---------------------------------------------------------------------------
early: $(SLICE)/3_place.def $(TOP)/3_place.def
	signoff run signoff/export_slice.toml --early $(SLICE)/3_place.def -j $(THREADS) \
	  --out build/signoff/early_export_slice
	signoff run signoff/export_unit.toml --early $(TOP)/3_place.def -j $(THREADS) \
	  --out build/signoff/early_export_unit

# ---------------------------------------------------------------------------
# Sign-off of both levels, then the own checks on the final layouts
# ---------------------------------------------------------------------------
FINAL_CHECK_INPUTS := CHECK_SLICE_DEF=$(SLICE)/6_final.def CHECK_TOP_DEF=$(TOP)/6_final.def \
                      CHECK_SLICE_NETLIST=$(SLICE)/6_final.v

# B0 reads the B0 layouts and runs, and its grant loop has no reserve left.
B0_CHECK_INPUTS := CHECKS_DIR=$(CURDIR)/build/checks_b0 \
                   CHECK_SLICE_DEF=$(B0_SLICE)/6_final.def CHECK_TOP_DEF=$(B0_TOP)/6_final.def \
                   CHECK_SLICE_NETLIST=$(B0_SLICE)/6_final.v SLICE_LEF=$(B0_SLICE_VIEWS)/export_slice.lef \
                   SIGNOFF_SLICE=build/signoff/export_slice_b0 SIGNOFF_TOP=build/signoff/export_unit_b0 \
                   TOP_RTL="$(B0_TOP_RTL)" LOOP_SLACK=0

# SIGNOFF_JOBS sets the sign-off command's cores alone; THREADS, which the flow
# reads, stays pinned so that the layouts repeat. RELEASE and RECORD name the
# configurations whose whole run applies the release bars or writes its figures
# to the record. A release compares with the record, so a level is recorded in
# a run before its first release.
#
# A whole run is a make target of its own, and each top's follows its slice's,
# since a top's levels check reads its slice's whole run. SIGNOFF_STREAMS sets
# how many whole runs go side by side, each with SIGNOFF_JOBS cores: 1 runs them
# one after the other. A top's run takes 10 to 13 GB, and three tops side by
# side did not fit in 47 GB, so 2 streams is the most for such a machine. The
# grade comes first in the list, since its top has the longest way to a
# release: a record, then the release bars. A run that fails is written to
# build/signoff/failed and the next one starts all the same.
SIGNOFF_JOBS    ?= $(THREADS)
SIGNOFF_STREAMS ?= 1
SIGNOFF_CONFIGS := export_slice_1ghz export_slice export_unit_1ghz export_slice_b0 export_unit export_unit_b0
RELEASE ?=
RECORD  ?=
signoff_flags = $(if $(filter $(1),$(RELEASE)),--release) $(if $(filter $(1),$(RECORD)),--record)

signoff: slice-gds top-gds b0-gds grade-gds
	status=0; \
	$(MAKE) signoff-views || status=1; \
	$(MAKE) top-bumps-check || status=1; \
	$(MAKE) grade-top-bumps-check || status=1; \
	rm -rf build/signoff/failed; mkdir -p build/signoff/failed; \
	$(MAKE) -j $(SIGNOFF_STREAMS) $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) || status=1; \
	if [ -n "$$(ls build/signoff/failed)" ]; then echo "whole runs failed: $$(ls build/signoff/failed)"; status=1; fi; \
	$(MAKE) checks $(FINAL_CHECK_INPUTS) || status=1; \
	$(MAKE) checks $(B0_CHECK_INPUTS) || status=1; \
	$(MAKE) check-supply-wiring CHECKS_DIR=$(CURDIR)/build/checks_b0 || status=1; \
	$(MAKE) grade-checks || status=1; \
	exit $$status

# The whole runs, on layouts that are already built
.PHONY: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	mkdir -p build/signoff/failed
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(call signoff_flags,$*) || touch build/signoff/failed/$*
signoff-run-export_unit: signoff-run-export_slice
signoff-run-export_unit_b0: signoff-run-export_slice_b0
signoff-run-export_unit_1ghz: signoff-run-export_slice_1ghz

# The tops' sign-off reads each slice's Liberty as the hand-off corrects it.
.PHONY: signoff-views
signoff-views: $(foreach revision,A0 B0 $(GRADE),$(addprefix $(HANDOFF)/$(revision)/export_slice/,$(HANDOFF_SLICE_LIBS)))

# The release bars on each configuration, on the layouts that make signoff
# built and judged
.PHONY: release $(addprefix release-,$(SIGNOFF_CONFIGS))
release: $(addprefix release-,$(SIGNOFF_CONFIGS))
$(addprefix release-,$(SIGNOFF_CONFIGS)): release-%:
	signoff run signoff/$*.toml --release -j $(SIGNOFF_JOBS)

# Lock, design and bench of the B0 configurations, for CI
.PHONY: b0-function b0-slice-function b0-top-function
b0-function: b0-slice-function b0-top-function

b0-slice-function b0-top-function: b0-%-function: b0-rtl
	signoff run signoff/export_$(if $(filter slice,$*),slice,unit)_b0.toml --only lock,design,bench -j $(THREADS) \
	  --out build/signoff/function_$*_b0

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci: tools-check
	$(MAKE) function
	$(MAKE) -j 2 b0-function grade-function
	$(MAKE) -j $(THREADS) sim-b0 sim-b0-bad sim-power-up sim-b0-power-up
	$(MAKE) slice-place slice-check slice-check-bad
	$(MAKE) slice-equiv slice-equiv-bad
	$(MAKE) top-place flow-check-faults
	$(MAKE) early
	$(MAKE) grade-early
	$(MAKE) view-arcs-cases
	$(MAKE) supply-wiring-cases
	@echo "ci: every check passed"

# ---------------------------------------------------------------------------
# Pictures for the documents
# ---------------------------------------------------------------------------
# Generated from the placed layouts; the committed copies are scaled down.
images: $(SLICE)/placed.png $(TOP)/placed.png grade-slice-image grade-top-image
	convert $(SLICE)/placed.png -resize 900x doc/images/export_slice_placed.png
	convert $(TOP)/placed.png -resize 260x doc/images/export_unit_placed.png
	convert $(GRADE_SLICE)/placed.png -resize 900x doc/images/export_slice_1ghz_placed.png
	convert $(GRADE_TOP)/placed.png -resize 260x doc/images/export_unit_1ghz_placed.png
