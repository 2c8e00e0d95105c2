# Murphi models of the read ring, the release pipeline and the tile-half handshake

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(abspath $(MODEL_DIR)/../../build/murphi)
THREADS := 4
TIME_LIMIT := 300
FAULT_TIME_LIMIT := 600
RUMUR ?= rumur
CC := gcc
CFLAGS := -O2 -mcx16

MODELS := tlu_ring tlu_release_pipe

# model:fault pairs that must give a counterexample
FAULTS := tlu_ring:1 tlu_ring:2 tlu_ring:3 tlu_ring:4 tlu_ring:5 \
          tlu_release_pipe:1 tlu_release_pipe:2

.PHONY: model model-faults clean
.SECONDARY:

model: $(addprefix $(BUILD_DIR)/,$(addsuffix .log,$(MODELS)))
	@for name in $(MODELS); do \
	  printf '%-18s %s\n' $$name "$$(grep -E 'states, .* rules fired' $(BUILD_DIR)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done

$(BUILD_DIR)/%.log: $(BUILD_DIR)/%
	@echo "run $*"
	@cd $(BUILD_DIR) && timeout $(TIME_LIMIT) ./$* > $@.tmp 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	    grep -v 'states explored' $@.tmp | tail -40; \
	    echo "$*: failed (exit $$status)"; \
	    exit 1; \
	  fi
	@mv $@.tmp $@

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD_DIR)/%.c: $(MODEL_DIR)/%.m | $(BUILD_DIR)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD_DIR):
	mkdir -p $@

# Each broken rule is selected by the model's FAULT constant and must end
# in an error trace, not in a pass, a crash or a time-out. The release pipe's
# fault 1 needs about 290 s, so the faults get a longer limit.
model-faults: | $(BUILD_DIR)
	@failed=0; \
	for pair in $(FAULTS); do \
	  name=$${pair%%:*}; \
	  fault=$${pair##*:}; \
	  variant=$(BUILD_DIR)/$${name}_fault$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $(MODEL_DIR)/$$name.m > $$variant.m; \
	  grep -q "^  FAULT: $$fault;" $$variant.m || { echo "$$pair: FAULT constant not found"; failed=1; continue; }; \
	  $(RUMUR) --quiet --threads $(THREADS) --output $$variant.c $$variant.m && \
	  $(CC) $(CFLAGS) -o $$variant $$variant.c -lpthread || { echo "$$pair: build failed"; failed=1; continue; }; \
	  timeout $(FAULT_TIME_LIMIT) $$variant > $$variant.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'error trace' $$variant.log; then \
	    printf '%-20s counterexample: %s\n' $$pair "$$(grep -m1 -E 'failed|deadlock' $$variant.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$pair: no counterexample (exit $$status)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD_DIR)
