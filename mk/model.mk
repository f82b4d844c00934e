# Murphi models of the slot protocol and the bank pipeline
MODEL_DIR = $(BUILD)/model
MODEL_RUN = model/run_model.sh

.PHONY: model model-bad

model:
	$(MODEL_RUN) model/l2pc_messages.m $(MODEL_DIR)
	$(MODEL_RUN) model/l2pc_pipeline.m $(MODEL_DIR)

# Turn off one rule at a time and expect the counterexample it was kept for
model-bad:
	$(MODEL_RUN) model/l2pc_messages.m $(MODEL_DIR) ONE_UNANSWERED_PER_LPA "update taken over by the controller is older than one already taken"
	$(MODEL_RUN) model/l2pc_messages.m $(MODEL_DIR) CLEAR_DIRTY_AT_READ_END "clean slot matches its backing copy"
	$(MODEL_RUN) model/l2pc_messages.m $(MODEL_DIR) EXCLUDE_UNTIL_LAST_BEAT "lookup MISS while a write-back of the segment is in flight"
	$(MODEL_RUN) model/l2pc_messages.m $(MODEL_DIR) LOCK_SLOT_FOR_UPDATE "slot of a searched update still holds its segment"
	$(MODEL_RUN) model/l2pc_messages.m $(MODEL_DIR) OVERFLOW_WAITS_FOR_WRITEBACK "lookup MISS while a write-back of the segment is in flight"
	$(MODEL_RUN) model/l2pc_messages.m $(MODEL_DIR) HOLD_UPDATES_FOR_FILL_READ "fill carries the newest version"
	$(MODEL_RUN) model/l2pc_pipeline.m $(MODEL_DIR) TOP_COMPARES_UPDATES "lookup returns a PPA from before an update accepted at or before it"
	$(MODEL_RUN) model/l2pc_pipeline.m $(MODEL_DIR) BANK_INPUT_COMPARE "lookup returns a PPA from before an update accepted at or before it"
	$(MODEL_RUN) model/l2pc_pipeline.m $(MODEL_DIR) FILL_WINS_OVER_HOLD "two accesses meet on one extent SRAM cycle"
	$(MODEL_RUN) model/l2pc_pipeline.m $(MODEL_DIR) WAITED_LOOKUP_FIRST "lookup waits at dispatch for more cycles than reservations allow"
	$(MODEL_RUN) model/l2pc_pipeline.m $(MODEL_DIR) ENCODER_WAITS_FOR_ACK "fill group arrives before its slot is retagged"
	$(MODEL_RUN) model/l2pc_pipeline.m $(MODEL_DIR) SEARCH_MASKS_SLOT "update reads the extents of another segment"
	$(MODEL_RUN) model/l2pc_pipeline.m $(MODEL_DIR) RETRY_AFTER_WAIT_ALLOWED "lookup answered RETRY where the interface gives HIT or MISS"
