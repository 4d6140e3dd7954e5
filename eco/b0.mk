# B0 stepping: metal-only changes as patches over the frozen RTL, their benches, and the top's spare-cell layout
# (the Makefile includes this file)

B0_OUT = $(abspath $(BUILD))/b0
# the lane's early issue is open and fails the top bench, so B0 holds the top's patch alone
B0_PATCHES ?= eco/b0_top.patch

.PHONY: b0-src b0-bench b0-bench-ctx_top b0-bench-ctx_lane

# the committed tree with the patches, which must apply exactly; its build link lets the B0 sign-off configuration
# name the same paths from here as from the repository, and its runs link puts B0's recorded figures beside A0's
b0-src:
	rm -rf $(B0_OUT)/src && mkdir -p $(B0_OUT)/src
	git archive $(REV) rtl tb tests model design.json designs signoff doc flow tools | tar -x -C $(B0_OUT)/src
	for patch in $(B0_PATCHES); do \
	  git show $(REV):$$patch > $(B0_OUT)/$$(basename $$patch) || exit 1; \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(B0_OUT)/src < $(B0_OUT)/$$(basename $$patch) || exit 1; \
	done
	! find $(B0_OUT)/src -name '*.rej' | grep .
	ln -s $(abspath $(BUILD)) $(B0_OUT)/src/build
	ln -s $(CURDIR)/runs $(B0_OUT)/src/runs

# the patched benches through the sign-off command, a folder per level
b0-bench: b0-bench-ctx_top b0-bench-ctx_lane

b0-bench-ctx_top b0-bench-ctx_lane: b0-bench-%: b0-src
	cd $(B0_OUT)/src && signoff run signoff/$*.toml --only bench --out $(B0_OUT)/signoff/$*

# top layout: the gate list on spare cells of the A0 routed database, with only the changed nets routed again
.PHONY: b0-eco-ctx_top b0-final-ctx_top b0-equiv-ctx_top b0-equiv-synth-ctx_top b0-equiv-pair-ctx_top b0-frozen-ctx_top \
  b0-signoff-ctx_top

B0_TOP = $(B0_OUT)/ctx_top
B0_TOP_GATES ?= eco/b0_top_gates.v
B0_GATE_LIMIT := 30
# the A0 database is read and never made here, because a rebuilt A0 would no longer be the base of the masks
B0_BASE = $(BUILD)/ctx_top/6_eco

$(B0_TOP)/eco.sum: FORCE
	@STAMP_TEXT="$(call stage_env,ctx_top) $(B0_GATE_LIMIT)" scripts/stamp.sh $@ $(B0_BASE).odb $(B0_TOP_GATES) \
	  flow/b0_eco.tcl flow/reroute.tcl flow/clocks.tcl flow/setup.tcl flow/sdc/ctx_top.func.sdc

$(B0_TOP)/6_eco.odb: $(B0_TOP)/eco.sum
	rm -rf $(B0_TOP)/src && mkdir -p $(B0_TOP)/src $(B0_TOP)/reports
	git archive $(REV) flow tools eco | tar -x -C $(B0_TOP)/src
	cd $(B0_TOP)/src && $(call stage_env,ctx_top) OUT_DIR=$(B0_TOP) A0_DB=$(abspath $(B0_BASE)).odb \
	  B0_GATES=$(B0_TOP_GATES) B0_GATE_LIMIT=$(B0_GATE_LIMIT) $(call layout,flow/b0_eco.tcl,$(B0_TOP)/eco.log)
	@cat $(B0_TOP)/reports/eco_gates.rpt $(B0_TOP)/reports/eco.rpt

b0-eco-ctx_top: $(B0_TOP)/6_eco.odb

# the same merge as A0's, with the partitions' A0 GDS
$(B0_TOP)/final.sum: $(B0_TOP)/6_eco.odb FORCE
	@STAMP_TEXT="$(KIT_GDS) $(GDS_ALLOW_EMPTY)" scripts/stamp.sh $@ $< $(B0_TOP)/6_eco.def flow/gds.py $(BLOCK_GDS_ctx_top)

$(B0_TOP)/6_final.gds: $(B0_TOP)/final.sum
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(LEFS_ctx_top)" \
	  -rd gds_files="$(KIT_GDS) $(BLOCK_GDS_ctx_top)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd def_file=$(B0_TOP)/6_eco.def -rd out_file=$@

b0-final-ctx_top: $(B0_TOP)/6_final.gds

# the patched RTL synthesized as A0's was, for the equivalence check's hints and sign-off's files.synth; no layout
# takes this netlist
$(B0_TOP)/synth.sum: FORCE
	@STAMP_TEXT="$(EFFORT_ctx_top) $(BOXES_ctx_top) $(INCLUDES_ctx_top) $(LIBS_ctx_top) $(ALLOW_ctx_top) $(KEEP_ctx_top) $(B0_PATCHES)" \
	  scripts/stamp.sh $@ $(RTL_ctx_top) $(B0_PATCHES) tools/synth.tcl tools/tools.mk flow/sdc/ctx_top.func.sdc $(INPUTS_ctx_top)

$(B0_TOP)/synth/ctx_top.v: $(B0_TOP)/synth.sum | b0-src
	rm -rf $(B0_TOP)/synth && mkdir -p $(B0_TOP)/synth
	cd $(B0_OUT)/src && RTL_FILES='$(RTL_ctx_top)' RTL_INCLUDES='$(INCLUDES_ctx_top)' \
	  BLACKBOXES='$(BOXES_ctx_top)' MACRO_LIBS='$(abspath $(LIBS_ctx_top))' SDC_FILE=flow/sdc/ctx_top.func.sdc \
	  LIB_DIR=$(LIB_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  CELL_LEFS='$(CELL_LEFS) $(abspath $(LEFS_ctx_top))' SYNTH_EFFORT=$(EFFORT_ctx_top) ALLOW_CELLS='$(ALLOW_ctx_top)' \
	  KEEP_MODULES='$(KEEP_ctx_top)' $(call synthesize,ctx_top,$(B0_TOP)/synth)

# the B0 netlist against the patched RTL
B0_EQUIV_DB = $(B0_TOP)/6_eco.odb

b0-equiv-ctx_top: b0-src $(B0_TOP)/synth/ctx_top.v $(B0_TOP)/6_eco.odb
	cd $(B0_OUT)/src && RTL_FILES='$(RTL_ctx_top)' RTL_INCLUDES='$(INCLUDES_ctx_top)' BLACKBOXES='$(BOXES_ctx_top)' \
	  BLOCK_LIBS='$(abspath $(LIBS_ctx_top))' LIB_DIR=$(LIB_DIR) EQUIV_DB=$(abspath $(B0_EQUIV_DB)) \
	  $(call equivalence,ctx_top,$(B0_TOP))

# the same proof in two steps: the patched synthesis against the patched RTL with its own stages as hints, then
# the B0 netlist against that synthesis register by register
b0-equiv-synth-ctx_top: b0-src $(B0_TOP)/synth/ctx_top.v
	cd $(B0_OUT)/src && RTL_FILES='$(RTL_ctx_top)' RTL_INCLUDES='$(INCLUDES_ctx_top)' BLACKBOXES='$(BOXES_ctx_top)' \
	  BLOCK_LIBS='$(abspath $(LIBS_ctx_top))' LIB_DIR=$(LIB_DIR) EQUIV_NETLIST=$(abspath $(B0_TOP)/synth/ctx_top.v) \
	  EQUIV_NAME=equiv_synth $(call equivalence,ctx_top,$(B0_TOP))

b0-equiv-pair-ctx_top: b0-src $(B0_TOP)/synth/ctx_top.v $(B0_TOP)/6_eco.odb
	cd $(B0_OUT)/src && BLOCK_LIBS='$(abspath $(LIBS_ctx_top))' LIB_DIR=$(LIB_DIR) EQUIV_DB=$(abspath $(B0_EQUIV_DB)) \
	  $(call equivalence_pair,ctx_top,$(B0_TOP),$(abspath $(B0_TOP)/synth/ctx_top.v))

# sign-off of the B0 top from the patched tree; the frozen comparison with A0 and the lock alone while working
B0_SIGNOFF_ARGS ?= -j $(SIGNOFF_JOBS)

b0-frozen-ctx_top: b0-src $(B0_TOP)/6_eco.odb
	cd $(B0_OUT)/src && signoff run signoff/ctx_top-b0.toml --only frozen,lock --out $(B0_OUT)/signoff/ctx_top-b0.frozen

b0-signoff-ctx_top: b0-src $(B0_TOP)/synth/ctx_top.v $(B0_TOP)/6_final.gds
	cd $(B0_OUT)/src && signoff run signoff/ctx_top-b0.toml $(B0_SIGNOFF_ARGS) --record --out $(B0_OUT)/signoff/ctx_top-b0

# B0 changes the top alone, so its partitions' folders are A0's, for the hand-off and the XOR
B0_SAME := ctx_lane ctx_store
.PHONY: b0-partitions
b0-partitions:
	mkdir -p $(B0_OUT)
	for level in $(B0_SAME); do ln -sfn $(abspath $(BUILD))/$$level $(B0_OUT)/$$level; done
