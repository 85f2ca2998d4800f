RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
BUILD ?= $(abspath ../../build/murphi)

MODELS := message pipeline

# each switch set to 0 brings back one rule as first written
message_SWITCHES := COUNT_DROPPED_HEAD NO_CREDITS_FROM_DEAD_INPUT IGNORE_CREDITS_ON_DEAD_OUTPUT OPEN_PACKET_BUSY
pipeline_SWITCHES := VA_MASKS_DEAD COUNT_UNSENT_HEAD KEEP_NEEDS_SAME_SET

CASES := $(foreach s,$(message_SWITCHES),message:$(s)) $(foreach s,$(pipeline_SWITCHES),pipeline:$(s))

RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuttering

.PHONY: all check-rumur counterexamples clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

check-rumur:
	@command -v $(RUMUR) >/dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | check-rumur $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.bin
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $@.part 2>&1; status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s, exit $$status" >> $@.part; \
	grep -v "states explored in" $@.part | tail -8; \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then echo "$*: model check failed, see $@.part"; exit 1; fi; \
	mv $@.part $@

# every rule as first written must still fail, or the model no longer sees it
counterexamples: check-rumur | $(BUILD)
	@for case in $(CASES); do \
	    model=$${case%%:*}; switch=$${case#*:}; name=$$model-$$switch; \
	    sed "s/^  $$switch: 1;/  $$switch: 0;/" $$model.m > $(BUILD)/$$name.m; \
	    $(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	    $(CC) -O2 -mcx16 -o $(BUILD)/$$name.bin $(BUILD)/$$name.c -lpthread || exit 1; \
	    timeout $(LIMIT) $(BUILD)/$$name.bin > $(BUILD)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q "error trace for" $(BUILD)/$$name.log; then \
	      echo "$$name: no counterexample (exit $$status)"; exit 1; \
	    fi; \
	    echo "$$name: $$(grep -A2 'error trace for' $(BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)
