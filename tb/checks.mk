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

# The full load of the idle and drop checks: the workload run from time 0, or with POWER_LOAD=peak
# the peak run over its full-rate window, between the figures peak_start_ns and peak_end_ns.
POWER_LOAD ?= workload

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

# the peak run in full, whose figures give its window, and then its window alone, as for idle
$(POWER_DIR)/peak.window: $(CHECKS_DIR)/netlist.f
	@mkdir -p $(@D)
	@taskset -c $(CHECK_CPUS) $(call sim_netlist,tcf_tb,$<,+test=peak $(TB_PERIOD)) > $(POWER_DIR)/peak.log 2>&1; \
	status=$$?; \
	[ $$status -eq 0 ] && $(call bench_verdict,$(POWER_DIR)/peak.log) || (tail -n 20 $(POWER_DIR)/peak.log; exit 1)
	start=$$(sed -n 's/^FIGURE peak_start_ns \([0-9]*\)$$/\1/p' $(POWER_DIR)/peak.log); \
	end=$$(sed -n 's/^FIGURE peak_end_ns \([0-9]*\)$$/\1/p' $(POWER_DIR)/peak.log); \
	[ -n "$$start" ] && [ -n "$$end" ] && [ $$end -gt $$((start + 2)) ] && echo "$$start $$end" > $@

# The peak run prints its figures after the window, so the run cut off at the window's end shows
# none; its activity must span the window instead.
$(POWER_DIR)/peak.saif: $(POWER_DIR)/peak.window
	read start end < $<; \
	taskset -c $(CHECK_CPUS) $(call sim_netlist_activity,tcf_tb,$(CHECKS_DIR)/netlist.f,+test=peak $(TB_PERIOD),$@.part,$(subst /,.,$(POWER_SCOPE)),$$(((start + 1) * 1000)),$$(((end - 1) * 1000))) \
	    > $(POWER_DIR)/peak_window.log 2>&1; \
	duration=$$(sed -n 's/^(DURATION \([0-9]*\))$$/\1/p' $@.part); \
	grep -q '^test peak ' $(POWER_DIR)/peak_window.log && ! grep -q 'BENCH FAIL' $(POWER_DIR)/peak_window.log \
	    && [ -n "$$duration" ] && [ $$duration -ge $$(((end - start - 3) * 1000)) ] \
	    || (echo "peak window: activity over $$duration ps"; tail -n 20 $(POWER_DIR)/peak_window.log; exit 1)
	mv $@.part $@

$(POWER_DIR)/peak_pins.saif: $(POWER_DIR)/peak.saif scripts/pin_activity.py
	read start end < $(POWER_DIR)/peak.window; \
	python3 scripts/pin_activity.py --scope $(POWER_SCOPE) --top tcf --clock clk --period-ns $(CHECK_PERIOD_NS) \
	    --duration-ns $$((end - start - 2)) --out $@ $< $(CHECK_NETLISTS)

# the peak run's window must be at the full rate: one beat in and one out in every cycle, and both
# echoes valid in every lane
.PHONY: peak-load peak-load-selftest
peak-load: $(POWER_DIR)/peak.window
	python3 scripts/peak_load.py $(POWER_DIR)/peak.log

peak-load-selftest: $(POWER_DIR)/peak.window
	sed 's/^FIGURE peak_beats_in \([0-9]*\)$$/FIGURE peak_beats_in 1/' $(POWER_DIR)/peak.log > $(POWER_DIR)/peak_selftest.log
	! python3 scripts/peak_load.py $(POWER_DIR)/peak_selftest.log 2> $(POWER_DIR)/peak_selftest.err
	cat $(POWER_DIR)/peak_selftest.err
	grep -q 'beats in' $(POWER_DIR)/peak_selftest.err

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
	    INSTANCE_POWER=$(POWER_DIR)/$*_instances.tsv \
	    $(call top_layout_run,scripts/cell_power.tcl,$(POWER_DIR)/$*_power.log) > /dev/null \
	    || (tail -n 20 $(POWER_DIR)/$*_power.log; exit 1)
	grep -e 'pins annotated' -e 'without parasitics' -e '^standard cells' $(POWER_DIR)/$*_power.log
	mv $@.part $@

idle-power: $(POWER_DIR)/$(POWER_LOAD).summary $(POWER_DIR)/idle.summary
	python3 scripts/power_ratio.py --limit $(IDLE_POWER_LIMIT) $^

# the full load's own activity in place of the idle window must fail
idle-power-selftest: $(POWER_DIR)/$(POWER_LOAD).summary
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

# static drop of both levels at the stated load: the full load's standard-cell power times
# IR_SCALE, every memory at IR_MEMORY_MW, solved by OpenROAD as sign-off's drop is
IR_REPORT_DIR := $(CHECKS_DIR)/ir_report
IR_MEMORY_MW ?= 3
IR_WORKLOAD_workload := workload run of the testbench on the final netlists
IR_WORKLOAD_peak := peak run of the testbench on the final netlists, over its full-rate window
IR_WORKLOAD := $(IR_WORKLOAD_$(POWER_LOAD))
IR_NETS := VDD VSS
IR_TOP_RUNS := $(foreach net,$(IR_NETS),$(IR_REPORT_DIR)/tcf_$(net).log)
IR_SLICE_RUNS := $(foreach net,$(IR_NETS),$(IR_REPORT_DIR)/tcf_slice_$(net).log)
ir_run = DATABASE=$(1) NET=$(2) POWERS=$(POWER_DIR)/$(POWER_LOAD)_instances.tsv MEMORY_MW=$(IR_MEMORY_MW) CELL_SCALE=$(IR_SCALE) \
    VOLTAGE_FILE=$(IR_REPORT_DIR)/$(3)_$(2).csv BOXES_FILE=$(IR_REPORT_DIR)/$(3)_boxes.txt \
    taskset -c $(CHECK_CPUS) openroad -no_init -no_splash -exit scripts/ir_report.tcl > $(IR_REPORT_DIR)/$(3)_$(2).log 2>&1 \
    || (tail -n 20 $(IR_REPORT_DIR)/$(3)_$(2).log; exit 1)

$(IR_REPORT_DIR)/sources.txt: scripts/bump_sources.py
	@mkdir -p $(@D)
	python3 scripts/bump_sources.py --table > $@

# the slice copy that draws most, standard cells and memories alike
$(IR_REPORT_DIR)/slice.txt: $(POWER_DIR)/$(POWER_LOAD).summary
	@mkdir -p $(@D)
	awk -F'\t' 'index($$1, "/") { slice = substr($$1, 1, index($$1, "/") - 1); watts[slice] += $$2 } \
	    END { for (slice in watts) if (watts[slice] > best) { best = watts[slice]; name = slice }; print name }' \
	    $(POWER_DIR)/$(POWER_LOAD)_instances.tsv > $@
	grep -q '^u_slice[0-7]$$' $@

$(IR_TOP_RUNS): $(IR_REPORT_DIR)/tcf_%.log: $(POWER_DIR)/$(POWER_LOAD).summary $(IR_REPORT_DIR)/sources.txt scripts/ir_report.tcl
	LEVEL=tcf BLOCK_LEFS=$(VIEW_DIR)/tcf_slice.lef SOURCES=$(IR_REPORT_DIR)/sources.txt \
	    $(call ir_run,$(CHECK_TOP_FINAL)/tcf.def,$*,tcf)

$(IR_SLICE_RUNS): $(IR_REPORT_DIR)/tcf_slice_%.log: $(POWER_DIR)/$(POWER_LOAD).summary $(IR_REPORT_DIR)/slice.txt scripts/ir_report.tcl
	LEVEL=tcf_slice SLICE_PREFIX=$$(cat $(IR_REPORT_DIR)/slice.txt) \
	    $(call ir_run,$(CHECK_SLICE_FINAL)/tcf_slice.def,$*,tcf_slice)

IR_MAP_MV_tcf := 12
IR_MAP_MV_tcf_slice := 4

.PHONY: ir-report ir-report-selftest
ir-report: $(IR_TOP_RUNS) $(IR_SLICE_RUNS)
	for level in tcf tcf_slice; do for net in $(IR_NETS); do \
	    python3 scripts/ir_map.py --voltages $(IR_REPORT_DIR)/$${level}_$$net.csv --boxes $(IR_REPORT_DIR)/$${level}_boxes.txt \
	        --supply $$([ $$net = VDD ] && echo 0.7 || echo 0.0) --full-scale-mv $$([ $$level = tcf ] && echo $(IR_MAP_MV_tcf) || echo $(IR_MAP_MV_tcf_slice)) \
	        --width 300 --out $(IR_REPORT_DIR)/$${level}_$$net.png || exit 1; \
	done; done
	python3 scripts/ir_summary.py --dir $(IR_REPORT_DIR) --limit $(IR_LIMIT) --scale $(IR_SCALE) --memory-mw $(IR_MEMORY_MW) \
	    --slice $$(cat $(IR_REPORT_DIR)/slice.txt) --workload "$(IR_WORKLOAD)" --out $(IR_REPORT_DIR)/report.rst \
	    $(if $(wildcard $(IR_REPORTS)),--signoff $(IR_REPORTS))

# the same solutions must fail at a limit of 0.1%, and with one of them missing
ir-report-selftest: $(IR_TOP_RUNS) $(IR_SLICE_RUNS)
	! python3 scripts/ir_summary.py --dir $(IR_REPORT_DIR) --limit 0.1 --scale $(IR_SCALE) --memory-mw $(IR_MEMORY_MW) \
	    --slice u_slice0 --workload selftest --out $(IR_REPORT_DIR)/selftest.rst 2> $(IR_REPORT_DIR)/limit.err
	cat $(IR_REPORT_DIR)/limit.err
	grep -q 'over the limit of 0.1%' $(IR_REPORT_DIR)/limit.err
	! python3 scripts/ir_summary.py --dir $(IR_REPORT_DIR)/missing --limit $(IR_LIMIT) --scale $(IR_SCALE) --memory-mw $(IR_MEMORY_MW) \
	    --slice u_slice0 --workload selftest --out $(IR_REPORT_DIR)/selftest.rst 2> $(IR_REPORT_DIR)/missing.err
	cat $(IR_REPORT_DIR)/missing.err
	grep -q 'missing' $(IR_REPORT_DIR)/missing.err

# chosen bench runs on the final netlists, from X and without timing checks
NETLIST_TESTS ?= apb
NETLIST_DIR = $(CHECKS_DIR)/bench_netlist
.PHONY: bench-netlist
bench-netlist: $(CHECKS_DIR)/netlist.f
	@mkdir -p $(NETLIST_DIR)
	@taskset -c $(CHECK_CPUS) $(call sim_netlist,tcf_tb,$<,+test=$(NETLIST_TESTS) $(TB_PERIOD)) > $(NETLIST_DIR)/run.log 2>&1; \
	status=$$?; grep -e '^BENCH' $(NETLIST_DIR)/run.log | tail -n 3; \
	[ $$status -eq 0 ] && $(call bench_verdict,$(NETLIST_DIR)/run.log)
