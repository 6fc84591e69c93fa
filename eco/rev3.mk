# ------------------------------------------------------------------------------
# rev3.mk
# Revision 3 sources, synthesis and register ECO
# ------------------------------------------------------------------------------

REV3_DIR      := $(BUILD)/rev3
REV3_SRC      := $(REV3_DIR)/src
REV3_PATCHES  := $(sort $(wildcard eco/rev3/*.patch))
REV3_DESIGN   := $(REV3_DIR)/design.json
REV3_CONFIG   := signoff/$(TOP)_rev3.toml

.PHONY: rev3-src rev3-synth

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# Revision 1's RTL and bench stay as they are. Revision 3 is a copy of them
# with the patches applied, and a design description that names the copy. The
# copy is replaced only when its content changes.
rev3-src:
	@rm -rf $(REV3_DIR)/src.new && mkdir -p $(REV3_DIR)/src.new
	@cp -r rtl tb $(REV3_DIR)/src.new/
	@for patch in $(REV3_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(REV3_DIR)/src.new < $$patch \
	        || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    moved = lambda name: sys.argv[1] + "/" + name if name.startswith(("rtl/", "tb/")) else name; \
	    design["files"] = [moved(name) for name in design["files"]]; \
	    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	    design["model"] = moved(design["model"]); \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(REV3_SRC) $(REV3_DIR)/design.json.new
	@if diff -rq $(REV3_DIR)/src.new $(REV3_SRC) > /dev/null 2>&1; then \
	    rm -rf $(REV3_DIR)/src.new; \
	else \
	    rm -rf $(REV3_SRC) && mv $(REV3_DIR)/src.new $(REV3_SRC); \
	fi
	@if cmp -s $(REV3_DIR)/design.json.new $(REV3_DESIGN); then \
	    rm $(REV3_DIR)/design.json.new; \
	else \
	    mv $(REV3_DIR)/design.json.new $(REV3_DESIGN); \
	fi
	@echo "revision 3 sources in $(REV3_SRC): $(notdir $(REV3_PATCHES))"

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

REV3_SYNTH_DIR := $(REV3_DIR)/synth
REV3_SYNTH     := $(REV3_SYNTH_DIR)/$(TOP).v
REV3_RTL        = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REV3_DESIGN)"))["files"]))')

# The netlist gives the new logic of the ECO and stands for the patched RTL in
# the equivalence checks of sign-off.
rev3-synth: rev3-src
	@env RTL_FILES="$(REV3_RTL)" $(MAKE) --no-print-directory synth SYNTH_DIR=$(REV3_SYNTH_DIR)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

REV3_BASE     ?= $(BUILD)/eco/final/$(TOP).odb
REV3_THREADS  ?= 4
REV3_OUT      := $(abspath $(REV3_DIR))
REV3_FINAL    := $(REV3_OUT)/final
REV3_WORK     := $(REV3_OUT)/work
REV3_RESULTS  := $(REV3_WORK)/results/asap7/$(TOP)/base
REV3_OUTPUTS  := s_axil_bresp[1] s_axil_rresp[1]
REV3_LEFS      = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
                 asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 fakeram_256x128.lef fakeregfile_128x64.lef fakeregfile_32x46.lef)

REV3_MAKE      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(REV3_WORK) \
                 PROJECT_DIR=$(CURDIR) FLOW_OUT=$(REV3_OUT) FLOW_SCRIPTS=$(CURDIR)/flow

REV3_INPUTS    = $(REV3_BASE) $(REV3_SYNTH) $(ECO_SYNTH) eco/rev3.tcl eco/cone.py eco/rev3.mk tools/pnr.mk \
                 $(addprefix constraints/,func.sdc shift.sdc clocks.sdc environment.sdc ports.sdc late_change.sdc)

.PHONY: rev3 rev3-layout

# Revision 2 is not rebuilt from here: make eco makes it.
rev3: rev3-synth
	@flow/stage.sh $(REV3_OUT)/stamps/rev3 $(REV3_FINAL)/$(TOP).gds $(REV3_INPUTS) -- \
	    $(MAKE) --no-print-directory rev3-layout

rev3-layout:
	rm -rf $(REV3_FINAL)
	mkdir -p $(REV3_FINAL) $(REV3_RESULTS) $(REV3_WORK)/logs/asap7/$(TOP)/base
	$(PYTHON) eco/cone.py $(REV3_SYNTH) --top $(TOP) $(addprefix --lef ,$(REV3_LEFS)) \
	    $(addprefix --output ,$(REV3_OUTPUTS)) --tcl $(REV3_FINAL)/cone.tcl
	env ECO_BASE=$(abspath $(REV3_BASE)) ECO_BUDGET_NETLIST=$(abspath $(ECO_SYNTH)) \
	    ECO_CONE=$(REV3_FINAL)/cone.tcl ECO_OUT=$(REV3_FINAL) ECO_PROJECT=$(CURDIR) \
	    ECO_THREADS=$(REV3_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_EXE) -no_init -exit eco/rev3.tcl > $(REV3_FINAL)/eco.log 2>&1 \
	    || { grep -E '^eco:|ERROR' $(REV3_FINAL)/eco.log; tail -5 $(REV3_FINAL)/eco.log; exit 1; }
	grep '^eco:' $(REV3_FINAL)/eco.log
	cat $(REV3_FINAL)/figures.rpt
	cp $(REV3_FINAL)/$(TOP).def $(REV3_RESULTS)/6_final.def
	$(REV3_MAKE) do-gds
	cp $(REV3_RESULTS)/6_final.gds $(REV3_FINAL)/$(TOP).gds

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

.PHONY: rev3-equiv

# Revision 3's netlist against the patched RTL, with the hints of its
# synthesis
rev3-equiv: rev3-synth
	@env RTL_FILES="$(REV3_RTL)" $(MAKE) --no-print-directory equiv SYNTH_DIR=$(REV3_SYNTH_DIR) \
	    EQUIV_NETLIST=$(REV3_FINAL)/$(TOP).v EQUIV_DIR=$(REV3_DIR)/equiv

.PHONY: rev3-outputs

# Every output but the two responses against revision 2's netlist, with the
# registers paired by name in every mode, so that the ECO changed nothing else
rev3-outputs:
	$(PYTHON) tools/equiv/outputs.py --golden $(BUILD)/eco/final/$(TOP).v --candidate $(REV3_FINAL)/$(TOP).v \
	    --work $(REV3_DIR)/outputs --except s_axil_bresp --except s_axil_rresp

# ------------------------------------------------------------------------------
# Register slave at other lane counts
# ------------------------------------------------------------------------------

.PHONY: rev3-lanes

# The block's bench runs the built size of eight lanes, where no per-lane
# address is left over. The register slave's own bench runs it at one, four,
# eight and nine lanes, so that the per-lane addresses of missing lanes, and
# lane 8 of a nine-lane build, are seen to be unmapped. REV3_LANES_RTL names
# the register slave under test, so that the bench can be run on another.
REV3_LANES     ?= 1 4 8 9
REV3_LANES_RTL ?= $(REV3_SRC)/rtl/fbuf_regs.sv
REV3_LANES_DIR ?= $(REV3_DIR)/lanes

rev3-lanes: rev3-src
	@rm -rf $(REV3_LANES_DIR) && mkdir -p $(REV3_LANES_DIR)
	@fail=0; for lanes in $(REV3_LANES); do \
	    dir=$(REV3_LANES_DIR)/lanes_$$lanes; \
	    $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
	        --top-module fbuf_regs_tb -GLANES=$$lanes -Mdir $$dir -o fbuf_regs_tb \
	        $(REV3_SRC)/rtl/fbuf_pkg.sv $(REV3_LANES_RTL) $(REV3_SRC)/tb/fbuf_regs_tb.sv \
	        > $$dir.build.log 2>&1 || { tail -20 $$dir.build.log; fail=1; continue; }; \
	    $$dir/fbuf_regs_tb > $$dir.log 2>&1 || true; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $$dir.log | tail -n 1); \
	    printf 'LANES %-2s %s\n' $$lanes "$${last:-no verdict}"; \
	    grep -E -m 6 '^(writes|cycles|FAIL)' $$dir.log | sed 's/^/    /' || true; \
	    [ "$$last" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

# ------------------------------------------------------------------------------
# Sign-off and the project's checks
# ------------------------------------------------------------------------------

.PHONY: rev3-checks

# The project's own checks on revision 3's layout, after its sign-off run has
# written the parasitics, and the register slave's bench at other lane counts
rev3-checks: rev3-src
	@status=0; \
	$(MAKE) --no-print-directory rev3-lanes || status=1; \
	$(MAKE) --no-print-directory rev3-equiv || status=1; \
	$(MAKE) --no-print-directory rev3-outputs || status=1; \
	$(MAKE) --no-print-directory sim-xcheck SIM_DESIGN=$(REV3_DESIGN) SIM_DIR=$(REV3_DIR)/tb || status=1; \
	$(MAKE) --no-print-directory scanshift SCANSHIFT_NETLIST=$(REV3_FINAL)/$(TOP).v \
	    SCANSHIFT_DIR=$(BUILD)/checks/scan_rev3 || status=1; \
	$(MAKE) --no-print-directory targets TARGETS_DEF=$(REV3_FINAL)/$(TOP).def \
	    TARGETS_NETLIST=$(REV3_FINAL)/$(TOP).v TARGETS_DIR=$(BUILD)/checks/targets_rev3 \
	    TARGETS_SPEF_SS=$(BUILD)/signoff/$(TOP)_rev3/parasitics/SS.spef \
	    TARGETS_SPEF_FF=$(BUILD)/signoff/$(TOP)_rev3/parasitics/FF.spef || status=1; \
	exit $$status
