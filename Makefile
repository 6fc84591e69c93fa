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

.PHONY: all ci signoff bench early handoff clean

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
-include flow/views.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench

early: place
	signoff run $(CONFIG) --early $(BUILD)/flow/place/$(TOP).def

signoff: final
	signoff run $(CONFIG)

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
