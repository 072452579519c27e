# PROTOCOL MODELS
# Run outside CI. Each verifier is limited to five minutes, and a run that
# times out or fails to build fails.

MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CASES := $(wildcard tests/cases/model/*.patch)

# verify MODEL_FILE into MODEL_OUT/NAME, expecting "No error found"
define model_run
	mkdir -p $(2)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(2)/$(3).c $(1)
	cc -O2 -mcx16 -o $(2)/$(3) $(2)/$(3).c -lpthread
	/usr/bin/time -f "$(3): %e s, %M KB" -o $(2)/$(3).time timeout $(MODEL_TIMEOUT) $(2)/$(3) > $(2)/$(3).log 2>&1 \
	  || { grep -A3 'error trace for' $(2)/$(3).log; tail -5 $(2)/$(3).log; echo "$(3): FAIL"; exit 1; }
	grep -q 'No error found' $(2)/$(3).log || { echo "$(3): no result"; exit 1; }
	@grep -A2 'State Space Explored' $(2)/$(3).log | tail -1 | sed 's/^[[:space:]]*/$(3): /'
	@cat $(2)/$(3).time
endef

model-rumur:
	command -v rumur > /dev/null || apt-get install -y rumur
.PHONY: model-rumur

# The message model runs twice: two sets of one way (two lines under
# back-invalidation at once), and one set of one way with two entries, where
# every caching miss of the other line evicts.
# The cycle model also runs twice. The full-size run leaves out the liveness
# property, because the verifier's final liveness pass is single-threaded and
# does not end within the limit at 10 million states. The liveness run lets
# host 1 start one request.
model: model-rumur
	$(call model_run,model/reloc_msg.m,$(MODEL_OUT),reloc_msg)
	mkdir -p $(MODEL_OUT)/evict
	sed -e 's/^  SET_COUNT: 2; /  SET_COUNT: 1; /' -e 's/^  ENTRY_COUNT: 3; /  ENTRY_COUNT: 2; /' \
	  model/reloc_msg.m > $(MODEL_OUT)/evict/reloc_msg_evict.m
	grep -q '^  SET_COUNT: 1; ' $(MODEL_OUT)/evict/reloc_msg_evict.m
	grep -q '^  ENTRY_COUNT: 2; ' $(MODEL_OUT)/evict/reloc_msg_evict.m
	$(call model_run,$(MODEL_OUT)/evict/reloc_msg_evict.m,$(MODEL_OUT)/evict,reloc_msg_evict)
	mkdir -p $(MODEL_OUT)/safety
	sed -e '/^liveness "every request completes"/,/^  !Busy();/d' \
	  model/reloc_pipe.m > $(MODEL_OUT)/safety/reloc_pipe.m
	! grep -q '^liveness' $(MODEL_OUT)/safety/reloc_pipe.m
	$(call model_run,$(MODEL_OUT)/safety/reloc_pipe.m,$(MODEL_OUT)/safety,reloc_pipe)
	mkdir -p $(MODEL_OUT)/live
	sed -e 's/^  SECOND_HOST_REQUESTS: 2; /  SECOND_HOST_REQUESTS: 1; /' \
	  model/reloc_pipe.m > $(MODEL_OUT)/live/reloc_pipe_live.m
	grep -q '^  SECOND_HOST_REQUESTS: 1; ' $(MODEL_OUT)/live/reloc_pipe_live.m
	grep -q '^liveness' $(MODEL_OUT)/live/reloc_pipe_live.m
	$(call model_run,$(MODEL_OUT)/live/reloc_pipe_live.m,$(MODEL_OUT)/live,reloc_pipe_live)
.PHONY: model

# Each case seeds one fault into a copy of the models. The verifier must fail
# with the message that the case's Expect line names.
model-faults: model-rumur
	@for patch in $(MODEL_CASES); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(MODEL_OUT)/faults/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r model $$dir/; \
	  patch -s -p1 -d $$dir < $$patch || exit 1; \
	  file=$$(sed -n 's/^+++ b\///p' $$patch | head -1); \
	  expect=$$(sed -n 's/^Expect: //p' $$patch); \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$dir/verifier.c $$dir/$$file > $$dir/rumur.log 2>&1 \
	    || { cat $$dir/rumur.log; exit 1; }; \
	  cc -O2 -mcx16 -o $$dir/verifier $$dir/verifier.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$dir/verifier > $$dir/verifier.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -Eq "$$expect" $$dir/verifier.log; then \
	    echo "$$name: caught ($$(grep -Em1 "$$expect" $$dir/verifier.log | sed 's/^[[:space:]]*//'))"; \
	  else \
	    echo "$$name: NOT CAUGHT (exit $$status)"; exit 1; \
	  fi; \
	done
.PHONY: model-faults
