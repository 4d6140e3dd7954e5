# scan shift through every chain of a level's last netlist; at the top the chains run on through the partitions

.PHONY: scan

define scan_rules
.PHONY: scan-$(1)
scan-$(1): $(BUILD)/$(1)/$$(EQUIV_STAGE_$(1)).odb
	python3 scripts/scan_shift.py $(1) --build $(BUILD) --chains '$(CHAINS_$(1))' --out $(BUILD)/$(1)/scan \
	  --simulator '$$(SCAN_SIMULATOR)'
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

scan: $(addprefix scan-,$(LEVELS))
