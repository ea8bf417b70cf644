# metal-only change on the top revision (release 1.3): the patched RTL and bench come from a
# copy of the frozen sources with the count snapshot patches and then the change's own, and the
# change itself is a script of pin connections on release 1.2's routed top
CHANGE_NAME := miss_read_clear
CHANGE_DIR := $(BUILD)/change/$(CHANGE_NAME)
CHANGE_SOURCE := $(CHANGE_DIR)/src
CHANGE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/$(CHANGE_NAME)/*.patch))
CHANGE_FILES = $(call design_files,tcf_$(CHANGE_NAME))

.PHONY: change-source
change-source:
	$(call stage_run,$(CHANGE_SOURCE)/stamp,$(ECO_FROZEN_SOURCES) $(CHANGE_PATCHES),$(CHANGE_SOURCE)/rtl/tcf.sv,\
	    { rm -rf $(CHANGE_SOURCE)/rtl $(CHANGE_SOURCE)/tb && mkdir -p $(CHANGE_SOURCE) && cp -r rtl tb $(CHANGE_SOURCE)/ && \
	    for patch in $(CHANGE_PATCHES); do \
	        patch -d $(CHANGE_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	    done; })
