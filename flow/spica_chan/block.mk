# ============================================================================
# block.mk
# Layout stages of the channel partition
# ============================================================================

include tools/pnr.mk

CHAN_FLOW    := flow/spica_chan
CHAN_BUILD   ?= build/spica_chan
CHAN_NETLIST ?= $(CHAN_BUILD)/1_synth.v
CHAN_SDC     ?= constraints/spica_chan.sdc
CHAN_SETUP   := $(CHAN_FLOW)/setup.tcl flow/lib/stage.tcl flow/lib/pins.tcl
CHAN_SIG     := $(CHAN_BUILD)/stamps
CHAN_LOGS    := $(CHAN_BUILD)/logs

CHAN_VIEWS := $(addprefix $(CHAN_BUILD)/views/spica_chan, \
                _slow.lib _typical.lib _fast.lib .lef .v)

# Handed to the equivalence and early sign-off runs
CHAN_GPL_NETLIST := $(CHAN_BUILD)/3_gpl.v
CHAN_GPL_DEF     := $(CHAN_BUILD)/3_gpl.def

CHAN_ENV = CHAN_BUILD=$(CHAN_BUILD) CHAN_NETLIST=$(CHAN_NETLIST) \
           CHAN_SDC=$(CHAN_SDC) FLOW_HOME=$(FLOW_HOME) \
           CHAN_ROUTED_REPAIR='$(CHAN_ROUTED_REPAIR)'


.PHONY: floorplan-chan place-chan-gpl place-chan cts-chan route-chan \
        views-chan gds-chan check-floorplan check-floorplan-fails picture-chan \
        eco-chan eco-metal-fails

floorplan-chan: $(CHAN_BUILD)/2_floorplan.odb
place-chan-gpl: $(CHAN_BUILD)/3_gpl.odb
place-chan:     $(CHAN_BUILD)/3_place.odb
cts-chan:       $(CHAN_BUILD)/4_cts.odb
route-chan:     $(CHAN_BUILD)/6_route.odb
views-chan:     $(CHAN_VIEWS)
gds-chan:       $(CHAN_BUILD)/views/spica_chan.gds $(CHAN_VIEWS)

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs or the
# router's version changes: each stamp is rewritten only when its sums differ.
define chan_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^) && echo '$(CHAN_PNR_VERSION)' | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

$(CHAN_SIG)/2_floorplan: $(CHAN_NETLIST) $(CHAN_SDC) $(CHAN_SETUP) \
    $(CHAN_FLOW)/floorplan.tcl $(CHAN_FLOW)/scan_swap.tcl FORCE
	$(chan_stamp)

$(CHAN_SIG)/3_gpl: $(CHAN_BUILD)/2_floorplan.odb $(CHAN_SDC) $(CHAN_SETUP) \
    $(CHAN_FLOW)/place.tcl $(CHAN_FLOW)/scan_stitch.tcl FORCE
	$(chan_stamp)

$(CHAN_SIG)/3_place: $(CHAN_BUILD)/3_gpl.odb $(CHAN_SDC) $(CHAN_SETUP) \
    $(CHAN_FLOW)/place.tcl FORCE
	$(chan_stamp)

$(CHAN_SIG)/4_cts: $(CHAN_BUILD)/3_place.odb $(CHAN_SDC) $(CHAN_SETUP) \
    $(CHAN_FLOW)/clock.tcl FORCE
	$(chan_stamp)

$(CHAN_SIG)/5_grt: $(CHAN_BUILD)/4_cts.odb $(CHAN_SDC) $(CHAN_SETUP) \
    $(CHAN_FLOW)/route.tcl flow/lib/spares.tcl FORCE
	$(chan_stamp)

$(CHAN_SIG)/6_route: $(CHAN_BUILD)/5_grt.odb $(CHAN_SDC) $(CHAN_SETUP) \
    $(CHAN_FLOW)/route.tcl tools/pnr.mk FORCE
	$(chan_stamp)

$(CHAN_SIG)/6_final: $(CHAN_BUILD)/6_route.odb $(CHAN_SDC) $(CHAN_SETUP) \
    $(CHAN_FLOW)/final.tcl FORCE
	$(chan_stamp)

$(CHAN_SIG)/views: $(CHAN_BUILD)/6_final.odb $(CHAN_SDC) $(CHAN_SETUP) \
    $(CHAN_FLOW)/views.tcl FORCE
	$(chan_stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# run_stage: log name, script, step, further settings
define run_stage
	@mkdir -p $(CHAN_LOGS)
	$(CHAN_ENV) $(4) CHAN_STEP=$(3) $(CHAN_PNR) -log $(CHAN_LOGS)/$(1).log $(CHAN_FLOW)/$(2) \
	  > $(CHAN_LOGS)/$(1).out 2>&1 || (tail -30 $(CHAN_LOGS)/$(1).out; exit 1)
	@grep 'FLOW NOTE' $(CHAN_LOGS)/$(1).out | tail -12
endef

$(CHAN_BUILD)/2_floorplan.odb: $(CHAN_SIG)/2_floorplan
	$(call run_stage,2_floorplan,floorplan.tcl,floorplan)

$(CHAN_BUILD)/3_gpl.odb: $(CHAN_SIG)/3_gpl
	$(call run_stage,3_gpl,place.tcl,global)

$(CHAN_BUILD)/3_place.odb: $(CHAN_SIG)/3_place
	$(call run_stage,3_place,place.tcl,detail)

$(CHAN_BUILD)/4_cts.odb: $(CHAN_SIG)/4_cts
	$(call run_stage,4_cts,clock.tcl,clock)

$(CHAN_BUILD)/5_grt.odb: $(CHAN_SIG)/5_grt
	$(call run_stage,5_grt,route.tcl,global)

$(CHAN_BUILD)/6_route.odb: $(CHAN_SIG)/6_route
	$(call run_stage,6_route,route.tcl,detail)

$(CHAN_BUILD)/6_final.odb $(CHAN_BUILD)/final/spica_chan.def &: $(CHAN_SIG)/6_final
	$(call run_stage,6_final,final.tcl,final)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

CHAN_PICTURE_DEF ?= $(CHAN_BUILD)/final/spica_chan.def

picture-chan: $(CHAN_PICTURE_DEF)
	CHAN_DEF=$< CHAN_PICTURE=runs/spica_chan_layout.png CHAN_PICTURE_WIDTH=300 \
	  $(CHAN_ENV) $(CHAN_VIEW) $(CHAN_FLOW)/picture.tcl > $(CHAN_LOGS)/picture.out 2>&1

# ----------------------------------------------------------------------------
# Views and GDS
# ----------------------------------------------------------------------------

# One session a corner; the slow one also writes the abstract and netlist.
$(CHAN_BUILD)/views/spica_chan_slow.lib $(CHAN_BUILD)/views/spica_chan.lef \
    $(CHAN_BUILD)/views/spica_chan.v &: $(CHAN_SIG)/views
	$(call run_stage,views_slow,views.tcl,views,CHAN_CORNER=SS SDC_NO_DRIVER=1)

$(CHAN_BUILD)/views/spica_chan_typical.lib: $(CHAN_SIG)/views
	$(call run_stage,views_typical,views.tcl,views,CHAN_CORNER=TT SDC_NO_DRIVER=1)

$(CHAN_BUILD)/views/spica_chan_fast.lib: $(CHAN_SIG)/views
	$(call run_stage,views_fast,views.tcl,views,CHAN_CORNER=FF SDC_NO_DRIVER=1)

# The merge reads the LEF files that a run-time copy of the kit's layer
# setup names; the register files have no layout of their own.
CHAN_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
             $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
             $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
CHAN_GDS  := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(CHAN_BUILD)/final/spica_chan.gds: $(CHAN_BUILD)/final/spica_chan.def
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(CHAN_LEFS),<lef-files>$(abspath $(lef))</lef-files>)#' \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(CHAN_BUILD)/final/layers.lyt
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(CHAN_GDS_MERGE) \
	  -rd design_name=spica_chan -rd in_def=$< -rd in_files="$(CHAN_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(CHAN_BUILD)/final/layers.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(CHAN_LOGS)/gds.out 2>&1 \
	  || (tail -20 $(CHAN_LOGS)/gds.out; exit 1)

# The hand-off folder holds the GDS beside the abstract and timing views.
$(CHAN_BUILD)/views/spica_chan.gds: $(CHAN_BUILD)/final/spica_chan.gds
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

CHECK_DEF  ?= $(CHAN_BUILD)/3_place.def
CHECK_BAD  := tests/cases/check_floorplan_bad

# Halos are judged on legal cells, so the check reads the detailed placement.
check-floorplan: $(CHAN_BUILD)/3_place.odb
	@mkdir -p $(CHAN_LOGS)
	$(CHAN_ENV) CHECK_DEF=$(CHECK_DEF) $(CHAN_PNR) scripts/check_floorplan.tcl \
	  > $(CHAN_LOGS)/check_floorplan.out 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|  )|check_floorplan:' $(CHAN_LOGS)/check_floorplan.out; exit $$status

# The check must reject a small layout with known faults, each by name.
check-floorplan-fails:
	@mkdir -p $(CHAN_LOGS)
	@if $(CHAN_ENV) CHECK_DEF=$(CHECK_BAD)/layout.def $(CHAN_PNR) scripts/check_floorplan.tcl \
	    > $(CHAN_LOGS)/check_floorplan_bad.out 2>&1; then \
	  echo "check_floorplan passed a faulty layout"; exit 1; fi
	@grep -E '^FAIL' $(CHAN_LOGS)/check_floorplan_bad.out
	@for check in $$(cat $(CHECK_BAD)/expected); do \
	  grep -q "^FAIL $$check " $(CHAN_LOGS)/check_floorplan_bad.out || \
	    { echo "check_floorplan missed the fault in $$check"; exit 1; }; done
	@echo "check_floorplan rejected the faulty layout as expected"

# ----------------------------------------------------------------------------
# ECO on the final database
# ----------------------------------------------------------------------------

# The next change to a released partition starts from this build's final
# database: make eco-chan CHAN_ECO_EDITS=FOLDER, with CHAN_ECO_STAGE eco
# (functional), eco_metal (spare cells only) or eco_spare (spare cells and
# swept cones). The ECO writes its own final database in CHAN_ECO_BUILD.
CHAN_ECO_STAGE ?= eco
CHAN_ECO_BUILD ?= build/eco/spica_chan
CHAN_ECO_EDITS ?=

eco-chan: $(CHAN_BUILD)/6_final.odb
	test -n "$(CHAN_ECO_EDITS)" && test -d "$(CHAN_ECO_EDITS)"
	@mkdir -p $(CHAN_ECO_BUILD)/logs
	$(CHAN_ENV) CHAN_BUILD=$(CHAN_ECO_BUILD) CHAN_START=$(CHAN_BUILD)/6_final.odb CHAN_ECO_EDITS=$(CHAN_ECO_EDITS) \
	  CHAN_STEP=eco $(CHAN_PNR) -log $(CHAN_ECO_BUILD)/logs/6_final.log $(CHAN_FLOW)/$(CHAN_ECO_STAGE).tcl \
	  > $(CHAN_ECO_BUILD)/logs/6_final.out 2>&1 || (tail -30 $(CHAN_ECO_BUILD)/logs/6_final.out; exit 1)
	@grep 'FLOW NOTE' $(CHAN_ECO_BUILD)/logs/6_final.out | tail -12

# The metal-only stage must stop on an edit that adds a cell.
CHAN_BAD_EDITS := tests/cases/eco_metal_adds_cell

eco-metal-fails: $(CHAN_BUILD)/6_final.odb
	@mkdir -p build/eco/cases/logs
	@if $(CHAN_ENV) CHAN_BUILD=build/eco/cases CHAN_START=$(CHAN_BUILD)/6_final.odb CHAN_ECO_EDITS=$(CHAN_BAD_EDITS) \
	    CHAN_STEP=eco $(CHAN_PNR) $(CHAN_FLOW)/eco_metal.tcl > build/eco/cases/logs/eco_metal_bad.out 2>&1; then \
	  echo "eco_metal.tcl passed an edit that adds a cell"; exit 1; fi
	@grep -h 'FLOW FAIL' build/eco/cases/logs/eco_metal_bad.out
	@grep -q 'FLOW FAIL.*added or removed cells' build/eco/cases/logs/eco_metal_bad.out
	@echo "eco-metal-fails: the stage stopped on the added cell"
