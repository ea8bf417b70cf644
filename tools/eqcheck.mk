# equivalence of the placed netlist with the RTL (make tcf_slice-eqcheck)
EQCHECK_LIBS = $(shell echo 'source flow/cells.tcl; puts $$slow_libs' | tclsh)

# the checker refuses inputs behind a link or in its working folder, so it runs in the real
# folder with its inputs one level down. Scan outputs leave both sides and scan_en is held at 0.
define eqcheck_level
.PHONY: $(1)-eqcheck
$(1)-eqcheck: $(1)-detail_place
	rm -rf $$(BUILD)/$(1)/eqcheck
	mkdir -p $$(BUILD)/$(1)/eqcheck/in
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(EQCHECK_LIBS)) --remove-port scan_out \
	    --findings $$(BUILD)/$(1)/eqcheck/in/ref.findings -o $$(BUILD)/$(1)/eqcheck/in/ref.v $$(call design_files,$(1))
	perl -0pe 's/^(module\s+\w+\s*\([^;]*?)\s*\bscan_out\b\s*,/$$$$1/m or s/^(module\s+\w+\s*\([^;]*?),\s*\bscan_out\b\s*\)/$$$$1)/m; s/^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;/$$$$1wire $$$$2scan_out;/m' \
	    $$(BUILD)/$(1)/detail_place/$(1).v > $$(BUILD)/$(1)/eqcheck/in/net.v
	cp -r $$(BUILD)/$(1)/synth/stages $$(BUILD)/$(1)/eqcheck/in/stages
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBERTY@|$$(foreach lib,$$(EQCHECK_LIBS),'$$(lib)',)|" -e 's|,]|]|' \
	    tools/eqcheck.yaml > $$(BUILD)/$(1)/eqcheck/job.yaml
	cd $$$$(realpath $$(BUILD)/$(1)/eqcheck) && taskset -c $$(SLICE_CPUS) eqcheck --config job.yaml
endef

EQCHECK_LEVELS := tcf_slice
$(foreach level,$(EQCHECK_LEVELS),$(eval $(call eqcheck_level,$(level))))

# tool-neutral name of the proof for the Makefile
.PHONY: tcf_slice-equiv
tcf_slice-equiv: tcf_slice-eqcheck

# the metal-only change's final top against its patched RTL, the slices compared at their pins.
# Two clocks, so the control rule is off; scan_en and test_mode are held at 0. The self-test runs
# release 1.2's final top against the same RTL, which must differ.
CHANGE_EQCHECK_DIR = $(CHANGE_DIR)/eqcheck
scan_out_off = perl -0pe 's/^(module\s+\w+\s*\([^;]*?)\s*\bscan_out\b\s*,/$$1/m or s/^(module\s+\w+\s*\([^;]*?),\s*\bscan_out\b\s*\)/$$1)/m; s/^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;/$$1wire $$2scan_out;/m'

# $(call change_eqcheck_run,FOLDER,NETLIST)
define change_eqcheck_run
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top tcf $(addprefix --lib ,$(EQCHECK_LIBS)) --blackbox tcf_slice --remove-port scan_out \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(CHANGE_FILES)
	$(scan_out_off) $(2) > $(1)/in/net.v
	cp -r $(CHANGE_DIR)/synth/stages $(1)/in/stages
	sed -e 's|@TOP@|tcf|g' -e "s|@LIBERTY@|$(foreach lib,$(EQCHECK_LIBS),'$(lib)',)|" -e 's|,]|]|' \
	    -e 's|^clock: \[clk\]|clock: [clk, apb_clk]\ncontrol_rule: off|' -e 's|constants: {scan_en: 0}|constants: {scan_en: 0, test_mode: 0}|' \
	    tools/eqcheck.yaml > $(1)/job.yaml
endef

.PHONY: change-eqcheck change-eqcheck-selftest change-equiv change-equiv-selftest
change-eqcheck: change-final change-synth
	$(call change_eqcheck_run,$(CHANGE_EQCHECK_DIR),$(CHANGE_DIR)/final/tcf.v)
	cd $$(realpath $(CHANGE_EQCHECK_DIR)) && taskset -c $(TOP_CPUS) eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep 'Verdict' run.log; exit $$status
	@echo "change equivalence: pass"

change-eqcheck-selftest: change-synth revision-final
	$(call change_eqcheck_run,$(CHANGE_EQCHECK_DIR)_selftest,$(REVISION_DIR)/final/tcf.v)
	cd $$(realpath $(CHANGE_EQCHECK_DIR)_selftest) && taskset -c $(TOP_CPUS) eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep 'Verdict' run.log; [ $$status -eq 1 ] && grep -q 'NOT-EQUIVALENT' run.log
	@echo "change equivalence self-test: pass"

# tool-neutral names of the proofs for the Makefile
change-equiv: change-eqcheck
change-equiv-selftest: change-eqcheck-selftest

# the second top revision's final top, scan chains reordered and lockup latches in, against the
# same patched RTL; its self-test is the change's, which runs the same job on release 1.2's top
REVISION2_EQCHECK_DIR = $(REVISION2_DIR)/eqcheck

.PHONY: revision2-eqcheck revision2-equiv revision2-equiv-selftest
revision2-eqcheck: revision2-final change-synth
	$(call change_eqcheck_run,$(REVISION2_EQCHECK_DIR),$(REVISION2_DIR)/final/tcf.v)
	cd $$(realpath $(REVISION2_EQCHECK_DIR)) && taskset -c $(TOP_CPUS) eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep 'Verdict' run.log; exit $$status
	@echo "revision equivalence: pass"

revision2-equiv: revision2-eqcheck
revision2-equiv-selftest: change-eqcheck-selftest

# the 1.2 GHz grade's final top (make grade-speed-equiv, run in the grade's folder) against release
# 1.5.1's RTL: 1.0's with the count snapshot patches, the metal-only change's own and the class
# counter correction, and none of the grade's layout changes, so the proof covers those and the
# correction's patch on the routed top. The grade registers the scan ports of the chains through the slices, and the slices' RTL reads no scan input, so the proof takes the
# slices' scan inputs from the scan ports in a copy of the netlist, as the RTL does; the input
# scan port registers then drive nothing there. The scan test checks the scan paths. Its self-test runs the same job on a copy of the final netlist with one lane input
# bit of a slice tied low.
SPEED_EQCHECK_DIR = $(REVISION2_DIR)/eqcheck_speed
SPEED_REFERENCE_PATCHES = $(ECO_PATCHES) eco/miss_read_clear/rtl.patch eco/speed_grade_repair/rtl.patch
SPEED_FAULT_SLICE ?= u_slice3
SPEED_FAULT_BIT ?= 17
SPEED_SLICE_CHAINS := 4
speed_scan_in_from_ports = perl -0pe 's\#(tcf_slice\s+u_slice(\d+)\s*\((?:(?!\);).)*?\.scan_in\()\{[^\}]*\}(\))\#$$1 . "{" . join(", ", map { "scan_in[" . ($$2 * $(SPEED_SLICE_CHAINS) + $$_) . "]" } reverse 0 .. $(SPEED_SLICE_CHAINS) - 1) . "}" . $$3\#gse'

# $(call speed_eqcheck_run,FOLDER,NETLIST)
define speed_eqcheck_run
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/reference
	cp -r rtl tb $(1)/reference/
	for patch in $(SPEED_REFERENCE_PATCHES); do \
	    patch -d $(1)/reference -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch > /dev/null || exit 1; \
	done
	gatesyn ref --top tcf $(addprefix --lib ,$(EQCHECK_LIBS)) --blackbox tcf_slice --remove-port scan_out \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(addprefix $(1)/reference/rtl/,$(notdir $(CHANGE_FILES)))
	$(scan_out_off) $(2) | $(speed_scan_in_from_ports) > $(1)/in/net.v
	test $$(grep -c 'scan_in\[[0-9]*\], scan_in' $(1)/in/net.v) -eq 8
	cp -r $(REPAIR_DIR)/synth/stages $(1)/in/stages
	sed -e 's|@TOP@|tcf|g' -e "s|@LIBERTY@|$(foreach lib,$(EQCHECK_LIBS),'$(lib)',)|" -e 's|,]|]|' \
	    -e 's|^clock: \[clk\]|clock: [clk, apb_clk]\ncontrol_rule: off|' -e 's|constants: {scan_en: 0}|constants: {scan_en: 0, test_mode: 0}|' \
	    tools/eqcheck.yaml > $(1)/job.yaml
endef

.PHONY: speed-eqcheck speed-eqcheck-selftest speed-equiv speed-equiv-selftest
speed-eqcheck: revision2-final repair-synth
	$(call speed_eqcheck_run,$(SPEED_EQCHECK_DIR),$(REVISION2_DIR)/final/tcf.v)
	cd $$(realpath $(SPEED_EQCHECK_DIR)) && taskset -c $(TOP_CPUS) eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep 'Verdict' run.log; exit $$status
	@echo "speed grade equivalence: pass"

speed-eqcheck-selftest: revision2-final repair-synth
	@mkdir -p $(SPEED_EQCHECK_DIR)_selftest_netlist
	python3 scripts/netlist_fault.py --instance $(SPEED_FAULT_SLICE) --pin lane_in --bit $(SPEED_FAULT_BIT) --value 0 \
	    --out $(SPEED_EQCHECK_DIR)_selftest_netlist/tcf.v $(REVISION2_DIR)/final/tcf.v
	$(call speed_eqcheck_run,$(SPEED_EQCHECK_DIR)_selftest,$(SPEED_EQCHECK_DIR)_selftest_netlist/tcf.v)
	cd $$(realpath $(SPEED_EQCHECK_DIR)_selftest) && taskset -c $(TOP_CPUS) eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep 'Verdict' run.log; [ $$status -eq 1 ] && grep -q 'NOT-EQUIVALENT' run.log
	@echo "speed grade equivalence self-test: pass"

speed-equiv: speed-eqcheck
speed-equiv-selftest: speed-eqcheck-selftest
