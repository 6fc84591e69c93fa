# ------------------------------------------------------------------------------
# rev6.mk
# Revision 6 sources, synthesis and full layout
# ------------------------------------------------------------------------------

REV6_DIR      := $(BUILD)/rev6
REV6_SRC      := $(REV6_DIR)/src
REV6_PATCHES  := $(sort $(wildcard eco/rev6/*.patch))
REV6_DESIGN   := $(REV6_DIR)/design.json
REV6_CONFIG   := signoff/$(TOP)_rev6.toml

.PHONY: rev6-src rev6-synth

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# Revision 6 is revision 5's patched copy with revision 6's patches, if any,
# applied on top, and a design description that names the new copy. Revision
# 5's bench, model and extra bench come with it unchanged. The copy is
# replaced only when its content changes.
rev6-src: rev5-src
	@rm -rf $(REV6_DIR)/src.new && mkdir -p $(REV6_DIR)
	@cp -r $(REV5_SRC) $(REV6_DIR)/src.new
	@for patch in $(REV6_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(REV6_DIR)/src.new < $$patch \
	        || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    moved = lambda name: name.replace(sys.argv[2] + "/", sys.argv[3] + "/", 1); \
	    design["files"] = [moved(name) for name in design["files"]]; \
	    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	    design["model"] = moved(design["model"]); \
	    json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	    $(REV5_DESIGN) $(REV5_SRC) $(REV6_SRC) $(REV6_DIR)/design.json.new
	@if diff -rq $(REV6_DIR)/src.new $(REV6_SRC) > /dev/null 2>&1; then \
	    rm -rf $(REV6_DIR)/src.new; \
	else \
	    rm -rf $(REV6_SRC) && mv $(REV6_DIR)/src.new $(REV6_SRC); \
	fi
	@if cmp -s $(REV6_DIR)/design.json.new $(REV6_DESIGN); then \
	    rm $(REV6_DIR)/design.json.new; \
	else \
	    mv $(REV6_DIR)/design.json.new $(REV6_DESIGN); \
	fi
	@echo "revision 6 sources in $(REV6_SRC): revision 5 and $(or $(notdir $(REV6_PATCHES)),no patch)"

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

REV6_SYNTH_DIR := $(REV6_DIR)/synth
REV6_SYNTH     := $(REV6_SYNTH_DIR)/$(TOP).v
REV6_RTL        = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REV6_DESIGN)"))["files"]))')

rev6-synth: rev6-src
	@env RTL_FILES="$(REV6_RTL)" $(MAKE) --no-print-directory synth SYNTH_DIR=$(REV6_SYNTH_DIR)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Revision 6 runs the stages of the layout flow (flow/flow.mk) in a folder of
# its own, with its own settings file and hooks. Its pins are read from
# revision 5's final layout, whose outline and pins it keeps. Each stage's
# inputs name revision 6's hooks, so that a stage is redone when they change.
REV6_FLOW_OUT    := $(abspath $(REV6_DIR)/flow)
REV6_FLOW_CONFIG := flow/rev6/config.mk
REV6_FLOW_SDC    := $(abspath constraints/flow_rev4.sdc)
REV6_PIN_DEF     := $(BUILD)/rev5/final/$(TOP).def
REV6_FLOW_COMMON  = $(REV6_FLOW_CONFIG):Design $(REV6_FLOW_CONFIG):"Libraries and corners" \
                    tools/pnr.mk $(PNR_SETTINGS_TCL) flow/reports.tcl

REV6_FLOW = $(MAKE) --no-print-directory \
    FLOW_OUT=$(REV6_FLOW_OUT) FLOW_CONFIG=$(REV6_FLOW_CONFIG) FLOW_NETLIST=$(REV6_SYNTH) \
    FLOW_SDC=$(REV6_FLOW_SDC) \
    FLOW_COMMON='$(REV6_FLOW_COMMON)' \
    FLOORPLAN_INPUTS='$$(FLOW_NETLIST) $$(FLOW_SDC) $$(addprefix constraints/,clocks.sdc environment.sdc ports.sdc flow.sdc late_change.sdc) $$(FLOW_COMMON) $$(FLOW_CONFIG):Floorplan flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/save_floorplan.tcl flow/routing_layers.tcl' \
    PLACE_INPUTS='$$(FLOW_STAMPS)/floorplan $$(FLOW_CONFIG):Placement flow/rev4/pins.tcl $(REV6_PIN_DEF) flow/rev6/place_scan.tcl flow/rev6/spares.tcl flow/scan_chains.tcl flow/rev6/scan_enable.tcl flow/place_post.tcl' \
    CTS_INPUTS='$$(FLOW_STAMPS)/place $$(FLOW_CONFIG):"Clock tree" flow/rev4/cts_pre.tcl flow/rev6/cts_post.tcl flow/scan_reorder.tcl flow/rev6/repair_cells.tcl' \
    ROUTE_INPUTS='$$(FLOW_STAMPS)/cts $$(FLOW_CONFIG):Routing flow/routing_layers.tcl flow/rev6/grt_pre.tcl flow/rev6/hold_recovery.tcl flow/rev6/repair_cells.tcl flow/save_global_route.tcl flow/save_route.tcl' \
    CLOSURE_INPUTS='$$(FLOW_STAMPS)/route $$(FLOW_COMMON) $$(FLOW_CONFIG):Placement $$(FLOW_CONFIG):Routing $$(FLOW_CONFIG):Closure flow/rev6/closure.tcl flow/routing_layers.tcl' \
    CLOSURE_SCRIPT=$(CURDIR)/flow/rev6/closure.tcl \
    FINAL_INPUTS='$$(FLOW_STAMPS)/closure $$(FLOW_CONFIG):Finishing flow/final_pre.tcl flow/save_final.tcl flow/clock_report.tcl'

.PHONY: rev6 rev6-floorplan rev6-place rev6-cts rev6-route rev6-closure rev6-picture

rev6-floorplan: rev6-synth
	@$(REV6_FLOW) floorplan

rev6-place: rev6-synth rev5
	@$(REV6_FLOW) place

rev6-cts: rev6-synth rev5
	@$(REV6_FLOW) cts

rev6-route: rev6-synth rev5
	@$(REV6_FLOW) route

rev6-closure: rev6-synth rev5
	@$(REV6_FLOW) closure

rev6: rev6-synth rev5
	@$(REV6_FLOW) final

rev6-picture:
	@$(REV6_FLOW) picture

# One stage of revision 6's layout alone, on sources, netlist and revision 5's
# layout that are already built, for runs side by side in folders of their own
# (REV6_FLOW_OUT=...).
REV6_STAGE ?= place

.PHONY: rev6-stage
rev6-stage:
	@$(REV6_FLOW) $(REV6_STAGE)

# ------------------------------------------------------------------------------
# Census of added cells
# ------------------------------------------------------------------------------

# Cells and area that a layout added to its synthesized netlist, by kind,
# region and cause (flow/census_causes.py), for revision 4's layout, which
# revision 5 keeps, and for revision 6's.
CENSUS_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
              asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
              asap7sc7p5t_DFFHQNV2X.lef fakeram_256x128.lef fakeregfile_128x64.lef fakeregfile_32x46.lef)

.PHONY: rev4-census rev6-census

rev4-census:
	@mkdir -p $(REV6_DIR)
	$(PYTHON) flow/census_causes.py $(REV4_SYNTH) $(REV4_FLOW_OUT)/final/$(TOP).v \
	    $(REV4_FLOW_OUT)/final/$(TOP).def $(CENSUS_LEFS) --out $(REV6_DIR)/census_rev4.rpt

rev6-census:
	@mkdir -p $(REV6_DIR)
	$(PYTHON) flow/census_causes.py $(REV6_SYNTH) $(REV6_FLOW_OUT)/final/$(TOP).v \
	    $(REV6_FLOW_OUT)/final/$(TOP).def $(CENSUS_LEFS) --out $(REV6_DIR)/census_rev6.rpt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

.PHONY: rev6-equiv rev6-equiv-rev5 rev6-equiv-rev5-bad

# Revision 6's final netlist against its own RTL, with the hints of its
# synthesis
rev6-equiv: rev6-synth
	@env RTL_FILES="$(REV6_RTL)" $(MAKE) --no-print-directory equiv SYNTH_DIR=$(REV6_SYNTH_DIR) \
	    EQUIV_NETLIST=$(REV6_FLOW_OUT)/final/$(TOP).v EQUIV_DIR=$(REV6_DIR)/equiv

# Revision 6 has revision 5's RTL with no patch, so its synthesized netlist is
# proved equal to revision 5's, registers paired by name in every mode. The bad
# run gives two registers each other's next state in a copy of revision 6's
# netlist and passes only if that copy is not equivalent.
REV6_FAULT_SWAP := u_regs.lane_enable[0]$$_DFFE_PP_ u_regs.lane_enable[1]$$_DFFE_PP_

rev6-equiv-rev5: rev6-synth rev5-synth
	$(PYTHON) tools/equiv/outputs.py --golden $(REV5_SYNTH) --candidate $(REV6_SYNTH) \
	    --work $(REV6_DIR)/equiv_rev5

rev6-equiv-rev5-bad: rev6-synth rev5-synth
	@mkdir -p $(REV6_DIR)/equiv_rev5_bad_in
	$(PYTHON) checks/netlist_fault.py --netlist $(REV6_SYNTH) --out $(REV6_DIR)/equiv_rev5_bad_in/$(TOP).v \
	    --swap $(foreach register,$(REV6_FAULT_SWAP),'$(register)')
	@if $(PYTHON) tools/equiv/outputs.py --golden $(REV5_SYNTH) --candidate $(REV6_DIR)/equiv_rev5_bad_in/$(TOP).v \
	        --work $(REV6_DIR)/equiv_rev5_bad; then \
	    echo "FAIL  the faulty copy of revision 6's netlist was proved equal to revision 5's"; exit 1; \
	else \
	    echo "PASS  the faulty copy of revision 6's netlist is not equal to revision 5's"; \
	fi

# ------------------------------------------------------------------------------
# Spare reach of revision 6
# ------------------------------------------------------------------------------

# The reach table of section 18.8 measured again on revision 6's layout, with
# the SS parasitics of revision 6's sign-off run, which this target reads and
# does not make.
.PHONY: rev6-spare-reach

rev6-spare-reach:
	@$(MAKE) --no-print-directory rev4-spare-reach SPARE_REACH_DIR=$(REV6_DIR)/spare_reach \
	    SPARE_REACH_DEF=$(REV6_FLOW_OUT)/final/$(TOP).def SPARE_REACH_V=$(REV6_FLOW_OUT)/final/$(TOP).v \
	    SPARE_REACH_SPEF=$(BUILD)/signoff/$(TOP)_rev6/parasitics/SS.spef SPARE_REACH_RUN="$(SPARE_REACH_RUN)"

# ------------------------------------------------------------------------------
# Port windows of revision 6
# ------------------------------------------------------------------------------

# Worst setup slack at SS and hold slack at FF of each port group's paths, and
# the window they leave, from the timing tables of revision 6's sign-off run,
# which this target reads and does not make.
.PHONY: rev6-port-window

rev6-port-window:
	@mkdir -p $(REV6_DIR)
	$(PYTHON) checks/port_window.py $(BUILD)/signoff/$(TOP)_rev6 --out $(REV6_DIR)/port_window.rpt

# ------------------------------------------------------------------------------
# The project's checks on revision 6
# ------------------------------------------------------------------------------

.PHONY: rev6-checks

# After revision 6's sign-off run has written the parasitics. Revision 6 keeps
# revision 5's outline, and its starting utilization is reported against
# revision 1's 60 %, as revision 4's. Revision 6's closure stage routes again
# the nets at the detailed router's violations, so the routed-design check
# reads the closure's report, which holds the final state.
rev6-checks: rev6-src
	@status=0; \
	$(MAKE) --no-print-directory rev6-equiv || status=1; \
	$(MAKE) --no-print-directory rev6-equiv-rev5 || status=1; \
	$(MAKE) --no-print-directory rev6-equiv-rev5-bad || status=1; \
	$(MAKE) --no-print-directory sim-xcheck SIM_DESIGN=$(REV6_DESIGN) SIM_DIR=$(REV6_DIR)/tb || status=1; \
	$(MAKE) --no-print-directory placecheck PLACECHECK_DEF=$(REV6_FLOW_OUT)/place/$(TOP).def \
	    PLACECHECK_ENV="PLACECHECK_NETLIST=$(REV6_SYNTH) PLACECHECK_CONFIG=$(REV6_FLOW_CONFIG) PLACECHECK_START_PCT=$(REV4_START_UTILIZATION_PCT)" \
	    || status=1; \
	$(MAKE) --no-print-directory flowcheck FLOWCHECK_DEF=$(REV6_FLOW_OUT)/closure/$(TOP).def \
	    FLOWCHECK_SUMMARY=$(REV6_FLOW_OUT)/reports/closure_summary.rpt \
	    FLOWCHECK_DRC=$(REV6_FLOW_OUT)/work/reports/asap7/$(TOP)/base/5_4_closure_drc.rpt \
	    || status=1; \
	$(MAKE) --no-print-directory scanshift SCANSHIFT_NETLIST=$(REV6_FLOW_OUT)/final/$(TOP).v \
	    SCANSHIFT_DIR=$(BUILD)/checks/scan_rev6 || status=1; \
	$(MAKE) --no-print-directory targets TARGETS_DEF=$(REV6_FLOW_OUT)/final/$(TOP).def \
	    TARGETS_NETLIST=$(REV6_FLOW_OUT)/final/$(TOP).v TARGETS_DIR=$(BUILD)/checks/targets_rev6 \
	    TARGETS_FLOORPLAN_DEF=$(REV6_FLOW_OUT)/floorplan/$(TOP).def \
	    TARGETS_PLACE_DEF=$(REV6_FLOW_OUT)/place/$(TOP).def \
	    TARGETS_LOGS=$(REV6_FLOW_OUT)/work/logs/asap7/$(TOP)/base \
	    TARGETS_SYNTH_CELLS=$(REV6_SYNTH_DIR)/cells.rpt \
	    TARGETS_START_UTILIZATION_PCT=$(REV4_START_UTILIZATION_PCT) \
	    TARGETS_SPEF_SS=$(BUILD)/signoff/$(TOP)_rev6/parasitics/SS.spef \
	    TARGETS_SPEF_FF=$(BUILD)/signoff/$(TOP)_rev6/parasitics/FF.spef || status=1; \
	$(MAKE) --no-print-directory rev6-census || status=1; \
	$(MAKE) --no-print-directory rev6-spare-reach || status=1; \
	$(MAKE) --no-print-directory rev6-port-window || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

.PHONY: views-rev6 views-diff-rev6

views-rev6:
	$(call views_build,rev6,$(REV6_FLOW_OUT)/final,$(CURDIR)/constraints/late_change.sdc)

# Revision 6 against revision 5, once both views folders exist
views-diff-rev6:
	$(PYTHON) flow/views_diff.py $(VIEWS_DIR)/rev5 $(VIEWS_DIR)/rev6 --groups

# ------------------------------------------------------------------------------
# README picture
# ------------------------------------------------------------------------------

.PHONY: rev6-readme-picture

# The README's picture of revision 6's routed layout, from its final DEF
rev6-readme-picture:
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(REV6_FLOW_OUT)/final/$(TOP).def \
	    PICTURE_PNG=doc/images/layout_rev6.png PICTURE_RESOLUTION=0.6 \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit flow/picture.tcl
