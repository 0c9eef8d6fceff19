# ============================================================================
# release-1.2.mk
# Metal-only ECO of release 1.1 on its spare cells
# ============================================================================

# Release 1.2 starts from the final partition of release 1.1, which the
# targets of block.mk build. The RTL and bench changes are the patches under
# eco/, applied to copies in build/release-1.2/src. The partition's edits
# join spare cells only; the top keeps release 1.1's layout and takes the new
# partition views and GDS.

.PHONY: patched-1.2 synth-chan-1.2 eco-edits-chan-1.2 gds-chan-1.2 gds-qrs-1.2 equiv-chan-1.2 \
        function-chan-1.2 function-qrs-1.2 signoff-1.2 checks-1.2 handoff-1.2 picture-chan-1.2 \
        views-update-1.2 eco-metal-fails bench-open-1.2

R12       := build/release-1.2
R12_SRC   := $(R12)/src
R12_CHAN  := $(R12)/spica_chan
R12_QRS   := $(R12)/spica_qrs
R12_FLOW  := $(CHAN_FLOW)/eco/release-1.2
R12_OUT   := build/signoff/release-1.2

R12_PATCHES := $(sort $(wildcard eco/*.patch))
R12_SOURCES  = $(sort $(wildcard rtl/*.sv rtl/lib/*.sv tb/*.sv tb/*.sby tb/macros/*.sv))
R12_CHAN_RTL = $(patsubst %,$(R12_SRC)/%,$(CHAN_RTL))

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

patched-1.2: $(R12_SRC)/patched

$(R12_SRC)/patched.sha256: FORCE
	@$(call content_stamp,$@,$(R12_PATCHES) $(R12_SOURCES),)

$(R12_SRC)/patched: $(R12_SRC)/patched.sha256
	rm -rf $(R12_SRC)/rtl $(R12_SRC)/tb
	mkdir -p $(R12_SRC)
	cp -r rtl tb $(R12_SRC)/
	for file in $(R12_PATCHES); do \
	  patch -d $(R12_SRC) -p1 --forward --no-backup-if-mismatch -s < $$file \
	    || { echo "$$file does not apply"; exit 1; }; done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

synth-chan-1.2: $(R12_CHAN)/1_synth.v

$(R12_CHAN)/synth.sha256: FORCE $(R12_SRC)/patched
	@$(call content_stamp,$@,$(R12_CHAN_RTL) $(CHAN_SDC) $(SYNTH_SCRIPTS),$(SYNTH_VERSION) $(SYNTH_VT))

$(R12_CHAN)/1_synth.v: $(R12_CHAN)/synth.sha256
	$(call SYNTH,spica_chan,$(R12_CHAN),$(R12_CHAN_RTL),$(CHAN_SDC),,)

# ----------------------------------------------------------------------------
# Spare-cell edits
# ----------------------------------------------------------------------------

# The committed edits must be the ones that the release 1.1 netlist and the
# patched RTL give now; make eco-edits-chan-1.2 writes them afresh.
R12_EDITS     := $(R12_FLOW)/10_first_miss.tcl
R12_EDIT_ARGS  = --old $(CHAN_BUILD)/final/spica_chan.v --def $(CHAN_BUILD)/final/spica_chan.def \
                 --new $(R12_CHAN)/1_synth.v $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS))

$(R12_CHAN)/eco/edits.sha256: FORCE $(CHAN_BUILD)/final/spica_chan.def $(R12_CHAN)/1_synth.v
	@$(call content_stamp,$@,scripts/eco_spares.py scripts/eco_netlist.py $(CHAN_BUILD)/final/spica_chan.v \
	  $(CHAN_BUILD)/final/spica_chan.def $(R12_CHAN)/1_synth.v $(R12_EDITS),)

$(R12_CHAN)/eco/edits.checked: $(R12_CHAN)/eco/edits.sha256
	python3 scripts/eco_spares.py $(R12_EDIT_ARGS) --out $(R12_CHAN)/eco/$(notdir $(R12_EDITS)) \
	  > $(R12_CHAN)/eco/edits.log 2>&1 || { tail -n 20 $(R12_CHAN)/eco/edits.log; exit 1; }
	grep -h '^eco_spares:  *[a-z]' $(R12_CHAN)/eco/edits.log | grep -v changed
	cmp $(R12_CHAN)/eco/$(notdir $(R12_EDITS)) $(R12_EDITS) \
	  || { echo "$(R12_EDITS) differs from the edits of the current netlists"; exit 1; }
	touch $@

eco-edits-chan-1.2: $(CHAN_BUILD)/final/spica_chan.def $(R12_CHAN)/1_synth.v
	mkdir -p $(R12_CHAN)/eco
	python3 scripts/eco_spares.py $(R12_EDIT_ARGS) --out $(R12_EDITS)

# ----------------------------------------------------------------------------
# Partition ECO, views and GDS
# ----------------------------------------------------------------------------

R12_CHAN_ENV = CHAN_BUILD=$(R12_CHAN) CHAN_NETLIST=$(R12_CHAN)/1_synth.v CHAN_START=$(CHAN_BUILD)/6_final.odb \
               CHAN_SDC=$(CHAN_SDC) FLOW_HOME=$(FLOW_HOME)

# $(call r12_stage,LOG,SCRIPT,STEP,SETTINGS)
define r12_stage
@mkdir -p $(R12_CHAN)/logs
$(R12_CHAN_ENV) $(4) CHAN_STEP=$(3) $(CHAN_PNR) -log $(R12_CHAN)/logs/$(1).log $(CHAN_FLOW)/$(2) \
  > $(R12_CHAN)/logs/$(1).out 2>&1 || (tail -30 $(R12_CHAN)/logs/$(1).out; exit 1)
@grep 'FLOW NOTE' $(R12_CHAN)/logs/$(1).out | tail -12
endef

$(R12_CHAN)/stamps/6_final: $(CHAN_BUILD)/6_final.odb $(CHAN_SDC) $(CHAN_SETUP) $(CHAN_FLOW)/eco_metal.tcl \
    $(wildcard $(R12_FLOW)/*.tcl) flow/lib/eco_edit.tcl flow/lib/eco_metal.tcl $(R12_CHAN)/eco/edits.checked FORCE
	$(chan_stamp)

$(R12_CHAN)/6_final.odb $(R12_CHAN)/final/spica_chan.def &: $(R12_CHAN)/stamps/6_final
	$(call r12_stage,6_final,eco_metal.tcl,eco)

$(R12_CHAN)/stamps/views: $(R12_CHAN)/6_final.odb $(CHAN_SDC) $(CHAN_SETUP) $(CHAN_FLOW)/views.tcl FORCE
	$(chan_stamp)

$(R12_CHAN)/views/spica_chan_slow.lib $(R12_CHAN)/views/spica_chan.lef \
    $(R12_CHAN)/views/spica_chan.v &: $(R12_CHAN)/stamps/views
	$(call r12_stage,views_slow,views.tcl,views,CHAN_CORNER=SS SDC_NO_DRIVER=1)

$(R12_CHAN)/views/spica_chan_typical.lib: $(R12_CHAN)/stamps/views
	$(call r12_stage,views_typical,views.tcl,views,CHAN_CORNER=TT SDC_NO_DRIVER=1)

$(R12_CHAN)/views/spica_chan_fast.lib: $(R12_CHAN)/stamps/views
	$(call r12_stage,views_fast,views.tcl,views,CHAN_CORNER=FF SDC_NO_DRIVER=1)

$(R12_CHAN)/final/spica_chan.gds: $(R12_CHAN)/final/spica_chan.def
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(CHAN_LEFS),<lef-files>$(abspath $(lef))</lef-files>)#' \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(R12_CHAN)/final/layers.lyt
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(CHAN_GDS_MERGE) \
	  -rd design_name=spica_chan -rd in_def=$< -rd in_files="$(CHAN_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(R12_CHAN)/final/layers.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(R12_CHAN)/logs/gds.out 2>&1 \
	  || (tail -20 $(R12_CHAN)/logs/gds.out; exit 1)

$(R12_CHAN)/views/spica_chan.gds: $(R12_CHAN)/final/spica_chan.gds
	mkdir -p $(@D)
	cp $< $@

R12_CHAN_VIEWS := $(addprefix $(R12_CHAN)/views/spica_chan,_slow.lib _typical.lib _fast.lib .lef .v .gds)

gds-chan-1.2: $(R12_CHAN_VIEWS)

# The stage must stop on an edit that adds a cell, as a metal-only change
# may not.
R12_BAD_EDITS := tests/cases/eco_metal_adds_cell

eco-metal-fails: $(R12_CHAN)/stamps/6_final
	@mkdir -p $(R12)/cases/logs
	@if env CHAN_BUILD=$(R12)/cases CHAN_NETLIST=$(R12_CHAN)/1_synth.v CHAN_START=$(CHAN_BUILD)/6_final.odb \
	    CHAN_SDC=$(CHAN_SDC) FLOW_HOME=$(FLOW_HOME) CHAN_ECO_EDITS=$(R12_BAD_EDITS) CHAN_STEP=eco \
	    $(CHAN_PNR) $(CHAN_FLOW)/eco_metal.tcl > $(R12)/cases/logs/eco_metal_bad.out 2>&1; then \
	  echo "eco_metal.tcl passed an edit that adds a cell"; exit 1; fi
	@grep -h 'FLOW FAIL' $(R12)/cases/logs/eco_metal_bad.out
	@grep -q 'FLOW FAIL.*added or removed cells' $(R12)/cases/logs/eco_metal_bad.out
	@echo "eco-metal-fails: the stage stopped on the added cell"

# The patched partition netlist, spares and all, against the patched RTL
equiv-chan-1.2: $(R12_CHAN)/1_synth.v $(R12_CHAN)/6_final.odb
	$(call EQUIV,spica_chan,$(R12_CHAN_RTL),$(R12_CHAN)/final/spica_chan.v,$(R12_CHAN)/synth_stages,$(R12_CHAN)/equiv_final,core_clk)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's layout is release 1.1's; its GDS is merged again with the new
# partition.
R12_QRS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(QRS_CELL_LEFS) $(R12_CHAN)/views/spica_chan.lef

$(R12_QRS)/6_final.def: $(QRS_BUILD)/6_final.gds
	mkdir -p $(@D)
	cp $(QRS_BUILD)/6_final.def $@

$(R12_QRS)/gds.sha256: FORCE $(R12_QRS)/6_final.def $(R12_CHAN)/views/spica_chan.gds $(R12_CHAN)/views/spica_chan.lef
	@$(call content_stamp,$@,$(QRS_FLOW)/assemble.py tools/pnr_top.mk $(R12_QRS)/6_final.def \
	  $(R12_CHAN)/views/spica_chan.gds $(R12_CHAN)/views/spica_chan.lef,)

$(R12_QRS)/6_final.gds: $(R12_QRS)/gds.sha256
	mkdir -p $(R12_QRS)/final $(R12_QRS)/logs
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(R12_QRS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)#' \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(R12_QRS)/final/layers.lyt
	$(QRS_MERGE) -rd def_file=$(R12_QRS)/6_final.def -rd layers=$(R12_QRS)/final/layers.lyt \
	  -rd gds_files="$(QRS_CELL_GDS) $(R12_CHAN)/views/spica_chan.gds" -rd top=spica_qrs -rd out_file=$@ \
	  -rd empty_ok='fakeregfile_.*' -r $(QRS_FLOW)/assemble.py > $(R12_QRS)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(R12_QRS)/logs/6_gds.log; exit 1; }
	grep -h '^assemble' $(R12_QRS)/logs/6_gds.log

gds-qrs-1.2: $(R12_QRS)/6_final.gds

# ----------------------------------------------------------------------------
# Sign-off of release 1.2
# ----------------------------------------------------------------------------

R12_FUNCTION := lock,design,bench$(if $(filter 1,$(CI_MUTANTS)),$(comma)coverage$(comma)mutants)

function-chan-1.2: $(R12_SRC)/patched
	$(SIGNOFF) run signoff/release-1.2/spica_chan.toml --only $(R12_FUNCTION) --out $(R12_OUT)/spica_chan.function

function-qrs-1.2: $(R12_SRC)/patched
	$(SIGNOFF) run signoff/release-1.2/spica_qrs.toml --only $(R12_FUNCTION) --out $(R12_OUT)/spica_qrs.function

# The project's own checks on the release 1.2 build: the partition's
# netlist, parasitics and layout change, the top's layout does not.
R12_CHAN_SIGNOFF := $(R12_OUT)/spica_chan
R12_CHECKS_ARGS = CHECKS_BUILD=$(R12)/checks QRS_SIGNOFF_OUT=$(R12_OUT)/spica_qrs \
  FLAT_CHAN_NETLIST=$(R12_CHAN_SIGNOFF)/layout/final.v \
  FLAT_CHAN_SPEF_SS=$(R12_CHAN_SIGNOFF)/parasitics/SS.spef \
  FLAT_CHAN_SPEF_FF=$(R12_CHAN_SIGNOFF)/parasitics/FF.spef \
  QRS_HTREE_CHAN_V=$(R12_CHAN_SIGNOFF)/layout/final.v \
  QRS_HTREE_CHAN_SPEF=$(R12_CHAN_SIGNOFF)/parasitics/SS.spef \
  CELL_SHARES_CHAN=$(R12_CHAN)/final/spica_chan.def \
  SCAN_CHAN_NETLIST=$(R12_CHAN)/views/spica_chan.v SCAN_BUILD=$(R12)/scan \
  TB_DESIGN=designs/release-1.2/spica_qrs.json TB_BUILD=$(R12)/tb

checks-1.2:
	$(MAKE) -k $(SIGNOFF_CHECKS) $(R12_CHECKS_ARGS)

signoff-1.2:
	status=0; \
	$(SIGNOFF) run signoff/release-1.2/spica_chan.toml $(SIGNOFF_FLAGS) --out $(R12_OUT)/spica_chan || status=1; \
	$(SIGNOFF) run signoff/release-1.2/spica_qrs.toml $(SIGNOFF_FLAGS) --out $(R12_OUT)/spica_qrs || status=1; \
	$(MAKE) checks-1.2 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off, committed views and picture
# ----------------------------------------------------------------------------

# The abstract stays release 1.1's, in views/spica_chan; the timing views of
# release 1.2 are copied by make views-update-1.2.
views-update-1.2: $(R12_CHAN_VIEWS)
	mkdir -p views/release-1.2/spica_chan
	for view in slow typical fast; do \
	  sed '1s#^/\*.*\*/$$#/* generated by make views-update-1.2 from the release 1.2 partition */#' \
	    $(R12_CHAN)/views/spica_chan_$$view.lib > views/release-1.2/spica_chan/spica_chan_$$view.lib; done

handoff-1.2:
	$(MAKE) handoff QRS_BUILD=$(R12_QRS) QRS_VIEW_LAYOUT=$(QRS_BUILD)/5_route.odb \
	  QRS_VIEWS=$(R12_QRS)/views CHAN_VIEW_DIR=$(R12_CHAN)/views HANDOFF_DIR=build/handoff \
	  HANDOFF_SIGNOFF="$(R12_OUT)/spica_chan/report.json $(R12_OUT)/spica_qrs/report.json"

picture-chan-1.2: $(R12_CHAN)/final/spica_chan.def
	env FLOW_HOME=$(FLOW_HOME) PICTURE_LEFS="$(CHAN_LEFS)" PICTURE_DEF=$< \
	  PICTURE_RESOLUTION=0.06 PICTURE_PNG=runs/spica_chan_release_1_2.png \
	  PICTURE_USED="$(shell sed -n 's/^eco_use_spare //p' $(R12_EDITS))" \
	  $(CHAN_VIEW) -gui flow/lib/picture_spares.tcl > $(R12_CHAN)/logs/picture.out 2>&1 \
	  || { tail -n 20 $(R12_CHAN)/logs/picture.out; exit 1; }
	grep -h '^picture:' $(R12_CHAN)/logs/picture.out

# ----------------------------------------------------------------------------
# Listed miss
# ----------------------------------------------------------------------------

# +test=shared_ports asserts the specification's share tolerance with two
# partitions backlogged on the same ports (finding DR-29, open). It fails on
# releases 1.1 and 1.2 alike, so it stands outside the sign-off runs, and
# this target fails while the finding is open.
bench-open-1.2: $(R12_SRC)/patched
	$(MAKE) bench TB_DESIGN=designs/release-1.2/spica_qrs.json TB_BUILD=$(R12)/tb
	$(R12)/tb/bench/obj/spica_tb +test=shared_ports +period_ns=$(TB_PERIOD) > $(R12)/tb/bench/shared_ports.log 2>&1; \
	  grep -h 'largest share error\|^FIGURE' $(R12)/tb/bench/shared_ports.log; \
	  verdict=$$(grep -v '^- \|^FIGURE ' $(R12)/tb/bench/shared_ports.log | grep -v '^$$' | tail -1); \
	  echo "shared_ports: $$verdict"; test "$$verdict" = "BENCH PASS"
