# temporal consistency filter
# build/ holds every result; see README.md for the targets

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

# the release that make signoff and make handoff build: 1.5 (the 1.2 GHz speed grade, release
# 1.4's layout at 833 ps in a folder of its own, flow/grade.mk), 1.4 (the second top revision,
# flow/revision2.mk), 1.3 (the metal-only change on the top revision, flow/change.mk, signed off
# as release 1.3.1), 1.2 (the top revision, flow/revision.mk), 1.1 (the count snapshot ECO on the
# released top, flow/eco.mk) or 1.0. ECO= also gives 1.0.
RELEASE ?= 1.5
ifeq ($(RELEASE),1.0)
ECO :=
else
ECO ?= count_snapshot
endif

.PHONY: all test help
all: test

include tools/tools.mk
include tb/tb.mk
include model/model.mk
include flow/flow.mk
include flow/top.mk
include flow/handoff.mk
include flow/eco.mk
include flow/revision.mk
include flow/change.mk
include flow/revision2.mk
include flow/grade.mk
include flow/repair.mk
include tb/checks.mk

# continuous integration: the README's test command. Its independent parts run side by side in
# seven lanes, each a make of its own (scripts/ci_lanes.sh): the delivered release's function
# checks at the top (release 1.5.1's corrected RTL and bench at 833 ps: lock, design, bench and
# coverage in one lane, mutants in another, since each builds the bench, which takes minutes) and
# at the slice, the ECO's bench, the change's bench, the flow checks followed by the early
# constraint checks, which read the slice's placement and the two top revisions' placements, and
# the 1.2 GHz grade's flow and early checks. The grade's patched sources are made first, since
# four lanes read them.
SIGNOFF_JOBS ?= 8
CI_TOP_JOBS ?= 4
CI_BENCH_JOBS ?= 4
CI_EARLY_JOBS ?= 2
CI_GRADE_CPUS ?= 11-14
CI_MUTANT_JOBS ?= 6
CI_LANES := ci-function-top ci-function-mutants ci-function-slice ci-function-eco ci-function-change ci-early ci-grade
.PHONY: ci ci-function ci-flow ci-early $(CI_LANES)
ci:
	$(MAKE) grade-repair-source
	BUILD=$(BUILD) MAKE="$(MAKE)" scripts/ci_lanes.sh $(CI_LANES)

ci-function: ci-function-top ci-function-mutants ci-function-slice ci-function-eco ci-function-change

ci-function-top: grade-repair-source
	signoff run signoff/tcf_1200.toml --only lock,design,bench,coverage -j $(CI_TOP_JOBS) --out $(BUILD)/signoff/ci_tcf_1200

ci-function-mutants: grade-repair-source
	signoff run signoff/tcf_1200.toml --only mutants -j $(CI_MUTANT_JOBS) --out $(BUILD)/signoff/ci_tcf_1200_mutants

ci-function-slice: grade-repair-source
	signoff run signoff/tcf_slice_1200.toml --only lock,design -j $(CI_BENCH_JOBS) --out $(BUILD)/signoff/ci_tcf_slice_1200
	$(MAKE) open-failures-selftest

ci-function-eco:
	$(MAKE) eco-source
	signoff run signoff/tcf_$(ECO_NAME).toml --only lock,design,bench -j $(CI_BENCH_JOBS) --out $(BUILD)/signoff/ci_tcf_$(ECO_NAME)

ci-function-change:
	$(MAKE) change-source
	signoff run signoff/tcf_$(CHANGE_NAME).toml --only lock,design,bench -j $(CI_BENCH_JOBS) --out $(BUILD)/signoff/ci_tcf_$(CHANGE_NAME)

ci-flow:
	$(MAKE) tcf_slice-gate
	$(MAKE) tcf_slice-equiv
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest
	$(MAKE) gate-selftest

ci-early: ci-flow
	signoff run signoff/tcf_slice.toml --early $(BUILD)/tcf_slice/detail_place/tcf_slice.def -j $(CI_EARLY_JOBS) --out $(BUILD)/signoff/early_tcf_slice
	$(MAKE) tcf-synth tcf_slice-views
	signoff run signoff/tcf.toml --early $(BUILD)/tcf/synth/tcf.v -j $(CI_EARLY_JOBS) --out $(BUILD)/signoff/early_tcf
	$(MAKE) revision-detail_place check-floorplan-revision-place check-floorplan-revision-selftest
	signoff run signoff/tcf_revision.toml --early $(BUILD)/tcf_revision/detail_place/tcf.def -j $(CI_EARLY_JOBS) --out $(BUILD)/signoff/early_tcf_revision
	$(MAKE) revision2-detail_place
	signoff run signoff/tcf_revision2.toml --early $(BUILD)/tcf_revision2/detail_place/tcf.def -j $(CI_EARLY_JOBS) --out $(BUILD)/signoff/early_tcf_revision2

# the 1.2 GHz grade's flow checks and early checks at 833 ps, in a lane of its own: the slice's gate
# and floorplan checks and its placed netlist's equivalence, the early constraint checks of the
# placed slice, then the top placed on the grade's slice views and its early checks
ci-grade:
	$(MAKE) grade-tcf_slice-gate grade-check-floorplan grade-tcf_slice-equiv SLICE_CPUS=$(CI_GRADE_CPUS) TOP_CPUS=$(CI_GRADE_CPUS)
	signoff run signoff/tcf_slice_1200.toml --early $(GRADE_BUILD)/build/tcf_slice/detail_place/tcf_slice.def -j $(CI_EARLY_JOBS) --out $(BUILD)/signoff/early_tcf_slice_1200
	$(MAKE) grade-revision2-detail_place SLICE_CPUS=$(CI_GRADE_CPUS) TOP_CPUS=$(CI_GRADE_CPUS)
	signoff run signoff/tcf_1200.toml --early $(GRADE_BUILD)/build/tcf_revision2/detail_place/tcf.def -j $(CI_EARLY_JOBS) --out $(BUILD)/signoff/early_tcf_1200

test: ci

# the rule by which a failed own check that signoff/pending lists stays open, on logs that fail
# in other ways
.PHONY: open-failures-selftest
open-failures-selftest:
	python3 scripts/open_failures_selftest.py

# the whole sign-off from a clean checkout: both levels to GDS, the sign-off of the slice and
# then of the top, and every own check; one summary line a step, and the first failure stops it
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?= --record
.PHONY: signoff
signoff:
	BUILD=$(BUILD) MAKE="$(MAKE)" RELEASE=$(RELEASE) ECO=$(ECO) SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/make_signoff.sh
