TB_DIR := $(BUILD)/tb
TB_RTL := rtl/tcf_pkg.sv $(filter-out rtl/tcf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_MODELS := $(sort $(wildcard tb/models/*.sv tb/models/*.v))
TB_FILES := tb/tcf_model.sv tb/tcf_tb.sv
# a run is a test name, with :SEED for a seed other than the default
TB_RUNS := workload resend backpressure backpressure:2 frames counters reset_core reset_apb reset_both apb bist idle
TB_PERIOD := +period_ns=0.943
TB_JOBS ?= 4
TB_4STATE_TEST ?= apb

.PHONY: bench bench-lanes4 bench-4state

# $(call tb_runs,DIR): every run from the project root, TB_JOBS at a time,
# judged by the last line before the simulator's own trailer
define tb_runs
	@rm -f $(1)/run_*.log
	@printf '%s\n' $(TB_RUNS) | xargs -P $(TB_JOBS) -I{} sh -c \
	    'run={}; test=$${run%%:*}; seed=1; [ "$$test" = "$$run" ] || seed=$${run#*:}; \
	    $(call sim_run,tcf_tb,$(1),+test=$$test +seed=$$seed $(TB_PERIOD)) > $(1)/run_$$run.log 2>&1; \
	    echo "exit $$?" >> $(1)/run_$$run.log'
	@passed=0; failed=0; \
	for test in $(TB_RUNS); do \
	    log=$(1)/run_$$test.log; \
	    last=$$(grep -v -e '$(SIM_TRAILER)' -e '^exit ' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && grep -q '^exit 0$$' $$log \
	        && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	        passed=$$((passed + 1)); echo "pass  $$test"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$test ($$log)"; grep -m 5 'BENCH FAIL' $$log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench:
	@mkdir -p $(TB_DIR)/main
	$(call sim_build,tcf_tb,$(TB_DIR)/main,$(TB_RTL) $(TB_MODELS) $(TB_FILES)) > $(TB_DIR)/main/build.log 2>&1 \
	    || (tail -n 30 $(TB_DIR)/main/build.log; exit 1)
	$(call tb_runs,$(TB_DIR)/main)

# the same bench with four compare lanes, from a copy of the package
bench-lanes4:
	@mkdir -p $(TB_DIR)/lanes4
	sed 's/parameter int LANES = 8;/parameter int LANES = 4;/' rtl/tcf_pkg.sv > $(TB_DIR)/lanes4/tcf_pkg.sv
	grep -q 'parameter int LANES = 4;' $(TB_DIR)/lanes4/tcf_pkg.sv
	$(call sim_build,tcf_tb,$(TB_DIR)/lanes4,$(TB_DIR)/lanes4/tcf_pkg.sv $(filter-out rtl/tcf_pkg.sv,$(TB_RTL)) \
	    $(TB_MODELS) $(TB_FILES)) > $(TB_DIR)/lanes4/build.log 2>&1 || (tail -n 30 $(TB_DIR)/lanes4/build.log; exit 1)
	$(call tb_runs,$(TB_DIR)/lanes4)

# one run in four states: no control output may be unknown after reset
bench-4state:
	@mkdir -p $(TB_DIR)/4state
	printf '%s\n' $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_DIR)/4state/files.f
	$(call sim_4state,tcf_tb,$(TB_DIR)/4state/files.f,1,+test=$(TB_4STATE_TEST) $(TB_PERIOD)) \
	    > $(TB_DIR)/4state/run.log 2>&1; status=$$?; \
	last=$$(grep -v -e '$(SIM_TRAILER)' $(TB_DIR)/4state/run.log | grep -v '^$$' | tail -n 1); \
	echo "$$last"; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TB_DIR)/4state/run.log
