# formal check of the APB register block against a core reset that its flops take at different edges

FORMAL_APB_OUT = $(BUILD)/formal/apb_regs
FORMAL_APB_REV = $(REV)
FORMAL_APB_TASKS := bmc prove cover

.PHONY: formal-apb
formal-apb:
	rm -rf $(FORMAL_APB_OUT) && mkdir -p $(FORMAL_APB_OUT)/src
	git archive $(FORMAL_APB_REV) rtl/top/apb_regs.v rtl/common/ctx_sync2.v | tar -x -C $(FORMAL_APB_OUT)/src
	git archive $(REV) tb/formal | tar -x -C $(FORMAL_APB_OUT)/src
	cd $(FORMAL_APB_OUT) && yosys -q -l evert.log src/tb/formal/evert.ys
	cd $(FORMAL_APB_OUT) && python3 src/tb/formal/state_model.py apb_regs_next.json apb_regs_state.vh \
	  --clock pclk=pclk_tick --clock clk=clk_tick --late core_reset_pclk=core_reset_pclk_late --late core_rst_n=core_rst_n_late
	cp $(FORMAL_APB_OUT)/src/tb/formal/apb_regs_formal.sv $(FORMAL_APB_OUT)/src/tb/formal/apb_regs.sby $(FORMAL_APB_OUT)
	@cd $(FORMAL_APB_OUT) && for task in $(FORMAL_APB_TASKS); do \
	  if ! sby -f apb_regs.sby $$task > $$task.log 2>&1; then \
	    miss=$$(grep -o -m 1 -E '(failed assertion|unreached cover statement) apb_regs_formal\.[A-Za-z_]+' $$task.log | sed 's/.*\.//'); \
	    if [ -f apb_regs_$$task/engine_0/trace.vcd ]; then python3 src/tb/formal/trace.py apb_regs_$$task/engine_0/trace.vcd; fi; \
	    echo "FORMAL APB FAIL $$task $${miss:-$$(grep -o -m 1 -E 'DONE \([A-Z]+' $$task.log | sed 's/DONE (//')}"; \
	    exit 1; \
	  fi; \
	done; \
	echo "FORMAL APB PASS $(FORMAL_APB_TASKS)"
