# ------------------------------------------------------------------------------
# scan.mk
# Simulator command of the scan shift check
# ------------------------------------------------------------------------------

POPPY ?= poppy

# Arguments: file list, include folder, testbench top. The kit's cell models
# run with their specify blocks off, as zero-delay gates, because the check is
# of the chains' connections and not of their timing.
scan_simulate = $(POPPY) sim -f $(1) +incdir+$(2) --timescale 1ns/1ps -nospecify \
                --top $(3) --seed 1 --threads 4 --build-threads 4
