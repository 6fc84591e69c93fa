# ------------------------------------------------------------------------------
# rev5.mk
# Revision 5 sources, synthesis and metal-only ECO
# ------------------------------------------------------------------------------

REV5_DIR      := $(BUILD)/rev5
REV5_SRC      := $(REV5_DIR)/src
REV5_PATCHES  := $(sort $(wildcard eco/rev5/*.patch))
REV5_DESIGN   := $(REV5_DIR)/design.json
REV5_CONFIG   := signoff/$(TOP)_rev5.toml

.PHONY: rev5-src rev5-synth

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# Revision 5 is revision 4's patched copy with revision 5's patches applied on
# top, and a design description that names the new copy. The copy is replaced
# only when its content changes.
rev5-src: rev4-src
	@rm -rf $(REV5_DIR)/src.new && mkdir -p $(REV5_DIR)
	@cp -r $(REV4_SRC) $(REV5_DIR)/src.new
	@for patch in $(REV5_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(REV5_DIR)/src.new < $$patch \
	        || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    moved = lambda name: name.replace(sys.argv[2] + "/", sys.argv[3] + "/", 1); \
	    design["files"] = [moved(name) for name in design["files"]]; \
	    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	    design["model"] = moved(design["model"]); \
	    json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	    $(REV4_DESIGN) $(REV4_SRC) $(REV5_SRC) $(REV5_DIR)/design.json.new
	@if diff -rq $(REV5_DIR)/src.new $(REV5_SRC) > /dev/null 2>&1; then \
	    rm -rf $(REV5_DIR)/src.new; \
	else \
	    rm -rf $(REV5_SRC) && mv $(REV5_DIR)/src.new $(REV5_SRC); \
	fi
	@if cmp -s $(REV5_DIR)/design.json.new $(REV5_DESIGN); then \
	    rm $(REV5_DIR)/design.json.new; \
	else \
	    mv $(REV5_DIR)/design.json.new $(REV5_DESIGN); \
	fi
	@echo "revision 5 sources in $(REV5_SRC): revision 4 and $(notdir $(REV5_PATCHES))"

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

REV5_SYNTH_DIR := $(REV5_DIR)/synth
REV5_SYNTH     := $(REV5_SYNTH_DIR)/$(TOP).v
REV5_RTL        = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REV5_DESIGN)"))["files"]))')

# The netlist stands for the patched RTL in the equivalence checks of sign-off.
rev5-synth: rev5-src
	@env RTL_FILES="$(REV5_RTL)" $(MAKE) --no-print-directory synth SYNTH_DIR=$(REV5_SYNTH_DIR)

# ------------------------------------------------------------------------------
# Register slave at other lane counts
# ------------------------------------------------------------------------------

.PHONY: rev5-lanes

# The register slave's own bench at one lane and at every count from four to
# nine, on revision 5's copy, so that the reset value of LANE_ENABLE is seen
# to take the width of the built lanes.
REV5_LANES     ?= 1 4 5 6 7 8 9
REV5_LANES_RTL ?= $(REV5_SRC)/rtl/fbuf_regs.sv
REV5_LANES_DIR ?= $(REV5_DIR)/lanes

rev5-lanes: rev5-src
	@rm -rf $(REV5_LANES_DIR) && mkdir -p $(REV5_LANES_DIR)
	@fail=0; for lanes in $(REV5_LANES); do \
	    dir=$(REV5_LANES_DIR)/lanes_$$lanes; \
	    $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
	        --top-module fbuf_regs_tb -GLANES=$$lanes -Mdir $$dir -o fbuf_regs_tb \
	        $(REV5_SRC)/rtl/fbuf_pkg.sv $(REV5_LANES_RTL) $(REV5_SRC)/tb/fbuf_regs_tb.sv \
	        > $$dir.build.log 2>&1 || { tail -20 $$dir.build.log; fail=1; continue; }; \
	    $$dir/fbuf_regs_tb > $$dir.log 2>&1 || true; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $$dir.log | tail -n 1); \
	    printf 'LANES %-2s %s\n' $$lanes "$${last:-no verdict}"; \
	    grep -E -m 6 '^(writes|cycles|FAIL)' $$dir.log | sed 's/^/    /' || true; \
	    [ "$$last" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

# ------------------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------------------

REV4_FINAL    := $(REV4_FLOW_OUT)/final
REV5_BASE     ?= $(REV4_FINAL)/$(TOP).odb
REV5_THREADS  ?= 4
REV5_OUT      := $(abspath $(REV5_DIR))
REV5_FINAL    := $(REV5_OUT)/final
REV5_WORK     := $(REV5_OUT)/work
REV5_RESULTS  := $(REV5_WORK)/results/asap7/$(TOP)/base
REV5_LIBRARIES = $(FLOW_HOME)/platforms/asap7/lib/NLDM

REV5_MAKE      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath $(REV4_FLOW_CONFIG)) WORK_HOME=$(REV5_WORK) \
                 PROJECT_DIR=$(CURDIR) FLOW_OUT=$(REV5_OUT) FLOW_SCRIPTS=$(CURDIR)/flow

REV5_INPUTS    = $(REV5_BASE) $(REV4_FINAL)/$(TOP).v $(REV4_FINAL)/$(TOP).def $(REV4_FINAL)/$(TOP).gds \
                 $(REV4_SYNTH) $(REV5_SYNTH) eco/rev5_plan.py eco/rev5.tcl eco/rev5.mk checks/def_compare.py \
                 tools/pnr.mk $(addprefix constraints/,func.sdc shift.sdc clocks.sdc environment.sdc ports.sdc late_change.sdc)

# Layers that the change may draw on: the signal layers M1 to M7 and the vias
# between them. All other layers, the base layers and the top power grid on M8
# and M9 among them, must stay as revision 4 has them.
REV5_CHANGED_LAYERS := 19/0 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0

.PHONY: rev5 rev5-layout rev5-xor

rev5: rev4 rev5-synth
	@flow/stage.sh $(REV5_OUT)/stamps/rev5 $(REV5_FINAL)/$(TOP).gds $(REV5_INPUTS) -- \
	    $(MAKE) --no-print-directory rev5-layout

rev5-layout:
	rm -rf $(REV5_FINAL)
	mkdir -p $(REV5_FINAL) $(REV5_RESULTS) $(REV5_WORK)/logs/asap7/$(TOP)/base
	$(PYTHON) eco/rev5_plan.py --before $(REV4_SYNTH) --after $(REV5_SYNTH) \
	    --layout $(REV4_FINAL)/$(TOP).v --def $(REV4_FINAL)/$(TOP).def --libraries $(REV5_LIBRARIES) \
	    --top $(TOP) --tcl $(REV5_FINAL)/plan.tcl --report $(REV5_FINAL)/plan.rpt
	env ECO_BASE=$(abspath $(REV5_BASE)) ECO_PLAN=$(REV5_FINAL)/plan.tcl ECO_OUT=$(REV5_FINAL) \
	    ECO_PROJECT=$(CURDIR) ECO_THREADS=$(REV5_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_EXE) -no_init -exit eco/rev5.tcl > $(REV5_FINAL)/eco.log 2>&1 \
	    || { grep -E '^eco:|ERROR' $(REV5_FINAL)/eco.log; tail -5 $(REV5_FINAL)/eco.log; exit 1; }
	grep '^eco:' $(REV5_FINAL)/eco.log
	cat $(REV5_FINAL)/figures.rpt $(REV5_FINAL)/changes.rpt
	cp $(REV5_FINAL)/$(TOP).def $(REV5_RESULTS)/6_final.def
	$(REV5_MAKE) do-gds
	cp $(REV5_RESULTS)/6_final.gds $(REV5_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory rev5-def

# Cells, the power grid, every net outside the change and the layers of the
# change, from the two revisions' DEF. A neighbour whose wire the router moved
# within 3 um of a cell of the change, with its pins unchanged, is listed and
# allowed. The stage stops here on a layer that the plan keeps, and the GDS
# XOR of the project's checks then covers every layer.
REV5_TOP_LAYER ?= 7
REV5_DEF_AFTER ?= $(REV5_FINAL)/$(TOP).def
REV5_DEF_RPT   ?= $(REV5_FINAL)/def_compare.rpt

.PHONY: rev5-def rev5-def-bad

rev5-def:
	$(PYTHON) checks/def_compare.py --before $(REV4_FINAL)/$(TOP).def --after $(REV5_DEF_AFTER) \
	    --touched $(REV5_FINAL)/touched_nets.txt --top-layer $(REV5_TOP_LAYER) --report $(REV5_DEF_RPT)

# A copy of revision 5's DEF with a cell moved, a grid stripe and a wire of a
# far clock net taken out, and an unused spare input off its tie must fail.
rev5-def-bad:
	@mkdir -p $(REV5_DIR)/def_bad
	$(PYTHON) checks/def_faults.py --def $(REV5_FINAL)/$(TOP).def --out $(REV5_DIR)/def_bad/$(TOP).def \
	    --untouched clknet_leaf_161_clk --tie-pin "spare_3_nand0 A"
	@if $(MAKE) --no-print-directory rev5-def REV5_DEF_AFTER=$(REV5_DIR)/def_bad/$(TOP).def \
	        REV5_DEF_RPT=$(REV5_DIR)/def_bad/def_compare.rpt > $(REV5_DIR)/def_bad/def_compare.log 2>&1; then \
	    echo "FAIL  the DEF comparison passes a layout with four faults"; exit 1; \
	fi
	@grep -E '^(cell moved|special net differs|net outside|pin left|DEF FAIL)' $(REV5_DIR)/def_bad/def_compare.rpt
	@test $$(grep -cE '^(cell moved|special net differs|net outside|pin left)' $(REV5_DIR)/def_bad/def_compare.rpt) -ge 4 \
	    || { echo "FAIL  the DEF comparison missed a planted fault"; exit 1; }
	@echo "PASS  the DEF comparison fails on each planted fault"

# The plan must stop where the synthesized RTL does not change exactly the
# nine registers that it covers (revision 4's netlist stands for the patched
# one, so no register changes), and its local proof must refuse a plan that
# gives lane 0's gate the complement of axil_reset.
.PHONY: rev5-plan-bad

rev5-plan-bad:
	@mkdir -p $(REV5_DIR)/plan_bad
	@if $(PYTHON) eco/rev5_plan.py --before $(REV4_SYNTH) --after $(REV4_SYNTH) \
	        --layout $(REV4_FINAL)/$(TOP).v --def $(REV4_FINAL)/$(TOP).def --libraries $(REV5_LIBRARIES) \
	        --top $(TOP) --tcl $(REV5_DIR)/plan_bad/plan.tcl --report $(REV5_DIR)/plan_bad/plan.rpt \
	        > $(REV5_DIR)/plan_bad/plan.log 2>&1; then \
	    echo "FAIL  the plan accepts an RTL that changes no register"; exit 1; \
	fi
	@grep 'rev5_plan:' $(REV5_DIR)/plan_bad/plan.log
	@if $(PYTHON) eco/rev5_plan.py --before $(REV4_SYNTH) --after $(REV5_SYNTH) --plant-fault \
	        --layout $(REV4_FINAL)/$(TOP).v --def $(REV4_FINAL)/$(TOP).def --libraries $(REV5_LIBRARIES) \
	        --top $(TOP) --tcl $(REV5_DIR)/plan_bad/fault.tcl --report $(REV5_DIR)/plan_bad/fault.rpt \
	        > $(REV5_DIR)/plan_bad/fault.log 2>&1; then \
	    echo "FAIL  the local proof accepts a plan with a fault"; exit 1; \
	fi
	@grep 'rev5_plan:' $(REV5_DIR)/plan_bad/fault.log
	@echo "PASS  the plan stops on other registers than it covers, and its proof on a planted fault"

# Layer by layer XOR of the two revisions' GDS
REV5_XOR_GDS ?= $(REV5_FINAL)/$(TOP).gds
REV5_XOR_RPT ?= $(REV5_FINAL)/xor.rpt

rev5-xor:
	$(PYTHON_EXE) checks/gds_xor.py --before $(REV4_FINAL)/$(TOP).gds --after $(REV5_XOR_GDS) \
	    $(addprefix --may-change ,$(REV5_CHANGED_LAYERS)) --report $(REV5_XOR_RPT)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

.PHONY: rev5-equiv rev5-equiv-rev4 rev5-equiv-rev4-all

# Revision 5's netlist against its own RTL, with the hints of its synthesis
rev5-equiv: rev5-synth
	@env RTL_FILES="$(REV5_RTL)" $(MAKE) --no-print-directory equiv SYNTH_DIR=$(REV5_SYNTH_DIR) \
	    EQUIV_NETLIST=$(REV5_FINAL)/$(TOP).v EQUIV_DIR=$(REV5_DIR)/equiv

# Revision 5's netlist against revision 4's, registers paired by name in every
# mode. With the next states of the lane enables and of read data bit 4 left
# out the two must be equal, and with nothing left out they must differ at
# those nine next states and nowhere else.
REV5_CHANGED_REGISTERS := $(foreach lane,0 1 2 3 4 5 6 7,u_regs.lane_enable[$(lane)]$$_DFFE_PP_) \
                          u_regs.s_axil_rdata[4]$$_DFFE_PP_

rev5-equiv-rev4:
	$(PYTHON) tools/equiv/outputs.py --golden $(REV4_FINAL)/$(TOP).v --candidate $(REV5_FINAL)/$(TOP).v \
	    --work $(REV5_DIR)/equiv_rev4 $(foreach register,$(REV5_CHANGED_REGISTERS),--cut-d '$(register)')

rev5-equiv-rev4-all:
	$(PYTHON) tools/equiv/outputs.py --golden $(REV4_FINAL)/$(TOP).v --candidate $(REV5_FINAL)/$(TOP).v \
	    --work $(REV5_DIR)/equiv_rev4_all $(foreach register,$(REV5_CHANGED_REGISTERS),--expect-differ '$(register)')

# ------------------------------------------------------------------------------
# Spare reach of revision 4
# ------------------------------------------------------------------------------

# What a metal-only change can reach from each unit of revision 4's layout:
# distances to the nearest spare groups, the cost of a detour through a group
# at SS, and the setup slack of each unit's registers in the sign-off
# parasitics of revision 4, which this target reads and does not make.
.PHONY: rev4-spare-reach

SPARE_REACH_DIR  ?= $(REV5_DIR)/spare_reach
SPARE_REACH_DEF  ?= $(REV4_DIR)/flow/final/$(TOP).def
SPARE_REACH_V    ?= $(REV4_DIR)/flow/final/$(TOP).v
SPARE_REACH_SPEF ?= $(BUILD)/signoff/$(TOP)_rev4/parasitics/SS.spef
SPARE_REACH_RUN  ?=
SPARE_REACH_ENV   = FLOW_HOME=$(FLOW_HOME) REACH_DIR=$(SPARE_REACH_DIR) REACH_DEF=$(SPARE_REACH_DEF) \
                    REACH_SPEF=$(SPARE_REACH_SPEF)

# Reads the SS parasitics of revision 4's sign-off run, which it does not start.
rev4-spare-reach:
	@mkdir -p $(SPARE_REACH_DIR) && rm -f $(SPARE_REACH_DIR)/{detour,slack}.* $(SPARE_REACH_DIR)/spare_reach.rpt
	@for role in detour slack; do \
	    env $(SPARE_REACH_ENV) REACH_ROLE=$$role openroad -no_init -threads 4 -exit checks/spare_reach.tcl \
	        > $(SPARE_REACH_DIR)/$$role.log 2>&1 || { tail -5 $(SPARE_REACH_DIR)/$$role.log; exit 1; }; \
	    tail -n 1 $(SPARE_REACH_DIR)/$$role.log; \
	done
	$(PYTHON) checks/spare_reach.py --def $(SPARE_REACH_DEF) --netlist $(SPARE_REACH_V) \
	    --detour $(SPARE_REACH_DIR)/detour.rpt --slack $(SPARE_REACH_DIR)/slack.rpt \
	    --run "$(SPARE_REACH_RUN)" -o $(SPARE_REACH_DIR)/spare_reach.rpt

# ------------------------------------------------------------------------------
# XOR on a bad input
# ------------------------------------------------------------------------------

.PHONY: rev5-xor-bad

# A copy of revision 5's GDS with one standard cell moved by one site must
# fail the XOR on the base layers.
rev5-xor-bad:
	$(PYTHON_EXE) checks/gds_moved_copy.py --gds $(REV5_FINAL)/$(TOP).gds --out $(REV5_DIR)/xor_bad/$(TOP).gds
	@if $(MAKE) --no-print-directory rev5-xor REV5_XOR_GDS=$(REV5_DIR)/xor_bad/$(TOP).gds \
	        REV5_XOR_RPT=$(REV5_DIR)/xor_bad/xor.rpt > $(REV5_DIR)/xor_bad/xor.log 2>&1; then \
	    echo "FAIL  the XOR passes a layout with a moved cell"; exit 1; \
	fi
	@grep 'XOR FAIL' $(REV5_DIR)/xor_bad/xor.rpt
	@echo "PASS  the XOR fails on a layout with a moved cell"

# ------------------------------------------------------------------------------
# The project's checks on revision 5
# ------------------------------------------------------------------------------

.PHONY: rev5-checks

# After revision 5's sign-off run has written the parasitics
rev5-checks: rev5-src
	@status=0; \
	$(MAKE) --no-print-directory rev5-lanes || status=1; \
	$(MAKE) --no-print-directory rev5-equiv || status=1; \
	$(MAKE) --no-print-directory rev5-equiv-rev4 || status=1; \
	$(MAKE) --no-print-directory rev5-equiv-rev4-all || status=1; \
	$(MAKE) --no-print-directory rev5-xor || status=1; \
	$(MAKE) --no-print-directory rev5-xor-bad || status=1; \
	$(MAKE) --no-print-directory rev5-def-bad || status=1; \
	$(MAKE) --no-print-directory rev5-plan-bad || status=1; \
	$(MAKE) --no-print-directory sim-xcheck SIM_DESIGN=$(REV5_DESIGN) SIM_DIR=$(REV5_DIR)/tb || status=1; \
	$(MAKE) --no-print-directory scanshift SCANSHIFT_NETLIST=$(REV5_FINAL)/$(TOP).v \
	    SCANSHIFT_DIR=$(BUILD)/checks/scan_rev5 || status=1; \
	$(MAKE) --no-print-directory targets TARGETS_DEF=$(REV5_FINAL)/$(TOP).def \
	    TARGETS_NETLIST=$(REV5_FINAL)/$(TOP).v TARGETS_DIR=$(BUILD)/checks/targets_rev5 \
	    TARGETS_FLOORPLAN_DEF=$(REV4_FLOW_OUT)/floorplan/$(TOP).def \
	    TARGETS_PLACE_DEF=$(REV4_FLOW_OUT)/place/$(TOP).def \
	    TARGETS_LOGS=$(REV4_FLOW_OUT)/work/logs/asap7/$(TOP)/base \
	    TARGETS_SYNTH_CELLS=$(REV4_SYNTH_DIR)/cells.rpt \
	    TARGETS_START_UTILIZATION_PCT=$(REV4_START_UTILIZATION_PCT) \
	    TARGETS_SPEF_SS=$(BUILD)/signoff/$(TOP)_rev5/parasitics/SS.spef \
	    TARGETS_SPEF_FF=$(BUILD)/signoff/$(TOP)_rev5/parasitics/FF.spef || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

.PHONY: views-rev5

views-rev5:
	$(call views_build,rev5,$(REV5_FINAL),$(CURDIR)/constraints/late_change.sdc)

# Revision 5 against revision 4, once both views folders exist: the LEF pins
# and the SDC must be the same, and every pin keeps its arcs.
.PHONY: views-diff-rev5

views-diff-rev5:
	$(PYTHON) flow/views_diff.py $(VIEWS_DIR)/rev4 $(VIEWS_DIR)/rev5
