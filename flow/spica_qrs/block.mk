# ============================================================================
# block.mk
# Layout stages and clock checks of spica_qrs
# ============================================================================

.PHONY: floorplan-qrs place-qrs cts-qrs route-qrs gds-qrs eco-qrs eco-release-qrs picture-qrs \
        check-channels check-channels-fails check-htree check-htree-fails \
        check-htree-sta check-htree-sta-fails

include tools/pnr_top.mk

QRS_FLOW     := flow/spica_qrs
QRS_BUILD    := build/spica_qrs
QRS_SCRATCH  := build/qrs_pnr

# Partition views: the hand-off when it exists, else the scratch abstract
QRS_CHAN_LEF ?= $(firstword $(wildcard build/spica_chan/views/spica_chan.lef) $(QRS_SCRATCH)/spica_chan.lef)
QRS_CHAN_LIB ?= $(wildcard $(CHAN_VIEW_LIB))
QRS_CHAN_LIB_FAST ?= $(wildcard $(subst _slow.lib,_fast.lib,$(QRS_CHAN_LIB)))

QRS_ENV = FLOW_HOME=$(FLOW_HOME) \
          QRS_BUILD=$(QRS_BUILD) \
          QRS_THREADS=$(QRS_THREADS) \
          QRS_NETLIST=$(QRS_BUILD)/1_synth.v \
          QRS_SDC=$(QRS_SDC) \
          CHAN_SDC=$(CHAN_SDC) \
          CHAN_LEF=$(QRS_CHAN_LEF) \
          CHAN_LIB=$(QRS_CHAN_LIB) \
          CHAN_LIB_FAST=$(QRS_CHAN_LIB_FAST) \
          QRS_ROUTED_REPAIR='$(QRS_ROUTED_REPAIR)'

# Every stage reads the constraints and the partition's timing views afresh,
# so these count as its inputs beside its database.
QRS_COMMON = $(QRS_FLOW)/setup.tcl flow/lib/stage.tcl tools/pnr_top.mk \
             $(QRS_SDC) $(CHAN_SDC) $(QRS_CHAN_LIB) $(QRS_CHAN_LIB_FAST)

# $(call qrs_stage,NAME,SCRIPT,MORE_ENV): one stage session with its log
define qrs_stage
mkdir -p $(QRS_BUILD)/logs $(QRS_BUILD)/reports
env $(QRS_ENV) $(3) $(QRS_PNR) $(QRS_FLOW)/$(2) > $(QRS_BUILD)/logs/$(1).log 2>&1 \
  || { tail -n 30 $(QRS_BUILD)/logs/$(1).log; exit 1; }
grep -h 'FLOW NOTE\|FLOW FAIL\|^floorplan:\|Percentage drop' $(QRS_BUILD)/logs/$(1).log || true
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

floorplan-qrs: $(QRS_BUILD)/2_floorplan.odb
place-qrs:     $(QRS_BUILD)/3_place.odb
cts-qrs:       $(QRS_BUILD)/4_cts.odb
route-qrs:     $(QRS_BUILD)/5_route.odb
gds-qrs:       $(QRS_BUILD)/6_final.gds

$(QRS_BUILD)/floorplan.sha256: FORCE $(QRS_BUILD)/1_synth.v
	@$(call content_stamp,$@,$(QRS_COMMON) $(QRS_FLOW)/floorplan.tcl $(QRS_BUILD)/1_synth.v $(QRS_CHAN_LEF),$(QRS_CHAN_LEF))

$(QRS_BUILD)/2_floorplan.odb: $(QRS_BUILD)/floorplan.sha256
	$(call qrs_stage,2_floorplan,floorplan.tcl)

$(QRS_BUILD)/place.sha256: FORCE $(QRS_BUILD)/2_floorplan.odb
	@$(call content_stamp,$@,$(QRS_COMMON) $(QRS_FLOW)/place.tcl $(QRS_BUILD)/2_floorplan.odb,)

$(QRS_BUILD)/3_place.odb: $(QRS_BUILD)/place.sha256
	$(call qrs_stage,3_place,place.tcl)

$(QRS_BUILD)/cts.sha256: FORCE $(QRS_BUILD)/3_place.odb
	@$(call content_stamp,$@,$(QRS_COMMON) $(QRS_FLOW)/htree.tcl $(QRS_FLOW)/clock.tcl $(QRS_BUILD)/3_place.odb,)

$(QRS_BUILD)/4_cts.odb: $(QRS_BUILD)/cts.sha256
	$(call qrs_stage,4_cts,clock.tcl)

$(QRS_BUILD)/route.sha256: FORCE $(QRS_BUILD)/4_cts.odb
	@$(call content_stamp,$@,$(QRS_COMMON) $(QRS_FLOW)/route.tcl flow/lib/spares.tcl $(QRS_BUILD)/4_cts.odb,)

$(QRS_BUILD)/5_route.odb: $(QRS_BUILD)/route.sha256
	$(call qrs_stage,5_route,route.tcl)

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# A repair round on the routed top against the parasitics that sign-off
# extracted from it.
QRS_SIGNOFF_OUT    ?= build/signoff/spica_qrs
QRS_ECO_SPEF_SLOW  ?= $(QRS_SIGNOFF_OUT)/parasitics/SS.spef
QRS_ECO_SPEF_FAST  ?= $(QRS_SIGNOFF_OUT)/parasitics/FF.spef

eco-qrs: $(QRS_BUILD)/7_eco.odb

$(QRS_BUILD)/eco.sha256: FORCE $(QRS_BUILD)/5_route.odb
	@$(call content_stamp,$@,$(QRS_COMMON) $(QRS_FLOW)/eco.tcl $(QRS_BUILD)/5_route.odb $(QRS_ECO_SPEF_SLOW) $(QRS_ECO_SPEF_FAST),)

$(QRS_BUILD)/7_eco.odb: $(QRS_BUILD)/eco.sha256
	$(call qrs_stage,7_eco,eco.tcl,QRS_ECO_SPEF_SLOW=$(QRS_ECO_SPEF_SLOW) QRS_ECO_SPEF_FAST=$(QRS_ECO_SPEF_FAST))

# A functional ECO starts from this build's routed DEF: make eco-release-qrs
# QRS_ECO_EDITS=FOLDER writes the changed top as the 5_route stage of
# QRS_ECO_BUILD.
QRS_ECO_BUILD ?= build/eco/spica_qrs
QRS_ECO_EDITS ?=

eco-release-qrs: $(QRS_BUILD)/5_route.odb
	test -n "$(QRS_ECO_EDITS)" && test -d "$(QRS_ECO_EDITS)"
	$(call qrs_stage,eco_release,eco_release.tcl,QRS_BUILD=$(QRS_ECO_BUILD) QRS_START_DEF=$(QRS_BUILD)/5_route.def \
	  QRS_ECO_EDITS=$(QRS_ECO_EDITS))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The final DEF is the routed one. The merge reads the LEF files that a
# run-time copy of the kit's layer setup names, with paths from the root;
# the partition's register files have no layout of their own.
QRS_CHAN_GDS ?= $(firstword $(wildcard build/spica_chan/views/spica_chan.gds) build/spica_chan/final/spica_chan.gds)
QRS_LEFS      = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(QRS_CELL_LEFS) $(QRS_CHAN_LEF)
QRS_CELL_GDS  = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(QRS_BUILD)/gds.sha256: FORCE $(QRS_BUILD)/5_route.odb
	@$(call content_stamp,$@,$(QRS_FLOW)/assemble.py tools/pnr_top.mk $(QRS_BUILD)/5_route.def $(QRS_CHAN_GDS) $(QRS_CHAN_LEF),)

$(QRS_BUILD)/6_final.gds: $(QRS_BUILD)/gds.sha256
	mkdir -p $(QRS_BUILD)/final $(QRS_BUILD)/logs
	cp $(QRS_BUILD)/5_route.def $(QRS_BUILD)/6_final.def
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(QRS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)#' \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(QRS_BUILD)/final/layers.lyt
	$(QRS_MERGE) -rd def_file=$(QRS_BUILD)/6_final.def -rd layers=$(QRS_BUILD)/final/layers.lyt \
	  -rd gds_files="$(QRS_CELL_GDS) $(QRS_CHAN_GDS)" -rd top=spica_qrs -rd out_file=$@ \
	  -rd empty_ok='fakeregfile_.*' -r $(QRS_FLOW)/assemble.py > $(QRS_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(QRS_BUILD)/logs/6_gds.log; exit 1; }
	grep -h '^assemble' $(QRS_BUILD)/logs/6_gds.log

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

QRS_PICTURE_STAGE ?= 3_place

picture-qrs: $(QRS_BUILD)/$(QRS_PICTURE_STAGE).odb
	env $(QRS_ENV) QRS_STAGE=$(QRS_PICTURE_STAGE) $(QRS_VIEW) $(QRS_FLOW)/picture.tcl \
	  > $(QRS_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(QRS_BUILD)/logs/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

QRS_CELL_LEFS = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

check-channels: $(QRS_BUILD)/5_route.odb
	env FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(QRS_BUILD)/5_route.def \
	  CHECK_LEFS="$(QRS_CELL_LEFS) $(QRS_CHAN_LEF)" \
	  $(QRS_STA) scripts/check_channels.tcl > $(QRS_BUILD)/reports/channels.rpt 2>&1; \
	  status=$$?; grep -h '^channel\|^FIGURE\|^check_channels' $(QRS_BUILD)/reports/channels.rpt; exit $$status

# The check must fail on its case of a 12 um plain channel, and fail for that
# reason only.
check-channels-fails:
	env FLOW_HOME=$(FLOW_HOME) CHECK_DEF=tests/cases/channels_wide/floorplan.def \
	  CHECK_LEFS="$(QRS_CELL_LEFS) tests/cases/channels_wide/partition.lef" \
	  $(QRS_STA) scripts/check_channels.tcl > $(QRS_SCRATCH)/channels_wide.rpt 2>&1; \
	  status=$$?; grep -h '^channel\|^check_channels' $(QRS_SCRATCH)/channels_wide.rpt; \
	  test $$status -eq 1 && grep -q 'check_channels: FAIL, 1 plain' $(QRS_SCRATCH)/channels_wide.rpt

# The clock figures are flat: the top's and the partition's netlists with the
# parasitics that sign-off extracts at each level, or each level's own
# extraction until sign-off has run.
QRS_HTREE_CORNER   ?= SS
QRS_HTREE_VIEW      = $(if $(filter FF,$(QRS_HTREE_CORNER)),fast,slow)
QRS_HTREE_TOP_V    ?= $(firstword $(wildcard $(QRS_SIGNOFF_OUT)/layout/final.v) $(QRS_BUILD)/5_route.v)
QRS_HTREE_TOP_SPEF ?= $(firstword $(wildcard $(QRS_SIGNOFF_OUT)/parasitics/$(QRS_HTREE_CORNER).spef) $(QRS_BUILD)/5_route.spef)
QRS_HTREE_CHAN_V   ?= $(firstword $(wildcard build/signoff/spica_chan/layout/final.v) build/spica_chan/views/spica_chan.v)
QRS_HTREE_CHAN_SPEF ?= $(firstword $(wildcard build/signoff/spica_chan/parasitics/$(QRS_HTREE_CORNER).spef) build/spica_chan/views/spica_chan_$(QRS_HTREE_VIEW).spef)
QRS_HTREE_LIBS     ?= $(if $(filter FF,$(QRS_HTREE_CORNER)),$(subst _SS_,_FF_,$(SLOW_LIBS)),$(SLOW_LIBS)) $(MACRO_LIBS)

QRS_HTREE_TIMER   ?= $(QRS_STA)
QRS_HTREE_REPORT  ?= htree

check-htree:
	env HTREE_TOP=spica_qrs HTREE_NETLISTS="$(QRS_HTREE_TOP_V) $(QRS_HTREE_CHAN_V)" \
	  HTREE_LIBS="$(QRS_HTREE_LIBS)" HTREE_SDC=$(QRS_SDC) \
	  HTREE_TOP_SPEF=$(QRS_HTREE_TOP_SPEF) HTREE_BLOCK_SPEF=$(QRS_HTREE_CHAN_SPEF) \
	  $(QRS_HTREE_TIMER) scripts/check_htree.tcl > $(QRS_BUILD)/reports/$(QRS_HTREE_REPORT).rpt 2>&1; \
	  status=$$?; grep -h '^tap\|^latest\|^earliest\|^sinks\|^FIGURE\|^check_htree' $(QRS_BUILD)/reports/$(QRS_HTREE_REPORT).rpt; exit $$status

# The same check in OpenSTA, to read the router's timer against it
check-htree-sta:
	$(MAKE) check-htree QRS_HTREE_TIMER="$(FLAT_STA)" QRS_HTREE_REPORT=htree_sta

# The check must fail on its case of one branch 24 buffers longer.
QRS_HTREE_CASE := tests/cases/htree_skewed

check-htree-fails:
	env HTREE_TOP=spica_qrs HTREE_NETLISTS="$(QRS_HTREE_CASE)/top.v $(QRS_HTREE_CASE)/partition.v" \
	  HTREE_LIBS="$(SLOW_LIBS)" HTREE_SDC=$(QRS_HTREE_CASE)/clocks.sdc \
	  HTREE_TOP_SPEF=$(QRS_HTREE_CASE)/top.spef HTREE_BLOCK_SPEF=$(QRS_HTREE_CASE)/partition.spef \
	  $(QRS_HTREE_TIMER) scripts/check_htree.tcl > $(QRS_SCRATCH)/$(QRS_HTREE_REPORT)_skewed.rpt 2>&1; \
	  status=$$?; grep -h '^tap\|^FIGURE\|^check_htree' $(QRS_SCRATCH)/$(QRS_HTREE_REPORT)_skewed.rpt; \
	  test $$status -eq 1 && grep -q 'check_htree: FAIL, tap_spread, insertion, skew over' $(QRS_SCRATCH)/$(QRS_HTREE_REPORT)_skewed.rpt

check-htree-sta-fails:
	$(MAKE) check-htree-fails QRS_HTREE_TIMER="$(FLAT_STA)" QRS_HTREE_REPORT=htree_sta
