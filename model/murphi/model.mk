# Murphi models of the queue entry life and of one lane, checked with rumur

MODEL_DIR ?= model/murphi
MODEL_OUT ?= build/model
MODEL_RUMUR ?= rumur
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_NAMES := btq_entry btq_entry_omit btq_lane
MODEL_ENTRY_THREADS := 4

.PHONY: model model-tools
.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier
model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.result)

# rumur comes from the distribution's packages
model-tools:
	@command -v $(MODEL_RUMUR) > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# The lane model stops after its last request, so only its own progress check applies
$(MODEL_OUT)/btq_entry.c: MODEL_DEADLOCK := stuttering
$(MODEL_OUT)/btq_lane.c: MODEL_DEADLOCK := off
$(MODEL_OUT)/btq_entry_omit.c: MODEL_DEADLOCK := stuttering

# Entry model threads
$(MODEL_OUT)/btq_entry.c $(MODEL_OUT)/btq_entry_omit.c: MODEL_THREADS := $(MODEL_ENTRY_THREADS)

# The entry model again, with the ROB allowed to leave out closing records (generated here from
# btq_entry.m; the build fails if the switch is not found)
$(MODEL_OUT)/btq_entry_omit.m: $(MODEL_DIR)/btq_entry.m
	@mkdir -p $(MODEL_OUT)
	sed 's/^  OMIT_CLOSING: false;$$/  OMIT_CLOSING: true;/' $< > $@.new
	@grep -q '^  OMIT_CLOSING: true;$$' $@.new || { rm -f $@.new; echo "btq_entry.m has no OMIT_CLOSING switch"; exit 1; }
	mv $@.new $@

$(MODEL_OUT)/btq_entry_omit.c: $(MODEL_OUT)/btq_entry_omit.m | model-tools
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) \
	  --value-type int16_t --colour off --output $@ $<

$(MODEL_OUT)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_OUT)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) \
	  --value-type int16_t --colour off --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_OUT)/%.result: $(MODEL_OUT)/%.verifier
	@rm -f $@
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: no result within $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	  grep -A 3 'error trace for' $(MODEL_OUT)/$*.log; \
	  echo "$*: failed, trace in $(MODEL_OUT)/$*.log"; exit 1; \
	fi
	@grep 'states, .* rules fired' $(MODEL_OUT)/$*.log | sed 's/^[[:space:]]*/$*: /' | tee $@
