# ============================================================================
# scan.mk
# Scan shift through every chain of both levels
# ============================================================================

include tools/scan.mk

.PHONY: scan-chan scan-qrs scan-fails

SIGNOFF_CHECKS += scan-chan scan-qrs

SCAN_BUILD     := build/scan
SCAN_KIT        = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS      = $(sort $(wildcard $(SCAN_KIT)/asap7sc7p5t_*.v)) $(SCAN_KIT)/empty.v
SCAN_MACROS    := tb/spica_check_pkg.sv tb/spica_macro_check.sv $(sort $(wildcard tb/macros/*.sv))
# The reset synchronizers stay plain flops. The spare flip-flops are scan
# cells with every input tied, and stay out of the chains.
SCAN_UNSCANNED := *_reset_sync.*
SCAN_SPARES    := spare_* *[./]spare_*

SCAN_CHAN_NETLIST := build/spica_chan/views/spica_chan.v
SCAN_QRS_NETLIST  := build/spica_qrs/5_route.v

# $(call scan_shift,TOP,NETLISTS,CLOCKS,HELD_HIGH,FOLDER,FAULTS): traces the
# chains, shifts through them and judges both, in a subshell that fails on
# any fault found
define scan_shift
( rm -rf $(5) && mkdir -p $(5) || exit 2; \
  start=$$SECONDS; \
  python3 scripts/scan_shift.py prepare --top $(1) --netlist $(2) --cells $(SCAN_CELLS) \
    --macros $(SCAN_MACROS) --clocks $(3) --high $(4) --unscanned $(foreach pattern,$(SCAN_UNSCANNED),'$(pattern)') \
    --spares $(foreach pattern,$(SCAN_SPARES),'$(pattern)') \
    --bench tb/scan_shift_tb.sv $(if $(6),--faults $(6)) --out $(5) > $(5)/prepare.log 2>&1 \
    || { tail -n 20 $(5)/prepare.log; exit 2; }; \
  grep '^fault:' $(5)/prepare.log; \
  simulated=0; $(call SCAN_SIMULATE,$(5)/files.f,$(5)/sim.log) || simulated=1; \
  python3 scripts/scan_shift.py judge --out $(5) > $(5)/scan.rpt; judged=$$?; \
  cat $(5)/scan.rpt; \
  echo "$(1): $$((SECONDS - start)) s"; \
  test $$judged -eq 0 -a $$simulated -eq 0 )
endef

# ----------------------------------------------------------------------------
# Routed netlists
# ----------------------------------------------------------------------------

# The top runs with the partition's own netlist in each of its four copies.
scan-chan: $(SCAN_CHAN_NETLIST)
	@$(call scan_shift,spica_chan,$(SCAN_CHAN_NETLIST),core_clk,core_rst_n,$(SCAN_BUILD)/spica_chan,)

scan-qrs: build/spica_qrs/5_route.odb $(SCAN_CHAN_NETLIST)
	@$(call scan_shift,spica_qrs,$(SCAN_QRS_NETLIST) $(SCAN_CHAN_NETLIST),core_clk apb_pclk,core_rst_n apb_presetn,$(SCAN_BUILD)/spica_qrs,)

# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------

# Each case is a list of faults that the script puts into a copy of the
# routed netlist. The run must fail, with every line of the case's expected
# list among its findings.
SCAN_CHAN_CASE := tests/cases/scan_chain_faults
SCAN_QRS_CASE  := tests/cases/scan_clock_mix

scan-fails: $(SCAN_CHAN_NETLIST) build/spica_qrs/5_route.odb
	@if $(call scan_shift,spica_chan,$(SCAN_CHAN_NETLIST),core_clk,core_rst_n,$(SCAN_BUILD)/chain_faults,$(SCAN_CHAN_CASE)/faults.txt); then \
	  echo "scan_shift passed the faulty partition netlist"; exit 1; fi
	@if $(call scan_shift,spica_qrs,$(SCAN_QRS_NETLIST) $(SCAN_CHAN_NETLIST),core_clk apb_pclk,core_rst_n apb_presetn,$(SCAN_BUILD)/clock_mix,$(SCAN_QRS_CASE)/faults.txt); then \
	  echo "scan_shift passed the faulty top netlist"; exit 1; fi
	@for case in chain_faults:$(SCAN_CHAN_CASE) clock_mix:$(SCAN_QRS_CASE); do \
	  while read -r line; do \
	    grep -qF -- "$$line" $(SCAN_BUILD)/$${case%%:*}/scan.rpt || \
	      { echo "scan_shift missed: $$line"; exit 1; }; \
	  done < $${case#*:}/expected; done
	@echo "scan_shift rejected both faulty netlists as expected"
