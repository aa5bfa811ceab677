# Murphi models of the slice

MODEL_BUILD := build/model
MODEL_RUN := python3 model/murphi/run_model.py --threads 4 --timeout 300
MODEL_MESSAGES := model/murphi/sf_messages.m
MODEL_PIPELINE := model/murphi/sf_pipeline.m

.PHONY: model model-counterexamples

model:
	$(MODEL_RUN) --build $(MODEL_BUILD) --name sf_messages $(MODEL_MESSAGES)
	$(MODEL_RUN) --build $(MODEL_BUILD) --name sf_pipeline $(MODEL_PIPELINE)

# Each run restores one faulty rule and must find its counterexample
MODEL_FAULT := $(MODEL_RUN) --build $(MODEL_BUILD)/counterexamples
MODEL_FAULT_PIPELINE := $(MODEL_FAULT) $(MODEL_PIPELINE) --set FULL_DRAIN=false

model-counterexamples:
	$(MODEL_FAULT) $(MODEL_MESSAGES) --name messages_binv_order --set BINV_AFTER_RESPONSES=false --expect '"ownership"'
	$(MODEL_FAULT) $(MODEL_MESSAGES) --name messages_notice_order --set NOTICE_BEFORE_LOOKUP=false --expect '"ownership"'
	$(MODEL_FAULT) $(MODEL_MESSAGES) --name messages_binv_waits_response --set BINV_READY_WAITS=WAITS_RESPONSE --expect 'every request completes'
	$(MODEL_FAULT) $(MODEL_MESSAGES) --name messages_binv_waits_lookup --set BINV_READY_WAITS=WAITS_LOOKUP --expect 'every request completes'
	$(MODEL_FAULT) $(MODEL_MESSAGES) --name messages_binv_waits_notice --set BINV_READY_WAITS=WAITS_NOTICE --expect 'every request completes'
	$(MODEL_FAULT) $(MODEL_MESSAGES) --name messages_rsp_waits_lookup --set RSP_READY_WAITS=WAITS_LOOKUP --set OUTSTANDING_MAX=3 --expect 'every request completes'
	$(MODEL_FAULT) $(MODEL_MESSAGES) --name messages_rsp_waits_notice --set RSP_READY_WAITS=WAITS_NOTICE --expect 'every request completes'
	$(MODEL_FAULT_PIPELINE) --name pipeline_stored_occupants --set REREAD_UNDER_LOCKS=false --expect '"data"'
	$(MODEL_FAULT_PIPELINE) --name pipeline_shared_positions --set EXCLUSIVE_OWNERS=false --expect '"data"'
	$(MODEL_FAULT_PIPELINE) --name pipeline_binv_order --set BINV_AFTER_RESPONSES=false --expect '"ownership"'
	$(MODEL_FAULT_PIPELINE) --name pipeline_stale_image --set STALE_IMAGES_REFRESHED=false --expect '"data"'
	$(MODEL_FAULT_PIPELINE) --name pipeline_reused_entry --set REUSED_ENTRIES_REFRESHED=false --expect '"data"'
	$(MODEL_FAULT_PIPELINE) --name pipeline_walk_waits_at_h --set WALK_WAITS_PAST_H_ONLY=false --expect 'no stall'
	$(MODEL_FAULT_PIPELINE) --name pipeline_holds_without_age --set HOLDS_BY_AGE=false --expect 'no stall'
	$(MODEL_FAULT_PIPELINE) --name pipeline_evictions_ignore_locks --set EVICTIONS_RESPECT_LOCKS=false --expect '"data"'
	$(MODEL_FAULT_PIPELINE) --name pipeline_window_before_m --set WINDOW_UNTIL_M=false --expect 'response does not reflect'
	$(MODEL_FAULT_PIPELINE) --name pipeline_binv_waits_response --set BINV_READY_FREE=false --expect 'no stall'
	$(MODEL_FAULT) $(MODEL_PIPELINE) --name pipeline_drain --set WALK_WAITS_PAST_H_ONLY=false --expect 'every request completes'
