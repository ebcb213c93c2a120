# ------------------------------------------------------------------
# model.mk: Murphi model runs for make model
# ------------------------------------------------------------------

MODEL_DIR     ?= model/murphi
MODEL_BUILD   ?= build/murphi
MODEL_RUN     := MODEL_THREADS=4 MODEL_TIMEOUT=300 $(MODEL_DIR)/run_model.sh

MESSAGES      := $(MODEL_DIR)/lre_messages.m
PIPELINE      := $(MODEL_DIR)/lre_slice_pipe.m

# Each copy with a switch false must fail with the named message, so
# every check is seen to fail once. All runs go one after another to
# keep to four threads.
.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "FAIL model: rumur is not installed"; exit 1; }
	@failed=0; \
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages pass stuck || failed=1; \
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages_laps pass stuck \
	  WRITES=6 LAPS=2 PROGRESS=false || failed=1; \
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages_progress pass stuck \
	  FAILURES=0 WRITES=6 || failed=1; \
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages_no_renumber \
	  "recovery took a record that an earlier recovery discarded" stuck \
	  RENUMBER_AT_RECOVERY=false || failed=1; \
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages_no_checkpoint_wait \
	  "a write whose log write was accepted is lost after recovery" stuck \
	  CHECKPOINT_WAITS=false || failed=1; \
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages_no_noop \
	  'liveness property "host writes progress" violated' off \
	  NOOP_ON_CONFLICT=false FAILURES=0 LAPS=0 || failed=1; \
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages_stale_limit \
	  deadlock stuck \
	  LIMIT_FOLLOWS_HEAD=false FAILURES=0 || failed=1; \
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages_plain_superseding \
	  "a write whose log write was accepted is lost after recovery" stuck \
	  MODULAR_SUPERSEDING=false || failed=1; \
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) slice_pipe pass off || failed=1; \
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) slice_pipe_progress pass off \
	  REQUESTS=5 PROGRESS=true || failed=1; \
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) slice_pipe_no_bypass_clear \
	  "replay clear erased a newer write" off \
	  S3_BYPASS=false HOST_LINES=1 HOST_READS=false || failed=1; \
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) slice_pipe_no_bypass_write \
	  "write accepted over the live entry of another line" off \
	  S3_BYPASS=false REQUESTS=4 || failed=1; \
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) slice_pipe_list_at_push \
	  "read returns a home copy that is not the newest write" off \
	  LIST_AT_DECISION=false REQUESTS=4 || failed=1; \
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) slice_pipe_reserve_four \
	  "conflict queue overflow" off \
	  QUEUE_SIZE=5 || failed=1; \
	exit $$failed
