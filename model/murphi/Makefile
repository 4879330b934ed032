# Murphi models of the anti-replay protocol

BUILD ?= ../../build/murphi
LIMIT_SECONDS ?= 300
MODELS = replay_messages replay_pipeline

RUMUR_FLAGS = --value-type int32_t --deadlock-detection stuck --pack-state off \
              --set-capacity 1000000000 --colour off
CFLAGS = -std=c11 -O2 -mcx16

.PHONY: all $(MODELS)
.SECONDARY:

all: $(MODELS)

# Generate the verifier
$(BUILD)/%.c: %.m
	@command -v rumur > /dev/null || { echo "FAIL: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	@echo "model $*: generating the verifier"
	rumur --quiet $(RUMUR_FLAGS) --output $@ $<

# Compile it
$(BUILD)/%.verifier: $(BUILD)/%.c
	@echo "model $*: compiling"
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run it; a time-out, an error or a missing verdict fails
$(MODELS): %: $(BUILD)/%.verifier
	@echo "model $@: checking, limit $(LIMIT_SECONDS) s, log in $(BUILD)/$@.log"
	@status=0; timeout $(LIMIT_SECONDS) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	awk '/error trace for the error/ { found = 1; next } found && NF { print; exit }' $(BUILD)/$@.log; \
	grep "states, .* rules fired" $(BUILD)/$@.log; \
	if [ $$status -eq 124 ]; then echo "model $@: FAIL (over $(LIMIT_SECONDS) s)"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  echo "model $@: FAIL (exit $$status)"; exit 1; fi; \
	echo "model $@: PASS"
