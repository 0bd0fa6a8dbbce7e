# Shared pieces of the implementation flow
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
PYTHON_EXE ?= python3

# Six threads, pinned so that runs repeat exactly, and twelve for the top,
# whose stages run after the lane's and whose detailed routes set the length
# of a full build. A level's thread count is part of its stage hashes.
NUM_CORES := 6
CORES_vxe_top := 12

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
