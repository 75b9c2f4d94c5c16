# -----------------------------------------------------------------------------
# model.mk : Murphi model checks of the header protocol
# -----------------------------------------------------------------------------

MODEL_SRC     := model/murphi
MODEL_OUT     := build/model
MODEL_RUMUR   := rumur --threads 1 --pack-state off --deadlock-detection stuttering
MODEL_CC      := cc -O2 -mcx16
MODEL_TIMEOUT := 300

# Runs as model:run name:constant settings. The message model is cut down
# from the plan's size, which takes longer than five minutes: without flush
# the second channel has one credit, with flush each channel has one. The
# pipeline model is cut down too: three requests with a response port that
# never stalls, no fill probes and no progress pass, and two requests with
# everything.
MODEL_RUNS := \
  zsa_messages:protocol:FLUSH=0,LAST_CREDITS=1 \
  zsa_messages:flush:SLICE=1 \
  zsa_lookup:pipeline:STALLS=0,PROBES=0,PROGRESS=0 \
  zsa_lookup:response:CLIENTS=2

# Failing variants as model:run name:constant settings:error it must report
MODEL_VARIANTS := \
  zsa_messages:no_free:VARIANT=1,FLUSH=0,LAST_CREDITS=1:slice.overflow \
  zsa_messages:open_fill:VARIANT=2,FLUSH=0,LAST_CREDITS=1:stale.header.line \
  zsa_messages:flush_no_wait:VARIANT=3,SLICE=1:flush.DONE.before \
  zsa_lookup:no_close_bubble:VARIANT=1,STALLS=0,PROBES=0:stale.header.line \
  zsa_lookup:release_on_join:VARIANT=2,PROBES=0:request.neither.lost.nor.doubled \
  zsa_lookup:hit_dropped:VARIANT=3,CLIENTS=2:request.neither.lost.nor.doubled \
  zsa_lookup:open_before_push:VARIANT=4,STALLS=0,PROBES=0:replay.buffer.overrun

# model_build(model, run, settings): copy the model with its constants set,
# then generate and compile its verifier
define model_build
  base=$(MODEL_OUT)/$$model-$$run; \
  cp $(MODEL_SRC)/$$model.m $$base.m; \
  for setting in $$(echo "$$settings" | tr ',' ' '); do \
    key=$${setting%%=*}; value=$${setting#*=}; \
    grep -qE "^ *$$key *: *[0-9]+;" $$base.m || { echo "model: no constant $$key in $$model"; exit 1; }; \
    sed -i -E "s/^( *$$key *: *)[0-9]+;/\1$$value;/" $$base.m; \
  done; \
  $(MODEL_RUMUR) -o $$base.c $$base.m || exit 1; \
  $(MODEL_CC) -o $$base $$base.c -lpthread || exit 1
endef

.PHONY: model model-variants

# The verifier prints "No error found." only when every invariant, assertion,
# cover and liveness property holds and no deadlock was seen.
model:
	@command -v rumur >/dev/null || { echo "model: rumur not installed"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	@for item in $(MODEL_RUNS); do \
	  model=$${item%%:*}; rest=$${item#*:}; run=$${rest%%:*}; settings=$${rest#*:}; \
	  $(model_build); \
	  echo "model: $$model $$run $$settings"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; \
	  status=$$?; \
	  grep -E 'cover|states, ' $$base.log; \
	  echo "model: $$model $$run exit $$status in $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$base.log; then \
	    grep -A2 -E 'error trace|failed|deadlock' $$base.log | head -20; \
	    echo "model: $$model $$run FAILED, see $$base.log"; exit 1; \
	  fi; \
	done

# Each variant must fail with its own error. Its trace stays in the log.
model-variants:
	@command -v rumur >/dev/null || { echo "model-variants: rumur not installed"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	@for item in $(MODEL_VARIANTS); do \
	  model=$${item%%:*}; rest=$${item#*:}; run=$${rest%%:*}; rest=$${rest#*:}; \
	  settings=$${rest%%:*}; expect=$${rest#*:}; \
	  $(model_build); \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ] || ! grep -qE "$$expect" $$base.log; then \
	    echo "model-variants: $$model $$run did not report $$expect (exit $$status)"; exit 1; \
	  fi; \
	  echo "model-variants: $$model $$run fails as expected"; \
	  grep -E 'failed|Rule .* fired|states, ' $$base.log; \
	done
