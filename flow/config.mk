# ------------------------------------------------------------------------------
# config.mk
# Layout flow settings of tempest_fbuf, by stage
# ------------------------------------------------------------------------------

FLOW_SCRIPTS := $(PROJECT_DIR)/flow

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME         = tempest_fbuf
export DESIGN_NICKNAME     = tempest_fbuf
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/tempest_fbuf.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC            = $(SDC_FILE)
export CONSTRAINTS_DIR     = $(PROJECT_DIR)/constraints

export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# Same threshold voltages as synthesis. RVT comes first, so that the flow's
# flops, ties and clock buffers are RVT.
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC

MACRO_NAMES                = fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46
export ADDITIONAL_LEFS     = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS     = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros have a typical view only, so the same one serves both corners.
export CORNERS             = WC BC
export WC_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export GDS_ALLOW_EMPTY     = fake.*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core outline frozen with the RTL (die 352.512 x 272.160 um). The floorplan
# script sets DIE_AREA and CORE_AREA from it.
export CORE_WIDTH            = 348.192
export CORE_HEIGHT           = 267.84
export FLOORPLAN_MARGIN      = 2.16

export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL           = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL               = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_SCRIPTS)/save_floorplan.tcl

# Rows stop this far from a macro; the channels keep the rest.
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 0.54
export MACRO_PLACE_HALO      = 1.0 0.54
export TAP_DISTANCE          = 40

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export MIN_CLOCK_ROUTING_LAYER = M5
export FASTROUTE_TCL           = $(FLOW_SCRIPTS)/routing_layers.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/place_scan.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/place_post.tcl

export SCAN_CHAINS                   = 16
export PLACE_DENSITY                 = 0.55
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export DONT_BUFFER_PORTS             = 0
export PORT_BUFFER                   = BUFx2_ASAP7_75t_R
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree is built of large LVT buffers with no skew on purpose, which keeps
# its insertion delay short (the lane clock gates sit near its root, so their
# enables lose what the tree below them takes) and keeps repair off it.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 0 -apply_ndr half \
                                -root_buf BUFx24_ASAP7_75t_L \
                                -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export CTS_LANE_GATE          = ICGx3_ASAP7_75t_L
export CTS_BANK_TAP           = BUFx12f_ASAP7_75t_L
export CTS_BANK_BUFFER        = BUFx6f_ASAP7_75t_L

# Banks are clocked this far ahead of their lane's flops (ps, slow corner), for
# their 50 ps hold with 10 ps of uncertainty and the repair's 5 ps margin.
export BANK_CLOCK_ADVANCE     = 50
export CTS_DELAY_BUFFER       = BUFx2_ASAP7_75t_R

# Hold repair aims 12 ps past the constraints' own 5 ps of uncertainty, which
# covers the late change's 5 ps more and the 2 to 4 ps by which sign-off reads
# port paths worse than the routed report. Setup repair aims 10 ps past zero,
# which covers the routed design's loss against the global route's estimate.
export HOLD_SLACK_MARGIN      = 12
export SETUP_SLACK_MARGIN     = 10
export REPAIR_DONT_USE        = BUF*_ASAP7_75t_R
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/save_global_route.tcl
export POST_FILLCELL_TCL      = $(FLOW_SCRIPTS)/save_route.tcl

# ASAP7 has no antenna rules, so neither repair has work to do.
export SKIP_ANTENNA_REPAIR    = 1
export SKIP_INCREMENTAL_REPAIR = 0
export ROUTING_LAYER_ADJUSTMENT = 0.25

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/final_pre.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/save_final.tcl
