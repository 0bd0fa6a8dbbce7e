# Kit update: copies of the installed ASAP7 Liberty, layer RC and extraction
# rules with the update applied, in $(BUILD)/kit

# An included file keeps the including Makefile's default goal.
kit_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(CURDIR)/build
PYTHON_EXE ?= python3

KIT_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
KIT_SCRIPT := $(dir $(KIT_MAKEFILE))kit_update.py
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_VT := LVT RVT SLVT

# The kit is redone when this file's or the script's content changes, never
# for a date.
KIT_HASH := $(shell (echo '$(KIT_PLATFORM) $(KIT_VT)'; cat $(KIT_MAKEFILE) $(KIT_SCRIPT)) | sha256sum | cut -c1-16)
KIT_STAMP := $(BUILD)/kit/stamp-$(KIT_HASH)

# A variable as the platform's configuration sets it for the flavours in use:
# $(call kit_platform,NAME)
kit_platform = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(KIT_PLATFORM)/config.mk \
	PLATFORM_DIR=$(KIT_PLATFORM) LIB_MODEL=NLDM ASAP7_USE_VT='$(KIT_VT)' \
	--eval 'kit-print: ; @echo $$($(1))' kit-print)

.PHONY: kit
kit: $(KIT_STAMP)

$(KIT_STAMP):
	$(PYTHON_EXE) $(KIT_SCRIPT) --out $(BUILD)/kit \
		--corner SS $(call kit_platform,WC_NLDM_LIB_FILES) \
		--corner TT $(call kit_platform,TC_NLDM_LIB_FILES) \
		--corner FF $(call kit_platform,BC_NLDM_LIB_FILES) \
		--set-rc $(call kit_platform,SET_RC_TCL) \
		--rcx $(call kit_platform,RCX_RULES) \
		--tech-lef $(call kit_platform,TECH_LEF)
	touch $@

.DEFAULT_GOAL := $(kit_default_goal)
