# ------------------------------------------------------------------------------
# rev4.mk
# Revision 4 sources, synthesis and full layout
# ------------------------------------------------------------------------------

REV4_DIR      := $(BUILD)/rev4
REV4_SRC      := $(REV4_DIR)/src
REV4_PATCHES  := $(sort $(wildcard eco/rev4/*.patch))
REV4_DESIGN   := $(REV4_DIR)/design.json
REV4_CONFIG   := signoff/$(TOP)_rev4.toml

.PHONY: rev4-src rev4-synth

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# Revision 4 is revision 3's patched copy with revision 4's patches applied on
# top, and a design description that names the new copy. Revision 3's bench
# comes with it unchanged. The copy is replaced only when its content changes.
rev4-src: rev3-src
	@rm -rf $(REV4_DIR)/src.new && mkdir -p $(REV4_DIR)
	@cp -r $(REV3_SRC) $(REV4_DIR)/src.new
	@for patch in $(REV4_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(REV4_DIR)/src.new < $$patch \
	        || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    moved = lambda name: name.replace(sys.argv[2] + "/", sys.argv[3] + "/", 1); \
	    design["files"] = [moved(name) for name in design["files"]]; \
	    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	    design["model"] = moved(design["model"]); \
	    json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	    $(REV3_DESIGN) $(REV3_SRC) $(REV4_SRC) $(REV4_DIR)/design.json.new
	@if diff -rq $(REV4_DIR)/src.new $(REV4_SRC) > /dev/null 2>&1; then \
	    rm -rf $(REV4_DIR)/src.new; \
	else \
	    rm -rf $(REV4_SRC) && mv $(REV4_DIR)/src.new $(REV4_SRC); \
	fi
	@if cmp -s $(REV4_DIR)/design.json.new $(REV4_DESIGN); then \
	    rm $(REV4_DIR)/design.json.new; \
	else \
	    mv $(REV4_DIR)/design.json.new $(REV4_DESIGN); \
	fi
	@echo "revision 4 sources in $(REV4_SRC): revision 3 and $(notdir $(REV4_PATCHES))"

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

REV4_SYNTH_DIR := $(REV4_DIR)/synth
REV4_SYNTH     := $(REV4_SYNTH_DIR)/$(TOP).v
REV4_RTL        = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REV4_DESIGN)"))["files"]))')

rev4-synth: rev4-src
	@env RTL_FILES="$(REV4_RTL)" $(MAKE) --no-print-directory synth SYNTH_DIR=$(REV4_SYNTH_DIR)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Revision 4 runs the stages of the layout flow (flow/flow.mk) in a folder of
# its own, with its own settings file, constraints and hooks. Each stage's
# inputs name revision 4's hooks, so that a stage is redone when they change.
REV4_FLOW_OUT    := $(abspath $(REV4_DIR)/flow)
REV4_FLOW_CONFIG := flow/rev4/config.mk
REV4_FLOW_SDC    := $(abspath constraints/flow_rev4.sdc)
REV4_FLOW_COMMON  = $(REV4_FLOW_CONFIG):Design $(REV4_FLOW_CONFIG):"Libraries and corners" \
                    tools/pnr.mk $(PNR_SETTINGS_TCL) flow/reports.tcl

REV4_FLOW = $(MAKE) --no-print-directory \
    FLOW_OUT=$(REV4_FLOW_OUT) FLOW_CONFIG=$(REV4_FLOW_CONFIG) FLOW_NETLIST=$(REV4_SYNTH) \
    FLOW_SDC=$(REV4_FLOW_SDC) \
    FLOW_COMMON='$(REV4_FLOW_COMMON)' \
    FLOORPLAN_INPUTS='$$(FLOW_NETLIST) $$(FLOW_SDC) $$(addprefix constraints/,clocks.sdc environment.sdc ports.sdc flow.sdc late_change.sdc) $$(FLOW_COMMON) $$(FLOW_CONFIG):Floorplan flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/save_floorplan.tcl flow/routing_layers.tcl' \
    PLACE_INPUTS='$$(FLOW_STAMPS)/floorplan $$(FLOW_CONFIG):Placement flow/rev4/pins.tcl $(BUILD)/rev3/final/$(TOP).def flow/rev4/place_scan.tcl flow/rev4/spares.tcl flow/scan_chains.tcl flow/scan_enable.tcl flow/place_post.tcl' \
    CTS_INPUTS='$$(FLOW_STAMPS)/place $$(FLOW_CONFIG):"Clock tree" flow/rev4/cts_pre.tcl flow/rev4/cts_post.tcl flow/scan_reorder.tcl flow/repair_cells.tcl' \
    ROUTE_INPUTS='$$(FLOW_STAMPS)/cts $$(FLOW_CONFIG):Routing flow/routing_layers.tcl flow/grt_pre.tcl flow/repair_cells.tcl flow/save_global_route.tcl flow/save_route.tcl' \
    CLOSURE_INPUTS='$$(FLOW_STAMPS)/route $$(FLOW_COMMON) $$(FLOW_CONFIG):Placement $$(FLOW_CONFIG):Routing $$(FLOW_CONFIG):Closure flow/rev4/closure.tcl flow/routing_layers.tcl' \
    CLOSURE_SCRIPT=$(CURDIR)/flow/rev4/closure.tcl \
    FINAL_INPUTS='$$(FLOW_STAMPS)/closure $$(FLOW_CONFIG):Finishing flow/final_pre.tcl flow/save_final.tcl flow/clock_report.tcl'

.PHONY: rev4 rev4-floorplan rev4-place rev4-cts rev4-route rev4-closure rev4-picture

rev4-floorplan: rev4-synth
	@$(REV4_FLOW) floorplan

rev4-place: rev4-synth
	@$(REV4_FLOW) place

rev4-cts: rev4-synth
	@$(REV4_FLOW) cts

rev4-route: rev4-synth
	@$(REV4_FLOW) route

rev4-closure: rev4-synth
	@$(REV4_FLOW) closure

rev4: rev4-synth
	@$(REV4_FLOW) final

rev4-picture:
	@$(REV4_FLOW) picture

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

.PHONY: rev4-equiv

# Revision 4's final netlist against its own RTL, with the hints of its
# synthesis
rev4-equiv: rev4-synth
	@env RTL_FILES="$(REV4_RTL)" $(MAKE) --no-print-directory equiv SYNTH_DIR=$(REV4_SYNTH_DIR) \
	    EQUIV_NETLIST=$(REV4_FLOW_OUT)/final/$(TOP).v EQUIV_DIR=$(REV4_DIR)/equiv

# Revision 4's RTL against revision 3's patched RTL at the ports, unit by unit
# from the macro wrappers to the top, with the macros' behavioural models and
# every clock gate modelled as a cell, scan_en held at 0 and test_mode free.
# The bad run puts one fault into each unit and passes only if every unit's
# proof fails. The flat run proves the whole block at once.
REV4_EQUIV_REV3_WALL    ?= 1800
REV4_EQUIV_REV3_THREADS ?= 3
REV4_EQUIV_REV3_JOBS    ?= 2
REV4_EQUIV_FLAT_WALL    ?= 3600
REV4_EQUIV_FLAT_THREADS ?= 6
REV4_EQUIV_REV3_ARGS     = --golden $(REV3_RTL) --candidate $(REV4_RTL) \
                           --models $(sort $(wildcard macros/*.sv)) \
                           --wall $(REV4_EQUIV_REV3_WALL) --threads $(REV4_EQUIV_REV3_THREADS) \
                           --jobs $(REV4_EQUIV_REV3_JOBS)

.PHONY: rev4-equiv-rev3 rev4-equiv-rev3-bad rev4-equiv-rev3-flat

rev4-equiv-rev3: rev4-src
	$(PYTHON) tools/equiv/split.py $(REV4_EQUIV_REV3_ARGS) --work $(REV4_DIR)/equiv_rev3

rev4-equiv-rev3-bad: rev4-src
	$(PYTHON) tools/equiv/split.py $(REV4_EQUIV_REV3_ARGS) --work $(REV4_DIR)/equiv_rev3_bad --bad

rev4-equiv-rev3-flat: rev4-src
	$(PYTHON) tools/equiv/revisions.py --golden $(REV3_RTL) --candidate $(REV4_RTL) \
	    --models $(sort $(wildcard macros/*.sv)) --work $(REV4_DIR)/equiv_rev3_flat \
	    --wall $(REV4_EQUIV_FLAT_WALL) --threads $(REV4_EQUIV_FLAT_THREADS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

.PHONY: views-rev4

views-rev4:
	$(call views_build,rev4,$(REV4_FLOW_OUT)/final,$(CURDIR)/constraints/late_change.sdc)

# ------------------------------------------------------------------------------
# The project's checks on revision 4
# ------------------------------------------------------------------------------

.PHONY: rev4-checks

# After revision 4's sign-off run has written the parasitics. Revision 4 keeps
# revision 3's outline, and its starting utilization is reported against
# revision 1's 60 %.
REV4_START_UTILIZATION_PCT ?= 60

rev4-checks: rev4-src
	@status=0; \
	$(MAKE) --no-print-directory rev4-equiv || status=1; \
	$(MAKE) --no-print-directory sim-xcheck SIM_DESIGN=$(REV4_DESIGN) SIM_DIR=$(REV4_DIR)/tb || status=1; \
	$(MAKE) --no-print-directory placecheck PLACECHECK_DEF=$(REV4_FLOW_OUT)/place/$(TOP).def \
	    PLACECHECK_ENV="PLACECHECK_NETLIST=$(REV4_SYNTH) PLACECHECK_CONFIG=$(REV4_FLOW_CONFIG) PLACECHECK_START_PCT=$(REV4_START_UTILIZATION_PCT)" \
	    || status=1; \
	$(MAKE) --no-print-directory flowcheck FLOWCHECK_DEF=$(REV4_FLOW_OUT)/closure/$(TOP).def \
	    FLOWCHECK_SUMMARY=$(REV4_FLOW_OUT)/reports/closure_summary.rpt \
	    FLOWCHECK_DRC="$(addprefix $(REV4_FLOW_OUT)/work/reports/asap7/$(TOP)/base/,5_route_drc.rpt 5_4_closure_drc.rpt)" \
	    || status=1; \
	$(MAKE) --no-print-directory scanshift SCANSHIFT_NETLIST=$(REV4_FLOW_OUT)/final/$(TOP).v \
	    SCANSHIFT_DIR=$(BUILD)/checks/scan_rev4 || status=1; \
	$(MAKE) --no-print-directory targets TARGETS_DEF=$(REV4_FLOW_OUT)/final/$(TOP).def \
	    TARGETS_NETLIST=$(REV4_FLOW_OUT)/final/$(TOP).v TARGETS_DIR=$(BUILD)/checks/targets_rev4 \
	    TARGETS_FLOORPLAN_DEF=$(REV4_FLOW_OUT)/floorplan/$(TOP).def \
	    TARGETS_PLACE_DEF=$(REV4_FLOW_OUT)/place/$(TOP).def \
	    TARGETS_LOGS=$(REV4_FLOW_OUT)/work/logs/asap7/$(TOP)/base \
	    TARGETS_SYNTH_CELLS=$(REV4_SYNTH_DIR)/cells.rpt \
	    TARGETS_START_UTILIZATION_PCT=$(REV4_START_UTILIZATION_PCT) \
	    TARGETS_SPEF_SS=$(BUILD)/signoff/$(TOP)_rev4/parasitics/SS.spef \
	    TARGETS_SPEF_FF=$(BUILD)/signoff/$(TOP)_rev4/parasitics/FF.spef || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# README picture
# ------------------------------------------------------------------------------

.PHONY: rev4-readme-picture

# The README's picture of revision 4's routed layout, from its final DEF
rev4-readme-picture:
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(REV4_FLOW_OUT)/final/$(TOP).def \
	    PICTURE_PNG=doc/images/layout_rev4.png PICTURE_RESOLUTION=0.6 \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit flow/picture.tcl
