# ------------------------------------------------------------------------------
# checks.mk
# The project's own checks on the layout
# ------------------------------------------------------------------------------

.PHONY: flowcheck

FLOWCHECK_DEF     ?= $(BUILD)/flow/closure/$(TOP).def
FLOWCHECK_SUMMARY ?= $(BUILD)/flow/reports/closure_summary.rpt
FLOWCHECK_DRC     ?= $(addprefix $(BUILD)/flow/work/reports/asap7/$(TOP)/base/,5_route_drc.rpt 5_4_closure_drc.rpt)
FLOWCHECK_LOG      = $(BUILD)/ci/flowcheck.openroad.log

# A constraint name that matches nothing is a warning of the timer, so the log
# is searched for one after the script has judged the rest.
flowcheck:
	@mkdir -p $(dir $(FLOWCHECK_LOG))
	env FLOW_HOME=$(FLOW_HOME) FLOWCHECK_DEF=$(FLOWCHECK_DEF) FLOWCHECK_SUMMARY=$(FLOWCHECK_SUMMARY) \
	    FLOWCHECK_DRC="$(FLOWCHECK_DRC)" openroad -no_init -exit checks/flowcheck.tcl > $(FLOWCHECK_LOG) 2>&1 \
	    && status=0 || status=$$?; \
	    grep -v '^  \|STA-1212\|ODB-0' $(FLOWCHECK_LOG) || true; \
	    if sed -n '/names of the constraints follow/,/names of the constraints end/p' $(FLOWCHECK_LOG) \
	        | grep -E 'STA-03[0-9]+.*not found'; then \
	        echo "FAIL  constraint names above match nothing"; status=1; \
	    else \
	        echo "ok    every constraint name matches"; \
	    fi; \
	    exit $$status

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

-include tools/scan.mk

.PHONY: scanshift

PYTHON            ?= python3
SCANSHIFT_NETLIST ?= $(BUILD)/flow/final/$(TOP).v
SCANSHIFT_DIR     ?= $(BUILD)/checks/scan
SCANSHIFT_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCANSHIFT_MACROS  ?= $(wildcard macros/*.sv)
SCANSHIFT_BENCH   ?= checks/scan_shift/scan_shift_tb.sv
SCANSHIFT_RUN     ?= $(call scan_simulate,$(SCANSHIFT_DIR)/files.f,$(abspath $(SCANSHIFT_DIR)),scan_shift_tb)

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells get
# copies under their own names, made at run time in the build folder.
scanshift:
	@test -f $(SCANSHIFT_NETLIST) || { echo "FAIL  scan shift: no netlist $(SCANSHIFT_NETLIST)"; exit 1; }
	@test -n "$(SCANSHIFT_RUN)" || { echo "FAIL  scan shift: no simulator command"; exit 1; }
	@rm -rf $(SCANSHIFT_DIR) && mkdir -p $(SCANSHIFT_DIR)/cells
	@models="$$(ls $(SCANSHIFT_CELLS)/asap7sc7p5t_*_RVT_*.v)" && test -n "$$models" \
	    || { echo "FAIL  scan shift: no cell models in $(SCANSHIFT_CELLS)"; exit 1; }; \
	    for model in $$models; do \
	        for vt in L SL; do \
	            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SCANSHIFT_DIR)/cells/$$(basename $$model .v)_$$vt.v; \
	        done; \
	    done; \
	    printf '%s\n' $$models $(abspath $(SCANSHIFT_DIR)/cells/*.v $(SCANSHIFT_MACROS) $(SCANSHIFT_NETLIST) $(SCANSHIFT_BENCH)) \
	        > $(SCANSHIFT_DIR)/files.f
	$(PYTHON) checks/scan_shift/chains.py $(SCANSHIFT_NETLIST) --top $(TOP) --include $(SCANSHIFT_DIR)/chains.svh
	@$(SCANSHIFT_RUN) > $(SCANSHIFT_DIR)/scan_shift.log 2>&1 && status=0 || status=$$?; \
	    sed -n '/^shifting/,$$p' $(SCANSHIFT_DIR)/scan_shift.log | head -40; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SCANSHIFT_DIR)/scan_shift.log)" != "SCAN SHIFT PASS" ]; then \
	        tail -n 5 $(SCANSHIFT_DIR)/scan_shift.log; \
	        echo "FAIL  scan shift (exit $$status), log $(SCANSHIFT_DIR)/scan_shift.log"; exit 1; \
	    fi

# ------------------------------------------------------------------------------
# Targets outside sign-off
# ------------------------------------------------------------------------------

.PHONY: targets

TARGETS_DIR                      ?= $(BUILD)/checks/targets
TARGETS_DEF                      ?= $(BUILD)/flow/final/$(TOP).def
TARGETS_NETLIST                  ?= $(BUILD)/flow/final/$(TOP).v
TARGETS_FLOORPLAN_DEF            ?= $(BUILD)/flow/floorplan/$(TOP).def
TARGETS_PLACE_DEF                ?= $(BUILD)/flow/place/$(TOP).def
TARGETS_LOGS                     ?= $(BUILD)/flow/work/logs/asap7/$(TOP)/base
TARGETS_SPEF_SS                  ?= $(BUILD)/signoff/$(TOP)/parasitics/SS.spef
TARGETS_SPEF_FF                  ?= $(BUILD)/signoff/$(TOP)/parasitics/FF.spef
TARGETS_LATE_SDC                 ?= constraints/late_change.sdc
TARGETS_SYNTH_CELLS              ?= $(BUILD)/synth/cells.rpt
TARGETS_SLVT_PCT                 ?= 32
TARGETS_HOLD_AREA_PCT            ?= 7
TARGETS_START_UTILIZATION_PCT    ?= 60
TARGETS_START_UTILIZATION_TOLERANCE ?= 1
TARGETS_LATE_BUDGET              ?= 1500

TARGETS_ENV = FLOW_HOME=$(FLOW_HOME) TARGETS_DIR=$(TARGETS_DIR) TARGETS_DEF=$(TARGETS_DEF) \
              TARGETS_FLOORPLAN_DEF=$(TARGETS_FLOORPLAN_DEF) TARGETS_PLACE_DEF=$(TARGETS_PLACE_DEF) \
              TARGETS_LOGS=$(TARGETS_LOGS) TARGETS_SPEF_SS=$(TARGETS_SPEF_SS) TARGETS_SPEF_FF=$(TARGETS_SPEF_FF) \
              TARGETS_LATE_SDC=$(TARGETS_LATE_SDC) TARGETS_HOLD_AREA_PCT=$(TARGETS_HOLD_AREA_PCT) \
              TARGETS_SYNTH_CELLS=$(TARGETS_SYNTH_CELLS) \
              TARGETS_START_UTILIZATION_PCT=$(TARGETS_START_UTILIZATION_PCT) \
              TARGETS_START_UTILIZATION_TOLERANCE=$(TARGETS_START_UTILIZATION_TOLERANCE) \
              TARGETS_LATE_BUDGET=$(TARGETS_LATE_BUDGET)

# Port register skew is sign-off's clocks check and is not repeated here. The
# layout and each mode run in sessions of their own, side by side, and the
# verdict reads what they wrote. A limit given on the command line (for
# example TARGETS_LATE_BUDGET=100) makes its line fail.
targets:
	@rm -rf $(TARGETS_DIR) && mkdir -p $(TARGETS_DIR)
	@for file in $(TARGETS_DEF) $(TARGETS_NETLIST) $(TARGETS_FLOORPLAN_DEF) $(TARGETS_PLACE_DEF); do \
	    test -f $$file || echo "missing $$file"; \
	done
	@$(PYTHON) checks/netlist_cells.py $(TARGETS_NETLIST) --top $(TOP) --max-slvt-pct $(TARGETS_SLVT_PCT) \
	    > $(TARGETS_DIR)/slvt.log 2>&1 || true
	@env $(TARGETS_ENV) TARGETS_ROLE=layout openroad -no_init -threads 1 -exit checks/targets.tcl \
	    > $(TARGETS_DIR)/layout.log 2>&1 & \
	env $(TARGETS_ENV) TARGETS_ROLE=func TARGETS_SDC=constraints/func.sdc \
	    openroad -no_init -threads 1 -exit checks/targets.tcl > $(TARGETS_DIR)/func.log 2>&1 & \
	env $(TARGETS_ENV) TARGETS_ROLE=shift TARGETS_SDC=constraints/shift.sdc \
	    openroad -no_init -threads 1 -exit checks/targets.tcl > $(TARGETS_DIR)/shift.log 2>&1 & \
	wait
	@env $(TARGETS_ENV) TARGETS_ROLE=verdict openroad -no_init -exit checks/targets.tcl 2>&1 \
	    | grep -v '^OpenROAD\|^Features\|^This program\|^Components of'
