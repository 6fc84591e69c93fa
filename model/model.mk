# ============================================================================
# model.mk   Protocol model checks (make model)
# ============================================================================

MODEL_DIR     := build/model
MODEL_TIMEOUT := 300
MODEL_RUMUR   := rumur --deadlock-detection stuck --threads 2
MODEL_CC      := gcc -O2 -mcx16

# Broken variants of the message model and the error each must report
MODEL_FLAWS := 1 2 3 4 5 6 7 8 9
MODEL_EXPECT_1 := read of a slot not visible
MODEL_EXPECT_2 := line issued to a stopped lane
MODEL_EXPECT_3 := deadlock
MODEL_EXPECT_4 := tag allocated twice
MODEL_EXPECT_5 := slot filled while not allocated
MODEL_EXPECT_6 := end-of-list flag wrong
MODEL_EXPECT_7 := list entry popped out of list order
MODEL_EXPECT_8 := deadlock
MODEL_EXPECT_9 := stray beat taken as a fill

.PHONY: model model-messages model-flaws model-pipeline model-pipeline-flaws

model: model-messages model-flaws model-pipeline model-pipeline-flaws

# Plan behaviour must finish clean
model-messages: model/fbuf_messages.m
	mkdir -p $(MODEL_DIR)
	$(MODEL_RUMUR) --output $(MODEL_DIR)/messages.c $<
	$(MODEL_CC) -o $(MODEL_DIR)/messages $(MODEL_DIR)/messages.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/messages > $(MODEL_DIR)/messages.log 2>&1
	grep -q "No error found" $(MODEL_DIR)/messages.log
	grep "states, " $(MODEL_DIR)/messages.log

# Each broken variant must fail with its own error.  The variant is made by
# rewriting the FLAW constant, so the model file itself stays the plan.
model-flaws: model/fbuf_messages.m
	mkdir -p $(MODEL_DIR)
	set -e; for flaw in $(MODEL_FLAWS); do \
	  sed "s/^  FLAW      : 0;/  FLAW      : $$flaw;/" $< > $(MODEL_DIR)/messages_flaw$$flaw.m; \
	  grep -q "^  FLAW      : $$flaw;" $(MODEL_DIR)/messages_flaw$$flaw.m; \
	  $(MODEL_RUMUR) --output $(MODEL_DIR)/messages_flaw$$flaw.c $(MODEL_DIR)/messages_flaw$$flaw.m; \
	  $(MODEL_CC) -o $(MODEL_DIR)/messages_flaw$$flaw $(MODEL_DIR)/messages_flaw$$flaw.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/messages_flaw$$flaw \
	    > $(MODEL_DIR)/messages_flaw$$flaw.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	    echo "flaw $$flaw: no error found (status $$status)"; exit 1; \
	  fi; \
	  case $$flaw in \
	    1) expect="$(MODEL_EXPECT_1)";; 2) expect="$(MODEL_EXPECT_2)";; \
	    3) expect="$(MODEL_EXPECT_3)";; 4) expect="$(MODEL_EXPECT_4)";; \
	    5) expect="$(MODEL_EXPECT_5)";; 6) expect="$(MODEL_EXPECT_6)";; \
	    7) expect="$(MODEL_EXPECT_7)";; 8) expect="$(MODEL_EXPECT_8)";; \
	    9) expect="$(MODEL_EXPECT_9)";; \
	  esac; \
	  grep -A2 "error trace for" $(MODEL_DIR)/messages_flaw$$flaw.log | grep -qi "$$expect" \
	    || { echo "flaw $$flaw: wrong error, expected '$$expect'"; exit 1; }; \
	  echo "flaw $$flaw: failed as expected ($$expect)"; \
	done

# ----------------------------------------------------------------------------
# Pipeline model
# ----------------------------------------------------------------------------

# The clock rule is enabled in every state, so a stuck state cannot occur and
# deadlock is checked by the model's quiet-state invariant instead.
PIPELINE_RUMUR := rumur --deadlock-detection off --threads 2

PIPELINE_FLAWS := 1 2 3 4 5
PIPELINE_EXPECT_1 := line released under a pending read
PIPELINE_EXPECT_2 := read result differs from the edge fixed at acceptance
PIPELINE_EXPECT_3 := invariant "visible line not complete" failed
PIPELINE_EXPECT_4 := bank read and written in one cycle
PIPELINE_EXPECT_5 := invariant "outstanding work can complete" failed

model-pipeline: model/fbuf_pipeline.m
	mkdir -p $(MODEL_DIR)
	$(PIPELINE_RUMUR) --output $(MODEL_DIR)/pipeline.c $<
	$(MODEL_CC) -o $(MODEL_DIR)/pipeline $(MODEL_DIR)/pipeline.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/pipeline > $(MODEL_DIR)/pipeline.log 2>&1
	grep -q "No error found" $(MODEL_DIR)/pipeline.log
	grep "states, " $(MODEL_DIR)/pipeline.log

model-pipeline-flaws: model/fbuf_pipeline.m
	mkdir -p $(MODEL_DIR)
	set -e; for flaw in $(PIPELINE_FLAWS); do \
	  sed "s/^  FLAW   : 0;/  FLAW   : $$flaw;/" $< > $(MODEL_DIR)/pipeline_flaw$$flaw.m; \
	  grep -q "^  FLAW   : $$flaw;" $(MODEL_DIR)/pipeline_flaw$$flaw.m; \
	  $(PIPELINE_RUMUR) --output $(MODEL_DIR)/pipeline_flaw$$flaw.c $(MODEL_DIR)/pipeline_flaw$$flaw.m; \
	  $(MODEL_CC) -o $(MODEL_DIR)/pipeline_flaw$$flaw $(MODEL_DIR)/pipeline_flaw$$flaw.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/pipeline_flaw$$flaw \
	    > $(MODEL_DIR)/pipeline_flaw$$flaw.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	    echo "pipeline flaw $$flaw: no error found (status $$status)"; exit 1; \
	  fi; \
	  case $$flaw in \
	    1) expect='$(PIPELINE_EXPECT_1)';; 2) expect='$(PIPELINE_EXPECT_2)';; \
	    3) expect='$(PIPELINE_EXPECT_3)';; 4) expect='$(PIPELINE_EXPECT_4)';; \
	    5) expect='$(PIPELINE_EXPECT_5)';; \
	  esac; \
	  grep -qF "$$expect" $(MODEL_DIR)/pipeline_flaw$$flaw.log \
	    || { echo "pipeline flaw $$flaw: wrong error, expected '$$expect'"; exit 1; }; \
	  echo "pipeline flaw $$flaw: failed as expected ($$expect)"; \
	done
