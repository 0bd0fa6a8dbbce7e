# Shared pieces of the implementation flow
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
PYTHON_EXE ?= python3

# Thread counts, pinned so that runs repeat exactly; a level's count is part
# of its stage hashes. The frozen lane takes twelve: nothing else can run
# until its views exist, and its detailed route is the longest stage before
# them. The top takes twelve. The lane's ECO keeps six, since it runs beside
# the top's stages (15 cores; the lane's route and the top's router check
# together take about 40 of the machine's 47 GB).
NUM_CORES := 6
CORES_vxe_lane := 12
CORES_vxe_top := 12
CORES_vxe_lane_eco := 6

# The platform bars SDF* and ICG*, which the scan swap and the RTL's clock
# gates need, and DFFHQx4 has no scan twin. The platform overwrites this list,
# so it goes on ORFS's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# ORFS on one design: $(call orfs,DESIGN,TARGETS AND VARIABLES). Its steps
# on one command line have no order of their own, so they run with -j1 even
# when make -j2 builds the lane and the top side by side.
orfs = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(or $(CORES_$(1)),$(NUM_CORES)) \
	DONT_USE_CELLS='$(DONT_USE)' \
	$(2)

# RTL files of a design, from its sign-off description: $(call design_files,DESIGN)
design_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(1).json)

# Content hash of some files behind a prefix: $(call hash,PREFIX,FILES)
hash = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)

# Stage stamps carry the hash of everything the stage read, so a stage reruns
# when a content changes and never for a date. Later stages hash the earlier
# stamp, and their prerequisites are order-only.
stamp = $(BUILD)/$(1)/stamps/$(2)-$(3)

# Replace a stage's old stamp: $(call restamp,TARGET)
restamp = mkdir -p $(dir $(1)) && rm -f $(dir $(1))$(firstword $(subst -, ,$(notdir $(1))))-* && touch $(1)
