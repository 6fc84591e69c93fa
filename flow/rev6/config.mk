# ------------------------------------------------------------------------------
# config.mk
# Layout flow settings of tempest_fbuf revision 6, by stage
# ------------------------------------------------------------------------------

FLOW_SCRIPTS := $(PROJECT_DIR)/flow
export REV4_SCRIPTS = $(PROJECT_DIR)/flow/rev4
export REV6_SCRIPTS = $(PROJECT_DIR)/flow/rev6

# Revision 6 is laid out afresh from its own netlist with revision 1's and
# revision 4's scripts, but for its own scan enable tree, spare cells, repair
# cells and the hooks that use them.

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME         = tempest_fbuf
export DESIGN_NICKNAME     = tempest_fbuf
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/rev6/synth/tempest_fbuf.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow_rev4.sdc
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

export PRE_IO_PLACEMENT_TCL          = $(REV4_SCRIPTS)/pins.tcl
# Revision 4's pin script, given revision 5's final layout, whose pins stay.
export REV4_PIN_DEF                  = $(PROJECT_DIR)/build/rev5/final/tempest_fbuf.def
export POST_GLOBAL_PLACE_TCL         = $(REV6_SCRIPTS)/place_scan.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/place_post.tcl

export SCAN_CHAINS                   = 16

# scan_en tree (flow/rev6/scan_enable.tcl): cell and loads a buffer, by level
# from the leaves up. Sized for the 120 ps transition limit alone, since
# scan_en is constant in use and has the 4 ns shift period. BUFx4f leaves
# left 20 scan enable pins at up to 124.8 ps in sign-off (run D2).
export SCAN_EN_LEVELS                = BUFx6f_ASAP7_75t_R 32 BUFx12f_ASAP7_75t_R 12 BUFx16f_ASAP7_75t_R 12 BUFx16f_ASAP7_75t_R 12
# Revision 4 placed at a density of 0.55 in a core that its cells filled to
# 30 %, and timing-driven placement kept the buffers and sizes of its own
# repair passes, made on a placement still far from its end: 30,858 buffers
# and 2,957 um2 (22 %), of which setup repair on the final placement then took
# 11,874 out again. Revision 6 places denser, and placement weights nets by
# timing but keeps no netlist change (GPL_KEEP_OVERFLOW 0), so that
# repair_design and repair_timing buffer and size on the placement that
# stays.
export PLACE_DENSITY                 = 0.70
export GPL_TIMING_DRIVEN             = 1
export GPL_KEEP_OVERFLOW             = 0
export GPL_ROUTABILITY_DRIVEN        = 1
export DONT_BUFFER_PORTS             = 0
export PORT_BUFFER                   = BUFx2_ASAP7_75t_R

# Spare cells for metal-only changes: one group at each point of a grid of
# this pitch (um) over the standard-cell area, away from the macros. A group
# is a scan-free flip-flop on the ungated core clock, two NAND2, two NOR2, an
# AOI22, an inverter and a BUFx2, with every input on a tie-low cell of the
# group's own. Their names start with spare_.
export SPARE_PITCH_X                 = 30
export SPARE_PITCH_Y                 = 26
export SPARE_KEEPOUT                 = 6
# Revision 6 adds groups where revision 4's reach table found none
# (flow/rev6/spares.tcl): four in each lane channel between the bank columns,
# one over each bank's half height, and four in the north band's gap beside
# the tag table's register files (x = 138 to 229 um), above and between them.
export SPARE_CHANNEL_GROUPS          = 4
export SPARE_EXTRA_POINTS            = 146 226 176 236 200 236 214 262
export SPARE_NEAR_KEEPOUT            = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(REV4_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(REV6_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree is built of large LVT buffers with no skew on purpose, which keeps
# its insertion delay short (the lane clock gates sit near its root, so their
# enables lose what the tree below them takes) and keeps repair off it.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 0 -apply_ndr half \
                                -root_buf BUFx24_ASAP7_75t_L \
                                -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export CTS_LANE_GATE          = ICGx3_ASAP7_75t_L
export CTS_BANK_TAP           = BUFx24_ASAP7_75t_L
export CTS_BANK_REPEATER      = BUFx12f_ASAP7_75t_L
export BANK_TAP_TRIALS        = 10

# Revision 4's clock gates, set to LVT in the layout as the lane gates are, so
# that they scale between corners as the tree's buffers do. Each macro port's
# gate stands at the port's clock pin in place of revision 1's bank buffer, and
# drives its 25 fF alone. At twice and three times the drive those gates left
# 130 to 160 ps of slew on the pin, so they take five times.
export CTS_BANK_GATE          = ICGx5_ASAP7_75t_L
export CTS_PORT_GATE          = ICGx5_ASAP7_75t_L
export CTS_ENTRY_GATE         = ICGx2_ASAP7_75t_L

# Leaves of the ungated tree more than this far ahead of the mean arrival of
# the ungated flops (ps, slow corner) get a buffer of this kind at their root.
export LEAF_BALANCE           = 20
export CTS_LEAF_BUFFER        = BUFx12f_ASAP7_75t_L

# The register files' port gates hang on the ungated tree at the buffer within
# PORT_TAP_RADIUS (um) that brings their clock pin PORT_CLOCK_ADVANCE (ps, slow
# corner) ahead of the ungated flops, of PORT_TAP_TRIALS tried. The descriptor queue's read path to the
# splitter is the block's longest, and revision 1's tree clocked the queue
# about 50 ps ahead of the mean by chance; the advance gives that path the
# same time on purpose.
export PORT_CLOCK_ADVANCE     = 40
export PORT_TAP_RADIUS        = 120
export PORT_TAP_TRIALS        = 5

# Banks are clocked this far ahead of their lane's flops (ps, slow corner), for
# their 50 ps hold with 10 ps of uncertainty and the repair's 5 ps margin.
export BANK_CLOCK_ADVANCE     = 50
export CTS_DELAY_BUFFER       = BUFx2_ASAP7_75t_R

# The layout constraints hold the late change's 10 ps of hold uncertainty, so
# hold repair aims 7 ps past it, which reaches the same 17 ps as revision 1's
# 12 ps past 5 and covers the 2 to 4 ps by which sign-off reads port paths
# worse than the routed report. Setup repair aims 10 ps past zero, which
# covers the routed design's loss against the global route's estimate.
export HOLD_SLACK_MARGIN      = 7
export SETUP_SLACK_MARGIN     = 10
export REPAIR_DONT_USE        = BUF*_ASAP7_75t_R
# The kit's LVT hold cells, which the platform bars with every *xp* cell, are
# freed for repair (flow/rev6/repair_cells.tcl).
export REPAIR_HOLD_CELLS      = HB*xp67_ASAP7_75t_L
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(REV6_SCRIPTS)/grt_pre.tcl
# After the global route stage's repair, hold cells that the global route
# shows to be spare are taken out or made smaller while every register behind
# them keeps this much (ps) above HOLD_SLACK_MARGIN at both corners
# (flow/rev6/hold_recovery.tcl).
export HOLD_RECOVERY_KEEP     = 5
# After the global route stage's repair and hold recovery, cells on paths
# with slack go back to smaller sizes and slower threshold voltages
# (repair_timing -recover_power over this share of the paths, in percent;
# grt_pre.tcl). 22.5 % of the cells are SLVT, and leakage was 5.0 mW of the
# workload's 227.5 mW in sign-off (run D2).
export POWER_RECOVERY_PERCENT = 100
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/save_global_route.tcl
export POST_FILLCELL_TCL      = $(FLOW_SCRIPTS)/save_route.tcl

# ASAP7 has no antenna rules, so neither repair has work to do.
export SKIP_ANTENNA_REPAIR    = 1
export SKIP_INCREMENTAL_REPAIR = 0
export ROUTING_LAYER_ADJUSTMENT = 0.25

# ------------------------------------------------------------------------------
# Closure
# ------------------------------------------------------------------------------

# Hold buffers on input paths that miss setup are taken out while the hold
# slack at FF keeps CLOSURE_HOLD_KEEP (ps) above HOLD_SLACK_MARGIN, until setup
# at SS has CLOSURE_SETUP_KEEP (ps).
export CLOSURE_HOLD_KEEP      = 5
export CLOSURE_SETUP_KEEP     = 5

# A register short of hold after routing gets this delay cell in front, where
# setup has room for CLOSURE_DELAY_COST (ps, slow corner) more.
export CLOSURE_DELAY_CELL     = BUFx2_ASAP7_75t_L
export CLOSURE_DELAY_COST     = 25

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/final_pre.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/save_final.tcl
