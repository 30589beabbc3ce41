# ==============================================================================
# checks.mk: own checks of the targets that sign-off does not measure
# ==============================================================================

include tools/four_state.mk

CHECKS_DIR ?= $(CURDIR)/build/checks
CHECKS_RUN := mkdir -p $(CHECKS_DIR)/logs &&

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# Placed layouts until the routed ones exist. The top netlist is written from
# its DEF, since the top's placement writes none. Layout files are never
# prerequisites here, because the flow's stamps would rebuild their stages.
CHECK_SLICE_DEF     ?= $(SLICE)/3_place.def
CHECK_TOP_DEF       ?= $(TOP)/3_place.def
CHECK_SLICE_NETLIST ?= $(SLICE)/3_place.v
CHECK_TOP_NETLIST   ?= $(CHECKS_DIR)/export_unit.v
SIGNOFF_SLICE       ?= build/signoff/export_slice
SIGNOFF_TOP         ?= build/signoff/export_unit

CHECK_CELL_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CHECK_LEFS      := $(CHECK_CELL_LEFS) $(SRAM_LEF) $(SLICE_LEF)

# Every Vt, so that a later swap to SLVT still simulates.
CELL_MODEL_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ, \
                     $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_*VT_TT_nldm_*.lib*))
CELL_MODELS     := $(CHECKS_DIR)/cells.v
GATE_MODELS     := $(CHECKS_DIR)/clock_gates.v

$(GATE_MODELS): checks/gate_models.py
	@mkdir -p $(@D)
	python3 checks/gate_models.py $@ $(CHECK_CELL_LEFS)

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------
# The slice outline is sized once from the synthesized netlist, and placement,
# the clock tree and repair add cells later, so utilization is held to 46%
# within 4 points, as the floorplan check does.
TARGET_ARGS := --utilization 46 --tolerance 4 --channel 12 --slvt 25 \
               --slice-cells 26000 --top-cells 14000 --total-cells 222000 --srams 48

# Static IR drop in percent of the supply, shared between the levels
IR_SLICE := 1.0
IR_TOP   := 2.0
IR_TOTAL := 3.0

# Offset of each slice's register mean clock arrival from the band's, in ps
CLOCK_OFFSET := 30

# Grant-loop setup slack at SS kept for ECO 1, in ps
LOOP_SLACK := 235

.PHONY: checks checks-bad check-scan check-scan-slice check-scan-top check-reset check-reset-unit \
        check-reset-slice check-targets check-ir check-flat check-flat-trial check-scan-bad \
        check-reset-bad check-targets-bad check-ir-bad check-flat-bad

CHECKS     := check-scan-slice check-scan-top check-reset-unit check-reset-slice check-targets \
              check-ir check-flat
CHECKS_BAD := check-scan-bad check-reset-bad check-targets-bad check-ir-bad check-flat-bad check-supply-wiring-bad

# Every check runs even after one fails.
checks:
	@status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; \
	  echo "checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status

checks-bad:
	@status=0; for check in $(CHECKS_BAD); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; \
	  exit $$status

# ------------------------------------------------------------------------------
# Shared inputs
# ------------------------------------------------------------------------------
$(CELL_MODELS): $(CELL_MODEL_LIBS)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(CELL_MODEL_LIBS); write_verilog -noattr $@.new"
	mv $@.new $@

$(CHECKS_DIR)/export_unit.v: FORCE
	@mkdir -p $(@D)/logs
	env DEF_FILE=$(CHECK_TOP_DEF) NETLIST_FILE=$@ MACRO_LEFS="$(SRAM_LEF) $(SLICE_LEF)" \
	  openroad -no_init -no_splash -exit checks/write_netlist.tcl > $(@D)/logs/export_unit_netlist.log 2>&1

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
SCAN_SHIFT = python3 checks/scan_shift.py --cell-models $(CELL_MODELS) --gate-model $(GATE_MODELS) \
             --testbench checks/scan_shift_tb.sv --threads $(THREADS) $(addprefix --lef ,$(CHECK_LEFS))

check-scan: check-scan-slice check-scan-top

check-scan-slice: $(CELL_MODELS) $(GATE_MODELS)
	$(CHECKS_RUN) $(SCAN_SHIFT) --level slice --netlist $(CHECK_SLICE_NETLIST) --work $(CHECKS_DIR)/scan_slice \
	  | tee $(CHECKS_DIR)/logs/scan_slice.log

# The slices' own netlists stand in the top, so chains 0 to 15 are shifted too.
check-scan-top: $(CELL_MODELS) $(GATE_MODELS) $(CHECK_TOP_NETLIST)
	$(CHECKS_RUN) $(SCAN_SHIFT) --level top --netlist $(CHECK_TOP_NETLIST) \
	  --block export_slice=$(CHECK_SLICE_NETLIST) --work $(CHECKS_DIR)/scan_top \
	  | tee $(CHECKS_DIR)/logs/scan_top.log

# One flop whose scan enable is tied low breaks its chain in shift.
check-scan-bad: $(CELL_MODELS) $(GATE_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_bad
	sed -f tests/cases/export_slice_scan_enable_open.sed $(CHECK_SLICE_NETLIST) > $(CHECKS_DIR)/scan_bad/export_slice.v
	if $(SCAN_SHIFT) --level slice --netlist $(CHECKS_DIR)/scan_bad/export_slice.v \
	  --work $(CHECKS_DIR)/scan_bad > $(CHECKS_DIR)/scan_bad/check.log; then status=0; else status=$$?; fi; \
	  cat $(CHECKS_DIR)/scan_bad/check.log; \
	  test $$status -eq 1 && grep -q "^FAIL chain" $(CHECKS_DIR)/scan_bad/check.log

# ------------------------------------------------------------------------------
# Four-state outputs after reset
# ------------------------------------------------------------------------------
RESET_UNIT_FILES  := tb/asap7_icg_model.sv tb/fakeram_256x128.v $(TOP_RTL) checks/reset_x_unit_tb.sv
RESET_SLICE_FILES := $(CELL_MODELS) $(PLATFORM_DIR)/verilog/stdcell/empty.v $(GATE_MODELS) \
                     tb/fakeram_256x128.v rtl/export_pkg.sv \
                     $(CHECK_SLICE_NETLIST) checks/reset_x_slice_tb.sv

check-reset: check-reset-unit check-reset-slice

check-reset-unit:
	$(CHECKS_RUN) python3 checks/reset_x.py --level export_unit --log $(CHECKS_DIR)/logs/reset_unit_sim.log -- \
	  $(call four_state_sim,$(RESET_UNIT_FILES),reset_x_unit_tb,$(CHECKS_DIR)/reset_unit)

check-reset-slice: $(CELL_MODELS) $(GATE_MODELS)
	$(CHECKS_RUN) python3 checks/reset_x.py --level export_slice --log $(CHECKS_DIR)/logs/reset_slice_sim.log -- \
	  $(call four_state_sim,$(RESET_SLICE_FILES),reset_x_slice_tb,$(CHECKS_DIR)/reset_slice)

# A read port whose data-valid register has no reset keeps it unknown.
RESET_BAD := $(CHECKS_DIR)/reset_bad

check-reset-bad:
	@mkdir -p $(RESET_BAD)
	sed -f tests/cases/read_port_no_valid_reset.sed rtl/read_port.sv > $(RESET_BAD)/read_port.sv
	cmp -s rtl/read_port.sv $(RESET_BAD)/read_port.sv && { echo "the case changed nothing"; exit 1; } || true
	if python3 checks/reset_x.py --level export_unit --log $(RESET_BAD)/sim.log -- \
	  $(call four_state_sim,$(subst rtl/read_port.sv,$(RESET_BAD)/read_port.sv,$(RESET_UNIT_FILES)),reset_x_unit_tb,$(RESET_BAD)/cache) \
	  > $(RESET_BAD)/check.log; then status=0; else status=$$?; fi; \
	  cat $(RESET_BAD)/check.log; \
	  test $$status -eq 1 && grep -q "^FAIL export_unit pa_pos_rdata_valid" $(RESET_BAD)/check.log

# ------------------------------------------------------------------------------
# Floorplan and cell figures
# ------------------------------------------------------------------------------
TARGETS = python3 checks/targets.py $(addprefix --lef ,$(CHECK_LEFS)) $(TARGET_ARGS)

check-targets:
	$(CHECKS_RUN) $(TARGETS) --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF) \
	  | tee $(CHECKS_DIR)/logs/targets.log

# A slice placed in SLVT alone breaks the Vt share at every level.
check-targets-bad:
	@mkdir -p $(CHECKS_DIR)/targets_bad
	sed -f tests/cases/export_slice_all_slvt.sed $(CHECK_SLICE_DEF) > $(CHECKS_DIR)/targets_bad/export_slice.def
	if $(TARGETS) --slice-def $(CHECKS_DIR)/targets_bad/export_slice.def --top-def $(CHECK_TOP_DEF) \
	  > $(CHECKS_DIR)/targets_bad/check.log; then status=0; else status=$$?; fi; \
	  cat $(CHECKS_DIR)/targets_bad/check.log; \
	  test $$status -eq 1 && grep -q "^FAIL SLVT share, slice" $(CHECKS_DIR)/targets_bad/check.log

# ------------------------------------------------------------------------------
# IR drop over both levels
# ------------------------------------------------------------------------------
IR_SUM = python3 checks/ir_sum.py --total $(IR_TOTAL)

check-ir:
	$(CHECKS_RUN) $(IR_SUM) --level export_slice $(SIGNOFF_SLICE)/report.json $(IR_SLICE) \
	  --level export_unit $(SIGNOFF_TOP)/report.json $(IR_TOP) | tee $(CHECKS_DIR)/logs/ir.log

# The top's VDD over its share, and the sum over 3%
check-ir-bad:
	@mkdir -p $(CHECKS_DIR)/ir_bad
	if $(IR_SUM) --level export_slice tests/cases/ir_export_slice_report.json $(IR_SLICE) \
	  --level export_unit tests/cases/ir_export_unit_report.json $(IR_TOP) \
	  > $(CHECKS_DIR)/ir_bad/check.log; then status=0; else status=$$?; fi; \
	  cat $(CHECKS_DIR)/ir_bad/check.log; \
	  test $$status -eq 1 && grep -q "^FAIL ir drop summed VDD" $(CHECKS_DIR)/ir_bad/check.log

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
FLAT_TIMING = python3 checks/flat_timing.py --libs-ss "$(LIB_SS)" --libs-ff "$(LIB_FF)" \
              --shift-sdc $(TOP_SHIFT) --offset $(CLOCK_OFFSET) --loop $(LOOP_SLACK)

check-flat:
	$(CHECKS_RUN) $(FLAT_TIMING) --func-sdc $(TOP_SDC) --slice-dir $(SIGNOFF_SLICE) --top-dir $(SIGNOFF_TOP) \
	  --work $(CHECKS_DIR)/flat -- $(PNR) checks/flat_timing.tcl | tee $(CHECKS_DIR)/logs/flat.log

# The placed netlists with ideal wires and clocks; this tries the script and
# judges nothing.
check-flat-trial: $(CHECK_TOP_NETLIST)
	-$(CHECKS_RUN) $(FLAT_TIMING) --func-sdc $(TOP_SDC) --trial --slice-netlist $(CHECK_SLICE_NETLIST) \
	  --top-netlist $(CHECK_TOP_NETLIST) --work $(CHECKS_DIR)/flat_trial -- $(PNR) checks/flat_timing.tcl

# One slice clocked 40 ps late, and the sequencer's credits 300 ps late, on the
# placed netlists
check-flat-bad: $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS_DIR)/flat_bad
	cat $(TOP_SDC) tests/cases/export_unit_late_slice.sdc tests/cases/export_unit_slow_loop.sdc \
	  > $(CHECKS_DIR)/flat_bad/func.sdc
	if $(FLAT_TIMING) --func-sdc $(CHECKS_DIR)/flat_bad/func.sdc --trial --slice-netlist $(CHECK_SLICE_NETLIST) \
	  --top-netlist $(CHECK_TOP_NETLIST) --work $(CHECKS_DIR)/flat_bad -- $(PNR) checks/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat_bad/check.log; then status=0; else status=$$?; fi; \
	  cat $(CHECKS_DIR)/flat_bad/check.log; \
	  test $$status -eq 1 && grep -q "^FAIL clock offset SS u_slice3" $(CHECKS_DIR)/flat_bad/check.log \
	  && grep -q "^FAIL grant loop SS" $(CHECKS_DIR)/flat_bad/check.log

# ------------------------------------------------------------------------------
# Supply wiring of the B0 slice against A0's
# ------------------------------------------------------------------------------
# The slice's grid shares M1 to M6 with signal wires, where the sign-off
# command's frozen layers cannot hold it, so its special wiring is compared
# here. Both DEFs are read where they lie.
SUPPLY_START ?= $(SLICE)/6_final.def
SUPPLY_FINAL ?= $(B0_SLICE)/6_final.def
SUPPLY_WIRING := python3 checks/supply_wiring.py

.PHONY: check-supply-wiring check-supply-wiring-bad supply-wiring-cases
check-supply-wiring:
	$(CHECKS_RUN) $(SUPPLY_WIRING) --start $(SUPPLY_START) --final $(SUPPLY_FINAL) \
	  | tee $(CHECKS_DIR)/logs/supply_wiring.log

# The B0 slice with one VDD strap on M6 moved by a track must fail.
check-supply-wiring-bad:
	@mkdir -p $(CHECKS_DIR)/supply_bad
	sed -f tests/cases/supply_wiring_moved_strap.sed $(SUPPLY_FINAL) > $(CHECKS_DIR)/supply_bad/export_slice.def
	if $(SUPPLY_WIRING) --start $(SUPPLY_START) --final $(CHECKS_DIR)/supply_bad/export_slice.def \
	  > $(CHECKS_DIR)/supply_bad/check.log; then status=0; else status=$$?; fi; \
	  cat $(CHECKS_DIR)/supply_bad/check.log; \
	  test $$status -eq 1 && grep -q "^FAIL supply wiring VDD: 1 of" $(CHECKS_DIR)/supply_bad/check.log

# The same on a cut-down grid, for CI: equal files pass, the moved strap fails.
SUPPLY_CASES := build/supply_wiring_cases
supply-wiring-cases:
	@mkdir -p $(SUPPLY_CASES)
	$(SUPPLY_WIRING) --start tests/cases/supply_wiring_slice.def --final tests/cases/supply_wiring_slice.def
	sed -f tests/cases/supply_wiring_moved_strap.sed tests/cases/supply_wiring_slice.def > $(SUPPLY_CASES)/moved.def
	cmp -s tests/cases/supply_wiring_slice.def $(SUPPLY_CASES)/moved.def && { echo "the case changed nothing"; exit 1; } || true
	if $(SUPPLY_WIRING) --start tests/cases/supply_wiring_slice.def --final $(SUPPLY_CASES)/moved.def \
	  > $(SUPPLY_CASES)/moved.log; then echo "supply-wiring-cases: the moved strap passed"; exit 1; fi
	cat $(SUPPLY_CASES)/moved.log
	grep -q "^FAIL supply wiring VDD: 1 of 6 elements" $(SUPPLY_CASES)/moved.log
	@echo "supply-wiring-cases: pass"
