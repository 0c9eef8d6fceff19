# ============================================================================
# scan.mk
# Simulator command line of the scan shift runs
# ============================================================================

SCAN_THREADS ?= 4

# $(call SCAN_SIMULATE,FILE_LIST,LOG): the shift bench in four states, with
# the cells' specify blocks off, so the netlist runs at zero delay.
SCAN_SIMULATE = poppy sim --timescale 1ns/1ps -nospecify --threads $(SCAN_THREADS) \
                --build-threads $(SCAN_THREADS) --seed 1 -f $(1) --top scan_shift_tb > $(2) 2>&1
