# ==============================================================================
# sim.mk: testbench runs in the simulator and in Verilator
# ==============================================================================

SIM_DIR      ?= build/sim
SIM_TOP      := export_unit_tb
SIM_PERIOD   := 1.176
SIM_SOURCES  := $(shell cat tb/files.f) tb/asap7_icg_model.sv

# the clock gate cell is modelled here; sign-off brings the kit's own model
SIM_FILES    := tb/asap7_icg_model.sv -f tb/files.f

# ------------------------------------------------------------------------------
# Runs, as listed in the bench section of design.json
# ------------------------------------------------------------------------------
SIM_RUNS     := workload grant_burst random-1 random-2 bank_conflict kind_by_kind \
                space_wrap illegal core_reset fab_reset registers corners

ARGS_workload       := +test=workload
ARGS_grant_burst    := +test=grant_burst
ARGS_random-1       := +test=random +seed=1
ARGS_random-2       := +test=random +seed=2
ARGS_bank_conflict  := +test=bank_conflict
ARGS_kind_by_kind   := +test=kind_by_kind
ARGS_space_wrap     := +test=space_wrap
ARGS_illegal        := +test=illegal
ARGS_core_reset     := +test=core_reset +fab_reset_edges=7 +core_start_ns=40
ARGS_fab_reset      := +test=fab_reset +fab_reset_edges=29 +core_start_ns=125 +fab_start_ns=387
ARGS_registers      := +test=registers +fab_reset_edges=3 +core_start_ns=1.0
ARGS_corners        := +test=corners +fab_reset_edges=2

# Random power-up states of the design. Each simulator draws its own, so the
# seeds differ; each is one with which the RTL before the power-up repair fails.
STATE_core_reset    := --two-state=random:2 --two-state-module export_unit
STATE_fab_reset     := --two-state=random:4 --two-state-module export_unit
STATE_registers     := --two-state=random:25 --two-state-module export_unit
STATE_corners       := --two-state=random:3 --two-state-module export_unit

VSTATE_core_reset   := +verilator+rand+reset+2 +verilator+seed+1
VSTATE_fab_reset    := +verilator+rand+reset+2 +verilator+seed+1
VSTATE_registers    := +verilator+rand+reset+2 +verilator+seed+17
VSTATE_corners      := +verilator+rand+reset+2 +verilator+seed+1

# extra plusargs for every run, for example SIM_ARGS=+rev=b0
SIM_ARGS     ?=

.PHONY: sim sim-verilator $(addprefix sim-,$(SIM_RUNS))

# ------------------------------------------------------------------------------
# Simulator, four-state
# ------------------------------------------------------------------------------
sim: $(addprefix sim-,$(SIM_RUNS))

$(addprefix sim-,$(SIM_RUNS)): sim-%:
	@mkdir -p $(SIM_DIR)/logs
	$(SIM) sim $(SIM_FILES) --top $(SIM_TOP) --seed 1 --cache $(SIM_DIR)/cache \
	  $(ARGS_$*) $(STATE_$*) $(SIM_ARGS) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/logs/$*.log \
	  || { tail -20 $(SIM_DIR)/logs/$*.log; exit 1; }
	@grep FIGURE $(SIM_DIR)/logs/$*.log || true
	@tail -1 $(SIM_DIR)/logs/$*.log | grep -x 'BENCH PASS'

# ------------------------------------------------------------------------------
# B0 revision, on the RTL copy with the ECO patches (make b0-rtl)
# ------------------------------------------------------------------------------
SIM_RUNS_B0  := $(SIM_RUNS)

.PHONY: sim-b0 $(addprefix sim-b0-,$(SIM_RUNS_B0))

sim-b0: $(addprefix sim-b0-,$(SIM_RUNS_B0))

$(addprefix sim-b0-,$(SIM_RUNS_B0)): sim-b0-%: b0-rtl
	@mkdir -p $(SIM_DIR)/logs
	$(SIM) sim tb/asap7_icg_model.sv -f $(B0_DIR)/files.f --top $(SIM_TOP) --seed 1 \
	  --cache $(SIM_DIR)/cache-b0-$* $(ARGS_$*) $(STATE_$*) +rev=b0 +period_ns=$(SIM_PERIOD) \
	  > $(SIM_DIR)/logs/b0-$*.log || { tail -20 $(SIM_DIR)/logs/b0-$*.log; exit 1; }
	@grep FIGURE $(SIM_DIR)/logs/b0-$*.log || true
	@tail -1 $(SIM_DIR)/logs/b0-$*.log | grep -x 'BENCH PASS'

# The A0 RTL, whose ready falls one entry late for a B0 engine, must fail.
.PHONY: sim-b0-bad

sim-b0-bad:
	@mkdir -p $(SIM_DIR)/logs
	! $(SIM) sim $(SIM_FILES) --top $(SIM_TOP) --seed 1 --cache $(SIM_DIR)/cache-b0-bad \
	  $(ARGS_bank_conflict) +rev=b0 +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/logs/b0-bad.log
	grep -q '^BENCH FAIL' $(SIM_DIR)/logs/b0-bad.log
	@grep -m1 '^BENCH FAIL' $(SIM_DIR)/logs/b0-bad.log

# ------------------------------------------------------------------------------
# Power-up with a late fabric clock, from several random states
# ------------------------------------------------------------------------------
# The core leaves reset and takes requests while the fabric clock is still
# stopped. Each seed draws its own random state of export_unit, and every run
# is made before the target fails.
POWER_UP_ARGS   := +test=power_up +fab_reset_edges=29 +core_start_ns=125 +fab_start_ns=387
POWER_UP_SEEDS  := 1 2 3 4 5 6 7 8
POWER_UP_STATE   = --two-state=random:$(1) --two-state-module export_unit

# $(call power_up_verdict,LOG,NAME) prints a run's verdict and its first failure
power_up_verdict = result=$$(grep -E '^(BENCH PASS|BENCH FAIL [0-9]+ errors)$$' $(1) | tail -1 || true); \
  printf '%-22s %s\n' $(2) "$${result:-no verdict}"; \
  [ "$$result" = "BENCH PASS" ] || { failed=1; grep -m1 '^BENCH FAIL ' $(1) | cut -c1-300 || true; };

.PHONY: sim-power-up sim-b0-power-up

sim-power-up:
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; \
	$(foreach seed,$(POWER_UP_SEEDS), \
	  $(SIM) sim $(SIM_FILES) --top $(SIM_TOP) --seed 1 --cache $(SIM_DIR)/cache-power-up \
	    $(POWER_UP_ARGS) $(call POWER_UP_STATE,$(seed)) +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/logs/power-up-$(seed).log 2>&1 || true; \
	  $(call power_up_verdict,$(SIM_DIR)/logs/power-up-$(seed).log,power-up-$(seed))) \
	exit $$failed

sim-b0-power-up: b0-rtl
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; \
	$(foreach seed,$(POWER_UP_SEEDS), \
	  $(SIM) sim tb/asap7_icg_model.sv -f $(B0_DIR)/files.f --top $(SIM_TOP) --seed 1 \
	    --cache $(SIM_DIR)/cache-b0-power-up $(POWER_UP_ARGS) $(call POWER_UP_STATE,$(seed)) +rev=b0 \
	    +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/logs/b0-power-up-$(seed).log 2>&1 || true; \
	  $(call power_up_verdict,$(SIM_DIR)/logs/b0-power-up-$(seed).log,b0-power-up-$(seed))) \
	exit $$failed

# ------------------------------------------------------------------------------
# Verilator, as sign-off builds and runs the bench
# ------------------------------------------------------------------------------
VERILATOR_BIN := $(SIM_DIR)/verilator/V$(SIM_TOP)

$(VERILATOR_BIN): $(SIM_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  $(SIM_FILES) --top $(SIM_TOP) -Mdir $(SIM_DIR)/verilator

# every run is made, and the target fails if any run did
sim-verilator: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; \
	$(foreach run,$(SIM_RUNS), \
	  $(VERILATOR_BIN) $(ARGS_$(run)) $(VSTATE_$(run)) $(SIM_ARGS) +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/logs/verilator-$(run).log 2>&1 || true; \
	  result=$$(grep -E '^(BENCH PASS|BENCH FAIL)' $(SIM_DIR)/logs/verilator-$(run).log | tail -1 || true); \
	  printf '%-16s %s\n' $(run) "$${result:-no verdict}"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1;) \
	exit $$failed
