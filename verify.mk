# verification targets: benches, protocol models and the sign-off runs of CI

SIGNOFF_OUT := $(BUILD)/signoff
FUNCTION_CHECKS ?= lock,design,bench,mutants,goals

.PHONY: function signoff model

# benches, coverage and mutants at one level, in a folder of its own
function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$*.function

function: $(addprefix function-,$(LEVELS))

# one whole sign-off run per level, never two at once
signoff-%:
	signoff run signoff/$*.toml --record --out $(SIGNOFF_OUT)/$*

signoff:
	$(MAKE) signoff-ctx_lane
	$(MAKE) signoff-ctx_store
	$(MAKE) signoff-ctx_top

# placed setup slack, held to the pending list
slack-%: $(BUILD)/%/2_placed.odb
	python3 scripts/check_placed.py $* $(BUILD)/$*/reports/placed.rpt signoff/pending

# routed slack, router violations and open nets, held to the pending list
routed-%: $(BUILD)/%/5_route.odb
	python3 scripts/check_routed.py $* $(BUILD)/$*/reports/route.rpt $(BUILD)/$*/reports/route_drc.rpt \
	  $(BUILD)/$*/5_route.def signoff/pending

# the flow to placement at every level, then its checks
CI_TARGETS += function $(addprefix check-,$(LEVELS)) $(addprefix slack-,$(LEVELS)) $(addprefix early-,$(LEVELS))
CI_TARGETS += $(addprefix equiv-,$(LEVELS))
CI_TARGETS += routed-ctx_lane routed-ctx_store
CI_TARGETS += $(addprefix spares-,$(LEVELS)) spares-routed-ctx_lane spares-routed-ctx_store
