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
