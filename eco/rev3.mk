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
