# ------------------------------------------------------------------------------
# Makefile
# Build, check and hand-off targets of the block
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
TOP         := tempest_fbuf
CONFIG      := signoff/$(TOP).toml
BUILD       := build
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci signoff bench early clean

all: route

# ------------------------------------------------------------------------------
# Stage includes
# ------------------------------------------------------------------------------

-include tools/tools.mk
-include tools/sim.mk
-include tools/pnr.mk
-include flow/flow.mk
-include model/model.mk
-include checks/checks.mk
-include eco/eco.mk
-include eco/rev3.mk
-include eco/rev4.mk
-include eco/rev5.mk
-include eco/rev6.mk
-include flow/views.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench

early: place
	signoff run $(CONFIG) --early $(BUILD)/flow/place/$(TOP).def

# Release 3.0: revision 6, laid out afresh on revision 5's outline and pins,
# then the sign-off command on its configuration and the project's own checks
# on its layout, which read the parasitics of that sign-off run. Revision 6
# takes its pins from revision 5's final layout, so revisions 1 to 5 are built
# first. The run has its own log, and the target fails if the sign-off run or
# any check fails.
SIGNOFF_ARGS ?= --record
SIGNOFF_JOBS ?= 7
ECO_CONFIG   := signoff/$(TOP)_eco.toml
SIGNOFF_LOGS := $(BUILD)/signoff-logs

signoff: final eco rev3 rev4 rev5 rev6
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); \
	status=0; \
	signoff run $(REV6_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$(TOP)_rev6.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/$(TOP)_rev6.log; \
	$(MAKE) --no-print-directory rev6-checks || status=1; \
	exit $$status

# Release 2.1: revision 4 to GDS and, from its routed database, revision 5 by
# the metal-only ECO, then the sign-off command on both configurations and the
# project's own checks on both layouts, which read the parasitics of those
# sign-off runs. Revision 4 keeps revision 3's outline and pins, which its
# sign-off compares with revision 3's final layout, so revisions 1 to 3 are
# built first. Two sign-off runs side by side would not fit in memory, so
# revision 5's runs while revision 4's checks do. Each run has its own log,
# and the target fails if a sign-off run or any check fails.
.PHONY: signoff-2.1

signoff-2.1: final eco rev3 rev4 rev5
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); \
	status=0; \
	signoff run $(REV4_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$(TOP)_rev4.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/$(TOP)_rev4.log; \
	signoff run $(REV5_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$(TOP)_rev5.log 2>&1 & fifth=$$!; \
	$(MAKE) --no-print-directory rev4-checks || status=1; \
	wait $$fifth || status=1; \
	cat $(SIGNOFF_LOGS)/$(TOP)_rev5.log; \
	$(MAKE) --no-print-directory rev5-checks || status=1; \
	exit $$status

# Release 1.2: revisions 1 to 3 to GDS, the sign-off command on each
# configuration and the project's own checks on each layout. A sign-off run of
# this block holds up to about 25 GB at 7 jobs, and two side by side ran out of
# the machine's 47 GB, so the runs go one after another: revision 1, then
# revision 2 while revision 1's checks run, then revision 3 while revision 2's
# checks run, and revision 3's checks last. Each check thus reads the
# parasitics of its revision's sign-off run. Each run has its own log. A
# failure does not stop the others, and the target fails if any did.
.PHONY: signoff-1.2

signoff-1.2: final eco rev3
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); \
	status=0; \
	run() { signoff run $$1 $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$$(basename $$1 .toml).log 2>&1; }; \
	run $(CONFIG) || status=1; \
	cat $(SIGNOFF_LOGS)/$(TOP).log; \
	run $(ECO_CONFIG) & second=$$!; \
	$(MAKE) --no-print-directory placecheck || status=1; \
	$(MAKE) --no-print-directory sim-xcheck || status=1; \
	$(MAKE) --no-print-directory scanshift || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	wait $$second || status=1; \
	cat $(SIGNOFF_LOGS)/$(TOP)_eco.log; \
	run $(REV3_CONFIG) & third=$$!; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory scanshift SCANSHIFT_NETLIST=$(BUILD)/eco/final/$(TOP).v \
	    SCANSHIFT_DIR=$(BUILD)/checks/scan_eco || status=1; \
	$(MAKE) --no-print-directory targets TARGETS_DEF=$(BUILD)/eco/final/$(TOP).def \
	    TARGETS_NETLIST=$(BUILD)/eco/final/$(TOP).v TARGETS_DIR=$(BUILD)/checks/targets_eco \
	    TARGETS_SPEF_SS=$(BUILD)/signoff/$(TOP)_eco/parasitics/SS.spef \
	    TARGETS_SPEF_FF=$(BUILD)/signoff/$(TOP)_eco/parasitics/FF.spef || status=1; \
	wait $$third || status=1; \
	cat $(SIGNOFF_LOGS)/$(TOP)_rev3.log; \
	$(MAKE) --no-print-directory rev3-checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	bash checks/ci.sh

clean:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------------------
# README picture
# ------------------------------------------------------------------------------

# A small picture of the routed layout for the README, drawn from the final DEF
# by the layout's picture script.
.PHONY: readme-picture
readme-picture:
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/flow/final/$(TOP).def \
	    PICTURE_PNG=doc/images/layout.png PICTURE_RESOLUTION=0.6 \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit flow/picture.tcl
