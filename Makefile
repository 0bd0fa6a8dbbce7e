# Clarence-VXE implementation
include flow/common.mk

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-report lane-abstract
.PHONY: top-synth top-floorplan top-place top-report
.PHONY: check-floorplan check-floorplan-top check-floorplan-fault

# lane partition
LANE := vxe_lane
LANE_RTL_LIST ?= flow/vxe_lane/rtl.f
LANE_RESULTS := $(BUILD)/$(LANE)/results/asap7/$(LANE)/base
LANE_ABSTRACT := $(BUILD)/$(LANE)/abstract
lane_orfs = $(call orfs,$(LANE),LANE_RTL_LIST=$(abspath $(LANE_RTL_LIST)) $(1))

LANE_SYNTH_HASH := $(call hash,$(DONT_USE),$(LANE_RTL_LIST) $(shell cat $(LANE_RTL_LIST)) \
	flow/vxe_lane/config.mk constraints/vxe_lane.sdc)
LANE_FLOORPLAN_HASH := $(call hash,$(LANE_SYNTH_HASH),flow/vxe_lane/outline.tcl flow/scan_swap.tcl \
	flow/vxe_lane/macros.tcl flow/vxe_lane/tapcell.tcl flow/vxe_lane/pdn.tcl)
LANE_PLACE_HASH := $(call hash,$(LANE_FLOORPLAN_HASH),flow/vxe_lane/pins.tcl flow/post_place.tcl flow/check_placed.tcl)
LANE_CTS_HASH := $(call hash,$(LANE_PLACE_HASH),flow/post_cts.tcl)
LANE_ABSTRACT_HASH := $(call hash,$(LANE_PLACE_HASH),flow/write_abstract.tcl)

lane-synth: $(call stamp,$(LANE),synth,$(LANE_SYNTH_HASH))
lane-floorplan: $(call stamp,$(LANE),floorplan,$(LANE_FLOORPLAN_HASH))
lane-place: $(call stamp,$(LANE),place,$(LANE_PLACE_HASH))
lane-cts: $(call stamp,$(LANE),cts,$(LANE_CTS_HASH))
lane-abstract: $(call stamp,$(LANE),abstract,$(LANE_ABSTRACT_HASH))

$(call stamp,$(LANE),synth,$(LANE_SYNTH_HASH)):
	$(call lane_orfs,do-yosys-canonicalize do-yosys do-1_synth)
	$(call restamp,$@)

$(call stamp,$(LANE),floorplan,$(LANE_FLOORPLAN_HASH)): | $(call stamp,$(LANE),synth,$(LANE_SYNTH_HASH))
	$(call lane_orfs,do-floorplan)
	$(call restamp,$@)

$(call stamp,$(LANE),place,$(LANE_PLACE_HASH)): | $(call stamp,$(LANE),floorplan,$(LANE_FLOORPLAN_HASH))
	$(call lane_orfs,do-place)
	$(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check CHECK_STAGE=3_place)
	$(call restamp,$@)

$(call stamp,$(LANE),cts,$(LANE_CTS_HASH)): | $(call stamp,$(LANE),place,$(LANE_PLACE_HASH))
	$(call lane_orfs,do-cts)
	$(call restamp,$@)

# the lane's views for the top, from its placement
$(call stamp,$(LANE),abstract,$(LANE_ABSTRACT_HASH)): | $(call stamp,$(LANE),place,$(LANE_PLACE_HASH))
	$(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
		CORNERS=slow ABSTRACT_SOURCE=3_place ABSTRACT_DIR=$(LANE_ABSTRACT) VXE_ABSTRACT=1)
	$(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
		CORNERS=fast ABSTRACT_SOURCE=3_place ABSTRACT_DIR=$(LANE_ABSTRACT) VXE_ABSTRACT=1)
	$(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_typ \
		CORNERS=typ ABSTRACT_SOURCE=3_place ABSTRACT_DIR=$(LANE_ABSTRACT) VXE_ABSTRACT=1)
	$(call restamp,$@)

# placed figures in the functional mode
lane-report: lane-place
	SIGNOFF_MODE=func $(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report \
		REPORT_STAGE=3_place)

# top, with the lanes as abstracts
TOP := vxe_top
TOP_RESULTS := $(BUILD)/$(TOP)/results/asap7/$(TOP)/base
top_orfs = $(call orfs,$(TOP),LANE_ABSTRACT=$(LANE_ABSTRACT) $(1))

TOP_SYNTH_HASH := $(call hash,$(DONT_USE) $(LANE_ABSTRACT_HASH),flow/vxe_top/rtl.f $(shell cat flow/vxe_top/rtl.f) \
	flow/vxe_top/config.mk constraints/vxe_top.sdc)
TOP_FLOORPLAN_HASH := $(call hash,$(TOP_SYNTH_HASH),flow/vxe_top/outline.tcl flow/scan_swap.tcl \
	flow/vxe_top/macros.tcl flow/vxe_top/pdn.tcl)
TOP_PLACE_HASH := $(call hash,$(TOP_FLOORPLAN_HASH),flow/vxe_top/pins.tcl flow/post_place.tcl flow/check_placed.tcl)

top-synth: $(call stamp,$(TOP),synth,$(TOP_SYNTH_HASH))
top-floorplan: $(call stamp,$(TOP),floorplan,$(TOP_FLOORPLAN_HASH))
top-place: $(call stamp,$(TOP),place,$(TOP_PLACE_HASH))

$(call stamp,$(TOP),synth,$(TOP_SYNTH_HASH)): | $(call stamp,$(LANE),abstract,$(LANE_ABSTRACT_HASH))
	$(call top_orfs,do-yosys-canonicalize do-yosys do-1_synth)
	$(call restamp,$@)

$(call stamp,$(TOP),floorplan,$(TOP_FLOORPLAN_HASH)): | $(call stamp,$(TOP),synth,$(TOP_SYNTH_HASH))
	$(call top_orfs,do-floorplan)
	$(call restamp,$@)

$(call stamp,$(TOP),place,$(TOP_PLACE_HASH)): | $(call stamp,$(TOP),floorplan,$(TOP_FLOORPLAN_HASH))
	$(call top_orfs,do-place)
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check CHECK_STAGE=3_place)
	$(call restamp,$@)

top-report: top-place
	SIGNOFF_MODE=func $(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report \
		REPORT_STAGE=3_place)

# floorplan and scan targets on the placed lane and top
check-floorplan: lane-place
	$(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
		CHECK_ODB=$(LANE_RESULTS)/3_place.odb)

check-floorplan-top: top-place
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
		CHECK_ODB=$(TOP_RESULTS)/3_place.odb)

# The same check must fail on a lane with one SRAM turned.
check-floorplan-fault: lane-place
	$(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/turn_macro.tcl RUN_LOG_NAME_STEM=fault_turn_macro \
		FAULT_ODB=$(BUILD)/$(LANE)/fault/turned.odb)
	if $(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=fault_check_floorplan \
		CHECK_ODB=$(BUILD)/$(LANE)/fault/turned.odb) > $(BUILD)/$(LANE)/fault/check.log 2>&1; then \
		echo "check_floorplan passed a turned SRAM"; exit 1; fi
	grep "FAIL.*orientation" $(BUILD)/$(LANE)/fault/check.log
