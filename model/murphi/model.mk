MURPHI_SOURCE := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := checkpoint bin_pipe
MURPHI_THREADS := 4
MURPHI_TIMEOUT := 300

MURPHI_VERIFIERS := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%)

.PHONY: model

$(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	rumur --quiet --threads $(MURPHI_THREADS) --deadlock-detection stuck --output $@ $<

$(MURPHI_VERIFIERS): $(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits 0 only when every state was explored without an error
model: $(MURPHI_VERIFIERS)
	@for name in $(MURPHI_MODELS); do \
	  log=$(MURPHI_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, time-out after $(MURPHI_TIMEOUT) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -A 2 "error trace for" $$log; \
	    echo "model $$name: FAIL, trace in $$log"; exit 1; \
	  fi; \
	  echo "model $$name: pass, $$(grep -o '[0-9]* states' $$log | tail -n 1) in $$seconds s"; \
	done
