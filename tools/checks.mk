# ============================================================================
# checks.mk
# Command lines of the flat timing and cell share checks
# ============================================================================

CHECKS_THREADS ?= 4

# Flat timing runs in OpenSTA. laypnr timed the four partition copies of one
# flat session apart: one carry chain in u_chan3 read 13.5 ps short and
# 37 ps slower than in u_chan0, where sta and the partition alone give every
# copy 24 to 30 ps to spare.
FLAT_STA      = sta -threads $(CHECKS_THREADS) -no_splash -exit

# Cell shares from the routed DEF files
CHECKS_PYTHON = python3
