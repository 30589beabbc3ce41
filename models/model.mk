# ============================================================================
# model.mk
# Model checking of the grant and bank protocols
# ============================================================================

MODEL_DIR   ?= build/models
MODEL_TIME  ?= 300
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck --colour off

# ----------------------------------------------------------------------------
# Runs: model, constant settings, expected result
# ----------------------------------------------------------------------------

# Protocol checks that must pass
grant_a0_MODEL        := grant_protocol
grant_a0_SET          := ROOM_B0=false
grant_a0_EXPECT       := pass
grant_b0_MODEL        := grant_protocol
grant_b0_SET          := ROOM_B0=true
grant_b0_EXPECT       := pass

bank_a0_d2_MODEL      := bank_pipeline
bank_a0_d2_SET        := THRESHOLD=2 B0_ENGINE=false WB_DEPTH=2
bank_a0_d2_EXPECT     := pass
bank_a0_d3_MODEL      := bank_pipeline
bank_a0_d3_SET        := THRESHOLD=2 B0_ENGINE=false WB_DEPTH=3
bank_a0_d3_EXPECT     := pass
bank_b0_d2_MODEL      := bank_pipeline
bank_b0_d2_SET        := THRESHOLD=1 B0_ENGINE=true WB_DEPTH=2
bank_b0_d2_EXPECT     := pass
bank_b0_d3_MODEL      := bank_pipeline
bank_b0_d3_SET        := THRESHOLD=1 B0_ENGINE=true WB_DEPTH=3
bank_b0_d3_EXPECT     := pass

rate_a0_d2_MODEL      := bank_pipeline
rate_a0_d2_SET        := KINDS=3 RATE_PATTERN=true THRESHOLD=2 B0_ENGINE=false WB_DEPTH=2
rate_a0_d2_EXPECT     := pass
rate_a0_d3_MODEL      := bank_pipeline
rate_a0_d3_SET        := KINDS=3 RATE_PATTERN=true THRESHOLD=2 B0_ENGINE=false WB_DEPTH=3
rate_a0_d3_EXPECT     := pass
rate_b0_q4_MODEL      := bank_pipeline
rate_b0_q4_SET        := KINDS=3 RATE_PATTERN=true QUEUE_DEPTH=4 THRESHOLD=2 B0_ENGINE=true WB_DEPTH=2
rate_b0_q4_EXPECT     := pass
bank_b0_q4_MODEL      := bank_pipeline
bank_b0_q4_SET        := QUEUE_DEPTH=4 THRESHOLD=2 B0_ENGINE=true WB_DEPTH=2
bank_b0_q4_EXPECT     := pass

# Queue bypass, as built
bypass_a0_d4_MODEL    := bank_pipeline
bypass_a0_d4_SET      := BYPASS=true THRESHOLD=2 B0_ENGINE=false WB_DEPTH=4
bypass_a0_d4_EXPECT   := pass
bypass_b0_d2_MODEL    := bank_pipeline
bypass_b0_d2_SET      := BYPASS=true THRESHOLD=1 B0_ENGINE=true WB_DEPTH=2
bypass_b0_d2_EXPECT   := pass
bypass_b0_d4_MODEL    := bank_pipeline
bypass_b0_d4_SET      := BYPASS=true THRESHOLD=1 B0_ENGINE=true WB_DEPTH=4
bypass_b0_d4_EXPECT   := pass
bypass_rate_a0_d2_MODEL  := bank_pipeline
bypass_rate_a0_d2_SET    := KINDS=3 RATE_PATTERN=true BYPASS=true THRESHOLD=2 B0_ENGINE=false WB_DEPTH=2
bypass_rate_a0_d2_EXPECT := pass
bypass_rate_a0_d4_MODEL  := bank_pipeline
bypass_rate_a0_d4_SET    := KINDS=3 RATE_PATTERN=true BYPASS=true THRESHOLD=2 B0_ENGINE=false WB_DEPTH=4
bypass_rate_a0_d4_EXPECT := pass
bypass_rate_b0_d2_MODEL  := bank_pipeline
bypass_rate_b0_d2_SET    := KINDS=3 RATE_PATTERN=true BYPASS=true THRESHOLD=1 B0_ENGINE=true WB_DEPTH=2
bypass_rate_b0_d2_EXPECT := pass
bypass_rate_b0_d4_MODEL  := bank_pipeline
bypass_rate_b0_d4_SET    := KINDS=3 RATE_PATTERN=true BYPASS=true THRESHOLD=1 B0_ENGINE=true WB_DEPTH=4
bypass_rate_b0_d4_EXPECT := pass

# Both ports on one cell across a release and a new grant, age order
share_a0_d2_MODEL     := bank_pipeline
share_a0_d2_SET       := SHARED_CELLS=true AGE_ORDER=true BYPASS=true THRESHOLD=2 B0_ENGINE=false WB_DEPTH=2
share_a0_d2_EXPECT    := pass
share_b0_d2_MODEL     := bank_pipeline
share_b0_d2_SET       := SHARED_CELLS=true AGE_ORDER=true BYPASS=true THRESHOLD=1 B0_ENGINE=true WB_DEPTH=2
share_b0_d2_EXPECT    := pass
share_b0_d4_MODEL     := bank_pipeline
share_b0_d4_SET       := SHARED_CELLS=true AGE_ORDER=true BYPASS=true THRESHOLD=1 B0_ENGINE=true WB_DEPTH=4
share_b0_d4_EXPECT    := pass

# Known counterexamples, each of which must still be found
rate_b0_d2_MODEL      := bank_pipeline
rate_b0_d2_SET        := KINDS=3 RATE_PATTERN=true THRESHOLD=1 B0_ENGINE=true WB_DEPTH=2
rate_b0_d2_EXPECT     := full export rate
rate_b0_d3_MODEL      := bank_pipeline
rate_b0_d3_SET        := KINDS=3 RATE_PATTERN=true THRESHOLD=1 B0_ENGINE=true WB_DEPTH=3
rate_b0_d3_EXPECT     := full export rate
grant_no_clamp_MODEL  := grant_protocol
grant_no_clamp_SET    := CLAMP_COUNT=false
grant_no_clamp_EXPECT := slot granted to two workgroups
grant_seq_MODEL       := grant_protocol
grant_seq_SET         := MAX_WAITING=5
grant_seq_EXPECT      := two heads hold next_seq
bank_eco2_MODEL       := bank_pipeline
bank_eco2_SET         := THRESHOLD=2 B0_ENGINE=true WB_DEPTH=2
bank_eco2_EXPECT      := export queue overflow
bypass_eco2_MODEL     := bank_pipeline
bypass_eco2_SET       := BYPASS=true THRESHOLD=2 B0_ENGINE=true WB_DEPTH=4
bypass_eco2_EXPECT    := export queue overflow
share_turn_a0_d2_MODEL   := bank_pipeline
share_turn_a0_d2_SET     := SHARED_CELLS=true AGE_ORDER=false BYPASS=true THRESHOLD=2 B0_ENGINE=false WB_DEPTH=2
share_turn_a0_d2_EXPECT  := no lost or reordered write
share_turn_b0_d2_MODEL   := bank_pipeline
share_turn_b0_d2_SET     := SHARED_CELLS=true AGE_ORDER=false BYPASS=true THRESHOLD=1 B0_ENGINE=true WB_DEPTH=2
share_turn_b0_d2_EXPECT  := no lost or reordered write

MODEL_RUNS := grant_a0 grant_b0 \
              bank_a0_d2 bank_a0_d3 bank_b0_d2 bank_b0_d3 bank_b0_q4 \
              rate_a0_d2 rate_a0_d3 rate_b0_q4 \
              bypass_a0_d4 bypass_b0_d2 bypass_b0_d4 \
              bypass_rate_a0_d2 bypass_rate_a0_d4 bypass_rate_b0_d2 bypass_rate_b0_d4 \
              share_a0_d2 share_b0_d2 share_b0_d4 \
              rate_b0_d2 rate_b0_d3 grant_no_clamp grant_seq bank_eco2 bypass_eco2 \
              share_turn_a0_d2 share_turn_b0_d2

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

.PHONY: model model-tool $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))
	@echo "model: $(words $(MODEL_RUNS)) runs as expected"

model-tool:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

# Each constant override must match exactly one line, so that a renamed
# constant fails the run instead of checking the default. The verifier's
# status is caught with || because the top Makefile runs recipes with
# errexit, which would otherwise end every run that finds its counterexample.
$(addprefix model-,$(MODEL_RUNS)): model-%: model-tool
	@mkdir -p $(MODEL_DIR)
	@cp models/$($*_MODEL).m $(MODEL_DIR)/$*.m
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  test "$$(grep -c "^  $$name *:" $(MODEL_DIR)/$*.m)" = 1 \
	    || { echo "model $*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name *:.*;/  $$name : $$value;/" $(MODEL_DIR)/$*.m; \
	done
	@rumur $(RUMUR_FLAGS) -o $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	@cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 && status=0 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$*.log | tail -1 || true); \
	if [ $$status = 124 ]; then echo "model $*: cut off after $(MODEL_TIME) s"; exit 1; fi; \
	if [ "$($*_EXPECT)" = pass ]; then \
	  if [ $$status = 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	    echo "model $*: pass, $$states in $$seconds s"; \
	  else \
	    echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; \
	  fi; \
	else \
	  if [ $$status != 0 ] && grep -q '$($*_EXPECT)' $(MODEL_DIR)/$*.log; then \
	    echo "model $*: counterexample found ($($*_EXPECT)), $$states in $$seconds s"; \
	  else \
	    echo "model $*: FAIL, expected counterexample not found"; exit 1; \
	  fi; \
	fi
