# ============================================================================
# checks.mk
# Flat timing and cell share checks of the slice
# ============================================================================

include tools/checks.mk

.PHONY: flat-timing cell-shares checks-fail-cases

CHECKS_BUILD := build/checks
FLAT_RUNS    := func-SS func-FF shift-SS shift-FF

SIGNOFF_CHECKS += flat-timing cell-shares

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The partition's routed netlist and parasitics: sign-off's own pair once it
# has run, else the hand-off views. The top's come from its routing stage.
# Each level has one set of extraction rules, so its SS and FF files match.
# Nothing here rebuilds a layout: a missing file fails the check.
FLAT_CHAN_SIGNOFF      := build/signoff/spica_chan
FLAT_CHAN_FROM_SIGNOFF := $(and $(wildcard $(FLAT_CHAN_SIGNOFF)/layout/final.v), \
                                $(wildcard $(FLAT_CHAN_SIGNOFF)/parasitics/SS.spef), \
                                $(wildcard $(FLAT_CHAN_SIGNOFF)/parasitics/FF.spef))

FLAT_CHAN_NETLIST ?= $(if $(FLAT_CHAN_FROM_SIGNOFF),$(FLAT_CHAN_SIGNOFF)/layout/final.v,build/spica_chan/views/spica_chan.v)
FLAT_CHAN_SPEF_SS ?= $(if $(FLAT_CHAN_FROM_SIGNOFF),$(FLAT_CHAN_SIGNOFF)/parasitics/SS.spef,build/spica_chan/views/spica_chan_slow.spef)
FLAT_CHAN_SPEF_FF ?= $(if $(FLAT_CHAN_FROM_SIGNOFF),$(FLAT_CHAN_SIGNOFF)/parasitics/FF.spef,build/spica_chan/views/spica_chan_fast.spef)
FLAT_TOP_NETLIST  ?= build/spica_qrs/5_route.v
FLAT_TOP_SPEF     ?= build/spica_qrs/5_route.spef
FLAT_BUDGETS      ?= constraints/spica_chan.sdc
FLAT_CHAN_SDC     ?= constraints/spica_chan.sdc

FLAT_LIBS_SS := $(SLOW_LIBS) $(MACRO_LIBS)
FLAT_LIBS_FF := $(subst _SS_,_FF_,$(SLOW_LIBS)) $(MACRO_LIBS)

# $(call flat_env,MODE,CORNER,BUDGETS,FOLDER)
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
           FLAT_BLOCK=spica_chan FLAT_BLOCK_NETLIST=$(FLAT_CHAN_NETLIST) \
           FLAT_BLOCK_SPEF=$(FLAT_CHAN_SPEF_$(2)) FLAT_BLOCK_SDC=$(FLAT_CHAN_SDC) \
           FLAT_TOP=spica_qrs FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
           FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_SDC=constraints/spica_qrs.sdc \
           FLAT_BUDGETS=$(3) FLAT_PORTS=$(4)/$(1)_$(2).ports

# $(call flat_run,MODE,CORNER,BUDGETS,FOLDER): the partition alone, then the
# slice; the report keeps every path, the console the summary lines.
define flat_run
mkdir -p $(4)
env $(call flat_env,$(1),$(2),$(3),$(4)) FLAT_STEP=partition $(FLAT_STA) scripts/flat_timing.tcl \
  > $(4)/$(1)_$(2).partition.log 2>&1 || { grep '^flat_timing' $(4)/$(1)_$(2).partition.log; exit 1; }
env $(call flat_env,$(1),$(2),$(3),$(4)) FLAT_STEP=flat $(FLAT_STA) scripts/flat_timing.tcl \
  > $(4)/$(1)_$(2).rpt 2>&1; status=$$?; \
  grep -h '^setup\|^hold\|^boundary\|^short\|^untimed\|^problem\|^FIGURE\|^flat_timing' $(4)/$(1)_$(2).rpt; \
  exit $$status
endef

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Every mode and corner is judged even when one fails. Each run holds one
# session at a time on CHECKS_THREADS; make -j2 runs two.
flat-timing:
	$(MAKE) -k $(addprefix flat-timing-,$(FLAT_RUNS))

# A partition abstract newer than the top's routing means that the top was
# built around an earlier partition, which the run then mixes with this one.
flat-timing-%:
	@if [ build/spica_chan/views/spica_chan.lef -nt $(FLAT_TOP_NETLIST) ]; then \
	  echo "note: $(FLAT_TOP_NETLIST) is older than the partition's abstract"; fi
	$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_BUDGETS),$(CHECKS_BUILD)/flat)

# ----------------------------------------------------------------------------
# Cell shares
# ----------------------------------------------------------------------------

CELL_SHARES_LEFS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                    $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
                    $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef \
                    build/spica_chan/views/spica_chan.lef
CELL_SHARES_CHAN ?= build/spica_chan/final/spica_chan.def
CELL_SHARES_TOP  ?= build/spica_qrs/5_route.def

cell-shares:
	mkdir -p $(CHECKS_BUILD)
	$(CHECKS_PYTHON) scripts/cell_shares.py $(addprefix --lef ,$(CELL_SHARES_LEFS)) \
	  spica_chan=$(CELL_SHARES_CHAN) spica_qrs=$(CELL_SHARES_TOP) > $(CHECKS_BUILD)/cell_shares.rpt 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/cell_shares.rpt; exit $$status

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# Each check must reject its case, and for the reason the case states: the
# flat check every copy's pins in each group of the tight budgets, the share
# check both limits on the small layout. A partition constraint file without
# the register-file derate must stop flat timing before it reports.
FLAT_TIGHT   := tests/cases/flat_budgets_tight
FLAT_NO_DERATE  = $(CASES_BUILD)/spica_chan_no_derate.sdc
SHARES_OVER  := tests/cases/cell_shares_over
CASES_BUILD  := $(CHECKS_BUILD)/cases

checks-fail-cases:
	@mkdir -p $(CASES_BUILD)
	@if $(MAKE) --no-print-directory flat-timing-func-SS FLAT_BUDGETS=$(FLAT_TIGHT)/spica_chan.sdc \
	    CHECKS_BUILD=$(CASES_BUILD) > $(CASES_BUILD)/flat_tight.out 2>&1; then \
	  echo "flat_timing passed the tight budgets"; exit 1; fi
	@copies=$$(grep -c '^clock ' $(CASES_BUILD)/flat/func_SS.rpt); \
	while read -r group check; do \
	  found=$$(grep -cE "^boundary +u_[a-z0-9_]+ +$$group +$$check .*short on" $(CASES_BUILD)/flat/func_SS.rpt); \
	  echo "flat_timing: $$group $$check short in $$found of $$copies copies"; \
	  test "$$found" -eq "$$copies" -a "$$copies" -gt 0 || { echo "flat_timing missed $$group $$check"; exit 1; }; \
	done < $(FLAT_TIGHT)/expected
	@grep -v 'set_timing_derate.*get_lib_cells' constraints/spica_chan.sdc > $(FLAT_NO_DERATE)
	@if $(MAKE) --no-print-directory flat-timing-func-SS FLAT_CHAN_SDC=$(FLAT_NO_DERATE) \
	    CHECKS_BUILD=$(CASES_BUILD)/no_derate > $(CASES_BUILD)/flat_no_derate.out 2>&1; then \
	  echo "flat_timing passed without the register-file derate"; exit 1; fi
	@grep 'flat_timing: FAIL, expected an early and a late register-file derate' $(CASES_BUILD)/flat_no_derate.out \
	  || { echo "flat_timing failed without the derate, but not for it"; exit 1; }
	@if $(CHECKS_PYTHON) scripts/cell_shares.py $(addprefix --lef ,$(CELL_SHARES_LEFS)) \
	    case=$(SHARES_OVER)/layout.def > $(CASES_BUILD)/cell_shares_over.out 2>&1; then \
	  echo "cell_shares passed the layout over both limits"; exit 1; fi
	@while read -r line; do \
	  grep -F "$$line" $(CASES_BUILD)/cell_shares_over.out || { echo "cell_shares missed: $$line"; exit 1; }; \
	done < $(SHARES_OVER)/expected
	@echo "checks-fail-cases: every check rejected its case"
