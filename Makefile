include tools/tools.mk

PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD := build
REV := HEAD
export REV

LEVELS := ctx_lane ctx_store ctx_top
PARTITIONS := ctx_lane ctx_store

# every synthesis and layout run takes 8 threads, so make takes -j2 at most
.PHONY: all flow ci FORCE
all: flow
flow: $(addprefix place-,$(LEVELS))

# every stage reads a snapshot of the committed tree, so results follow commits alone
tree = $(shell git ls-tree -r --name-only $(REV) -- $(1))
sources = $(filter %.v %.sv,$(call tree,$(1)))
snapshot = rm -rf $(BUILD)/$(1)/src && mkdir -p $(BUILD)/$(1)/src && git archive $(REV) rtl flow tools | tar -x -C $(BUILD)/$(1)/src

MACROS := fakeregfile_128x64 fakeram7_64x256
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# levels
RTL_ctx_lane = $(call sources,rtl/lane rtl/common rtl/macros)
RTL_ctx_store = $(call sources,rtl/store rtl/common rtl/macros)
RTL_ctx_top = $(call sources,rtl/top rtl/lane rtl/store rtl/common rtl/macros)
INCLUDES_ctx_lane := rtl/lane rtl/common
INCLUDES_ctx_store := rtl/store rtl/common
INCLUDES_ctx_top := rtl/top rtl/common

BOXES_ctx_lane := $(MACROS)
BOXES_ctx_store := $(MACROS)
BOXES_ctx_top := ctx_lane ctx_store $(MACROS)

VIEWS = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef $(BUILD)/$(level)/views/$(level)_ss.lib)
VIEW_LEFS = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef)
VIEW_LIBS = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level)_ss.lib)
LIBS_ctx_lane := $(MACRO_LIBS)
LIBS_ctx_store := $(MACRO_LIBS)
LIBS_ctx_top = $(VIEW_LIBS)
LEFS_ctx_lane := $(MACRO_LEFS)
LEFS_ctx_store := $(MACRO_LEFS)
LEFS_ctx_top = $(VIEW_LEFS)
INPUTS_ctx_top = $(VIEWS)

# the stage whose netlist the equivalence check takes: the routed one once a level routes in CI
# the database that the GDS, the pictures and sign-off take: the top's ECO stage follows its routing
FINAL_STAGE_ctx_lane := 5_route
FINAL_STAGE_ctx_store := 5_route
FINAL_STAGE_ctx_top := 6_eco
FINAL_REPORT_ctx_lane := route
FINAL_REPORT_ctx_store := route
FINAL_REPORT_ctx_top := eco

EQUIV_STAGE_ctx_lane := 5_route
EQUIV_STAGE_ctx_store := 5_route
EQUIV_STAGE_ctx_top := 6_eco

EFFORT_ctx_lane := medium
EFFORT_ctx_store := medium
EFFORT_ctx_top := medium
ALLOW_ctx_top := DFFASRHQNx1_ASAP7_75t_L
KEEP_ctx_top := ctu_seq apb_regs pass_pipe

LAYERS_ctx_lane := M2-M5
LAYERS_ctx_store := M2-M5
LAYERS_ctx_top := M2-M7
PDN_ctx_lane := flow/pdn_partition.tcl
PDN_ctx_store := flow/pdn_partition.tcl
PDN_ctx_top := flow/pdn_top.tcl
DENSITY_ctx_lane := 0.72
DENSITY_ctx_store := 0.66
DENSITY_ctx_top := 0.9
# spare cells as a share of the cell area at global placement, derived in the floorplan document
SPARE_SHARE_ctx_lane := 0.024
SPARE_SHARE_ctx_store := 0.031
SPARE_SHARE_ctx_top := 0.024
CHAINS_ctx_lane := {clk 0} {clk 1}
CHAINS_ctx_store := {clk 0} {clk 1}
CHAINS_ctx_top := {clk 10} {pclk 11}

layout_env = LEVEL=$(1) OUT_DIR=$(abspath $(BUILD)/$(1)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  NETLIST=$(abspath $(BUILD)/$(1)/synth/$(1).v) SDC_FILE=flow/sdc/$(1).func.sdc \
  BLOCK_LEFS='$(abspath $(LEFS_$(1)))' BLOCK_LIBS='$(abspath $(LIBS_$(1)))' \
  ROUTING_LAYERS=$(LAYERS_$(1)) PDN_SCRIPT=$(PDN_$(1)) PLACE_DENSITY=$(DENSITY_$(1)) \
  SCAN_CHAINS='$(CHAINS_$(1))' SPARE_SHARE=$(SPARE_SHARE_$(1))

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) picture-$(1) check-$(1) early-$(1) equiv-$(1) spares-$(1)

$(BUILD)/$(1)/synth.sum: $$(INPUTS_$(1)) FORCE
	@STAMP_TEXT="$(EFFORT_$(1)) $(BOXES_$(1)) $(INCLUDES_$(1)) $(LIBS_$(1)) $(ALLOW_$(1)) $(KEEP_$(1))" \
	  scripts/stamp.sh $$@ $$(RTL_$(1)) tools/synth.tcl tools/tools.mk flow/sdc/$(1).func.sdc $$(INPUTS_$(1))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.sum
	$$(call snapshot,$(1))
	mkdir -p $(BUILD)/$(1)/synth
	cd $(BUILD)/$(1)/src && RTL_FILES='$$(RTL_$(1))' RTL_INCLUDES='$(INCLUDES_$(1))' \
	  BLACKBOXES='$(BOXES_$(1))' MACRO_LIBS='$$(abspath $$(LIBS_$(1)))' SDC_FILE=flow/sdc/$(1).func.sdc \
	  LIB_DIR=$(LIB_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  CELL_LEFS='$(CELL_LEFS) $$(abspath $$(LEFS_$(1)))' SYNTH_EFFORT=$(EFFORT_$(1)) ALLOW_CELLS='$(ALLOW_$(1))' KEEP_MODULES='$(KEEP_$(1))' \
	  $$(call synthesize,$(1),$(abspath $(BUILD)/$(1)/synth))
	@grep -h -E "FLOW-040|FLOW-046" $(BUILD)/$(1)/synth/synth.log || true

synth-$(1): $(BUILD)/$(1)/synth/$(1).v

# each stage's stamp lists the scripts that it sources, so that a new stage's script reruns nothing before it
$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth/$(1).v FORCE
	@STAMP_TEXT="$$(call layout_env,$(1))" scripts/stamp.sh $$@ $$< flow/floorplan.tcl flow/setup.tcl flow/geometry.tcl \
	  flow/taps.tcl flow/scan.tcl flow/ports.tcl $(PDN_$(1)) flow/$(1) flow/sdc/$(1).func.sdc $$(INPUTS_$(1))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	$$(call snapshot,$(1))
	cd $(BUILD)/$(1)/src && $$(call layout_env,$(1)) $$(call layout,flow/floorplan.tcl,$(abspath $(BUILD)/$(1)/floorplan.log))

floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/1_floorplan.odb FORCE
	@STAMP_TEXT="$$(call layout_env,$(1))" scripts/stamp.sh $$@ $$< flow/place.tcl flow/scan.tcl flow/spares.tcl flow/setup.tcl flow/$(1) flow/sdc/$(1).func.sdc

$(BUILD)/$(1)/2_placed.odb: $(BUILD)/$(1)/place.sum
	$$(call snapshot,$(1))
	cd $(BUILD)/$(1)/src && $$(call layout_env,$(1)) $$(call layout,flow/place.tcl,$(abspath $(BUILD)/$(1)/place.log))
	@cat $(BUILD)/$(1)/reports/placed.rpt

place-$(1): $(BUILD)/$(1)/2_placed.odb

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/2_placed.odb FORCE
	$$(call snapshot,$(1))
	cd $(BUILD)/$(1)/src && $$(call layout_env,$(1)) $$(call picture,flow/picture.tcl,$(abspath $(BUILD)/$(1)/picture.log))

# a palette of 64 colours keeps the committed picture small
picture-$(1): $(BUILD)/$(1)/$(1).png
	convert $$< -colors 64 runs/$(1).png

check-$(1): $(BUILD)/$(1)/2_placed.odb
	python3 scripts/check_layout.py $(1) $(BUILD)/$(1)/2_placed.def

spares-$(1): $(BUILD)/$(1)/2_placed.odb
	python3 scripts/check_spares.py $(1) $(BUILD)/$(1)/2_placed.def

early-$(1): $(BUILD)/$(1)/2_placed.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/2_placed.def

# the last netlist of the flow against the RTL of the same snapshot
equiv-$(1): $(BUILD)/$(1)/$$(EQUIV_STAGE_$(1)).odb
	$$(call snapshot,$(1))
	cd $(BUILD)/$(1)/src && RTL_FILES='$$(RTL_$(1))' RTL_INCLUDES='$(INCLUDES_$(1))' BLACKBOXES='$(BOXES_$(1))' \
	  BLOCK_LIBS='$$(abspath $$(LIBS_$(1)))' LIB_DIR=$(LIB_DIR) EQUIV_DB=$(abspath $(BUILD)/$(1)/$$(EQUIV_STAGE_$(1)).odb) \
	  $$(call equivalence,$(1),$(abspath $(BUILD)/$(1)))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# clock tree, routing and GDS of the partitions; repair after the tree times SS and FF in one session
STAGE_CORNERS := SS FF
# a detailed route that has not closed after this many seconds is stopped with its violations
ROUTE_TIME_LIMIT := 3000
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the register files and memories ship no layout, so they stay empty cells and sign-off takes them as black boxes
GDS_ALLOW_EMPTY := fakeregfile_.*|fakeram7_.*
# the top's GDS takes the partitions' own
BLOCK_GDS_ctx_top = $(BUILD)/ctx_lane/6_final.gds $(BUILD)/ctx_store/6_final.gds

# negative clock latency at SS on the macros' clock pins, which the tree builder turns into their lead; derived in the
# floorplan document
MACRO_LEAD_ctx_lane := 140
MACRO_LEAD_ctx_store := 180
MACRO_LEAD_ctx_top := 0

stage_env = $(call layout_env,$(1)) CORNERS='$(STAGE_CORNERS)' ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) \
  MACRO_LEAD=$(MACRO_LEAD_$(1)) CTS_ARGS='$(CTS_ARGS)'

define stage_rules
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) picture-routed-$(1) spares-routed-$(1)

spares-routed-$(1): $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).odb
	python3 scripts/check_spares.py $(1) $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).def

$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/2_placed.odb FORCE
	@STAMP_TEXT="$$(call stage_env,$(1))" scripts/stamp.sh $$@ $$< flow/cts.tcl flow/clocks.tcl flow/ports.tcl flow/setup.tcl flow/$(1) flow/sdc/$(1).func.sdc

$(BUILD)/$(1)/3_cts.odb: $(BUILD)/$(1)/cts.sum
	$$(call snapshot,$(1))
	cd $(BUILD)/$(1)/src && $$(call stage_env,$(1)) $$(call layout,flow/cts.tcl,$(abspath $(BUILD)/$(1)/cts.log))
	@cat $(BUILD)/$(1)/reports/cts.rpt

cts-$(1): $(BUILD)/$(1)/3_cts.odb

$(BUILD)/$(1)/grt.sum: $(BUILD)/$(1)/3_cts.odb FORCE
	@STAMP_TEXT="$$(call stage_env,$(1))" scripts/stamp.sh $$@ $$< flow/grt.tcl flow/clocks.tcl flow/ports.tcl flow/setup.tcl tools/top_route.tcl flow/$(1) flow/sdc/$(1).func.sdc

$(BUILD)/$(1)/4_grt.odb: $(BUILD)/$(1)/grt.sum
	$$(call snapshot,$(1))
	cd $(BUILD)/$(1)/src && $$(call stage_env,$(1)) $$(call layout,flow/grt.tcl,$(abspath $(BUILD)/$(1)/grt.log))
	@cat $(BUILD)/$(1)/reports/grt.rpt

grt-$(1): $(BUILD)/$(1)/4_grt.odb

$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/4_grt.odb FORCE
	@STAMP_TEXT="$$(call stage_env,$(1))" scripts/stamp.sh $$@ $$< flow/route.tcl flow/reroute.tcl flow/clocks.tcl flow/ports.tcl flow/setup.tcl flow/$(1) flow/sdc/$(1).func.sdc

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/route.sum
	$$(call snapshot,$(1))
	cd $(BUILD)/$(1)/src && $$(call stage_env,$(1)) $$(call layout,flow/route.tcl,$(abspath $(BUILD)/$(1)/route.log))
	@cat $(BUILD)/$(1)/reports/route.rpt

route-$(1): $(BUILD)/$(1)/5_route.odb

$(BUILD)/$(1)/final.sum: $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).odb $$(BLOCK_GDS_$(1)) FORCE
	@STAMP_TEXT="$(KIT_GDS) $(GDS_ALLOW_EMPTY)" scripts/stamp.sh $$@ $$< $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).def flow/gds.py $$(BLOCK_GDS_$(1))

# the GDS merge is KLayout's, with the platform's layer map and every cell kept as an instance
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/final.sum
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(LEFS_$(1))" \
	  -rd gds_files="$(KIT_GDS) $$(BLOCK_GDS_$(1))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd def_file=$(BUILD)/$(1)/$(FINAL_STAGE_$(1)).def -rd out_file=$$@

final-$(1): $(BUILD)/$(1)/6_final.gds

$(BUILD)/$(1)/$(1)_routed.png: $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).odb FORCE
	$$(call snapshot,$(1))
	cd $(BUILD)/$(1)/src && $$(call layout_env,$(1)) PICTURE_STAGE=$(FINAL_STAGE_$(1)) $$(call picture,flow/picture.tcl,$(abspath $(BUILD)/$(1)/picture_routed.log))

picture-routed-$(1): $(BUILD)/$(1)/$(1)_routed.png
	convert $$< -colors 64 runs/$(1)_routed.png
endef

$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level))))

# the ECO stage mends the last setup misses of the routed top by resizing the hold and port buffers on their paths,
# so that FF hold keeps its own target; sign-off read the routed top 1.0 ps worse in setup and 1.1 ps worse in hold
# than the layout tool (run R41), so each target leaves several times that
ECO_LEVELS := ctx_top
ECO_SETUP_PS := 8
ECO_HOLD_PS := 5

define eco_rules
.PHONY: eco-$(1)
$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/5_route.odb FORCE
	@STAMP_TEXT="$$(call stage_env,$(1)) $(ECO_SETUP_PS) $(ECO_HOLD_PS)" scripts/stamp.sh $$@ $$< flow/eco.tcl flow/reroute.tcl flow/clocks.tcl flow/ports.tcl flow/setup.tcl flow/$(1) flow/sdc/$(1).func.sdc

$(BUILD)/$(1)/6_eco.odb: $(BUILD)/$(1)/eco.sum
	$$(call snapshot,$(1))
	cd $(BUILD)/$(1)/src && $$(call stage_env,$(1)) ECO_SETUP_PS=$(ECO_SETUP_PS) ECO_HOLD_PS=$(ECO_HOLD_PS) \
	  $$(call layout,flow/eco.tcl,$(abspath $(BUILD)/$(1)/eco.log))
	@cat $(BUILD)/$(1)/reports/eco.rpt

eco-$(1): $(BUILD)/$(1)/6_eco.odb
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# every level takes a few minutes from its netlist to detailed routing at 8 threads (the top about 15 after its
# partitions' views, run R28), so CI routes all three
CI_TARGETS += route-ctx_lane route-ctx_store route-ctx_top eco-ctx_top

# partition views for the top, one corner a session, from the routed database once the level routes
VIEW_STAGE_ctx_lane := 5_route
VIEW_STAGE_ctx_store := 5_route

define view_rules
.PHONY: views-$(1)
$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/$(VIEW_STAGE_$(1)).odb FORCE
	@STAMP_TEXT="$$(call layout_env,$(1))" scripts/stamp.sh $$@ $$< flow/views.tcl flow/setup.tcl flow/sdc/$(1).func.sdc

$(BUILD)/$(1)/views/$(1)_ss.lib $(BUILD)/$(1)/views/$(1)_tt.lib $(BUILD)/$(1)/views/$(1)_ff.lib $(BUILD)/$(1)/views/$(1).lef &: $(BUILD)/$(1)/views.sum
	$$(call snapshot,$(1))
	mkdir -p $(BUILD)/$(1)/views
	cd $(BUILD)/$(1)/src && $$(call layout_env,$(1)) VIEW_STAGE=$(VIEW_STAGE_$(1)) CORNER=SS $$(call layout,flow/views.tcl,$(abspath $(BUILD)/$(1)/views_ss.log))
	cd $(BUILD)/$(1)/src && $$(call layout_env,$(1)) VIEW_STAGE=$(VIEW_STAGE_$(1)) CORNER=FF $$(call layout,flow/views.tcl,$(abspath $(BUILD)/$(1)/views_ff.log))
	cd $(BUILD)/$(1)/src && $$(call layout_env,$(1)) VIEW_STAGE=$(VIEW_STAGE_$(1)) CORNER=TT $$(call layout,flow/views.tcl,$(abspath $(BUILD)/$(1)/views_tt.log))

views-$(1): $(BUILD)/$(1)/views/$(1)_ss.lib
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

include verify.mk

# checks that run without a layout
CI_TARGETS += check-flow
ci: $(CI_TARGETS)

check-flow:
	python3 scripts/check_layout.py --settings

clean-%:
	rm -rf $(BUILD)/$*

print-%:
	@echo '$($*)'

# simulation, models, the hand-off and the B0 stepping keep their own make includes beside their sources
-include $(wildcard tb/*.mk model/*/*.mk flow/handoff.mk eco/*.mk)
