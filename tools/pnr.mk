# ============================================================================
# pnr.mk
# Command lines of the router, viewer and GDS merge
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
PNR_THREADS ?= 4

# Router: OpenROAD command line and Tcl, one stage script a session.
PNR         ?= laypnr -no_splash -threads $(PNR_THREADS) -exit

# Pictures: the router draws none, so OpenROAD renders a DEF off screen.
PNR_VIEW    ?= env QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(PNR_THREADS) -exit

# GDS merge of the routed DEF with the cell layouts.
GDS_MERGE   ?= klayout -zz
