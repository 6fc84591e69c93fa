# ------------------------------------------------------------------------------
# sim.mk
# Testbench runs in Verilator and Poppy
# ------------------------------------------------------------------------------

TOP        ?= tempest_fbuf
BUILD      ?= build
PYTHON     ?= python3
VERILATOR  ?= verilator
POPPY      ?= poppy
SIM_DIR    ?= $(BUILD)/tb
SIM_SEED   ?= 1
SIM_PERIOD ?= 0.709

# ------------------------------------------------------------------------------
# Sources from the design description
# ------------------------------------------------------------------------------

SIM_DESIGN ?= design.json
SIM_RTL    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_BENCH  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["bench"]["files"]))')
SIM_MACROS := $(wildcard macros/*.sv)
SIM_TESTS  ?= workload latency ooo_errors hub short_lists lane_disable shrink_race regs resets

# The RTL instantiates the kit's clock gate cell, whose own model needs timing
# checks to drive its delayed inputs, so a zero-delay latch model stands in.
# The reset bypass cells get zero-delay models beside it.
SIM_ICG    := $(SIM_DIR)/icg_model.sv
SIM_FILES   = $(SIM_ICG) $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH)

.PHONY: sim sim-build sim-poppy sim-xcheck

$(SIM_ICG): tools/sim.mk
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = ENA | SE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' \
	  'module INVx1_ASAP7_75t_R (output logic Y, input logic A);' \
	  '  assign Y = ~A;' \
	  'endmodule' \
	  'module AO22x1_ASAP7_75t_R (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);' \
	  '  assign Y = (A1 & A2) | (B1 & B2);' \
	  'endmodule' > $@

# ------------------------------------------------------------------------------
# Verilator: every run of the bench
# ------------------------------------------------------------------------------

SIM_BINARY := $(SIM_DIR)/verilator/fbuf_tb

sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_ICG) $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -j 2 --top-module fbuf_tb -Mdir $(SIM_DIR)/verilator -o fbuf_tb $(SIM_FILES) \
	    > $(SIM_DIR)/verilator/build.log 2>&1 || { tail -40 $(SIM_DIR)/verilator/build.log; exit 1; }

sim: $(SIM_BINARY)
	@fail=0; for test in $(SIM_TESTS); do \
	    start=$$(date +%s.%N); \
	    $(SIM_BINARY) +test=$$test +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$test.log 2>&1; \
	    end=$$(date +%s.%N); \
	    last=$$(tail -n 1 $(SIM_DIR)/$$test.log); \
	    printf '%-14s %6.1f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$last"; \
	    [ "$$last" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

# ------------------------------------------------------------------------------
# Poppy: four-state runs
# ------------------------------------------------------------------------------

$(SIM_DIR)/files.f: $(SIM_ICG) $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(SIM_FILES)) > $@

sim-poppy: $(SIM_DIR)/files.f
	@fail=0; for test in $(SIM_TESTS); do \
	    $(POPPY) sim -f $(SIM_DIR)/files.f --timescale 1ns/1ps --top fbuf_tb --seed $(SIM_SEED) \
	        +test=$$test +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy_$$test.log 2>&1 || fail=1; \
	    printf '%-14s %s\n' $$test "$$(tail -n 1 $(SIM_DIR)/poppy_$$test.log)"; \
	done; exit $$fail

# No control output may be unknown after reset. The block starts from a
# random state, and every check of the bench runs on four-state values.
sim-xcheck: $(SIM_DIR)/files.f
	$(POPPY) sim -f $(SIM_DIR)/files.f --timescale 1ns/1ps --top fbuf_tb --seed $(SIM_SEED) \
	    +test=xcheck +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/poppy_xcheck.log 2>&1; status=$$?; \
	tail -n 3 $(SIM_DIR)/poppy_xcheck.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/poppy_xcheck.log)" = "BENCH PASS" ]
