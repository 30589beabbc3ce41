# ==============================================================================
# equiv.mk: eqcheck of the placed slice netlist against its RTL
# ==============================================================================

EQUIV_WALL_S := 900
EQUIV_JOB    := tools/equiv_job.yaml
EQUIV_DIR    := $(SLICE)/equiv
EQUIV_BAD    := $(SLICE)/equiv_bad

# ------------------------------------------------------------------------------
# Reference, netlist copy and job
# ------------------------------------------------------------------------------
# The SRAM stays a box, compared at its pins, because its Liberty view has no
# function. The RTL ties scan_out low and layout drives it from the chains, so
# the port is taken off both sides and scan_en is held low.
# $(call equiv_inputs,DIR,NETLIST_EDIT)
define equiv_inputs
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@$(SYNTH) ref --top export_slice $(addprefix --lib ,$(LIB_SS)) --blackbox fakeram_256x128 \
	  --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(SLICE_RTL) > $(1)/ref.log 2>&1
	@sed -e '/^    scan_out,$$/d' -e 's/^ output \[1:0\] scan_out;/ wire [1:0] scan_out;/' $(2) \
	  $(SLICE)/3_place.v > $(1)/in/net.v
	@grep -q '^ wire \[1:0\] scan_out;' $(1)/in/net.v
	@sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(LIB_SS)))|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	  -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(1)/job.yaml
endef

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the resolved folder with its inputs one below.
# $(call equiv_run,DIR)
define equiv_run
	@cd -P $(1); status=0; \
	  /usr/bin/time -f 'wall_s %e peak_kb %M' -o eqcheck.time $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  echo $$status > eqcheck.status; tail -n 1 eqcheck.out; cat eqcheck.time
endef

space := $(empty) $(empty)
comma := ,

# ------------------------------------------------------------------------------
# Placed slice
# ------------------------------------------------------------------------------
.PHONY: slice-equiv slice-equiv-bad
slice-equiv: $(SLICE)/3_place.odb
	$(call equiv_inputs,$(EQUIV_DIR),)
	$(call equiv_run,$(EQUIV_DIR))
	@test "$$(cat $(EQUIV_DIR)/eqcheck.status)" = 0

# One gate of the netlist changed, which eqcheck must find (exit 1).
slice-equiv-bad: $(SLICE)/3_place.odb
	$(call equiv_inputs,$(EQUIV_BAD),-f tests/cases/export_slice_gate_swap.sed)
	@! sed -f tests/cases/export_slice_gate_swap.sed $(SLICE)/3_place.v | cmp -s - $(SLICE)/3_place.v
	$(call equiv_run,$(EQUIV_BAD))
	@test "$$(cat $(EQUIV_BAD)/eqcheck.status)" = 1
