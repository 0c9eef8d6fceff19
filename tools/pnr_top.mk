# ============================================================================
# pnr_top.mk
# Command lines of the slice top's layout and clock checks
# ============================================================================

QRS_THREADS ?= 4

# Layout stages and the flat clock checks: OpenROAD's command line and Tcl,
# thread count pinned.
QRS_PNR   = $(LAYPNR) -threads $(QRS_THREADS) -no_splash -exit
QRS_STA   = $(LAYPNR) -threads $(QRS_THREADS) -no_splash -exit

# Pictures: the router draws none, so OpenROAD renders a DEF off screen.
QRS_VIEW  = env QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(QRS_THREADS) -exit

# GDS merge of the top with the partition copies
QRS_MERGE = klayout -zz

# The router's repair on extracted wires for the top's ECO, with the same
# margins and detailed route options as its stage.
QRS_ROUTED_REPAIR = repair_routed_timing -setup_margin $$setup_margin -hold_margin $$hold_margin \
                    -extract_args [list -ext_model_file $$rc_rules] -route_args $$route_args
