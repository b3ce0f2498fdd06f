# ============================================================================
# model.mk : protocol model checks
# ============================================================================

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300

model_check = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) \
  MODEL_LIMIT=$(MODEL_LIMIT) bash model/check.sh

# sustained traffic runs with the window at its scaled minimum and the
# smallest margin that holds. Reads and folds of the hit runs claim the port
# beyond the claim limit, so their delay leaves the claimed cycles out.
SUSTAINED_HITS = WINDOW=8 MARGIN=6 DEPTH=14 LOAD_WAIT=8 LATE_CLAIMED=false
SUSTAINED_FLOW = WINDOW=1 MARGIN=6 DEPTH=7 LOAD_WAIT=4

# a window-long burst of new writes, then folds at the claim limit
CLAIM_BURST_16 = WINDOW=16 MARGIN=9 DEPTH=25 CLAIMS=3 SWAPPING=false FREE_RATE=2
CLAIM_BURST_32 = WINDOW=32 MARGIN=11 DEPTH=43 CLAIMS=3 SWAPPING=false FREE_RATE=2
RETIRED_RUNS   = WINDOW=8 MARGIN=5 DEPTH=13 SWAPPING=false FREE_RATE=2

.PHONY: model model-messages model-pipeline model-counterexamples

model: model-messages model-pipeline model-counterexamples

# ---------------------------------------------------------------------------
# Message model
# ---------------------------------------------------------------------------
model-messages:
	$(model_check) model/messages.m messages pass

# ---------------------------------------------------------------------------
# Pipeline model
# ---------------------------------------------------------------------------
model-pipeline:
	$(model_check) model/pipeline.m pipeline_random pass
	$(model_check) model/pipeline.m pipeline_sparse pass DEPTH=2 BUDGET=3 MAX_GAP=12
	$(model_check) model/pipeline.m pipeline_new_writes pass TRAFFIC=1 $(SUSTAINED_FLOW) SWAPPING=false
	$(model_check) model/pipeline.m pipeline_full_writes pass TRAFFIC=5 $(SUSTAINED_FLOW)
	$(model_check) model/pipeline.m pipeline_same_address pass TRAFFIC=2 $(SUSTAINED_HITS)
	$(model_check) model/pipeline.m pipeline_read_hits pass TRAFFIC=3 $(SUSTAINED_HITS)
	$(model_check) model/pipeline.m pipeline_writes_and_reads pass TRAFFIC=4 $(SUSTAINED_HITS)
	$(model_check) model/pipeline.m pipeline_masked_swap pass TRAFFIC=1 $(SUSTAINED_FLOW)
	$(model_check) model/pipeline.m pipeline_mixed pass TRAFFIC=6 $(SUSTAINED_FLOW)
	$(model_check) model/pipeline.m pipeline_mixed_window pass TRAFFIC=6 $(SUSTAINED_HITS) MASKED=false
	$(model_check) model/pipeline.m pipeline_claims_16 pass TRAFFIC=7 $(CLAIM_BURST_16)
	$(model_check) model/pipeline.m pipeline_claims_32 pass TRAFFIC=7 $(CLAIM_BURST_32)
	$(model_check) model/pipeline.m pipeline_retired_runs pass TRAFFIC=8 $(RETIRED_RUNS)

# ---------------------------------------------------------------------------
# Counterexamples, each with the rule that fixes it turned off
# ---------------------------------------------------------------------------
model-counterexamples:
	$(model_check) model/messages.m messages_ready_at_act \
	  "read returns the youngest clean write" READY_WAITS_OLD_ROW=false
	$(model_check) model/messages.m messages_credit_in_restart \
	  "emulator holds more credits than device places" CREDIT_HOLD=false
	$(model_check) model/messages.m messages_framing_lost \
	  "link up only once every RESTART is answered" KEEP_FRAMING=false
	$(model_check) model/messages.m messages_stale_ack \
	  "link up only once every RESTART is answered" SEQUENCE_CHECK=false
	$(model_check) model/messages.m messages_image_on_data \
	  "image takes a filler beat" IMAGE_ON_END=false
	$(model_check) model/messages.m messages_message_cut \
	  "drains once the controller stops" FINISH_MESSAGE=false
	$(model_check) model/pipeline.m pipeline_window_6 \
	  "commit read a word before its entry was written" WINDOW=6
	$(model_check) model/pipeline.m pipeline_retire_after_free \
	  "retire of an entry freed and allocated again" DEPTH=2 BUDGET=3 MAX_GAP=12 RETIRE_CANCEL=false
	$(model_check) model/pipeline.m pipeline_fold_claims \
	  "overflow under sustained traffic" TRAFFIC=2 $(SUSTAINED_HITS) FORWARD_NO_CLAIM=false WR_NO_SOURCE=false
	$(model_check) model/pipeline.m pipeline_age_order \
	  "overflow under sustained traffic" TRAFFIC=1 WINDOW=1 MARGIN=16 DEPTH=17 COMMIT_ORDER=0 COMMIT_FIRST=false
	$(model_check) model/pipeline.m pipeline_load_first \
	  "overflow under sustained traffic" TRAFFIC=1 WINDOW=1 MARGIN=16 DEPTH=17 COMMIT_FIRST=false
	$(model_check) model/pipeline.m pipeline_margin_5 \
	  "overflow under sustained traffic" TRAFFIC=1 $(SUSTAINED_FLOW) MARGIN=5 DEPTH=6
	$(model_check) model/pipeline.m pipeline_claims_8 \
	  "overflow under sustained traffic" TRAFFIC=7 $(CLAIM_BURST_32) MARGIN=16 DEPTH=48 CLAIMS=8
	$(model_check) model/pipeline.m pipeline_claims_margin_8 \
	  "overflow under sustained traffic" TRAFFIC=7 $(CLAIM_BURST_16) MARGIN=8 DEPTH=24
	$(model_check) model/pipeline.m pipeline_retired_margin_4 \
	  "overflow under sustained traffic" TRAFFIC=8 $(RETIRED_RUNS) MARGIN=4 DEPTH=12
	$(model_check) model/pipeline.m pipeline_load_wait_7 \
	  "load or unload access waits longer than its bound" TRAFFIC=6 $(SUSTAINED_HITS) MASKED=false LOAD_WAIT=7
