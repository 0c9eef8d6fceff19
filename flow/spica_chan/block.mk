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

# Handed to the equivalence and early sign-off runs
CHAN_GPL_NETLIST := $(CHAN_BUILD)/3_gpl.v
CHAN_GPL_DEF     := $(CHAN_BUILD)/3_gpl.def

CHAN_ENV = CHAN_BUILD=$(CHAN_BUILD) CHAN_NETLIST=$(CHAN_NETLIST) \
           CHAN_SDC=$(CHAN_SDC) FLOW_HOME=$(FLOW_HOME)

.PHONY: floorplan-chan place-chan-gpl place-chan cts-chan route-chan \
        views-chan check-floorplan check-floorplan-fails picture-chan

floorplan-chan: $(CHAN_BUILD)/2_floorplan.odb
place-chan-gpl: $(CHAN_BUILD)/3_gpl.odb
place-chan:     $(CHAN_BUILD)/3_place.odb
cts-chan:       $(CHAN_BUILD)/4_cts.odb
route-chan:     $(CHAN_BUILD)/6_route.odb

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
    $(CHAN_FLOW)/route.tcl FORCE
	$(chan_stamp)

$(CHAN_SIG)/6_route: $(CHAN_BUILD)/5_grt.odb $(CHAN_SETUP) \
    $(CHAN_FLOW)/route.tcl FORCE
	$(chan_stamp)

$(CHAN_SIG)/6_final: $(CHAN_BUILD)/6_route.odb $(CHAN_SDC) $(CHAN_SETUP) \
    $(CHAN_FLOW)/eco.tcl FORCE
	$(chan_stamp)

$(CHAN_SIG)/views: $(CHAN_BUILD)/6_final.odb $(CHAN_SDC) $(CHAN_SETUP) \
    $(CHAN_FLOW)/views.tcl FORCE
	$(chan_stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# run_stage: database, script, step
define run_stage
	@mkdir -p $(CHAN_LOGS)
	$(CHAN_ENV) CHAN_STEP=$(3) $(CHAN_PNR) -log $(CHAN_LOGS)/$(1).log $(CHAN_FLOW)/$(2) \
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

$(CHAN_BUILD)/6_final.odb: $(CHAN_SIG)/6_final
	$(call run_stage,6_final,eco.tcl,eco)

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
