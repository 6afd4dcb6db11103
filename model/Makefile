RUMUR ?= rumur
CC := gcc
THREADS ?= 4
TIME_LIMIT ?= 300

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OUT := $(abspath $(HERE)/../build/model)

MODELS := pipeline protocol

# constant, value and the error each variant must report
FINDINGS := \
  protocol:REARM_KILLS_RESULTS:false:counter-differs-from-the-reference \
  protocol:IDLE_FROM_NEXT_STATE:false:collars-switched-with-work-in-the-shard \
  protocol:FIRST_PARTY_IS_EARLIER:false:fill-fenced-without-cause \
  protocol:GROUP_PURGE_RAISED_AT_READ:false:fill-fenced-without-cause \
  protocol:FIRM_FENCE_COVERS_FILLS_IN_FLIGHT:false:fill-fenced-without-cause \
  pipeline:FORWARD_PREVIOUS:false:read-undefined-data \
  pipeline:FIFO_THRESHOLD:9:keeps-one-entry-free

.PHONY: model findings clean
.PRECIOUS: $(OUT)/%.c $(OUT)/%

model: $(MODELS:%=$(OUT)/%)
	@set -e; for m in $(MODELS); do \
	  echo "model $$m"; \
	  rc=0; timeout $(TIME_LIMIT) $(OUT)/$$m > $(OUT)/$$m.log 2>&1 || rc=$$?; \
	  grep -A2 '^State Space Explored' $(OUT)/$$m.log | tail -1; \
	  if [ $$rc -eq 124 ]; then echo "$$m: over $(TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(OUT)/$$m.log; then \
	    grep -m3 -A2 'error trace for\|error(s) found' $(OUT)/$$m.log; \
	    echo "$$m: failed, trace in $(OUT)/$$m.log"; exit 1; fi; \
	done

# each variant undoes one decision and must fail with the expected error
findings: | $(OUT)
	@set -e; for f in $(FINDINGS); do \
	  m=$${f%%:*}; rest=$${f#*:}; name=$${rest%%:*}; rest=$${rest#*:}; \
	  value=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr '-' ' '); \
	  v=$(OUT)/$${m}_$$name; \
	  sed "s/^  $$name: .*;/  $$name: $$value;/" $(HERE)/$$m.m > $$v.m; \
	  $(RUMUR) --quiet --threads $(THREADS) --output $$v.c $$v.m; \
	  $(CC) -O2 -mcx16 -o $$v $$v.c -lpthread; \
	  timeout $(TIME_LIMIT) $$v > $$v.log 2>&1 || true; \
	  if grep -q "$$expect" $$v.log; then echo "$$m $$name=$$value: fails as expected ($$expect)"; \
	  else echo "$$m $$name=$$value: did not report '$$expect'"; exit 1; fi; \
	done

$(OUT):
	mkdir -p $@

$(OUT)/%.c: $(HERE)/%.m | $(OUT)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

clean:
	rm -rf $(OUT)
