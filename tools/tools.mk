# ============================================================================
# tools.mk
# Command lines of synthesis, layout, simulation and proofs
# ============================================================================

empty :=
space := $(empty) $(empty)
comma := ,

GATESYN := gatesyn
LAYPNR  := laypnr
POPPY   := poppy
EQCHECK := eqcheck

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow

ASAP7_NLDM  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT    ?= L R SL
SLOW_LIBS   := $(foreach vt,$(SYNTH_VT), \
                 $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                 $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                 $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                 $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                 $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_LIBS  := $(ASAP7_NLDM)/fakeregfile_64x64.lib \
               $(ASAP7_NLDM)/fakeregfile_32x46.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_THREADS ?= 8
SYNTH_VERSION  = $(shell $(GATESYN) --version)
SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk

# $(call SYNTH,TOP,OUT,FILES,SDC,BLACKBOXES,BLOCK_LIBS): OUT/1_synth.v with
# reports in OUT/synth and stages for the proof in OUT/synth_stages
define SYNTH
mkdir -p $(2)/synth
SYNTH_TOP=$(1) \
SYNTH_OUT=$(2) \
SYNTH_FILES="$(strip $(3))" \
SYNTH_SDC=$(4) \
SYNTH_BLACKBOXES="$(strip $(5))" \
SYNTH_BLOCK_LIBS="$(strip $(6))" \
SYNTH_VT="$(SYNTH_VT)" \
SYNTH_THREADS=$(SYNTH_THREADS) \
$(GATESYN) tools/synth.tcl > $(2)/synth/synth.log 2>&1 \
  || { tail -n 30 $(2)/synth/synth.log; exit 1; }
grep -h 'FLOW-040\|FLOW-042\|PROOF-001' $(2)/synth/synth.log
awk '$$3 ~ /_ASAP7_75t_/ { split($$3, cell, "_75t_"); count[cell[2]] += $$1; total += $$1 } \
  END { for (vt in count) printf "%s %d cells, %.1f%%\n", vt, count[vt], 100 * count[vt] / total }' \
  $(2)/synth/cells.txt | sort > $(2)/synth/thresholds.txt
cat $(2)/synth/thresholds.txt
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 900

# $(call EQUIV,TOP,FILES,NETLIST,STAGES,FOLDER,CLOCKS): proves NETLIST equal
# to the RTL in FILES with scan_en held low. The scan outputs come off both
# sides, since the netlist may have its chains stitched. The checker refuses
# links and inputs in its own folder, so it runs in the real FOLDER with the
# inputs in FOLDER/in.
define EQUIV
rm -rf $(5)
mkdir -p $(5)/in
$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
  --remove-port scan_out -o $(5)/in/ref.v $(strip $(2)) > $(5)/ref.log 2>&1 \
  || { tail -n 20 $(5)/ref.log; exit 1; }
python3 tools/strip_ports.py $(1) scan_out < $(3) > $(5)/in/net.v
cp -r $(4) $(5)/in/stages
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(6),'$(clock)'))]"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: report.json"; } > $(5)/job.yaml
cd "$$(realpath $(5))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
  || { tail -n 20 eqcheck.log; exit 1; }
grep -h 'Verdict' $(5)/eqcheck.log
endef
