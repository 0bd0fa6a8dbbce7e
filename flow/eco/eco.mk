# Kit update ECO on the frozen routed databases, in work folders of its own
# so that the frozen build stays as it is
.PHONY: lane-eco top-eco

ECO_KIT := $(BUILD)/kit

# updated Liberty of a corner under the installed names: $(call eco_libs,WC|TC|BC)
eco_libs = $(addprefix $(ECO_KIT)/lib/,$(notdir $(call kit_platform,$(1)_NLDM_LIB_FILES)))

# ORFS on an ECO work folder with the updated kit:
# $(call eco_orfs,DESIGN,TARGETS AND VARIABLES). The flow's scripts read the
# layer RC from LAYER_PARASITICS_FILE and never SET_RC_TCL, so both are set.
eco_orfs = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1)_eco \
	NUM_CORES=$(or $(CORES_$(1)_eco),$(CORES_$(1)),$(NUM_CORES)) \
	DONT_USE_CELLS='$(DONT_USE) $(shell cat $(ECO_KIT)/banned_cells.txt)' \
	WC_NLDM_LIB_FILES='$(call eco_libs,WC)' \
	TC_NLDM_LIB_FILES='$(call eco_libs,TC)' \
	BC_NLDM_LIB_FILES='$(call eco_libs,BC)' \
	SET_RC_TCL=$(ECO_KIT)/setRC.tcl \
	LAYER_PARASITICS_FILE=$(ECO_KIT)/setRC.tcl \
	RCX_RULES=$(ECO_KIT)/rcx_patterns.rules \
	$(2)

ECO_SWAP_ARGS := ECO_SOURCE=5_eco_frozen ECO_TARGET=5_eco_swapped ECO_BANNED=$(ECO_KIT)/banned_cells.txt

# Each level starts from its frozen final database and constraints, a path
# without extension. Given elsewhere, the frozen stages are not built.
LANE_ECO_START ?= $(LANE_RESULTS)/6_final
TOP_ECO_START ?= $(TOP_RESULTS)/6_final

# Each level's synthesis netlist, sign-off's reference for equivalence and for
# the mapping of cells to Liberty, is the frozen RTL synthesized again on the
# updated kit: the frozen netlist names banned cells that the updated Liberty
# no longer has, and sign-off could not read it.

# lane
LANE_ECO := $(LANE)_eco
LANE_ECO_RESULTS := $(BUILD)/$(LANE_ECO)/results/asap7/$(LANE)/base
LANE_ECO_ABSTRACT := $(BUILD)/$(LANE_ECO)/abstract
LANE_ECO_FROZEN := $(if $(filter $(LANE_RESULTS)/6_final,$(LANE_ECO_START)),$(call stamp,$(LANE),final,$(LANE_FINAL_HASH)))
# The routed repair routes only the nets of the cells it changed (REPAIR_ROUTE
# changed in flow/repair_routed.tcl): a full route of the swapped lane took
# over four hours (E2), and the first repair round changed one cell.
LANE_ECO_REPAIR_ARGS := $(filter-out REPAIR_SOURCE=%,$(LANE_REPAIR_ARGS)) REPAIR_SOURCE=5_eco_marked REPAIR_ROUTE=changed
# The swapped level is routed again before extraction (flow/eco/route_swapped.tcl),
# with a first repair on the global route's estimate. The lane's margins stay
# small, since every cell added counts against its 5% change limit. The
# route stops after eight iterations (through the first stubborn-tile one),
# and the nets that the router's full check then marks are routed again with
# every other net held (flow/eco/route_marked.tcl): in every start on this
# flow the route held 1 to 5 violations through its stubborn-tile
# iterations, about half an hour each. The stage was tried in a scratch copy
# of R20's sixth fix-up pass (X24), whose one marker is a corner spacing on
# M2 between u_station2/_1423_, a net of ten loads, and a held neighbour:
# routing the two nets again moved the marker 2.2 um along _1423_ to its
# next neighbour, and routing those two cleared it (0 markers at the third
# check); with two checks allowed, the stage stopped with its error. Routing
# every net with a wire within 1 um of the second marker as well (101 nets)
# left 14 markers against the held nets around them, so the stage routes
# only the nets that the markers name. On the ECO lane of RL3 (E14) the
# route ended with 1 violation, the full check found 14 markers in
# u_linear's crowded word-clock nets, and the stage's routes did not
# converge (10, 13, 18, 25 and 21 markers after its five routes): it stops there with its error.
LANE_ECO_ROUTE_ARGS := ECO_SOURCE=5_eco_swapped ECO_TARGET=5_eco_routed ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=3 \
	DETAILED_ROUTE_END_ITERATION=8
LANE_ECO_MARK_ARGS := MARK_SOURCE=5_eco_routed MARK_TARGET=5_eco_marked MARK_PASSES=6
lane_eco_orfs = $(call eco_orfs,$(LANE),$(1))

LANE_ECO_SWAP_HASH := $(call hash,$(LANE_FINAL_HASH) $(CORES_vxe_lane_eco) $(LANE_ECO_START) $(KIT_HASH) $(DONT_USE) $(ECO_SWAP_ARGS), \
	flow/eco/swap_banned.tcl)
LANE_ECO_ROUTE_HASH := $(call hash,$(LANE_ECO_SWAP_HASH) $(LANE_ECO_ROUTE_ARGS),flow/eco/route_swapped.tcl)
LANE_ECO_MARK_HASH := $(call hash,$(LANE_ECO_ROUTE_HASH) $(LANE_ECO_MARK_ARGS),flow/eco/route_marked.tcl flow/route_held.tcl \
	flow/routed_eco.tcl)
LANE_ECO_REPAIR_HASH := $(call hash,$(LANE_ECO_MARK_HASH) $(LANE_ECO_REPAIR_ARGS),flow/repair_routed.tcl flow/route_held.tcl \
	flow/routed_eco.tcl)
LANE_ECO_FINAL_HASH := $(call hash,$(LANE_ECO_REPAIR_HASH),flow/pre_final.tcl)
LANE_ECO_ABSTRACT_HASH := $(call hash,$(LANE_ECO_FINAL_HASH),flow/write_abstract.tcl)

LANE_ECO_SYNTH_HASH := $(call hash,$(LANE_SYNTH_HASH) $(KIT_HASH),)

lane-eco: $(call stamp,$(LANE_ECO),abstract,$(LANE_ECO_ABSTRACT_HASH)) $(call stamp,$(LANE_ECO),synth,$(LANE_ECO_SYNTH_HASH))

$(call stamp,$(LANE_ECO),synth,$(LANE_ECO_SYNTH_HASH)): | $(KIT_STAMP)
	$(call lane_eco_orfs,do-yosys-canonicalize do-yosys)
	$(call restamp,$@)

$(call stamp,$(LANE_ECO),swap,$(LANE_ECO_SWAP_HASH)): | $(LANE_ECO_FROZEN) $(KIT_STAMP)
	mkdir -p $(LANE_ECO_RESULTS)
	cp $(LANE_ECO_START).odb $(LANE_ECO_RESULTS)/5_eco_frozen.odb
	cp $(LANE_ECO_START).sdc $(LANE_ECO_RESULTS)/5_route.sdc
	$(call lane_eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/eco/swap_banned.tcl RUN_LOG_NAME_STEM=5_0_swap $(ECO_SWAP_ARGS))
	$(call restamp,$@)

$(call stamp,$(LANE_ECO),route,$(LANE_ECO_ROUTE_HASH)): | $(call stamp,$(LANE_ECO),swap,$(LANE_ECO_SWAP_HASH))
	$(call lane_eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/eco/route_swapped.tcl RUN_LOG_NAME_STEM=5_1_eco_route \
		$(LANE_ECO_ROUTE_ARGS))
	$(call restamp,$@)

$(call stamp,$(LANE_ECO),mark,$(LANE_ECO_MARK_HASH)): | $(call stamp,$(LANE_ECO),route,$(LANE_ECO_ROUTE_HASH))
	$(call lane_eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/eco/route_marked.tcl RUN_LOG_NAME_STEM=5_2_mark \
		$(LANE_ECO_MARK_ARGS))
	$(call restamp,$@)

$(call stamp,$(LANE_ECO),repair,$(LANE_ECO_REPAIR_HASH)): | $(call stamp,$(LANE_ECO),mark,$(LANE_ECO_MARK_HASH))
	$(call lane_eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/repair_routed.tcl RUN_LOG_NAME_STEM=5_4_repair \
		$(LANE_ECO_REPAIR_ARGS))
	$(call restamp,$@)

$(call stamp,$(LANE_ECO),final,$(LANE_ECO_FINAL_HASH)): | $(call stamp,$(LANE_ECO),repair,$(LANE_ECO_REPAIR_HASH))
	$(call lane_eco_orfs,do-finish do-gds)
	$(call restamp,$@)

# hand-off views, one corner a session as in the frozen build
$(call stamp,$(LANE_ECO),abstract,$(LANE_ECO_ABSTRACT_HASH)): | $(call stamp,$(LANE_ECO),final,$(LANE_ECO_FINAL_HASH))
	$(foreach corner,slow fast typ,$(call lane_eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) ABSTRACT_SOURCE=6_final \
		ABSTRACT_DIR=$(LANE_ECO_ABSTRACT) VXE_ABSTRACT=1) &&) true
	cp $(LANE_ECO_RESULTS)/6_final.v $(LANE_ECO_ABSTRACT)/vxe_lane.v
	cp $(LANE_ECO_RESULTS)/6_final.spef $(LANE_ECO_ABSTRACT)/vxe_lane.spef
	cp $(LANE_ECO_RESULTS)/6_final.gds $(LANE_ECO_ABSTRACT)/vxe_lane.gds
	$(call restamp,$@)

# top, on the ECO lane's views
TOP_ECO := $(TOP)_eco
TOP_ECO_RESULTS := $(BUILD)/$(TOP_ECO)/results/asap7/$(TOP)/base
TOP_ECO_FROZEN := $(if $(filter $(TOP_RESULTS)/6_final,$(TOP_ECO_START)),$(call stamp,$(TOP),finish,$(TOP_FINISH_HASH)))
# A round's new buffers are sized before their wires exist (EST-0027), and
# the next round reads them extracted. In the changed-net mode a session
# routes one round (flow/repair_routed.tcl), so the stage runs up to three
# sessions, each from the one before; a session that finds the top clean
# hands its source on.
TOP_ECO_REPAIR_ARGS := $(filter-out REPAIR_SOURCE=% REPAIR_ROUNDS=%,$(TOP_REPAIR_ARGS)) REPAIR_SOURCE=5_eco_routed \
	REPAIR_ROUTE=changed REPAIR_ROUNDS=1
TOP_ECO_REPAIR_SESSIONS := 1 2 3
TOP_ECO_ROUTE_ARGS := ECO_SOURCE=5_eco_swapped ECO_TARGET=5_eco_routed ECO_SLEW_MARGIN=30 ECO_SETUP_MARGIN=40 ECO_HOLD_MARGIN=10
top_eco_orfs = $(call eco_orfs,$(TOP),LANE_ABSTRACT=$(LANE_ECO_ABSTRACT) LANE_GDS=$(LANE_ECO_ABSTRACT)/vxe_lane.gds $(1))

# The lane views that the frozen top was built on. The top's swap and its new
# route read of the lane only its LEF, which the kit ECO keeps, and make a
# first repair on the global route's estimate; they run on these views, so
# that they need not wait for the lane's ECO. The routed repair and the finish
# take the ECO lane's views, and stop if the ECO lane's LEF differs.
TOP_ECO_LANE_VIEWS ?= $(LANE_ABSTRACT)
TOP_ECO_LANE_LEF := $(TOP_ECO_LANE_VIEWS)/vxe_lane.lef
top_eco_frozen_lane_orfs = $(call eco_orfs,$(TOP),LANE_ABSTRACT=$(TOP_ECO_LANE_VIEWS) \
	LANE_GDS=$(TOP_ECO_LANE_VIEWS)/vxe_lane.gds $(1))

TOP_ECO_SWAP_HASH := $(call hash,$(TOP_FINISH_HASH) $(TOP_ECO_START) $(TOP_ECO_LANE_VIEWS) $(LANE_ABSTRACT_HASH) \
	$(KIT_HASH) $(DONT_USE) $(ECO_SWAP_ARGS),flow/eco/swap_banned.tcl)
TOP_ECO_ROUTE_HASH := $(call hash,$(TOP_ECO_SWAP_HASH) $(TOP_ECO_ROUTE_ARGS),flow/eco/route_swapped.tcl)
TOP_ECO_REPAIR_HASH := $(call hash,$(TOP_ECO_ROUTE_HASH) $(LANE_ECO_ABSTRACT_HASH) $(TOP_ECO_REPAIR_ARGS) \
	$(TOP_ECO_REPAIR_SESSIONS),flow/repair_routed.tcl flow/route_held.tcl flow/routed_eco.tcl)
# The mend (flow/mend_routed.tcl) takes the repair's result: it splits a
# clock leaf whose far registers' clock pins are over 60 ps at the slow corner
# (about 13% above sign-off's typical reading), adds a BUFx6f repeater at the
# driver of each net with a load over 180 ps and of each net longer than
# 100 um from a driver weaker than BUFx6f, routes those nets, every net with a
# load over 180 ps and every net longer than 100 um on the clock nets' layers
# with M4 closed in the strips along the die's south and north edges, routes
# every signal net again, and checks the result with the router's full rule
# check, routing the nets named again up to five times. On E4 the repair's
# held nets had come out with 44 markers under the router's full rules, and
# routing only the nets named did not converge; E5's five slew misses were
# 120 um nets on M2 along the south strip, E6's two on M4 there, E7's one a
# repeater that the legalizer had put at the loads, and E8's twelve long nets
# left on M2 in the strips (runs/eco-3.rst).
TOP_ECO_MEND_ARGS := MEND_SOURCE=5_4_repair MEND_CLOCK_SLEW=60 MEND_SLEW_LIMIT=250 MEND_SLEW_MARGIN=70 \
	MEND_BUFFER=BUFx6f MEND_PROMOTE_SLEW=180 MEND_LONG_NET=100 MEND_STRIP_LAYERS=M4 MEND_ROUTE=all MEND_PASSES=5
TOP_ECO_MEND_HASH := $(call hash,$(TOP_ECO_REPAIR_HASH) $(TOP_ECO_MEND_ARGS),flow/mend_routed.tcl flow/route_held.tcl \
	flow/routed_eco.tcl)
# The mend routes every net again, clock nets too, and E9 came out of it with
# hold at -4.8 ps at the fast corner on three of lane 2's inputs; the fix-up
# stage (flow/fixup_routed.tcl) steps up the drivers of pins over 230 ps at SS
# and repairs hold to 5 ps on the extracted mend, and routes the changed nets
# with every other net held, checking and routing marked nets up to six times
# as in the frozen top.
TOP_ECO_FIXUP_ARGS := FIXUP_SOURCE=5_5_mend FIXUP_SLEW_LIMIT=250 FIXUP_SLEW_MARGIN=20 \
	FIXUP_HOLD_MARGIN=5 FIXUP_PASSES=6 FIXUP_BLOCK_CLOCK_PINS=u_lane*/clk_core FIXUP_BLOCK_HOLD_UNCERTAINTY=29 \
	FIXUP_BLOCK_OUTPUT_HOLD_UNCERTAINTY=15
TOP_ECO_FIXUP_HASH := $(call hash,$(TOP_ECO_MEND_HASH) $(TOP_ECO_FIXUP_ARGS),flow/fixup_routed.tcl \
	flow/routed_eco.tcl flow/route_held.tcl)
# The fix-up runs a second time in the shift mode, in a flow variant of its
# own, as in the frozen top (the Makefile gives the cause).
TOP_ECO_SHIFT_ARGS := $(patsubst FIXUP_SOURCE=%,FIXUP_SOURCE=5_5_fixup,$(TOP_ECO_FIXUP_ARGS))
TOP_ECO_SHIFT_HASH := $(call hash,$(TOP_ECO_FIXUP_HASH) $(TOP_ECO_SHIFT_ARGS),flow/fixup_routed.tcl \
	flow/routed_eco.tcl flow/route_held.tcl)
TOP_ECO_SHIFT_RESULTS := $(BUILD)/$(TOP_ECO)/results/asap7/$(TOP)/shift
# A marker that the mend's passes repeat on one net's via stack is patched
# with a rectangle over the stack (flow/patch_notches.tcl).
TOP_ECO_PATCH_ARGS := PATCH_SOURCE=5_5_shift
TOP_ECO_PATCH_HASH := $(call hash,$(TOP_ECO_SHIFT_HASH) $(TOP_ECO_PATCH_ARGS),flow/patch_notches.tcl flow/routed_eco.tcl)
TOP_ECO_FINAL_HASH := $(call hash,$(TOP_ECO_PATCH_HASH),flow/pre_final.tcl)

TOP_ECO_SYNTH_HASH := $(call hash,$(TOP_SYNTH_HASH) $(KIT_HASH) $(TOP_ECO_LANE_VIEWS),)

top-eco: $(call stamp,$(TOP_ECO),final,$(TOP_ECO_FINAL_HASH)) $(call stamp,$(TOP_ECO),synth,$(TOP_ECO_SYNTH_HASH))

$(call stamp,$(TOP_ECO),synth,$(TOP_ECO_SYNTH_HASH)): | $(KIT_STAMP) $(TOP_ECO_FROZEN)
	$(call top_eco_frozen_lane_orfs,do-yosys-canonicalize do-yosys)
	$(call restamp,$@)

# The top's database keeps the lane master it was built with, and only the
# lane's timing views and GDS are taken from the ECO lane.
$(call stamp,$(TOP_ECO),swap,$(TOP_ECO_SWAP_HASH)): | $(TOP_ECO_FROZEN) $(KIT_STAMP)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_ECO_START).odb $(TOP_ECO_RESULTS)/5_eco_frozen.odb
	cp $(TOP_ECO_START).sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(call top_eco_frozen_lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/eco/swap_banned.tcl RUN_LOG_NAME_STEM=5_0_swap \
		$(ECO_SWAP_ARGS))
	$(call restamp,$@)

$(call stamp,$(TOP_ECO),route,$(TOP_ECO_ROUTE_HASH)): | $(call stamp,$(TOP_ECO),swap,$(TOP_ECO_SWAP_HASH))
	$(call top_eco_frozen_lane_orfs,run RUN_SCRIPT=$(CURDIR)/flow/eco/route_swapped.tcl RUN_LOG_NAME_STEM=5_1_eco_route \
		$(TOP_ECO_ROUTE_ARGS))
	$(call restamp,$@)

$(call stamp,$(TOP_ECO),repair,$(TOP_ECO_REPAIR_HASH)): | $(call stamp,$(TOP_ECO),route,$(TOP_ECO_ROUTE_HASH)) \
		$(call stamp,$(LANE_ECO),abstract,$(LANE_ECO_ABSTRACT_HASH))
	cmp $(TOP_ECO_LANE_LEF) $(LANE_ECO_ABSTRACT)/vxe_lane.lef
	$(foreach session,$(TOP_ECO_REPAIR_SESSIONS),$(call top_eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/repair_routed.tcl \
		RUN_LOG_NAME_STEM=5_4_repair_$(session) $(TOP_ECO_REPAIR_ARGS) \
		$(if $(filter-out 1,$(session)),REPAIR_SOURCE=5_route)) &&) true
	cp $(TOP_ECO_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_4_repair.odb
	$(call restamp,$@)

$(call stamp,$(TOP_ECO),mend,$(TOP_ECO_MEND_HASH)): | $(call stamp,$(TOP_ECO),repair,$(TOP_ECO_REPAIR_HASH))
	$(call top_eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/mend_routed.tcl RUN_LOG_NAME_STEM=5_5_mend \
		$(TOP_ECO_MEND_ARGS))
	cp $(TOP_ECO_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_5_mend.odb
	$(call restamp,$@)

$(call stamp,$(TOP_ECO),fixup,$(TOP_ECO_FIXUP_HASH)): | $(call stamp,$(TOP_ECO),mend,$(TOP_ECO_MEND_HASH))
	$(call top_eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/fixup_routed.tcl RUN_LOG_NAME_STEM=5_5_fixup \
		$(TOP_ECO_FIXUP_ARGS))
	cp $(TOP_ECO_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_5_fixup.odb
	$(call restamp,$@)

$(call stamp,$(TOP_ECO),shift,$(TOP_ECO_SHIFT_HASH)): | $(call stamp,$(TOP_ECO),fixup,$(TOP_ECO_FIXUP_HASH))
	rm -rf $(TOP_ECO_SHIFT_RESULTS) && mkdir -p $(TOP_ECO_SHIFT_RESULTS)
	cp $(TOP_ECO_RESULTS)/5_5_fixup.odb $(TOP_ECO_SHIFT_RESULTS)/5_5_fixup.odb
	cp constraints/$(TOP).sdc $(TOP_ECO_SHIFT_RESULTS)/5_route.sdc
	SIGNOFF_MODE=shift $(call top_eco_orfs,run FLOW_VARIANT=shift RUN_SCRIPT=$(CURDIR)/flow/fixup_routed.tcl \
		RUN_LOG_NAME_STEM=5_5_shift $(TOP_ECO_SHIFT_ARGS))
	cp $(TOP_ECO_SHIFT_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_5_shift.odb
	$(call restamp,$@)

$(call stamp,$(TOP_ECO),patch,$(TOP_ECO_PATCH_HASH)): | $(call stamp,$(TOP_ECO),shift,$(TOP_ECO_SHIFT_HASH))
	$(call top_eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/patch_notches.tcl RUN_LOG_NAME_STEM=5_6_patch \
		$(TOP_ECO_PATCH_ARGS))
	$(call restamp,$@)

$(call stamp,$(TOP_ECO),final,$(TOP_ECO_FINAL_HASH)): | $(call stamp,$(TOP_ECO),patch,$(TOP_ECO_PATCH_HASH))
	$(call top_eco_orfs,do-finish do-gds)
	$(call restamp,$@)
