# ------------------------------------------------------------------------------
# tools.mk
# Synthesis and equivalence targets
# ------------------------------------------------------------------------------

TOP           ?= tempest_fbuf
BUILD         ?= build
GATESYN       ?= gatesyn
EQCHECK       ?= eqcheck
PYTHON        ?= python3

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_LANES   ?= 8
SYNTH_VTS     ?= RVT LVT SLVT
SYNTH_SDC     ?= constraints/func.sdc
SYNTH_SCRIPT  ?= tools/synth.tcl
RTL_FILES     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS   = $(RTL_FILES) $(SYNTH_SCRIPT) $(wildcard constraints/*.sdc)

.PHONY: synth equiv .synth-inputs

synth: $(SYNTH_DIR)/$(TOP).v

# The stamp holds a hash of every input and setting, and is rewritten only when
# that changes, so synthesis follows content and not file dates.
$(SYNTH_DIR)/inputs.sha256: .synth-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); \
	   echo "lanes $(SYNTH_LANES) vts $(SYNTH_VTS) sdc $(SYNTH_SDC)"; \
	   $(GATESYN) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	$(GATESYN) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(SYNTH_LANES) $(SYNTH_SDC) "$(SYNTH_VTS)" $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E '^(Warning|Error|Note: \[FLOW-04)' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/summary.rpt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The last netlist of the flow by default, else the synthesized one.
EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/flow/final/$(TOP).v) $(SYNTH_DIR)/$(TOP).v)
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_WALL_S  ?= 3600

equiv: $(SYNTH_DIR)/$(TOP).v
	$(PYTHON) tools/equiv/run.py --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages \
	    --work $(EQUIV_DIR) --lanes $(SYNTH_LANES) --vts "$(SYNTH_VTS)" --wall $(EQUIV_WALL_S) \
	    $(RTL_FILES)
