# functional ECOs on the released top: each one a folder under eco/ with its RTL and bench
# patches, applied to a copy of the frozen sources and carried into the routed top by
# flow/eco/*.tcl. ECO names the change that make signoff and the hand-off build; left empty,
# both build release 1.0.
ECO ?= count_snapshot
ECO_NAME := count_snapshot
ECO_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_FROZEN_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*))

# the frozen RTL and bench copied and patched, every patch from the copy's root
.PHONY: eco-source
eco-source:
	$(call stage_run,$(ECO_SOURCE)/stamp,$(ECO_FROZEN_SOURCES) $(ECO_PATCHES),$(ECO_SOURCE)/rtl/tcf.sv,\
	    { rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb && mkdir -p $(ECO_SOURCE) && cp -r rtl tb $(ECO_SOURCE)/ && \
	    for patch in $(ECO_PATCHES); do \
	        patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	    done; })
