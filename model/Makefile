# ---------------------------------------------------------------
# Makefile  Model checking of the coherence protocol and pipeline
# ---------------------------------------------------------------

BUILD_DIR  ?= ../build/model
THREADS    ?= 2
TIME_LIMIT ?= 300
RUMUR      ?= rumur
CC         ?= cc
CFLAGS     ?= -O2 -mcx16

# The message model checks drain to an idle bank with stuck-state
# detection in place of a liveness property.
message_FLAGS  := --deadlock-detection stuck
pipeline_FLAGS :=

# ===============================================================
# Variants
# ===============================================================

# Each variant flips one constant of a model and must fail with the
# given message, which shows that the check behind it can fail.
VARIANTS := message_compack_on_request_link \
            message_victim_may_be_busy \
            message_no_read_after_write_hold \
            pipeline_victim_may_be_busy \
            pipeline_late_tag_write

message_compack_on_request_link_MODEL  := message
message_compack_on_request_link_SET    := COMPACK_ON_REQUEST_LINK : 1
message_compack_on_request_link_EXPECT := deadlock

message_victim_may_be_busy_MODEL  := message
message_victim_may_be_busy_SET    := VICTIM_MAY_BE_BUSY      : 1
message_victim_may_be_busy_EXPECT := one tracker entry a line

message_no_read_after_write_hold_MODEL  := message
message_no_read_after_write_hold_SET    := NO_READ_AFTER_WRITE_HOLD : 1
message_no_read_after_write_hold_EXPECT := stale data

pipeline_victim_may_be_busy_MODEL  := pipeline
pipeline_victim_may_be_busy_SET    := VICTIM_MAY_BE_BUSY     : 1
pipeline_victim_may_be_busy_EXPECT := one tracker entry a line

pipeline_late_tag_write_MODEL  := pipeline
pipeline_late_tag_write_SET    := TAG_WRITE_LATENCY : 3
pipeline_late_tag_write_EXPECT := lookup granted ahead of an earlier tag write

# ===============================================================
# Targets
# ===============================================================

.PHONY: all models variants clean message pipeline $(VARIANTS)

all: models variants

models: message pipeline

variants: $(VARIANTS)

message pipeline: %: %.m
	mkdir -p $(BUILD_DIR)
	$(RUMUR) --threads $(THREADS) $($@_FLAGS) --output $(BUILD_DIR)/$@.c $<
	$(CC) $(CFLAGS) -o $(BUILD_DIR)/$@ $(BUILD_DIR)/$@.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD_DIR)/$@ > $(BUILD_DIR)/$@.log 2>&1; \
	  status=$$?; \
	  grep -A 3 '^State Space Explored' $(BUILD_DIR)/$@.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD_DIR)/$@.log; then \
	    echo "FAIL $@ (exit $$status, see $(BUILD_DIR)/$@.log)"; exit 1; \
	  fi
	@echo "PASS $@"

# The constant is rewritten in a copy, so the committed model stays as
# specified.
$(VARIANTS):
	mkdir -p $(BUILD_DIR)
	sed -E 's/^( *)$(firstword $($@_SET)) *: *[0-9]+;/\1$($@_SET);/' $($@_MODEL).m > $(BUILD_DIR)/$@.m
	grep -q '$($@_SET);' $(BUILD_DIR)/$@.m
	$(RUMUR) --threads $(THREADS) $($($@_MODEL)_FLAGS) --output $(BUILD_DIR)/$@.c $(BUILD_DIR)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD_DIR)/$@ $(BUILD_DIR)/$@.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD_DIR)/$@ > $(BUILD_DIR)/$@.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q '$($@_EXPECT)' $(BUILD_DIR)/$@.log; then \
	    echo "FAIL $@ did not fail with '$($@_EXPECT)' (exit $$status, see $(BUILD_DIR)/$@.log)"; exit 1; \
	  fi
	@echo "PASS $@ fails as expected: $($@_EXPECT)"

clean:
	rm -rf $(BUILD_DIR)
