# four-state simulation of the reset check and the scan shift

FOURSTATE_OUT = $(BUILD)/fourstate
FOURSTATE_SIM = poppy sim --timescale 1ns/1ps --threads $(THREADS)
FOURSTATE_BENCH := tb/cells/ICGx1_ASAP7_75t_L.v tb/reset_x_tb.sv
FOURSTATE_TOP_ctx_lane := reset_x_lane
FOURSTATE_TOP_ctx_store := reset_x_store
FOURSTATE_TOP_ctx_top := reset_x_top

# the scan script fills in its file list and bench
SCAN_SIMULATOR = $(FOURSTATE_SIM) -nospecify -f {files} --top {top}

.PHONY: four-state four-state-ctx_lane four-state-ctx_store four-state-ctx_top four-state-netlist

four-state: four-state-ctx_lane four-state-ctx_store four-state-ctx_top

four-state-ctx_lane four-state-ctx_store four-state-ctx_top: four-state-%:
	mkdir -p $(FOURSTATE_OUT)
	$(FOURSTATE_SIM) $(RTL_$*) $(FOURSTATE_BENCH) $(addprefix -I ,$(sort $(INCLUDES_ctx_lane) $(INCLUDES_ctx_store) $(INCLUDES_ctx_top))) \
	  --top $(FOURSTATE_TOP_$*) > $(FOURSTATE_OUT)/$*.log 2>&1 || { tail -n 20 $(FOURSTATE_OUT)/$*.log; exit 1; }
	grep "RESET X PASS $*" $(FOURSTATE_OUT)/$*.log

# the top's last netlist (its ECO stage's where it has one) with the partitions' routed netlists where they exist, else their placed ones
four-state-netlist:
	mkdir -p $(FOURSTATE_OUT)
	python3 scripts/cell_models.py $(FOURSTATE_OUT)/models
	$(FOURSTATE_SIM) -nospecify $(FOURSTATE_OUT)/models/cells.v $(FOURSTATE_OUT)/models/physical.v $(call sources,rtl/macros) \
	  $(firstword $(wildcard $(BUILD)/ctx_top/6_eco.v $(BUILD)/ctx_top/5_route.v) $(BUILD)/ctx_top/2_placed.v) $(foreach level,$(PARTITIONS),$(firstword $(wildcard $(BUILD)/$(level)/5_route.v) $(BUILD)/$(level)/2_placed.v)) \
	  $(FOURSTATE_BENCH) --top reset_x_top > $(FOURSTATE_OUT)/netlist.log 2>&1 || { tail -n 20 $(FOURSTATE_OUT)/netlist.log; exit 1; }
	grep "RESET X PASS ctx_top" $(FOURSTATE_OUT)/netlist.log

# restore passes of the store alone, against contents written by saves and initial states
.PHONY: store-bench
store-bench:
	mkdir -p $(BUILD)/store_bench
	$(FOURSTATE_SIM) $(RTL_ctx_store) tb/ctx_store_tb.sv --top ctx_store_tb > $(BUILD)/store_bench/sim.log 2>&1 \
	  || { tail -n 20 $(BUILD)/store_bench/sim.log; exit 1; }
	grep "STORE BENCH PASS" $(BUILD)/store_bench/sim.log
