# Clarence-VXE implementation
include flow/common.mk
include flow/kit/kit.mk

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-cts lane-grt lane-route lane-repair lane-final lane-report lane-abstract
.PHONY: lane-view-gap
.PHONY: top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-repair top-mend top-fixup top-shift top-patch
.PHONY: top-finish top-final top-report
.PHONY: check-floorplan check-floorplan-top check-floorplan-fault pictures ci ci-function ci-lane ci-top bumps signoff measure scan-shift scan-shift-fault
.PHONY: signoff-lane signoff-top flat-timing flat-timing-fault slvt-share slvt-share-fault slvt-share-eco scan-ports scan-ports-fault
.PHONY: pictures-eco measure-eco measure-lane-eco measure-top-eco signoff-frozen signoff-eco signoff-lane-eco signoff-top-eco eco-targets flat-timing-eco scan-shift-eco scan-ports-eco

# lane partition
LANE := vxe_lane
LANE_RESULTS := $(BUILD)/$(LANE)/results/asap7/$(LANE)/base
LANE_ABSTRACT := $(BUILD)/$(LANE)/abstract
lane_orfs = $(call orfs,$(LANE),$(1))

# Repair on the routed database: its extraction reads the same slews and hold
# slack as sign-off's, so small margins serve, and both levels keep 40 ps of
# setup for the kit update. The lane's tree step already repairs hold to
# 15 ps and it keeps over 100 ps of setup in use, so its routed repair takes
# only real misses, and a lane that has none is not routed again. (The flow's
# own mode times scan_en at the core clock, which left 25 ps at the lane's
# clock gates.) Each round routes the level again. At the top, every full
# route moves the long station and scan wires, which after closure run S8's
# second round left 24 slew misses for a 10% margin, so the top's repair aims
# 30% under the limit; and flat timing read hold 6 ps worse than the top
# alone (S8), so it repairs hold to 10 ps.
LANE_REPAIR_ARGS := REPAIR_SOURCE=5_route_base REPAIR_SLEW_MARGIN=0 REPAIR_HOLD_MARGIN=0 REPAIR_SETUP_MARGIN=0 REPAIR_ROUNDS=2
TOP_REPAIR_ARGS := REPAIR_SOURCE=5_route_base REPAIR_SLEW_MARGIN=30 REPAIR_HOLD_MARGIN=10 REPAIR_SETUP_MARGIN=40 REPAIR_ROUNDS=2

LANE_SYNTH_HASH := $(call hash,$(DONT_USE) $(CORES_vxe_lane),designs/$(LANE).json $(call design_files,$(LANE)) \
	flow/vxe_lane/config.mk flow/vxe_lane/canonicalize.tcl constraints/vxe_lane.sdc)
LANE_FLOORPLAN_HASH := $(call hash,$(LANE_SYNTH_HASH),flow/vxe_lane/outline.tcl flow/scan_swap.tcl \
	flow/vxe_lane/macros.tcl flow/vxe_lane/tapcell.tcl flow/vxe_lane/pdn.tcl)
LANE_GPL_HASH := $(call hash,$(LANE_FLOORPLAN_HASH),flow/scan_stitch.tcl flow/vxe_lane/pins.tcl \
	flow/port_buffers.tcl flow/check_placed.tcl)
LANE_PLACE_HASH := $(call hash,$(LANE_GPL_HASH),flow/post_place.tcl flow/check_placed.tcl)
LANE_CTS_HASH := $(call hash,$(LANE_PLACE_HASH),flow/vxe_lane/late.mk flow/pre_cts.tcl flow/vxe_lane/pre_cts.tcl flow/post_cts.tcl)
LANE_GRT_HASH := $(call hash,$(LANE_CTS_HASH),)
LANE_ROUTE_HASH := $(call hash,$(LANE_GRT_HASH),)
LANE_REPAIR_HASH := $(call hash,$(LANE_ROUTE_HASH) $(LANE_REPAIR_ARGS),flow/repair_routed.tcl flow/routed_eco.tcl)
LANE_FINAL_HASH := $(call hash,$(LANE_REPAIR_HASH),flow/pre_final.tcl)
LANE_ABSTRACT_HASH := $(call hash,$(LANE_FINAL_HASH),flow/write_abstract.tcl)

lane-synth: $(call stamp,$(LANE),synth,$(LANE_SYNTH_HASH))
lane-floorplan: $(call stamp,$(LANE),floorplan,$(LANE_FLOORPLAN_HASH))
lane-gpl: $(call stamp,$(LANE),gpl,$(LANE_GPL_HASH))
lane-place: $(call stamp,$(LANE),place,$(LANE_PLACE_HASH))
lane-cts: $(call stamp,$(LANE),cts,$(LANE_CTS_HASH))
lane-grt: $(call stamp,$(LANE),grt,$(LANE_GRT_HASH))
lane-route: $(call stamp,$(LANE),route,$(LANE_ROUTE_HASH))
lane-repair: $(call stamp,$(LANE),repair,$(LANE_REPAIR_HASH))
lane-final: $(call stamp,$(LANE),final,$(LANE_FINAL_HASH))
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

$(call stamp,$(LANE),grt,$(LANE_GRT_HASH)): | $(call stamp,$(LANE),cts,$(LANE_CTS_HASH))
	$(call lane_orfs,do-5_1_grt)
	$(call restamp,$@)

$(call stamp,$(LANE),route,$(LANE_ROUTE_HASH)): | $(call stamp,$(LANE),grt,$(LANE_GRT_HASH))
	$(call lane_orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route_base.odb
	$(call restamp,$@)

# Repair of slew, setup and hold on the routed database with its extracted
# wires, and detailed routing of what changed. It reads the routed copy and
# writes 5_route.odb.
$(call stamp,$(LANE),repair,$(LANE_REPAIR_HASH)): | $(call stamp,$(LANE),route,$(LANE_ROUTE_HASH))
	$(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/repair_routed.tcl RUN_LOG_NAME_STEM=5_4_repair $(LANE_REPAIR_ARGS))
	$(call restamp,$@)

# fill, final database, netlist, SPEF and GDS
$(call stamp,$(LANE),final,$(LANE_FINAL_HASH)): | $(call stamp,$(LANE),repair,$(LANE_REPAIR_HASH))
	$(call lane_orfs,do-finish do-gds)
	$(call restamp,$@)

# The lane's hand-off views from its final database: LEF abstract, one
# Liberty view per corner, each written in a session of its own, netlist and
# SPEF.
$(call stamp,$(LANE),abstract,$(LANE_ABSTRACT_HASH)): | $(call stamp,$(LANE),final,$(LANE_FINAL_HASH))
	$(foreach corner,slow fast typ,$(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) ABSTRACT_SOURCE=6_final \
		ABSTRACT_DIR=$(LANE_ABSTRACT) VXE_ABSTRACT=1) &&) true
	cp $(LANE_RESULTS)/6_final.v $(LANE_ABSTRACT)/vxe_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(LANE_ABSTRACT)/vxe_lane.spef
	cp $(LANE_RESULTS)/6_final.gds $(LANE_ABSTRACT)/vxe_lane.gds
	$(call restamp,$@)

# The lane views' hold gap at each input, slow and fast, each corner in a
# session of its own as the views are written (GAP_SOURCE=4_cts reads an
# earlier database with placement parasitics)
GAP_SOURCE ?= 6_final
lane-view-gap: lane-final
	$(foreach corner,slow fast,$(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/view_gap.tcl \
		RUN_LOG_NAME_STEM=view_gap_$(corner) CORNERS=$(corner) GAP_SOURCE=$(GAP_SOURCE) VXE_ABSTRACT=1) &&) true

# placed figures in the functional mode
lane-report: lane-place
	SIGNOFF_MODE=func $(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report \
		REPORT_STAGE=3_place)

# top, with the lanes as abstracts from the floorplan on
TOP := vxe_top
TOP_RESULTS := $(BUILD)/$(TOP)/results/asap7/$(TOP)/base
TOP_SHIFT_RESULTS := $(BUILD)/$(TOP)/results/asap7/$(TOP)/shift
top_orfs = $(call orfs,$(TOP),LANE_ABSTRACT=$(LANE_ABSTRACT) LANE_GDS=$(LANE_ABSTRACT)/vxe_lane.gds $(1))

TOP_SYNTH_HASH := $(call hash,$(DONT_USE),designs/$(TOP).json $(call design_files,$(TOP)) \
	flow/vxe_top/config.mk constraints/vxe_top.sdc)
TOP_FLOORPLAN_HASH := $(call hash,$(TOP_SYNTH_HASH) $(LANE_ABSTRACT_HASH) $(CORES_vxe_top),flow/vxe_top/outline.tcl \
	flow/scan_swap.tcl flow/vxe_top/macros.tcl flow/vxe_top/pdn.tcl)
TOP_GPL_HASH := $(call hash,$(TOP_FLOORPLAN_HASH),flow/scan_stitch.tcl flow/vxe_top/pins.tcl \
	flow/port_buffers.tcl flow/check_placed.tcl)
TOP_PLACE_HASH := $(call hash,$(TOP_GPL_HASH),flow/vxe_top/pre_resize.tcl flow/post_place.tcl flow/check_placed.tcl)
TOP_CTS_HASH := $(call hash,$(TOP_PLACE_HASH),flow/vxe_top/late.mk flow/pre_cts.tcl flow/vxe_top/post_cts.tcl)
TOP_GRT_HASH := $(call hash,$(TOP_CTS_HASH),)
TOP_ROUTE_HASH := $(call hash,$(TOP_GRT_HASH),)
TOP_REPAIR_HASH := $(call hash,$(TOP_ROUTE_HASH) $(TOP_REPAIR_ARGS),flow/repair_routed.tcl flow/routed_eco.tcl)
# The routed repair sizes its repeaters before their wires exist, and R12
# came out of it with 26 pins over the slew limit (546 ps on the long station
# and scan wires along the die's edges) and a clock leaf at 60.3 ps (S11), the
# classes that the ECO top's mend, fix-up and patch stages closed (E9, E10;
# runs/eco-3.rst, runs/eco-4.rst): the frozen top takes the same three
# stages. The fix-up steps up drivers whose pins the mend's route left over
# 230 ps at SS, and repairs hold to 5 ps, with 29 ps of hold uncertainty at
# the lanes' clock pins: the constraints' 8 ps and the lane views' largest
# hold gap, 20.2 ps at SS (make lane-view-gap). Its route checks and routes
# the marked nets again up to six times, as R16's four passes left one
# marker (27, 8, 2, 1). The registers that the lanes' outputs feed get 15 ps
# of hold uncertainty: the constraints' 8 ps and the fast view's
# clock-to-output gap, 6.6 ps on R17's worst such path, where flat timing
# read -1.3 ps at FF and the top +5.1 ps. With 15 ps, 398 of those endpoints
# read under 5 ps at FF on R17's sign-off extraction and none at SS.
TOP_MEND_ARGS := MEND_SOURCE=5_4_repair MEND_CLOCK_SLEW=60 MEND_SLEW_LIMIT=250 MEND_SLEW_MARGIN=70 \
	MEND_BUFFER=BUFx6f MEND_PROMOTE_SLEW=180 MEND_LONG_NET=100 MEND_STRIP_LAYERS=M4 MEND_ROUTE=all MEND_PASSES=5
TOP_FIXUP_ARGS := FIXUP_SOURCE=5_5_mend FIXUP_SLEW_LIMIT=250 FIXUP_SLEW_MARGIN=20 FIXUP_HOLD_MARGIN=5 \
	FIXUP_PASSES=6 FIXUP_BLOCK_CLOCK_PINS=u_lane*/clk_core FIXUP_BLOCK_HOLD_UNCERTAINTY=29 \
	FIXUP_BLOCK_OUTPUT_HOLD_UNCERTAINTY=15
# The fix-up reads the flow's own mode, which times the scan input of chain 35
# against clk_cfg's mean clock arrival. The shift mode times it against
# clk_scan's mean arrival over both trees: on R17 that was 321 ps at FF, and
# the chain's first flop was clocked at 385 ps, so sign-off read hold -0.9 ps
# there (S26) where the fix-up had left every endpoint at 5 ps or more. So the
# fix-up runs a second time in the shift mode (SIGNOFF_MODE=shift), in a flow
# variant of its own that starts from the first fix-up's database and the
# constraints themselves, and hands its result on as 5_5_shift.
TOP_SHIFT_ARGS := $(patsubst FIXUP_SOURCE=%,FIXUP_SOURCE=5_5_fixup,$(TOP_FIXUP_ARGS))
TOP_PATCH_ARGS := PATCH_SOURCE=5_5_shift
TOP_MEND_HASH := $(call hash,$(TOP_REPAIR_HASH) $(TOP_MEND_ARGS),flow/mend_routed.tcl flow/route_held.tcl \
	flow/routed_eco.tcl)
TOP_FIXUP_HASH := $(call hash,$(TOP_MEND_HASH) $(TOP_FIXUP_ARGS),flow/fixup_routed.tcl flow/routed_eco.tcl \
	flow/route_held.tcl)
TOP_SHIFT_HASH := $(call hash,$(TOP_FIXUP_HASH) $(TOP_SHIFT_ARGS),flow/fixup_routed.tcl flow/routed_eco.tcl \
	flow/route_held.tcl)
TOP_PATCH_HASH := $(call hash,$(TOP_SHIFT_HASH) $(TOP_PATCH_ARGS),flow/patch_notches.tcl flow/routed_eco.tcl)
TOP_FINISH_HASH := $(call hash,$(TOP_PATCH_HASH),flow/pre_final.tcl)
TOP_FINAL_HASH := $(call hash,$(TOP_FINISH_HASH) $(LANE_ABSTRACT_HASH),)

top-synth: $(call stamp,$(TOP),synth,$(TOP_SYNTH_HASH))
top-floorplan: $(call stamp,$(TOP),floorplan,$(TOP_FLOORPLAN_HASH))
top-gpl: $(call stamp,$(TOP),gpl,$(TOP_GPL_HASH))
top-place: $(call stamp,$(TOP),place,$(TOP_PLACE_HASH))
top-cts: $(call stamp,$(TOP),cts,$(TOP_CTS_HASH))
top-grt: $(call stamp,$(TOP),grt,$(TOP_GRT_HASH))
top-route: $(call stamp,$(TOP),route,$(TOP_ROUTE_HASH))
top-repair: $(call stamp,$(TOP),repair,$(TOP_REPAIR_HASH))
top-mend: $(call stamp,$(TOP),mend,$(TOP_MEND_HASH))
top-fixup: $(call stamp,$(TOP),fixup,$(TOP_FIXUP_HASH))
top-shift: $(call stamp,$(TOP),shift,$(TOP_SHIFT_HASH))
top-patch: $(call stamp,$(TOP),patch,$(TOP_PATCH_HASH))
top-finish: $(call stamp,$(TOP),finish,$(TOP_FINISH_HASH))
top-final: $(call stamp,$(TOP),final,$(TOP_FINAL_HASH))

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

$(call stamp,$(TOP),cts,$(TOP_CTS_HASH)): | $(call stamp,$(TOP),place,$(TOP_PLACE_HASH))
	$(call top_orfs,do-cts)
	$(call restamp,$@)

$(call stamp,$(TOP),grt,$(TOP_GRT_HASH)): | $(call stamp,$(TOP),cts,$(TOP_CTS_HASH))
	$(call top_orfs,do-5_1_grt)
	$(call restamp,$@)

$(call stamp,$(TOP),route,$(TOP_ROUTE_HASH)): | $(call stamp,$(TOP),grt,$(TOP_GRT_HASH))
	$(call top_orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_base.odb
	$(call restamp,$@)

# the same repair on the routed top
$(call stamp,$(TOP),repair,$(TOP_REPAIR_HASH)): | $(call stamp,$(TOP),route,$(TOP_ROUTE_HASH))
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/repair_routed.tcl RUN_LOG_NAME_STEM=5_4_repair $(TOP_REPAIR_ARGS))
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_repair.odb
	$(call restamp,$@)

# the mend, fix-up and patch stages on the repaired top (flow/mend_routed.tcl,
# flow/fixup_routed.tcl, flow/patch_notches.tcl)
$(call stamp,$(TOP),mend,$(TOP_MEND_HASH)): | $(call stamp,$(TOP),repair,$(TOP_REPAIR_HASH))
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/mend_routed.tcl RUN_LOG_NAME_STEM=5_5_mend $(TOP_MEND_ARGS))
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_5_mend.odb
	$(call restamp,$@)

$(call stamp,$(TOP),fixup,$(TOP_FIXUP_HASH)): | $(call stamp,$(TOP),mend,$(TOP_MEND_HASH))
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/fixup_routed.tcl RUN_LOG_NAME_STEM=5_5_fixup $(TOP_FIXUP_ARGS))
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_5_fixup.odb
	$(call restamp,$@)

$(call stamp,$(TOP),shift,$(TOP_SHIFT_HASH)): | $(call stamp,$(TOP),fixup,$(TOP_FIXUP_HASH))
	rm -rf $(TOP_SHIFT_RESULTS) && mkdir -p $(TOP_SHIFT_RESULTS)
	cp $(TOP_RESULTS)/5_5_fixup.odb $(TOP_SHIFT_RESULTS)/5_5_fixup.odb
	cp constraints/$(TOP).sdc $(TOP_SHIFT_RESULTS)/5_route.sdc
	SIGNOFF_MODE=shift $(call top_orfs,run FLOW_VARIANT=shift RUN_SCRIPT=$(CURDIR)/flow/fixup_routed.tcl \
		RUN_LOG_NAME_STEM=5_5_shift $(TOP_SHIFT_ARGS))
	cp $(TOP_SHIFT_RESULTS)/5_route.odb $(TOP_RESULTS)/5_5_shift.odb
	$(call restamp,$@)

$(call stamp,$(TOP),patch,$(TOP_PATCH_HASH)): | $(call stamp,$(TOP),shift,$(TOP_SHIFT_HASH))
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/patch_notches.tcl RUN_LOG_NAME_STEM=5_6_patch $(TOP_PATCH_ARGS))
	$(call restamp,$@)

# fill, final database, netlist and SPEF; the GDS then takes in the routed
# lane's
$(call stamp,$(TOP),finish,$(TOP_FINISH_HASH)): | $(call stamp,$(TOP),patch,$(TOP_PATCH_HASH))
	$(call top_orfs,do-finish)
	$(call restamp,$@)

$(call stamp,$(TOP),final,$(TOP_FINAL_HASH)): | $(call stamp,$(TOP),finish,$(TOP_FINISH_HASH)) \
		$(call stamp,$(LANE),abstract,$(LANE_ABSTRACT_HASH))
	$(call top_orfs,do-gds)
	$(call restamp,$@)

top-report: top-place
	SIGNOFF_MODE=func $(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report \
		REPORT_STAGE=3_place)

# the kit-update ECO of both levels
include flow/eco/eco.mk

# Hand-off views of the frozen and the ECO design: GDS, netlists, the lane's
# LEF and Liberty, SPEF and the SDC of each mode, with a manifest. The SDC and
# SPEF come from flow/handoff.tcl, one session a mode, func first; the rest is
# copied by flow/handoff.sh.
.PHONY: handoff handoff-frozen handoff-eco
HANDOFF := $(BUILD)/handoff
handoff_args = RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$(1) HANDOFF_SOURCE=6_final \
	HANDOFF_MODE=$(1) HANDOFF_DIR=$(2)

handoff: handoff-frozen handoff-eco

handoff-frozen: lane-abstract top-final
	rm -rf $(HANDOFF)/frozen
	$(call lane_orfs,run $(call handoff_args,func,$(HANDOFF)/frozen/$(LANE)))
	$(call lane_orfs,run $(call handoff_args,shift,$(HANDOFF)/frozen/$(LANE)))
	$(call top_orfs,run $(call handoff_args,func,$(HANDOFF)/frozen/$(TOP)))
	$(call top_orfs,run $(call handoff_args,shift,$(HANDOFF)/frozen/$(TOP)))
	flow/handoff.sh $(HANDOFF)/frozen $(LANE_RESULTS) $(LANE_ABSTRACT) $(TOP_RESULTS) \
		$(BUILD)/$(LANE)/stamps $(BUILD)/$(TOP)/stamps

handoff-eco: lane-eco top-eco
	rm -rf $(HANDOFF)/eco
	$(call lane_eco_orfs,run $(call handoff_args,func,$(HANDOFF)/eco/$(LANE)))
	$(call lane_eco_orfs,run $(call handoff_args,shift,$(HANDOFF)/eco/$(LANE)))
	$(call top_eco_orfs,run $(call handoff_args,func,$(HANDOFF)/eco/$(TOP)))
	$(call top_eco_orfs,run $(call handoff_args,shift,$(HANDOFF)/eco/$(TOP)))
	flow/handoff.sh $(HANDOFF)/eco $(LANE_ECO_RESULTS) $(LANE_ECO_ABSTRACT) $(TOP_ECO_RESULTS) \
		$(BUILD)/$(LANE_ECO)/stamps $(BUILD)/$(TOP_ECO)/stamps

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

# routed layouts of both levels, drawn by OpenROAD's GUI without a display
pictures: lane-final top-finish
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(LANE_RESULTS)/6_final.odb PICTURE_PNG=$(BUILD)/pictures/$(LANE)_routed.png \
		openroad -exit -no_init -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_PNG=$(BUILD)/pictures/$(TOP)_routed.png \
		openroad -exit -no_init -no_splash flow/picture.tcl

pictures-eco: lane-eco top-eco
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(LANE_ECO_RESULTS)/6_final.odb \
		PICTURE_PNG=$(BUILD)/pictures/$(LANE)_eco_routed.png openroad -exit -no_init -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(TOP_ECO_RESULTS)/6_final.odb \
		PICTURE_PNG=$(BUILD)/pictures/$(TOP)_eco_routed.png openroad -exit -no_init -no_splash flow/picture.tcl

# CI on a clean checkout, the test command: the function checks, the lane to
# global placement with its gate and floorplan checks, and the constraints of
# both levels, in three independent lines side by side. The mutant check
# (about 11 minutes at -j 8 on this machine) is left to the whole sign-off
# runs (make signoff), which run it at every level, so that CI stays within
# 20 minutes (it took 43 with it, in one line).
ci:
	$(MAKE) -j3 --no-print-directory ci-function ci-lane ci-top

# the function checks and the project's scripts on the RTL and the kit
ci-function:
	signoff run signoff/vxe_top.toml --only lock,design,bench,coverage -j 8 --out build/signoff/ci-function
	tests/columns.sh
	tests/four_state.sh
	tests/kit_update.sh
	tests/kit_update.sh --break

# the lane through global placement, with its gates and its SLVT share
ci-lane:
	$(MAKE) -j1 lane-gpl
	signoff run signoff/vxe_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb --out build/signoff/ci-lane-early
	SCAN_PORTS_ODB=$(LANE_RESULTS)/3_3_place_gp.odb tests/scan_ports.sh lane
	SCAN_PORTS_ODB=$(LANE_RESULTS)/3_3_place_gp.odb tests/scan_ports.sh lane --break
	SLVT_ODB=$(LANE_RESULTS)/3_3_place_gp.odb SLVT_WORK=$(BUILD)/slvt_share/ci-lane tests/slvt_share.sh lane
	SLVT_ODB=$(LANE_RESULTS)/3_3_place_gp.odb SLVT_WORK=$(BUILD)/slvt_share/ci-lane tests/slvt_share.sh lane --break
	$(MAKE) -j1 check-floorplan check-floorplan-fault LANE_STAGE=gpl

# the top's synthesis and its early sign-off
ci-top:
	$(MAKE) -j1 top-synth
	signoff run signoff/vxe_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci-top-early

# The project's own figures on the routed databases: cells by unit and Vt,
# utilization, outline and channels
measure: lane-final top-final
	SIGNOFF_MODE=func $(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=6_measure \
		REPORT_STAGE=6_final)
	$(call lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=6_check_floorplan \
		CHECK_ODB=$(LANE_RESULTS)/6_final.odb CHECK_STAGE=6_final)
	SIGNOFF_MODE=func $(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=6_measure \
		REPORT_STAGE=6_final)
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=6_check_floorplan \
		CHECK_ODB=$(TOP_RESULTS)/6_final.odb CHECK_STAGE=6_final)

# the same figures on the ECO databases, lane and top apart
measure-eco: measure-lane-eco measure-top-eco

measure-lane-eco: lane-eco
	SIGNOFF_MODE=func $(call lane_eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=6_measure \
		REPORT_STAGE=6_final)
	$(call lane_eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=6_check_floorplan \
		CHECK_ODB=$(LANE_ECO_RESULTS)/6_final.odb CHECK_STAGE=6_final)

measure-top-eco: top-eco
	SIGNOFF_MODE=func $(call top_eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=6_measure \
		REPORT_STAGE=6_final)
	$(call top_eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=6_check_floorplan \
		CHECK_ODB=$(TOP_ECO_RESULTS)/6_final.odb CHECK_STAGE=6_final)

# Scan shift through every chain of the final netlists, and the same check on
# a copy with two scan inputs swapped, which must fail on that chain alone
scan-shift: lane-final top-final
	tests/scan_shift.sh lane
	tests/scan_shift.sh top

scan-shift-fault: lane-final
	tests/scan_shift.sh lane --break

# Bump feed points of the top for sign-off's drop analysis, from its final
# database; the committed copy must equal this one (rebuilt check)
bumps: top-finish
	mkdir -p $(BUILD)/$(TOP)/bumps
	BUMPS_ODB=$(TOP_RESULTS)/6_final.odb BUMPS_TOML=$(BUILD)/$(TOP)/bumps/vxe_top_bumps.toml \
		openroad -exit -no_init -no_splash flow/bumps.tcl

# Both levels from a clean checkout to GDS, the frozen and the kit-update
# ECO design, the whole sign-off of each, and the project's own checks. Each
# step is a target of its own, so that make -k runs all of them whatever one
# finds. SIGNOFF_ARGS=--record renews runs/signoff.csv; SIGNOFF_ARGS=--release
# applies the release bars.
signoff: signoff-frozen signoff-eco
	tests/four_state.sh

signoff-frozen: signoff-lane signoff-top scan-shift scan-shift-fault scan-ports scan-ports-fault flat-timing \
	flat-timing-fault slvt-share slvt-share-fault

signoff-lane: lane-abstract
	signoff run signoff/vxe_lane.toml -j 8 $(SIGNOFF_ARGS)

signoff-top: top-final bumps
	signoff run signoff/vxe_top.toml -j 8 $(SIGNOFF_ARGS)

# Flat timing reads both sign-off runs' netlists and extraction: setup and
# hold at both corners in both modes, and its fault case.
flat-timing: signoff-lane signoff-top
	tests/flat_timing.sh

flat-timing-fault: signoff-lane signoff-top
	tests/flat_timing.sh --break

# SLVT share of each level's final database (at most 25%), and its fault case
slvt-share: lane-final top-final
	tests/slvt_share.sh lane
	tests/slvt_share.sh top

slvt-share-fault: lane-final
	tests/slvt_share.sh lane --break

# The ECO design: its sign-off at both levels, its own targets (no banned
# cell, the change counts and the lane's 5% limit, each with its fault case),
# flat timing on the updated kit, and scan on the ECO netlists. The chains'
# order files are the frozen ones, since the ECO keeps every flop's name and
# place in its chain. Four-state reads the RTL, which the ECO leaves as it is.
signoff-eco: signoff-lane-eco signoff-top-eco eco-targets scan-shift-eco scan-ports-eco flat-timing-eco slvt-share-eco

signoff-lane-eco: lane-eco
	signoff run signoff/vxe_lane_eco.toml -j 8 $(SIGNOFF_ARGS)

signoff-top-eco: top-eco bumps
	signoff run signoff/vxe_top_eco.toml -j 8 $(SIGNOFF_ARGS)

eco-targets: lane-final lane-eco top-final top-eco
	tests/eco_targets.sh lane
	tests/eco_targets.sh lane --break
	tests/eco_targets.sh top
	tests/eco_targets.sh top --break

flat-timing-eco: signoff-lane-eco signoff-top-eco
	FLAT_TOP_OUT=$(BUILD)/signoff/vxe_top_eco FLAT_LANE_OUT=$(BUILD)/signoff/vxe_lane_eco \
		FLAT_LIB_DIR=$(BUILD)/kit/lib FLAT_WORK=$(BUILD)/flat_timing_eco tests/flat_timing.sh

slvt-share-eco: lane-eco top-eco
	SLVT_ODB=$(LANE_ECO_RESULTS)/6_final.odb SLVT_WORK=$(BUILD)/slvt_share_eco/lane tests/slvt_share.sh lane
	SLVT_ODB=$(TOP_ECO_RESULTS)/6_final.odb SLVT_WORK=$(BUILD)/slvt_share_eco/top tests/slvt_share.sh top

scan-shift-eco: lane-final lane-eco top-final top-eco
	LANE_NETLIST=$(LANE_ECO_RESULTS)/6_final.v LANE_SCAN=$(LANE_RESULTS)/scan \
		SCAN_SHIFT_BUILD=$(BUILD)/scan_shift_eco/lane tests/scan_shift.sh lane
	LANE_NETLIST=$(LANE_ECO_RESULTS)/6_final.v LANE_SCAN=$(LANE_RESULTS)/scan \
		TOP_NETLIST=$(TOP_ECO_RESULTS)/6_final.v TOP_SCAN=$(TOP_RESULTS)/scan \
		SCAN_SHIFT_BUILD=$(BUILD)/scan_shift_eco/top tests/scan_shift.sh top

scan-ports-eco: lane-eco top-eco
	SCAN_PORTS_ODB=$(LANE_ECO_RESULTS)/6_final.odb SCAN_PORTS_WORK=$(BUILD)/scan_ports_eco/lane tests/scan_ports.sh lane
	SCAN_PORTS_ODB=$(TOP_ECO_RESULTS)/6_final.odb SCAN_PORTS_WORK=$(BUILD)/scan_ports_eco/top tests/scan_ports.sh top

# scan inputs reach only SI pins, the proof of the top's false path from them
scan-ports: lane-final top-final
	tests/scan_ports.sh lane
	tests/scan_ports.sh top

scan-ports-fault: lane-final top-final
	tests/scan_ports.sh lane --break
	tests/scan_ports.sh top --break
