# PROTOCOL MODELS
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

MODEL_FLAGS_owner_tag_protocol   := --deadlock-detection stuck
MODEL_FLAGS_lane_pipeline        := --deadlock-detection off --pack-state off
MODEL_MUTANTS_owner_tag_protocol := 1 2 3 4 5 6
MODEL_MUTANTS_lane_pipeline      := 1 2 3 4 5 6 7 8

MODEL_TARGETS := model-owner_tag_protocol model-lane_pipeline

.PHONY: model $(MODEL_TARGETS)
model: $(MODEL_TARGETS)

# The design must pass, and every mutant must end in an error trace. A
# time-out, a crash or a missing tool fails the target.
$(MODEL_TARGETS): model-%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	tail -n 4 $(MODEL_BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "FAIL $*: exit status $$status, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
	@for mutant in $(MODEL_MUTANTS_$*); do \
	  name=$*_mutant$$mutant; \
	  sed "s/^  MUTANT: 0;/  MUTANT: $$mutant;/" $< > $(MODEL_BUILD)/$$name.m; \
	  grep -q "^  MUTANT: $$mutant;" $(MODEL_BUILD)/$$name.m || exit 1; \
	  rumur --quiet --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error trace' $(MODEL_BUILD)/$$name.log; then \
	    echo "FAIL $*: mutant $$mutant not caught (exit status $$status)"; exit 1; \
	  fi; \
	  echo "mutant $$mutant caught: $$(grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	done
