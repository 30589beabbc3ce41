# ==============================================================================
# four_state.mk: simulator command of the reset check
# ==============================================================================

# $(call four_state_sim,FILES,TOP,CACHE) runs in four states from X, with the
# cells' timing off.
four_state_sim = $(SIM) sim $(1) --top $(2) --seed 1 -nospecify --cache $(3)
