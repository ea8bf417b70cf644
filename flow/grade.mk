# 1.2 GHz speed grade (release 1.5): both levels laid out at 833 ps by release 1.4's make targets,
# run in a folder of its own. The folder is a copy of the checkout, with the files that
# flow/grade/overlay.txt lists in place of the 1.06 GHz grade's, and its build/ is the grade's
# own build tree, so no result of release 1.4 is touched and no older file changes. The copy is
# made again at every call; the stages run again only where the content of their inputs changed.
# make grade-TARGET runs TARGET there (make grade-revision2-gds, make grade-revision2-equiv).
GRADE_BUILD := $(BUILD)/grade
GRADE_ROOT := $(GRADE_BUILD)/root
GRADE_OVERLAY := flow/grade/overlay.txt

# The grade's sign-off runs write to build/signoff/tcf_slice_1200 and tcf_1200, which the grade's
# folder sees under the names that release 1.4's checks read.
# the grade's figures of the own checks: the bench at 833 ps and each memory at 3.40 mW at 1.25
# times the peak workload
GRADE_VARS := BUILD=build RELEASE=1.4 TB_PERIOD=+period_ns=0.833 IR_MEMORY_MW=3.40

.PHONY: grade-root
grade-root:
	@set -e; rm -rf $(GRADE_ROOT); mkdir -p $(GRADE_ROOT) $(GRADE_BUILD)/build; \
	for entry in $$(ls -A); do \
	    case $$entry in build|.git) continue;; esac; \
	    cp -r $$entry $(GRADE_ROOT)/; \
	done; \
	grep -v -e '^#' -e '^$$' $(GRADE_OVERLAY) | while read -r path own; do \
	    [ -f $$own ] || { echo "grade-root: $$own is missing"; exit 1; }; \
	    [ -f $(GRADE_ROOT)/$$path ] || { echo "grade-root: $$path is not in the checkout"; exit 1; }; \
	    cp $$own $(GRADE_ROOT)/$$path; \
	done; \
	ln -sfn ../build $(GRADE_ROOT)/build; \
	mkdir -p $(GRADE_BUILD)/build/signoff; \
	ln -sfn ../../../signoff/tcf_slice_1200 $(GRADE_BUILD)/build/signoff/tcf_slice; \
	ln -sfn ../../../signoff/tcf_1200 $(GRADE_BUILD)/build/signoff/tcf_revision2; \
	echo "grade-root: $(GRADE_ROOT) with $$(grep -c -v -e '^#' -e '^$$' $(GRADE_OVERLAY)) files of the grade"

# both levels to GDS, the slice's hand-off views and the top's synthesis, in one call
.PHONY: grade-layout grade-handoff-copy
grade-layout: grade-root
	cd $(GRADE_ROOT) && $(MAKE) --no-print-directory tcf_slice-gds tcf_slice-handoff revision2-gds change-synth $(GRADE_VARS)

# the grade's hand-off folder, built in the grade's folder, is the checkout's hand-off
grade-handoff-copy: grade-root
	cd $(GRADE_ROOT) && $(MAKE) --no-print-directory handoff $(GRADE_VARS)
	rm -rf $(BUILD)/handoff
	cp -r $(GRADE_BUILD)/build/handoff $(BUILD)/handoff

grade-%: grade-root
	cd $(GRADE_ROOT) && $(MAKE) --no-print-directory $* $(GRADE_VARS)
