# ------------------------------------------------------------------------------
# pnr.mk
# Place-and-route tool of the layout flow
# ------------------------------------------------------------------------------

# laypnr runs every step of the flow in place of openroad.
PNR_EXE            ?= /usr/local/bin/laypnr
export OPENROAD_EXE = $(PNR_EXE)

# laypnr's repairs buffer nets against crosstalk by default, which no limit of
# the block asks for and which costs thousands of buffers on a flat top.
export PNR_AIM_PARTS = -noise_cures 0
