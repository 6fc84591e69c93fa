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
