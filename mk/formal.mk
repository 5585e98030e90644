FORMAL_OUT := $(BUILD)/formal
RUN_MODEL  := $(PYTHON) formal/run_model.py --out $(FORMAL_OUT) --timeout 300

.PHONY: model model-variants

model:
	@status=0; \
	$(RUN_MODEL) --name register_protocol formal/register_protocol.m || status=1; \
	$(RUN_MODEL) --name sdram_pipeline formal/sdram_pipeline.m || status=1; \
	exit $$status

# every variant must be caught, and for the expected reason
model-variants:
	@status=0; \
	$(RUN_MODEL) --name held_open --set NO_SESSION_ID=true --set SESSIONS=1 \
	  --expect "operation executed twice" formal/register_protocol.m || status=1; \
	$(RUN_MODEL) --name no_session_id --set NO_SESSION_ID=true \
	  --expect "operation executed twice" formal/register_protocol.m || status=1; \
	$(RUN_MODEL) --name switch_at_open --set SWITCH_AT_OPEN=true \
	  --expect "operation executed twice" formal/register_protocol.m || status=1; \
	$(RUN_MODEL) --name shared_session --set SHARED_SESSION=true \
	  --expect "operation executed twice" formal/register_protocol.m || status=1; \
	$(RUN_MODEL) --name no_bypass --set NO_BYPASS=true \
	  --expect "activate of an open bank" formal/sdram_pipeline.m || status=1; \
	$(RUN_MODEL) --name no_fence --set NO_FENCE=true \
	  --expect "read returns a word other than the last write" formal/sdram_pipeline.m || status=1; \
	$(RUN_MODEL) --name no_grant_hold --set NO_GRANT_HOLD=true \
	  --expect "host request completes" formal/sdram_pipeline.m || status=1; \
	$(RUN_MODEL) --name loader_over_capture --set LOADER_OVER_CAPTURE=true \
	  --expect "capture fifo overflow" formal/sdram_pipeline.m || status=1; \
	$(RUN_MODEL) --name shallow_fifo --set DEPTH=9 \
	  --expect "capture fifo overflow" formal/sdram_pipeline.m || status=1; \
	$(RUN_MODEL) --name no_release --set RELEASE=0 \
	  --expect "host request completes" formal/sdram_pipeline.m || status=1; \
	exit $$status
