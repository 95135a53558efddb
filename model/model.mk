# Murphi models of the retry protocol and the tracker pipeline

MODEL_BUILD := build/model
MODEL_NAMES := retry_protocol retry_pipeline
MODEL_THREADS_retry_protocol := 4
MODEL_THREADS_retry_pipeline := 3

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $@"
	rumur --threads $(MODEL_THREADS_$*) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier within five minutes; an error, a time-out or a missing
# summary fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@rm -f $@
	@start=$$(date +%s); \
	timeout 300 ./$< > $@.part 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $@.part | sed 's/^[[:space:]]*/model: $*: /'; \
	echo "model: $*: $$((end - start)) s, exit status $$status"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	  grep -A3 'error trace for the error' $@.part; \
	  echo "model: $* FAILED, see $@.part"; exit 1; \
	fi; \
	mv $@.part $@; \
	echo "model: $* passed"
