# Clarence-VXE implementation
include flow/common.mk

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-cts lane-report lane-abstract
.PHONY: top-synth top-floorplan top-gpl top-place top-report
.PHONY: check-floorplan check-floorplan-top check-floorplan-fault pictures ci

# lane partition
LANE := vxe_lane
LANE_RESULTS := $(BUILD)/$(LANE)/results/asap7/$(LANE)/base
LANE_ABSTRACT := $(BUILD)/$(LANE)/abstract
lane_orfs = $(call orfs,$(LANE),$(1))

LANE_SYNTH_HASH := $(call hash,$(DONT_USE),designs/$(LANE).json $(call design_files,$(LANE)) \
	flow/vxe_lane/config.mk constraints/vxe_lane.sdc)
LANE_FLOORPLAN_HASH := $(call hash,$(LANE_SYNTH_HASH),flow/vxe_lane/outline.tcl flow/scan_swap.tcl \
	flow/vxe_lane/macros.tcl flow/vxe_lane/tapcell.tcl flow/vxe_lane/pdn.tcl)
LANE_GPL_HASH := $(call hash,$(LANE_FLOORPLAN_HASH),flow/scan_stitch.tcl flow/vxe_lane/pins.tcl \
	flow/port_buffers.tcl flow/check_placed.tcl)
LANE_PLACE_HASH := $(call hash,$(LANE_GPL_HASH),flow/post_place.tcl flow/check_placed.tcl)
LANE_CTS_HASH := $(call hash,$(LANE_PLACE_HASH),flow/post_cts.tcl)
LANE_ABSTRACT_HASH := $(call hash,$(LANE_PLACE_HASH),flow/write_abstract.tcl)

lane-synth: $(call stamp,$(LANE),synth,$(LANE_SYNTH_HASH))
lane-floorplan: $(call stamp,$(LANE),floorplan,$(LANE_FLOORPLAN_HASH))
lane-gpl: $(call stamp,$(LANE),gpl,$(LANE_GPL_HASH))
lane-place: $(call stamp,$(LANE),place,$(LANE_PLACE_HASH))
lane-cts: $(call stamp,$(LANE),cts,$(LANE_CTS_HASH))
lane-abstract: $(call stamp,$(LANE),abstract,$(LANE_ABSTRACT_HASH))

$(call stamp,$(LANE),synth,$(LANE_SYNTH_HASH)):
	$(call lane_orfs,do-yosys-canonicalize do-yosys do-1_synth)
	$(call restamp,$@)

$(call stamp,$(LANE),floorplan,$(LANE_FLOORPLAN_HASH)): | $(call stamp,$(LANE),synth,$(LANE_SYNTH_HASH))
	$(call lane_orfs,do-floorplan)
	$(call restamp,$@)

# global placement, with the scan chains, and its gate
$(call stamp,$(LANE),gpl,$(LANE_GPL_HASH)): | $(call stamp,$(LANE),floorplan,$(LANE_FLOORPLAN_HASH))
	$(call lane_orfs,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_3_check CHECK_STAGE=3_3_place_gp)
	$(call restamp,$@)

$(call stamp,$(LANE),place,$(LANE_PLACE_HASH)): | $(call stamp,$(LANE),gpl,$(LANE_GPL_HASH))
	$(call lane_orfs,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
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

# top, with the lanes as abstracts from the floorplan on
TOP := vxe_top
TOP_RESULTS := $(BUILD)/$(TOP)/results/asap7/$(TOP)/base
top_orfs = $(call orfs,$(TOP),LANE_ABSTRACT=$(LANE_ABSTRACT) $(1))

TOP_SYNTH_HASH := $(call hash,$(DONT_USE),designs/$(TOP).json $(call design_files,$(TOP)) \
	flow/vxe_top/config.mk constraints/vxe_top.sdc)
TOP_FLOORPLAN_HASH := $(call hash,$(TOP_SYNTH_HASH) $(LANE_ABSTRACT_HASH),flow/vxe_top/outline.tcl \
	flow/scan_swap.tcl flow/vxe_top/macros.tcl flow/vxe_top/pdn.tcl)
TOP_GPL_HASH := $(call hash,$(TOP_FLOORPLAN_HASH),flow/scan_stitch.tcl flow/vxe_top/pins.tcl \
	flow/port_buffers.tcl flow/check_placed.tcl)
TOP_PLACE_HASH := $(call hash,$(TOP_GPL_HASH),flow/post_place.tcl flow/check_placed.tcl)

top-synth: $(call stamp,$(TOP),synth,$(TOP_SYNTH_HASH))
top-floorplan: $(call stamp,$(TOP),floorplan,$(TOP_FLOORPLAN_HASH))
top-gpl: $(call stamp,$(TOP),gpl,$(TOP_GPL_HASH))
top-place: $(call stamp,$(TOP),place,$(TOP_PLACE_HASH))

$(call stamp,$(TOP),synth,$(TOP_SYNTH_HASH)):
	$(call top_orfs,do-yosys-canonicalize do-yosys)
	$(call restamp,$@)

$(call stamp,$(TOP),floorplan,$(TOP_FLOORPLAN_HASH)): | $(call stamp,$(TOP),synth,$(TOP_SYNTH_HASH)) \
		$(call stamp,$(LANE),abstract,$(LANE_ABSTRACT_HASH))
	$(call top_orfs,do-1_synth do-floorplan)
	$(call restamp,$@)

$(call stamp,$(TOP),gpl,$(TOP_GPL_HASH)): | $(call stamp,$(TOP),floorplan,$(TOP_FLOORPLAN_HASH))
	$(call top_orfs,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_3_check CHECK_STAGE=3_3_place_gp)
	$(call restamp,$@)

$(call stamp,$(TOP),place,$(TOP_PLACE_HASH)): | $(call stamp,$(TOP),gpl,$(TOP_GPL_HASH))
	$(call top_orfs,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check CHECK_STAGE=3_place)
	$(call restamp,$@)

top-report: top-place
	SIGNOFF_MODE=func $(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report \
		REPORT_STAGE=3_place)

# Floorplan and scan targets. The lane checks read its placed database, or
# with LANE_STAGE=gpl the one after global placement, where CI stops.
LANE_STAGE ?= place
LANE_CHECKED := $(if $(filter gpl,$(LANE_STAGE)),3_3_place_gp,3_place)

check-floorplan: lane-$(LANE_STAGE)
	$(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
		CHECK_ODB=$(LANE_RESULTS)/$(LANE_CHECKED).odb CHECK_STAGE=$(LANE_CHECKED))

check-floorplan-top: top-place
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
		CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_STAGE=3_place)

# The same check must fail on a lane with one SRAM turned.
check-floorplan-fault: lane-$(LANE_STAGE)
	$(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/turn_macro.tcl RUN_LOG_NAME_STEM=fault_turn_macro \
		FAULT_SOURCE=$(LANE_RESULTS)/$(LANE_CHECKED).odb FAULT_ODB=$(BUILD)/$(LANE)/fault/turned.odb)
	if $(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=fault_check_floorplan \
		CHECK_ODB=$(BUILD)/$(LANE)/fault/turned.odb CHECK_STAGE=$(LANE_CHECKED)) > $(BUILD)/$(LANE)/fault/check.log 2>&1; then \
		echo "check_floorplan passed a turned SRAM"; exit 1; fi
	grep "FAIL.*orientation" $(BUILD)/$(LANE)/fault/check.log

# placed layouts of both levels, drawn by OpenROAD's GUI without a display
pictures: lane-place top-place
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(LANE_RESULTS)/3_place.odb PICTURE_PNG=$(BUILD)/pictures/$(LANE)_placed.png \
		openroad -exit -no_init -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(BUILD)/pictures/$(TOP)_placed.png \
		openroad -exit -no_init -no_splash flow/picture.tcl

# CI on a clean checkout: the function checks, the lane to global placement
# with its gate and floorplan checks, and the constraints of both levels
ci:
	signoff run signoff/vxe_top.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci-function
	tests/columns.sh
	$(MAKE) lane-gpl
	signoff run signoff/vxe_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb --out build/signoff/ci-lane-early
	$(MAKE) check-floorplan check-floorplan-fault LANE_STAGE=gpl
	$(MAKE) top-synth
	signoff run signoff/vxe_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci-top-early
