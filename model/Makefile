# Murphi models of the ordering rules, checked with rumur

BUILD := ../build/model
THREADS := 4
CFLAGS := -std=c11 -O2 -mcx16

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering --pack-state off

# The pipeline model runs once for each budget of writes and reads.
PIPELINE_BUDGETS := w1r3 w2r2 w3r1
# A third read-queue entry lets a read of a line arrive as the line's restore
# enters the CAM, so that it can be bound after the restore's write.
QUEUE3_BUDGETS := w1r3
RUNS := ldc_messages $(PIPELINE_BUDGETS:%=ldc_pipeline_%) $(QUEUE3_BUDGETS:%=ldc_pipeline_queue3_%)

.PHONY: model broken clean rumur
.SECONDARY:

model: $(RUNS:%=$(BUILD)/%.log)

# rumur is installed from Debian when it is missing.
rumur:
	@command -v rumur >/dev/null || { \
	  echo "rumur is missing: installing the Debian package"; \
	  apt-get update && apt-get install -y rumur; }

$(BUILD):
	mkdir -p $@

$(BUILD)/ldc_messages.m: ldc_messages.m | $(BUILD)
	cp $< $@

budget = $(word $(2),$(subst r, ,$(subst w,,$(1))))

$(BUILD)/ldc_pipeline_%.m: ldc_pipeline.m | $(BUILD)
	sed -e 's/^  WRITE_BUDGET: [0-9]*;/  WRITE_BUDGET: $(call budget,$*,1);/' \
	  -e 's/^  READ_BUDGET: [0-9]*;/  READ_BUDGET: $(call budget,$*,2);/' $< > $@
	grep -q "^  WRITE_BUDGET: $(call budget,$*,1);" $@
	grep -q "^  READ_BUDGET: $(call budget,$*,2);" $@

$(BUILD)/ldc_pipeline_queue3_%.m: ldc_pipeline.m | $(BUILD)
	sed -e 's/^  WRITE_BUDGET: [0-9]*;/  WRITE_BUDGET: $(call budget,$*,1);/' \
	  -e 's/^  READ_BUDGET: [0-9]*;/  READ_BUDGET: $(call budget,$*,2);/' \
	  -e 's/^  READ_QUEUE_ENTRIES: [0-9]*;/  READ_QUEUE_ENTRIES: 3;/' $< > $@
	grep -q "^  READ_QUEUE_ENTRIES: 3;" $@

$(BUILD)/%.c: $(BUILD)/%.m | rumur
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error, and the log must also say so.
$(BUILD)/%.log: $(BUILD)/%.verifier
	start=$$(date +%s); ./$< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }; \
	  echo "$*: $$(( $$(date +%s) - start )) s elapsed" >> $@.part
	grep -q "No error found" $@.part
	mv $@.part $@
	@grep -E "states, .* rules fired|elapsed" $@

# Each broken variant must fail with its own message.
broken: | $(BUILD) rumur
	./broken.sh $(BUILD)/broken

clean:
	rm -rf $(BUILD)
