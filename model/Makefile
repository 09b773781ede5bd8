# ===========================================================================
# Makefile : build and run the protocol models
# ===========================================================================

BUILD   := ../build/model
RUMUR   := rumur
CC      := cc
THREADS := 4
LIMIT   := 300

MODELS  := config pipeline

.PHONY: all $(MODELS) check-rumur
.SECONDARY:

all: $(MODELS)

check-rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; \
	  exit 1; }

$(BUILD):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Generate, compile, run
# ---------------------------------------------------------------------------

$(BUILD)/%.c: %.m | check-rumur $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a property violation. A run that reaches
# the time limit fails as well, because the model must then be cut down.
$(MODELS): %: $(BUILD)/% | check-rumur
	@echo "model: running $@"
	@timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	  status=$$?; \
	  grep -v 'states explored\|liveness constraints' $(BUILD)/$@.log | tail -n 6; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $@ ran past $(LIMIT) s" >&2; exit 1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	    echo "model: $@ failed, trace in $(BUILD)/$@.log" >&2; exit 1; \
	  fi
