# protocol models of the memory schedule, checked with rumur (run by hand)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_CPUS ?= 0-3
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# each run: source model, constants changed from the file, expected outcome,
# and the covers that cannot occur at that size
MODEL_RUNS := resend schedule pipeline lanes4 resend-as-written pipeline-as-written

model_source_resend := resend
model_consts_resend :=
model_expect_resend := pass
model_unreached_resend := read held by a full read bank|write-back replaces the pending write|write-back and drain|write-back, pending write waits|drain and refill on one edge|pending write waits for the read

model_source_schedule := resend
model_consts_schedule := BANKS=2 ADDRESSES=3 FRAMES=1 WINDOW=2 QUIET_SLOTS=14
model_expect_schedule := pass
model_unreached_schedule := resend hit past a newer beat of another frame

model_source_pipeline := pipeline
model_consts_pipeline :=
model_expect_pipeline := pass
model_unreached_pipeline := read held by a full read bank|write-back replaces the pending write|write-back, pending write waits|drain and refill on one edge|pending write waits for the read

model_source_lanes4 := pipeline
model_consts_lanes4 := HALF_RATE=true DEPTH=6 QUIET_CYCLES=26
model_expect_lanes4 := pass
model_unreached_lanes4 := $(model_unreached_pipeline)|read held by the pending write|write-back supersedes the pending write|write-back and drain

# with HOLD_IN_FLIGHT=false a read waits only for W and P, so a second read of
# a pixel within four slots sees the word from before the first one's write
model_source_resend-as-written := resend
model_consts_resend-as-written := HOLD_IN_FLIGHT=false
model_expect_resend-as-written := pre-update word differs from the golden word

model_source_pipeline-as-written := pipeline
model_consts_pipeline-as-written := HOLD_IN_FLIGHT=false
model_expect_pipeline-as-written := pre-update word differs from the golden word

.PHONY: model model-rumur
.SECONDARY: $(foreach run,$(MODEL_RUNS),$(addprefix $(MODEL_OUT)/$(run),.m .c .verifier))

model: $(foreach run,$(MODEL_RUNS),$(MODEL_OUT)/$(run).log)
	@printf '%-21s %-21s %s\n' run result 'states, rules and time'
	@for run in $(MODEL_RUNS); do \
	  printf '%-21s %-21s %s\n' $$run "$$(cat $(MODEL_OUT)/$$run.result)" \
	    "$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_OUT)/$$run.log)"; \
	done

model-rumur:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

model_const = ^  $(word 1,$(subst =, ,$(1))): $(word 2,$(subst =, ,$(1)));

$(MODEL_OUT)/%.m: $(MODEL_DIR)/resend.m $(MODEL_DIR)/pipeline.m $(MODEL_DIR)/model.mk
	@mkdir -p $(@D)
	sed -E $(foreach c,$(model_consts_$*),-e 's/^  $(word 1,$(subst =, ,$(c))): .*;/  $(word 1,$(subst =, ,$(c))): $(word 2,$(subst =, ,$(c)));/') \
	  $(if $(model_unreached_$*),-e '/cover "($(model_unreached_$*))"/d') \
	  $(MODEL_DIR)/$(model_source_$*).m > $@.tmp
	@$(foreach c,$(model_consts_$*),grep -q '$(call model_const,$(c))' $@.tmp || { echo "$*: no constant $(c)"; exit 1; };) true
	@mv $@.tmp $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m | model-rumur
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a log is kept only when the outcome is the expected one
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.verifier
	@rm -f $@ $(@:.log=.result)
	@timeout $(MODEL_TIMEOUT) taskset -c $(MODEL_CPUS) $< 2>&1 | grep -v 'states explored' > $@.run; \
	status=$${PIPESTATUS[0]}; \
	expect='$(model_expect_$*)'; \
	if [ $$status = 124 ]; then \
	  echo "$*: no result within $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$$expect" = pass ] && [ $$status = 0 ]; then \
	  echo pass > $(@:.log=.result); \
	elif [ "$$expect" != pass ] && [ $$status = 1 ] && grep -q "$$expect" $@.run; then \
	  echo 'fails (as expected)' > $(@:.log=.result); \
	else \
	  echo "$*: unexpected result (exit $$status), see $@.run"; exit 1; \
	fi; \
	mv $@.run $@
