BUILD ?= ../build/model
THREADS ?= 4
PYTHON ?= python3
RUMUR ?= rumur
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --pack-state off
CFLAGS = -O2 -mcx16 -std=c11
TIME_LIMIT = 300

.PHONY: all selftest messages pipeline pipeline-wide negative tools clean

all: selftest messages pipeline

selftest:
	$(PYTHON) hydrus_model.py --check

# the verifier exits nonzero on any error, deadlock, failed liveness or missed cover
define verify
@start=$$(date +%s); timeout $(TIME_LIMIT) $(1) > $(1).log 2>&1; status=$$?; \
echo "$(notdir $(1)): $$(grep -A2 '^Status:' $(1).log | tail -1 | sed 's/^\s*//; s/\.$$//')," \
     "$$(grep -E 'states, [0-9]+ rules fired' $(1).log | tail -1 | sed 's/^\s*//; s/\.$$//')," \
     "$$(( $$(date +%s) - start )) s wall"; \
[ $$status -eq 0 ] || { echo "$(notdir $(1)) failed (exit $$status), see $(1).log"; exit 1; }
endef

messages: $(BUILD)/rob_messages
	$(call verify,$<)

pipeline: $(BUILD)/rob_pipeline
	$(call verify,$<)

# four beats and four lines, as in a real tile, with at most two reads at the memory to stay in five minutes
pipeline-wide: $(BUILD)/rob_pipeline_wide
	$(call verify,$<)

$(BUILD)/rob_pipeline_wide.m: rob_pipeline.m
	@mkdir -p $(BUILD)
	sed -e 's/^  LINES: 2;/  LINES: 4;/' -e 's/^  BEATS: 2;/  BEATS: 4;/' -e 's/^  READS: SLOTS + 1;/  READS: 2;/' $< > $@
	@! cmp -s $< $@

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found, run 'make -C model tools'"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) $< -o $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) $< -o $@

$(BUILD)/rob_messages $(BUILD)/rob_pipeline $(BUILD)/rob_pipeline_wide: $(BUILD)/%: $(BUILD)/%.c
	gcc $(CFLAGS) $< -o $@ -lpthread

negative:
	./negative.sh $(BUILD)

tools:
	apt-get install -y rumur

clean:
	rm -rf $(BUILD)
