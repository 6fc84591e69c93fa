# ------------------------------------------------------------------------------
# flow.mk
# Layout stages from the synthesized netlist to GDS
# ------------------------------------------------------------------------------

FLOW_OUT      := $(abspath $(BUILD)/flow)
FLOW_WORK     := $(FLOW_OUT)/work
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_STAMPS   := $(FLOW_OUT)/stamps
FLOW_CONFIG   := flow/config.mk
FLOW_NETLIST  := $(BUILD)/synth/$(TOP).v
FLOW_SDC      := constraints/flow.sdc
FLOW_STAGE    := flow/stage.sh

# Every stage runs the flow's own make with the design's settings; the do-
# targets run their steps unconditionally, and stage.sh decides by content.
FLOW_MAKE      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) \
                 PROJECT_DIR=$(CURDIR) FLOW_OUT=$(FLOW_OUT) FLOW_SCRIPTS=$(CURDIR)/flow

FLOW_COMMON    = $(FLOW_CONFIG):Design $(FLOW_CONFIG):"Libraries and corners" \
                 tools/pnr.mk $(PNR_SETTINGS_TCL) flow/reports.tcl

.PHONY: floorplan place cts route closure final picture placecheck

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(addprefix constraints/,clocks.sdc environment.sdc ports.sdc) \
                   $(FLOW_COMMON) \
                   $(FLOW_CONFIG):Floorplan flow/floorplan.tcl flow/scan_swap.tcl \
                   flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/save_floorplan.tcl flow/routing_layers.tcl

floorplan: $(FLOW_NETLIST)
	@$(FLOW_STAGE) $(FLOW_STAMPS)/floorplan $(FLOW_OUT)/floorplan/$(TOP).odb $(FLOORPLAN_INPUTS) -- \
	    $(MAKE) --no-print-directory flow-floorplan

.PHONY: flow-floorplan
flow-floorplan:
	mkdir -p $(FLOW_RESULTS) $(FLOW_OUT)/reports $(FLOW_OUT)/floorplan
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_OUT)/floorplan/$(TOP).odb

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

PLACE_INPUTS = $(FLOW_STAMPS)/floorplan $(FLOW_CONFIG):Placement flow/pins.tcl \
               flow/place_scan.tcl flow/scan_chains.tcl flow/scan_enable.tcl flow/place_post.tcl

place: floorplan
	@$(FLOW_STAGE) $(FLOW_STAMPS)/place $(FLOW_OUT)/place/$(TOP).odb $(PLACE_INPUTS) -- \
	    $(MAKE) --no-print-directory flow-place

.PHONY: flow-place
flow-place:
	$(FLOW_MAKE) do-place
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_OUT)/place/$(TOP).odb

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

CTS_INPUTS = $(FLOW_STAMPS)/place $(FLOW_CONFIG):"Clock tree" flow/cts_pre.tcl flow/cts_post.tcl \
             flow/scan_reorder.tcl flow/repair_cells.tcl

cts: place
	@$(FLOW_STAGE) $(FLOW_STAMPS)/cts $(FLOW_OUT)/cts/$(TOP).odb $(CTS_INPUTS) -- \
	    $(MAKE) --no-print-directory flow-cts

.PHONY: flow-cts
flow-cts:
	$(FLOW_MAKE) do-cts
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_OUT)/cts/$(TOP).odb

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

ROUTE_INPUTS = $(FLOW_STAMPS)/cts $(FLOW_CONFIG):Routing flow/routing_layers.tcl flow/grt_pre.tcl \
               flow/repair_cells.tcl flow/save_global_route.tcl \
               flow/save_route.tcl

route: cts
	@$(FLOW_STAGE) $(FLOW_STAMPS)/route $(FLOW_OUT)/route/$(TOP).odb $(ROUTE_INPUTS) -- \
	    $(MAKE) --no-print-directory flow-route

.PHONY: flow-route
flow-route:
	$(FLOW_MAKE) do-route
	mkdir -p $(FLOW_OUT)/global_route
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_OUT)/global_route/$(TOP).odb
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_OUT)/route/$(TOP).odb

# ------------------------------------------------------------------------------
# Closure on the routed design
# ------------------------------------------------------------------------------

# The stage starts from the route stage's own database each time, and the
# finishing stage takes its result in place of that database.
CLOSURE_INPUTS = $(FLOW_STAMPS)/route $(FLOW_COMMON) $(FLOW_CONFIG):Placement $(FLOW_CONFIG):Routing \
                 flow/closure.tcl flow/routing_layers.tcl
CLOSURE_SCRIPT ?= $(CURDIR)/flow/closure.tcl

closure: route
	@$(FLOW_STAGE) $(FLOW_STAMPS)/closure $(FLOW_OUT)/closure/$(TOP).odb $(CLOSURE_INPUTS) -- \
	    $(MAKE) --no-print-directory flow-closure

.PHONY: flow-closure
flow-closure:
	rm -f $(FLOW_RESULTS)/5_4_closure.odb
	cp $(FLOW_OUT)/route/$(TOP).odb $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(CLOSURE_SCRIPT) RUN_LOG_NAME_STEM=5_4_closure
	@test -f $(FLOW_RESULTS)/5_4_closure.odb || { echo "closure: no database written"; exit 1; }
	cp $(FLOW_RESULTS)/5_4_closure.odb $(FLOW_OUT)/closure/$(TOP).odb

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

FINAL_INPUTS = $(FLOW_STAMPS)/closure $(FLOW_CONFIG):Finishing flow/final_pre.tcl flow/save_final.tcl \
               flow/clock_report.tcl

final: closure
	@$(FLOW_STAGE) $(FLOW_STAMPS)/final $(FLOW_OUT)/final/$(TOP).gds $(FINAL_INPUTS) -- \
	    $(MAKE) --no-print-directory flow-final

.PHONY: flow-final
flow-final:
	cp $(FLOW_OUT)/closure/$(TOP).odb $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish do-gds
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_OUT)/final/$(TOP).odb
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_OUT)/final/$(TOP).def
	cp $(FLOW_RESULTS)/6_final.v   $(FLOW_OUT)/final/$(TOP).v
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_OUT)/final/$(TOP).gds

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The picture is drawn from the DEF of the last stage that exists.
PICTURE_DEF = $(lastword $(wildcard $(foreach stage,floorplan place cts route closure final,$(FLOW_OUT)/$(stage)/$(TOP).def)))

picture:
	@test -n "$(PICTURE_DEF)" || { echo "picture: no stage DEF yet"; exit 1; }
	@mkdir -p $(FLOW_OUT)/final
	@$(FLOW_STAGE) $(FLOW_STAMPS)/picture $(FLOW_OUT)/final/$(TOP).png $(PICTURE_DEF) flow/picture.tcl -- \
	    env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(FLOW_OUT)/final/$(TOP).png \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit flow/picture.tcl

# ------------------------------------------------------------------------------
# Placement check
# ------------------------------------------------------------------------------

PLACECHECK_DEF ?= $(FLOW_OUT)/place/$(TOP).def

placecheck:
	env PLACECHECK_DEF=$(PLACECHECK_DEF) FLOW_HOME=$(FLOW_HOME) $(PLACECHECK_ENV) \
	    openroad -no_init -exit checks/placecheck.tcl
