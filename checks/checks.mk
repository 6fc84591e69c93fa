# ------------------------------------------------------------------------------
# checks.mk
# The project's own checks on the layout
# ------------------------------------------------------------------------------

.PHONY: flowcheck

FLOWCHECK_DEF     ?= $(BUILD)/flow/route/$(TOP).def
FLOWCHECK_SUMMARY ?= $(BUILD)/flow/reports/route_summary.rpt
FLOWCHECK_DRC     ?= $(BUILD)/flow/work/reports/asap7/$(TOP)/base/5_route_drc.rpt
FLOWCHECK_LOG      = $(BUILD)/ci/flowcheck.openroad.log

# A constraint name that matches nothing is a warning of the timer, so the log
# is searched for one after the script has judged the rest.
flowcheck:
	@mkdir -p $(dir $(FLOWCHECK_LOG))
	env FLOW_HOME=$(FLOW_HOME) FLOWCHECK_DEF=$(FLOWCHECK_DEF) FLOWCHECK_SUMMARY=$(FLOWCHECK_SUMMARY) \
	    FLOWCHECK_DRC=$(FLOWCHECK_DRC) openroad -no_init -exit checks/flowcheck.tcl > $(FLOWCHECK_LOG) 2>&1 \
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
