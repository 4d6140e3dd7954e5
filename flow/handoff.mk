REVISION ?= a0
FINAL_STAGE_ctx_lane ?= 5_route
FINAL_STAGE_ctx_store ?= 5_route
FINAL_STAGE_ctx_top ?= 5_route
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

# A0 is laid out in the build folder itself, every later revision in a folder of its own below it
LAYOUT_DIR ?= $(if $(filter a0,$(REVISION)),$(BUILD),$(BUILD)/$(REVISION))
HANDOFF_DIR = $(BUILD)/handoff/$(REVISION)
HANDOFF_WORK = $(BUILD)/handoff/work/$(REVISION)
XOR_OUT = $(BUILD)/xor

.PHONY: handoff views-ctx_top $(addprefix handoff-,$(LEVELS)) $(addprefix xor-,$(LEVELS))

revision_files = $(patsubst $(BUILD)/%,$(LAYOUT_DIR)/%,$(1))
block_views = $(call revision_files,$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef \
  $(foreach corner,ss tt ff,$(BUILD)/$(level)/views/$(level)_$(corner).lib)))
handoff_inputs = $(if $(INPUTS_$(1)),$(block_views))
handoff_env = LEVEL=$(1) OUT_DIR=$(abspath $(LAYOUT_DIR)/$(1)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  BLOCK_LEFS='$(abspath $(call revision_files,$(LEFS_$(1))))' BLOCK_LIBS='$(abspath $(call revision_files,$(LIBS_$(1))))' \
  FINAL_STAGE=$(FINAL_STAGE_$(1))
copy = mkdir -p $(@D) && cp $< $@
handoff_snapshot = rm -rf $(1) && mkdir -p $(1) && git archive $(REV) rtl flow tools | tar -x -C $(1)

# the top's own views, written like the partitions' from its final database
TOP_DIR = $(LAYOUT_DIR)/ctx_top
TOP_VIEWS = $(TOP_DIR)/views/ctx_top.lef $(foreach corner,ss tt ff,$(TOP_DIR)/views/ctx_top_$(corner).lib)

$(TOP_DIR)/views.sum: $(TOP_DIR)/$(FINAL_STAGE_ctx_top).odb $(block_views) FORCE
	@STAMP_TEXT="$(call handoff_env,ctx_top)" scripts/stamp.sh $@ $< $(TOP_DIR)/$(FINAL_STAGE_ctx_top).spef \
	  flow/views.tcl flow/setup.tcl flow/sdc/ctx_top.func.sdc $(block_views)

# the top's SDC sets its input drivers outside the guard that the partitions' SDCs keep, and the timing model would
# count a driver into every arc, so the views read a copy without them
$(TOP_VIEWS) &: $(TOP_DIR)/views.sum
	$(call handoff_snapshot,$(TOP_DIR)/src)
	mkdir -p $(TOP_DIR)/views
	sed '/^\s*set_driving_cell/d' $(TOP_DIR)/src/flow/sdc/ctx_top.func.sdc > $(TOP_DIR)/src/views.sdc
	cd $(TOP_DIR)/src && $(call handoff_env,ctx_top) SDC_FILE=views.sdc VIEW_STAGE=$(FINAL_STAGE_ctx_top) CORNER=SS \
	  $(call layout,flow/views.tcl,$(abspath $(TOP_DIR)/views_ss.log))
	cd $(TOP_DIR)/src && $(call handoff_env,ctx_top) SDC_FILE=views.sdc VIEW_STAGE=$(FINAL_STAGE_ctx_top) CORNER=FF \
	  $(call layout,flow/views.tcl,$(abspath $(TOP_DIR)/views_ff.log))
	cd $(TOP_DIR)/src && $(call handoff_env,ctx_top) SDC_FILE=views.sdc VIEW_STAGE=$(FINAL_STAGE_ctx_top) CORNER=TT \
	  $(call layout,flow/views.tcl,$(abspath $(TOP_DIR)/views_tt.log))

views-ctx_top: $(TOP_VIEWS)

# SDC by mode, written again from the final database without the clock-arrival helper. It is kept only if a second
# session that reads it alone sets exactly the constraints that the original set
define handoff_sdc_rules
$(HANDOFF_WORK)/$(1).$(2).sum: $(LAYOUT_DIR)/$(1)/$(FINAL_STAGE_$(1)).odb $$(call handoff_inputs,$(1)) FORCE
	@STAMP_TEXT="$$(call handoff_env,$(1)) $(HANDOFF_CORNERS)" scripts/stamp.sh $$@ $$< \
	  $(LAYOUT_DIR)/$(1)/$(FINAL_STAGE_$(1)).spef flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl flow/setup.tcl \
	  flow/sdc/$(1).$(2).sdc $$(call handoff_inputs,$(1))

$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: $(HANDOFF_WORK)/$(1).$(2).sum
	$$(call handoff_snapshot,$(HANDOFF_WORK)/$(1).$(2))
	mkdir -p $$(@D)
	cd $(HANDOFF_WORK)/$(1).$(2) && $$(call handoff_env,$(1)) CORNERS='$(HANDOFF_CORNERS)' \
	  SDC_FILE=flow/sdc/$(1).$(2).sdc HANDOFF_SDC=$$(abspath $$@).new SDC_RECORD=$$(abspath $(HANDOFF_WORK)/$(1).$(2)/read.sdc) \
	  $$(call layout,flow/handoff_sdc.tcl,$$(abspath $(HANDOFF_WORK)/$(1).$(2).log))
	cd $(HANDOFF_WORK)/$(1).$(2) && $$(call handoff_env,$(1)) CORNERS='$(HANDOFF_CORNERS)' \
	  HANDOFF_SDC=$$(abspath $$@).new SDC_RECORD=$$(abspath $(HANDOFF_WORK)/$(1).$(2)/alone.sdc) \
	  $$(call layout,flow/handoff_sdc_check.tcl,$$(abspath $(HANDOFF_WORK)/$(1).$(2)_check.log))
	cmp $(HANDOFF_WORK)/$(1).$(2)/read.sdc $(HANDOFF_WORK)/$(1).$(2)/alone.sdc
	mv $$@.new $$@
endef

define handoff_rules
HANDOFF_FILES_$(1) = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef _ss.lib _tt.lib _ff.lib .v .spef \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(LAYOUT_DIR)/$(1)/6_final.gds
	$$(copy)
$(HANDOFF_DIR)/$(1)/$(1).v: $(LAYOUT_DIR)/$(1)/$(FINAL_STAGE_$(1)).v
	$$(copy)
$(HANDOFF_DIR)/$(1)/$(1).spef: $(LAYOUT_DIR)/$(1)/$(FINAL_STAGE_$(1)).spef
	$$(copy)
$(HANDOFF_DIR)/$(1)/$(1).lef: $(LAYOUT_DIR)/$(1)/views/$(1).lef
	$$(copy)
$(HANDOFF_DIR)/$(1)/$(1)_ss.lib: $(LAYOUT_DIR)/$(1)/views/$(1)_ss.lib
	$$(copy)
$(HANDOFF_DIR)/$(1)/$(1)_tt.lib: $(LAYOUT_DIR)/$(1)/views/$(1)_tt.lib
	$$(copy)
$(HANDOFF_DIR)/$(1)/$(1)_ff.lib: $(LAYOUT_DIR)/$(1)/views/$(1)_ff.lib
	$$(copy)

$(HANDOFF_DIR)/$(1)/manifest.txt: $$(HANDOFF_FILES_$(1))
	cd $$(@D) && { echo "# $(1) $(REVISION) from $(FINAL_STAGE_$(1)): sha256, bytes, file"; \
	  for file in $$(notdir $$^); do echo "$$$$(sha256sum < $$$$file | cut -d' ' -f1) $$$$(stat -c %s $$$$file) $$$$file"; done; } > $$(@F)
	cat $$@

handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(1),$(mode))))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

handoff: $(addprefix handoff-,$(LEVELS))

# A0 against B0 layer by layer, which fails on any change below V0 and on a missing GDS
$(addprefix xor-,$(LEVELS)): xor-%:
	mkdir -p $(XOR_OUT)
	klayout -zz -r scripts/xor_gds.py -rd a=$(BUILD)/$*/6_final.gds -rd b=$(BUILD)/b0/$*/6_final.gds \
	  -rd out=$(XOR_OUT)/$*.txt -rd threads=$(THREADS)
