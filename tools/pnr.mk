# ------------------------------------------------------------------------------
# pnr.mk
# Place-and-route tool of the layout flow
# ------------------------------------------------------------------------------

# laypnr runs every step of the flow in place of openroad.
PNR_EXE            ?= /usr/local/bin/laypnr
export OPENROAD_EXE = $(PNR_EXE)

# Settings of laypnr's own, which the floorplan stage sources once; the
# database keeps them for the later stages.
export PNR_SETTINGS_TCL = $(CURDIR)/tools/hooks/pnr_settings.tcl
