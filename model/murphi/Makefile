# Murphi model runs

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

# One verifier at a time keeps the run within its thread budget
.NOTPARALLEL:

RUMUR ?= rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= ../../build/murphi

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --colour off

PASSING := segment refcount
FAILING := segment_no_head_reference segment_two_way_compare \
           segment_no_link_walk segment_early_link_read segment_early_release \
           refcount_no_forwarding

# Message that each failing run must stop with
EXPECT_segment_no_head_reference := end record written into a segment that the frame does not own
EXPECT_segment_two_way_compare := egress takes an unopened frame as stored
EXPECT_segment_no_link_walk := deadlock
EXPECT_segment_early_link_read := egress reads a link entry that its frame has not written
EXPECT_segment_early_release := egress reads a link entry that its frame has not written
EXPECT_refcount_no_forwarding := decrement lost

.PHONY: all passing failing tools clean $(PASSING) $(FAILING)

all: passing failing
	@echo "murphi: all $(words $(PASSING)) passing and $(words $(FAILING)) failing runs behaved as expected"

passing: $(PASSING)
failing: $(FAILING)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "murphi: $(RUMUR) not found, install the Debian package rumur"; exit 1; }

$(BUILD):
	mkdir -p $@

# Models with one protocol rule changed

define override
	sed -i -e 's/^  $(1) : [a-z0-9]*;/  $(1) : $(2);/' $@
	grep -q '^  $(1) : $(2);' $@
endef

$(BUILD)/segment.m $(BUILD)/refcount.m: $(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/segment_no_head_reference.m: segment.m | $(BUILD)
	cp $< $@
	$(call override,HEAD_REFERENCE,false)

$(BUILD)/segment_two_way_compare.m: segment.m | $(BUILD)
	cp $< $@
	$(call override,THREE_WAY_COMPARE,false)

$(BUILD)/segment_no_link_walk.m: segment.m | $(BUILD)
	cp $< $@
	$(call override,LINK_WALK,false)

$(BUILD)/segment_early_link_read.m: segment.m | $(BUILD)
	cp $< $@
	$(call override,LINK_AFTER_COMMIT,false)

# Keep stale link entries so that the trace shows the overwritten link
$(BUILD)/segment_early_release.m: segment.m | $(BUILD)
	cp $< $@
	$(call override,RELEASE_AFTER_NEXT,false)
	$(call override,STALE_LINKS,true)

$(BUILD)/refcount_no_forwarding.m: refcount.m | $(BUILD)
	cp $< $@
	$(call override,FORWARDING,false)

# Verifiers

$(BUILD)/%.c: $(BUILD)/%.m | tools
	@echo "murphi: generating $(notdir $@)"
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Runs

# Run one verifier, keep its whole output in a log and show the progress
define run
	@echo "murphi: $(1) started, must $(if $(2),fail with \"$(2)\",pass)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$(1).verifier 2>&1 | tee $(BUILD)/$(1).log \
	  | grep --line-buffered -E 'states explored|cover |error|Assertion|deadlock|states, .* rules' ; \
	status=$${PIPESTATUS[0]}; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "murphi: $(1) FAILED, longer than $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ -z "$(2)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(1).log; then \
	    echo "murphi: $(1) FAILED after $$elapsed s, see $(BUILD)/$(1).log"; exit 1; \
	  fi; \
	  if grep -q 'hit 0 times' $(BUILD)/$(1).log; then \
	    echo "murphi: $(1) FAILED, a cover point was never reached"; exit 1; \
	  fi; \
	  echo "murphi: $(1) passed in $$elapsed s"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$(2)' $(BUILD)/$(1).log; then \
	    echo "murphi: $(1) FAILED, it did not stop with \"$(2)\""; exit 1; \
	  fi; \
	  echo "murphi: $(1) failed as it must in $$elapsed s, trace in $(BUILD)/$(1).log"; \
	fi
endef

$(PASSING): %: $(BUILD)/%.verifier
	$(call run,$*,)

$(FAILING): %: $(BUILD)/%.verifier
	$(call run,$*,$(EXPECT_$*))

clean:
	rm -f $(foreach n,$(PASSING) $(FAILING),$(BUILD)/$(n).m $(BUILD)/$(n).c $(BUILD)/$(n).verifier $(BUILD)/$(n).log)
