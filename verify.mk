# verification targets: benches, protocol models and the sign-off runs of CI

SIGNOFF_OUT := $(BUILD)/signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants,goals

.PHONY: function signoff model

# benches, coverage and mutants at one level, in a folder of its own
function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$*.function

function: $(addprefix function-,$(LEVELS))

# one whole sign-off run per level, never two at once; four jobs keep the top's run inside this machine's 47 GB
SIGNOFF_JOBS := 4
signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/$*

# every level to its GDS, one whole sign-off run after another, then the project's own checks of what the command
# does not judge, and B0's top with its XOR against A0; -k lets every run report before the target fails
signoff: $(addprefix final-,$(LEVELS)) $(addprefix views-,$(PARTITIONS))
	$(MAKE) -k $(addprefix signoff-,$(LEVELS)) own-checks b0-signoff-ctx_top xor-ctx_top

OWN_CHECKS := $(addprefix check-,$(LEVELS)) $(addprefix routed-,$(LEVELS)) $(addprefix spares-routed-,$(LEVELS))
OWN_CHECKS += $(addprefix slvt-,$(LEVELS)) scan four-state four-state-netlist formal-apb ir-sum flat-timing
.PHONY: own-checks ir-sum flat-timing
own-checks: $(OWN_CHECKS)

# share of SLVT cells in the last stage's DEF of a level
slvt-%: $(BUILD)/%/2_placed.odb
	python3 scripts/check_slvt.py $(BUILD)/$*

# static drop of the top and the worst partition added up per rail, from each level's whole sign-off run
ir-sum:
	python3 scripts/check_ir_sum.py --build $(BUILD)

# the top and every partition timed flat, one session a mode and corner, two at a time
flat-timing: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_placed.odb)
	python3 scripts/flat_timing.py --build $(BUILD) --out $(BUILD)/flat_timing --jobs 2

# placed setup slack, held to the pending list
slack-%: $(BUILD)/%/2_placed.odb
	python3 scripts/check_placed.py $* $(BUILD)/$*/reports/placed.rpt signoff/pending

# routed slack, router violations and open nets, held to the pending list
define routed_rule
routed-$(1): $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).odb
	python3 scripts/check_routed.py $(1) $(BUILD)/$(1)/reports/$(FINAL_REPORT_$(1)).rpt \
	  $(BUILD)/$(1)/reports/$(FINAL_REPORT_$(1))_drc.rpt $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).def signoff/pending
endef

$(foreach level,$(LEVELS),$(eval $(call routed_rule,$(level))))

# the flow to placement at every level, then its checks
CI_TARGETS += function $(addprefix check-,$(LEVELS)) $(addprefix slack-,$(LEVELS)) $(addprefix early-,$(LEVELS))
CI_TARGETS += $(addprefix equiv-,$(LEVELS))
CI_TARGETS += $(addprefix routed-,$(LEVELS))
CI_TARGETS += $(addprefix spares-,$(LEVELS)) $(addprefix spares-routed-,$(LEVELS))
CI_TARGETS += $(addprefix slvt-,$(LEVELS)) scan four-state formal-apb
CI_TARGETS += store-bench
