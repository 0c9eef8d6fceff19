# ============================================================================
# pnr.mk
# Command lines of the partition's layout, pictures and GDS merge
# ============================================================================

PNR          ?= laypnr
CHAN_THREADS ?= 4

# Layout stages, one session a stage, thread count pinned
CHAN_PNR         = $(PNR) -threads $(CHAN_THREADS) -no_splash -exit
CHAN_PNR_VERSION = $(shell $(PNR) -version)

# The router's repair on extracted wires, which the routing stage evaluates
# with its own margins, rules and detailed route options.
CHAN_ROUTED_REPAIR = repair_routed_timing -setup_margin $$setup_margin -hold_margin $$hold_margin \
                     -extract_args [list -ext_model_file $$rc_rules] -route_args $$route_args

# Pictures from DEF, since the router draws none and its database is its own
CHAN_VIEW        = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(CHAN_THREADS) -exit

# GDS merge of the routed DEF with the cell layouts
CHAN_GDS_MERGE   = klayout -zz
