# synthesis of each level (make tcf_slice-synth), the top with the slice as a black box
SYNTH_LEVELS := tcf_slice tcf

define synth_level
.PHONY: $(1)-synth
$(1)-synth:
	$$(call stage_run,$$(BUILD)/$(1)/synth/stamp,$$(call design_files,$(1)) constraints/$(1).sdc tools/synth.tcl flow/cells.tcl,$$(BUILD)/$(1)/synth/$(1).v,taskset -c $$(SLICE_CPUS) gatesyn tools/synth.tcl $(1) $$(BUILD)/$(1)/synth constraints/$(1).sdc $$(call design_files,$(1)) 2>&1 | tee $$(BUILD)/$(1)/synth/log)
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# the ECO's patched RTL, synthesized as the released top was
.PHONY: eco-synth
eco-synth: eco-source
	$(call stage_run,$(ECO_DIR)/synth/stamp,$(ECO_SOURCE)/stamp tools/synth.tcl flow/cells.tcl constraints/tcf.sdc,$(ECO_DIR)/synth/tcf.v,taskset -c $(SLICE_CPUS) gatesyn tools/synth.tcl tcf $(ECO_DIR)/synth constraints/tcf.sdc $(ECO_FILES) 2>&1 | tee $(ECO_DIR)/synth/log)

# release 1.5.1's corrected RTL, synthesized as the grade's top is, for the counter correction's patch
.PHONY: repair-synth
repair-synth: repair-source
	$(call stage_run,$(REPAIR_DIR)/synth/stamp,$(REPAIR_SOURCE)/stamp tools/synth.tcl flow/cells.tcl constraints/tcf.sdc,$(REPAIR_DIR)/synth/tcf.v,taskset -c $(SLICE_CPUS) gatesyn tools/synth.tcl tcf $(REPAIR_DIR)/synth constraints/tcf.sdc $(REPAIR_FILES) 2>&1 | tee $(REPAIR_DIR)/synth/log)

# the metal-only change's patched RTL, synthesized as the released top was, for its proofs
.PHONY: change-synth
change-synth: change-source
	$(call stage_run,$(CHANGE_DIR)/synth/stamp,$(CHANGE_SOURCE)/stamp tools/synth.tcl flow/cells.tcl constraints/tcf.sdc,$(CHANGE_DIR)/synth/tcf.v,taskset -c $(SLICE_CPUS) gatesyn tools/synth.tcl tcf $(CHANGE_DIR)/synth constraints/tcf.sdc $(CHANGE_FILES) 2>&1 | tee $(CHANGE_DIR)/synth/log)
