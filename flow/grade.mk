# 1.2 GHz speed grade (release 1.5): both levels laid out at 833 ps by release 1.4's make targets,
# run in a folder of its own. The folder is a copy of the checkout, with the files that
# flow/grade/overlay.txt lists in place of the 1.06 GHz grade's, and its build/ is the grade's
# own build tree, so no result of release 1.4 is touched and no older file changes. Each call
# brings the copy up to date by content (scripts/grade_root.py), so calls may run side by side;
# the stages run again only where the content of their inputs changed.
# make grade-TARGET runs TARGET there (make grade-revision2-gds, make grade-revision2-equiv).
GRADE_BUILD := $(BUILD)/grade
GRADE_ROOT := $(GRADE_BUILD)/root
GRADE_OVERLAY := flow/grade/overlay.txt

# The grade's sign-off runs write to build/signoff/tcf_slice_1200 and tcf_1200, which the grade's
# folder sees under the names that release 1.4's checks read.
# the grade's figures of the own checks: the bench at 833 ps, and the peak run's full-rate window
# as the full load, with each memory at 3.40 mW at 1.25 times the peak workload. The final stage
# reads the class counter correction's routed top, and the checks take release 1.5.1's RTL and
# bench (flow/repair.mk).
GRADE_VARS := BUILD=build RELEASE=1.4 TB_PERIOD=+period_ns=0.833 IR_MEMORY_MW=3.40 POWER_LOAD=peak \
    REVISION2_FINAL_TARGET=repair-route REVISION2_FINAL_STAMP=build/repair/route/stamp \
    REVISION2_FINAL_SCRIPT=flow/grade/top_final.tcl \
    REVISION2_SOURCE=build/repair/src REVISION2_FILES='$$(REPAIR_FILES)' REVISION2_SOURCE_TARGET=repair-source

.PHONY: grade-root
grade-root:
	@mkdir -p $(GRADE_ROOT) $(GRADE_BUILD)/build/signoff
	python3 scripts/grade_root.py --root $(GRADE_ROOT) --overlay $(GRADE_OVERLAY)
	@ln -sfn ../build $(GRADE_ROOT)/build
	@ln -sfn ../../../signoff/tcf_slice_1200 $(GRADE_BUILD)/build/signoff/tcf_slice
	@ln -sfn ../../../signoff/tcf_1200 $(GRADE_BUILD)/build/signoff/tcf_revision2

# both levels to GDS, the slice's hand-off views and the top's synthesis, in one call
.PHONY: grade-layout grade-handoff-copy
grade-layout: grade-root
	cd $(GRADE_ROOT) && $(MAKE) --no-print-directory tcf_slice-gds tcf_slice-handoff revision2-gds repair-synth $(GRADE_VARS)

# the grade's hand-off folder, built in the grade's folder, is the checkout's hand-off
grade-handoff-copy: grade-root
	cd $(GRADE_ROOT) && $(MAKE) --no-print-directory handoff $(GRADE_VARS)
	rm -rf $(BUILD)/handoff
	cp -r $(GRADE_BUILD)/build/handoff $(BUILD)/handoff

grade-%: grade-root
	cd $(GRADE_ROOT) && $(MAKE) --no-print-directory $* $(GRADE_VARS)

# The grade's reports on its routed levels, read in the checkout with the grade's constraints:
# the worst setup paths of each level by class (scripts/path_classes.py), the SLVT cells by path
# class, the slice's port budgets as the routed top sets them, and the slice's latency plan groups
# at SS and FF. make grade-reports writes them all to $(GRADE_REPORTS).
GRADE_REPORTS := $(GRADE_BUILD)/reports
GRADE_SLICE_FINAL := $(GRADE_BUILD)/build/tcf_slice/final
GRADE_TOP_FINAL := $(GRADE_BUILD)/build/tcf_revision2/final
GRADE_VIEWS := $(GRADE_BUILD)/build/tcf_slice/views
GRADE_CLASS_BELOW ?= 15
GRADE_PATHS_slice := 400
GRADE_PATHS_top := 2000

# $(call grade_level_env,LEVEL): the level's name, database, parasitics and constraints
grade_level_env = $(if $(filter slice,$(1)),LEVEL=tcf_slice DATABASE=$(GRADE_SLICE_FINAL)/tcf_slice.odb \
    SPEF=$(GRADE_SLICE_FINAL)/tcf_slice.spef SDC=constraints/tcf_slice_1200.sdc,LEVEL=tcf \
    DATABASE=$(GRADE_TOP_FINAL)/tcf.odb SPEF=$(GRADE_TOP_FINAL)/tcf.spef SDC=constraints/tcf_1200.sdc VIEW_DIR=$(GRADE_VIEWS))

.PHONY: grade-reports grade-classes grade-vt-classes grade-budgets grade-slice-groups
grade-reports: grade-classes grade-vt-classes grade-budgets grade-slice-groups

grade-classes:
	@mkdir -p $(GRADE_REPORTS)
	set -o pipefail; for level in slice top; do \
	    case $$level in slice) count=$(GRADE_PATHS_slice); env="$(call grade_level_env,slice)";; \
	        *) count=$(GRADE_PATHS_top); env="$(call grade_level_env,top)";; esac; \
	    env $$env REPORT=$(GRADE_REPORTS)/paths_$$level.txt COUNT=$$count THREADS=$(TOP_THREADS) \
	        $(call top_layout_run,scripts/path_report.tcl,$(GRADE_REPORTS)/paths_$$level.log) > /dev/null || exit 1; \
	    python3 scripts/path_classes.py $(GRADE_REPORTS)/paths_$$level.txt --below $(GRADE_CLASS_BELOW) \
	        --level $$level > $(GRADE_REPORTS)/classes_$$level.txt || exit 1; \
	    cat $(GRADE_REPORTS)/classes_$$level.txt; \
	done

grade-vt-classes:
	@mkdir -p $(GRADE_REPORTS)
	set -o pipefail; for level in slice top; do \
	    env $$(if [ $$level = slice ]; then echo "$(call grade_level_env,slice)"; else echo "$(call grade_level_env,top)"; fi) \
	        REPORT=$(GRADE_REPORTS)/vt_$$level.txt THREADS=$(TOP_THREADS) \
	        $(call top_layout_run,scripts/vt_classes.tcl,$(GRADE_REPORTS)/vt_$$level.log) > /dev/null || exit 1; \
	    cat $(GRADE_REPORTS)/vt_$$level.txt; \
	done

# the slice's mean register arrival from its own routed database, then every slice pin's time at
# the routed top counted from it
grade-budgets:
	@mkdir -p $(GRADE_REPORTS)
	set -o pipefail; env $(call grade_level_env,slice) \
	    $(call top_layout_run,scripts/slice_mean.tcl,$(GRADE_REPORTS)/slice_mean.log) > /dev/null
	set -o pipefail; mean=$$(sed -n 's/^slice mean arrival: \([-0-9.]*\) ps$$/\1/p' $(GRADE_REPORTS)/slice_mean.log); \
	    [ -n "$$mean" ] || { echo "grade-budgets: no mean arrival in $(GRADE_REPORTS)/slice_mean.log"; exit 1; }; \
	    env $(call grade_level_env,top) SLICE_MEAN=$$mean PERIOD=833 UNCERTAINTY=30 REPORT=$(GRADE_REPORTS)/slice_budgets.txt \
	        THREADS=$(TOP_THREADS) $(call top_layout_run,scripts/slice_budgets.tcl,$(GRADE_REPORTS)/slice_budgets.log) > /dev/null
	cat $(GRADE_REPORTS)/slice_budgets.txt

grade-slice-groups:
	@mkdir -p $(GRADE_REPORTS)
	set -o pipefail; for corner in SS FF; do \
	    env $(call grade_level_env,slice) PLAN=flow/grade/slice_corners.tcl CORNER=$$corner \
	        REPORT=$(GRADE_REPORTS)/slice_groups_$$corner.txt \
	        $(call top_layout_run,scripts/slice_groups.tcl,$(GRADE_REPORTS)/slice_groups_$$corner.log) > /dev/null || exit 1; \
	    cat $(GRADE_REPORTS)/slice_groups_$$corner.txt; \
	done
