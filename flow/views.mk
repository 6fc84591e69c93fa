# ------------------------------------------------------------------------------
# views.mk
# Hand-off views of every revision
# ------------------------------------------------------------------------------

VIEWS_BASE      ?= $(BUILD)/flow/final
VIEWS_ECO_BASE  ?= $(BUILD)/eco/final
VIEWS_REV3_BASE ?= $(BUILD)/rev3/final
VIEWS_DIR       ?= $(BUILD)/views
VIEWS_THREADS   ?= 4
VIEWS_PROBE     ?= fr_ready
VIEWS_CORNERS   := SS FF
VIEWS_MODES     := func shift

# ------------------------------------------------------------------------------
# Libraries and rules
# ------------------------------------------------------------------------------

VIEWS_PLATFORM  := $(FLOW_HOME)/platforms/asap7
VIEWS_LIB_DIR   := $(VIEWS_PLATFORM)/lib/NLDM
VIEWS_VTS       := RVT LVT SLVT
VIEWS_MACROS    := fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46
VIEWS_LIB_NAMES := AO_VT_CORNER_nldm_211120.lib.gz INVBUF_VT_CORNER_nldm_220122.lib.gz \
                   OA_VT_CORNER_nldm_211120.lib.gz SEQ_VT_CORNER_nldm_220123.lib \
                   SIMPLE_VT_CORNER_nldm_211120.lib.gz

# The macros have a typical view only, which serves both corners.
views_libs = $(foreach vt,$(VIEWS_VTS),$(foreach name,$(VIEWS_LIB_NAMES), \
                 $(VIEWS_LIB_DIR)/asap7sc7p5t_$(subst CORNER,$(1),$(subst VT,$(vt),$(name))))) \
             $(foreach macro,$(VIEWS_MACROS),$(VIEWS_LIB_DIR)/$(macro).lib)

# ------------------------------------------------------------------------------
# One session of the place-and-route tool
# ------------------------------------------------------------------------------

# views_session REVISION BASE LOG SCRIPT ENVIRONMENT
define views_session
	@echo "views $(1): $(3)"
	@env DESIGN_NAME=$(TOP) VIEWS_BASE=$(abspath $(2)) VIEWS_OUT=$(abspath $(VIEWS_DIR)/$(1)) \
	    CONSTRAINTS_DIR=$(CURDIR)/constraints RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules $(5) \
	    $(OPENROAD_EXE) -no_init -threads $(VIEWS_THREADS) -exit $(4) \
	    > $(VIEWS_DIR)/$(1)/logs/$(3).log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/$(1)/logs/$(3).log; echo "views $(1): $(3) failed"; exit 1; }

endef

# ------------------------------------------------------------------------------
# Views of one revision
# ------------------------------------------------------------------------------

# views_build REVISION BASE SDC_ON_TOP
define views_build
	@for file in $(addprefix $(2)/$(TOP).,odb v gds); do \
	    test -f $$file || { echo "views $(1): no $$file"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)/$(1)
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	cp $(2)/$(TOP).gds $(2)/$(TOP).v $(VIEWS_DIR)/$(1)/
	$(call views_session,$(1),$(2),lef,flow/views_lef.tcl)
	$(foreach corner,$(VIEWS_CORNERS),$(call views_session,$(1),$(2),$(corner),flow/views.tcl, \
	    VIEWS_CORNER=$(corner) LIB_FILES="$(strip $(call views_libs,$(corner)))" \
	    VIEWS_SDC="$(CURDIR)/flow/views_func.sdc $(3)"))
	$(foreach mode,$(VIEWS_MODES),$(call views_session,$(1),$(2),$(mode),flow/views_sdc.tcl, \
	    VIEWS_MODE=$(mode) LIB_FILES="$(strip $(call views_libs,SS))" \
	    VIEWS_SPEF=$(abspath $(VIEWS_DIR)/$(1))/$(TOP)_SS.spef \
	    VIEWS_SDC="$(CURDIR)/constraints/$(mode).sdc $(3)"))
	$(call views_session,$(1),$(2),check,flow/views_check.tcl,VIEWS_PROBE=$(VIEWS_PROBE))
	@grep -E '^(ok|FAIL|  ) ' $(VIEWS_DIR)/$(1)/logs/check.log
	@ls -l $(VIEWS_DIR)/$(1)
endef

.PHONY: views views-eco views-rev3

views:
	$(call views_build,rev1,$(VIEWS_BASE),)

views-eco:
	$(call views_build,rev2,$(VIEWS_ECO_BASE),$(CURDIR)/constraints/late_change.sdc)

views-rev3:
	$(call views_build,rev3,$(VIEWS_REV3_BASE),$(CURDIR)/constraints/late_change.sdc)

# Revision 3 against revision 2, once both views folders exist: the LEF pins
# and the SDC must be the same, and only the two response bits may gain arcs.
.PHONY: views-diff

views-diff:
	$(PYTHON) flow/views_diff.py $(VIEWS_DIR)/rev2 $(VIEWS_DIR)/rev3 \
	    --arcs-may-change 's_axil_bresp[1]' 's_axil_rresp[1]'
