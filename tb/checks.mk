CHECKS_DIR := $(BUILD)/checks
CHECK_CPUS ?= 0-3
CHECK_SLICE_FINAL ?= $(BUILD)/tcf_slice/final
CHECK_TOP_FINAL ?= $(BUILD)/tcf/final
CHECK_NETLISTS = $(CHECK_TOP_FINAL)/tcf.v $(CHECK_SLICE_FINAL)/tcf_slice.v
CHECK_PERIOD_NS = $(patsubst +period_ns=%,%,$(TB_PERIOD))

.PHONY: bist-netlist bist-netlist-selftest idle-power idle-power-selftest ir-total ir-total-selftest

# $(call bench_verdict,LOG): the last line before the simulator's trailer is BENCH PASS, and no
# BENCH FAIL came before it
bench_verdict = last=$$(grep -v -e '$(SIM_TRAILER)' $(1) | grep -v '^$$' | tail -n 1); \
    [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)

# the bench on both final netlists, every slice copy as the slice netlist
$(CHECKS_DIR)/netlist.f: $(SCAN_DIR)/cells/stamp $(CHECK_NETLISTS)
	@mkdir -p $(@D)
	@printf '%s\n' $(SCAN_MODELS) rtl/tcf_pkg.sv $(CHECK_NETLISTS) $(TB_FILES) > $@

# memory bist
BIST_DIR := $(CHECKS_DIR)/bist
BIST_FAULT_MACRO := g_pair[0].u_bank.g_macro[0].u_sram.u_macro
BIST_FAULT_MASK := 0x11111111

bist-netlist: $(CHECKS_DIR)/netlist.f
	@mkdir -p $(BIST_DIR)
	@taskset -c $(CHECK_CPUS) $(call sim_netlist,tcf_tb,$<,+test=bist $(TB_PERIOD)) > $(BIST_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -e '^FIGURE bist_macros' -e '^BENCH' $(BIST_DIR)/run.log; \
	[ $$status -eq 0 ] && $(call bench_verdict,$(BIST_DIR)/run.log) \
	    && grep -q '^FIGURE bist_macros 32$$' $(BIST_DIR)/run.log

# Bit 127 of the write data of the first macro of every slice is tied to 0, so the all-ones
# passes must fail that macro in all eight slices and no other.
bist-netlist-selftest: bist-netlist
	python3 scripts/netlist_fault.py --instance '$(BIST_FAULT_MACRO)' --pin wd_in --bit 127 --value 0 \
	    --out $(BIST_DIR)/tcf_slice_fault.v $(CHECK_SLICE_FINAL)/tcf_slice.v
	sed 's#^$(CHECK_SLICE_FINAL)/tcf_slice.v$$#$(BIST_DIR)/tcf_slice_fault.v#' $(CHECKS_DIR)/netlist.f > $(BIST_DIR)/fault.f
	grep -q '^$(BIST_DIR)/tcf_slice_fault.v$$' $(BIST_DIR)/fault.f
	@taskset -c $(CHECK_CPUS) $(call sim_netlist,tcf_tb,$(BIST_DIR)/fault.f,+test=bist $(TB_PERIOD)) \
	    > $(BIST_DIR)/fault.log 2>&1; \
	grep -e '^FIGURE bist_macros' -e 'BENCH FAIL: BIST_FAIL' $(BIST_DIR)/fault.log; \
	! ( $(call bench_verdict,$(BIST_DIR)/fault.log) ) \
	    && grep -q '^FIGURE bist_macros 24$$' $(BIST_DIR)/fault.log \
	    && grep -q 'BENCH FAIL: BIST_FAIL $(BIST_FAULT_MASK) ' $(BIST_DIR)/fault.log

# idle power
POWER_DIR := $(CHECKS_DIR)/power
POWER_SCOPE := tcf_tb/dut
IDLE_POWER_LIMIT ?= 15

$(POWER_DIR)/workload.saif: $(CHECKS_DIR)/netlist.f
	@mkdir -p $(@D)
	@taskset -c $(CHECK_CPUS) $(call sim_netlist_activity,tcf_tb,$<,+test=workload $(TB_PERIOD),$@.part,$(subst /,.,$(POWER_SCOPE)),0) \
	    > $(POWER_DIR)/workload.log 2>&1; \
	status=$$?; \
	[ $$status -eq 0 ] && $(call bench_verdict,$(POWER_DIR)/workload.log) || (tail -n 20 $(POWER_DIR)/workload.log; exit 1)
	mv $@.part $@

# the idle run in full, whose figures give the window
$(POWER_DIR)/idle.window: $(CHECKS_DIR)/netlist.f
	@mkdir -p $(@D)
	@taskset -c $(CHECK_CPUS) $(call sim_netlist,tcf_tb,$<,+test=idle $(TB_PERIOD)) > $(POWER_DIR)/idle.log 2>&1; \
	status=$$?; \
	[ $$status -eq 0 ] && $(call bench_verdict,$(POWER_DIR)/idle.log) || (tail -n 20 $(POWER_DIR)/idle.log; exit 1)
	start=$$(sed -n 's/^FIGURE idle_start_ns \([0-9]*\)$$/\1/p' $(POWER_DIR)/idle.log); \
	end=$$(sed -n 's/^FIGURE idle_end_ns \([0-9]*\)$$/\1/p' $(POWER_DIR)/idle.log); \
	[ -n "$$start" ] && [ -n "$$end" ] && [ $$end -gt $$((start + 2)) ] && echo "$$start $$end" > $@

# The figures are whole nanoseconds, so the window starts 1 ns after the first and ends 1 ns
# before the second to stay clear of the traffic around it. The run is cut off at the window's
# end and its exit status says nothing, so its start figure and the file's length are checked.
$(POWER_DIR)/idle.saif: $(POWER_DIR)/idle.window
	read start end < $<; \
	taskset -c $(CHECK_CPUS) $(call sim_netlist_activity,tcf_tb,$(CHECKS_DIR)/netlist.f,+test=idle $(TB_PERIOD),$@.part,$(subst /,.,$(POWER_SCOPE)),$$(((start + 1) * 1000)),$$(((end - 1) * 1000))) \
	    > $(POWER_DIR)/idle_window.log 2>&1; \
	grep -q "^FIGURE idle_start_ns $$start$$" $(POWER_DIR)/idle_window.log \
	    && ! grep -q 'BENCH FAIL' $(POWER_DIR)/idle_window.log || (tail -n 20 $(POWER_DIR)/idle_window.log; exit 1)
	mv $@.part $@

$(POWER_DIR)/workload_pins.saif: $(POWER_DIR)/workload.saif scripts/pin_activity.py
	python3 scripts/pin_activity.py --scope $(POWER_SCOPE) --top tcf --clock clk --period-ns $(CHECK_PERIOD_NS) \
	    --out $@ $< $(CHECK_NETLISTS)

$(POWER_DIR)/idle_pins.saif: $(POWER_DIR)/idle.saif scripts/pin_activity.py
	read start end < $(POWER_DIR)/idle.window; \
	python3 scripts/pin_activity.py --scope $(POWER_SCOPE) --top tcf --clock clk --period-ns $(CHECK_PERIOD_NS) \
	    --duration-ns $$((end - start - 2)) --out $@ $< $(CHECK_NETLISTS)

# flat at the typical corner, with every slice copy's parasitics
$(POWER_DIR)/%.summary: TOP_CPUS = $(CHECK_CPUS)
$(POWER_DIR)/%.summary: $(POWER_DIR)/%_pins.saif scripts/cell_power.tcl
	set -o pipefail; SLICE_FINAL=$(CHECK_SLICE_FINAL) TOP_FINAL=$(CHECK_TOP_FINAL) ACTIVITY=$< SUMMARY=$@.part THREADS=4 \
	    $(call top_layout_run,scripts/cell_power.tcl,$(POWER_DIR)/$*_power.log) > /dev/null \
	    || (tail -n 20 $(POWER_DIR)/$*_power.log; exit 1)
	grep -e 'pins annotated' -e 'without parasitics' -e '^standard cells' $(POWER_DIR)/$*_power.log
	mv $@.part $@

idle-power: $(POWER_DIR)/workload.summary $(POWER_DIR)/idle.summary
	python3 scripts/power_ratio.py --limit $(IDLE_POWER_LIMIT) $^

# the full load's own activity in place of the idle window must fail
idle-power-selftest: $(POWER_DIR)/workload.summary
	! python3 scripts/power_ratio.py --limit $(IDLE_POWER_LIMIT) $< $< 2> $(POWER_DIR)/selftest.err
	cat $(POWER_DIR)/selftest.err
	grep -q 'over the limit of $(IDLE_POWER_LIMIT)%' $(POWER_DIR)/selftest.err

# static ir drop of both levels
IR_LIMIT ?= 3
IR_SCALE ?= 1.25
IR_REPORTS ?= $(BUILD)/signoff/tcf_slice/report.json $(BUILD)/signoff/tcf/report.json

ir-total:
	python3 scripts/ir_total.py --limit $(IR_LIMIT) --scale $(IR_SCALE) $(IR_REPORTS)

# the same reports must fail on the drop at a limit of 0.1%, and a report without the figure
# must fail too
ir-total-selftest:
	@mkdir -p $(CHECKS_DIR)/ir
	! python3 scripts/ir_total.py --limit 0.1 --scale $(IR_SCALE) $(IR_REPORTS) 2> $(CHECKS_DIR)/ir/limit.err
	cat $(CHECKS_DIR)/ir/limit.err
	grep -q 'over the limit of 0.1%' $(CHECKS_DIR)/ir/limit.err
	! grep -v 'over the limit' $(CHECKS_DIR)/ir/limit.err
	! python3 scripts/ir_total.py --limit $(IR_LIMIT) --scale $(IR_SCALE) $(firstword $(IR_REPORTS)) \
	    tests/ir/no_figure.json 2> $(CHECKS_DIR)/ir/missing.err
	cat $(CHECKS_DIR)/ir/missing.err
	grep -q 'no ir_drop_pct figure' $(CHECKS_DIR)/ir/missing.err
