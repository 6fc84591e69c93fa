# ------------------------------------------------------------------------------
# eco.mk
# Revision 2 ECO from the routed layout to GDS
# ------------------------------------------------------------------------------

ECO_BASE     ?= $(BUILD)/flow/final/$(TOP).odb
ECO_SYNTH    ?= $(BUILD)/synth/$(TOP).v
ECO_THREADS  ?= 4
ECO_OUT      := $(abspath $(BUILD)/eco)
ECO_FINAL    := $(ECO_OUT)/final
ECO_WORK     := $(ECO_OUT)/work
ECO_RESULTS  := $(ECO_WORK)/results/asap7/$(TOP)/base

# The GDS merge is the layout flow's own, run in a work folder of the ECO's.
ECO_MAKE      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_WORK) \
                PROJECT_DIR=$(CURDIR) FLOW_OUT=$(ECO_OUT) FLOW_SCRIPTS=$(CURDIR)/flow

ECO_INPUTS    = $(ECO_BASE) $(ECO_SYNTH) eco/eco.tcl eco/eco.mk tools/pnr.mk \
                $(addprefix constraints/,func.sdc shift.sdc clocks.sdc environment.sdc ports.sdc late_change.sdc)

.PHONY: eco eco-layout eco-equiv eco-signoff

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The base is not rebuilt from here: make final makes it.
eco:
	@flow/stage.sh $(ECO_OUT)/stamps/eco $(ECO_FINAL)/$(TOP).gds $(ECO_INPUTS) -- \
	    $(MAKE) --no-print-directory eco-layout

eco-layout:
	rm -rf $(ECO_FINAL)
	mkdir -p $(ECO_FINAL) $(ECO_RESULTS) $(ECO_WORK)/logs/asap7/$(TOP)/base
	env ECO_BASE=$(abspath $(ECO_BASE)) ECO_SYNTH=$(abspath $(ECO_SYNTH)) ECO_OUT=$(ECO_FINAL) \
	    ECO_PROJECT=$(CURDIR) ECO_THREADS=$(ECO_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_EXE) -no_init -exit eco/eco.tcl > $(ECO_FINAL)/eco.log 2>&1 \
	    || { grep -E '^eco:|ERROR' $(ECO_FINAL)/eco.log; tail -5 $(ECO_FINAL)/eco.log; exit 1; }
	grep '^eco:' $(ECO_FINAL)/eco.log
	cat $(ECO_FINAL)/figures.rpt
	cp $(ECO_FINAL)/$(TOP).def $(ECO_RESULTS)/6_final.def
	$(ECO_MAKE) do-gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(TOP).gds

# ------------------------------------------------------------------------------
# Equivalence and sign-off
# ------------------------------------------------------------------------------

eco-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/eco/final/$(TOP).v EQUIV_DIR=$(BUILD)/eco/equiv

eco-signoff:
	signoff run signoff/$(TOP)_eco.toml
