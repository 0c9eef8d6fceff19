# ============================================================================
# release-1.3.mk
# Functional ECO of release 1.2 on the partition
# ============================================================================

# Release 1.3 starts from the final partition of release 1.2, which the
# targets of release-1.2.mk build. Its RTL and bench changes are the patches
# under eco/release-1.3, applied after those of release 1.2 to copies in
# build/release-1.3/src. The partition's edits take spare cells first; the
# top keeps release 1.1's layout and takes the new partition views and GDS.

.PHONY: patched-1.3 synth-chan-1.3 eco-edits-chan-1.3 gds-chan-1.3 gds-qrs-1.3 equiv-chan-1.3 \
        function-chan-1.3 function-qrs-1.3 signoff-1.3 checks-1.3 handoff-1.3 picture-chan-1.3 \
        views-update-1.3 early-chan-1.3 early-qrs-1.3 bench-1.3 \
        proof-head-wait-1.3 proof-head-wait-1.3-fails

R13       := build/release-1.3
R13_SRC   := $(R13)/src
R13_CHAN  := $(R13)/spica_chan
R13_QRS   := $(R13)/spica_qrs
R13_FLOW  := $(CHAN_FLOW)/eco/release-1.3
R13_OUT   := build/signoff/release-1.3

R13_PATCHES  := $(R12_PATCHES) $(sort $(wildcard eco/release-1.3/*.patch))
R13_CHAN_RTL  = $(patsubst %,$(R13_SRC)/%,$(CHAN_RTL))

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

patched-1.3: $(R13_SRC)/patched

$(R13_SRC)/patched.sha256: FORCE
	@$(call content_stamp,$@,$(R13_PATCHES) $(R12_SOURCES),)

$(R13_SRC)/patched: $(R13_SRC)/patched.sha256
	rm -rf $(R13_SRC)/rtl $(R13_SRC)/tb
	mkdir -p $(R13_SRC)
	cp -r rtl tb $(R13_SRC)/
	for file in $(R13_PATCHES); do \
	  patch -d $(R13_SRC) -p1 --forward --no-backup-if-mismatch -s < $$file \
	    || { echo "$$file does not apply"; exit 1; }; done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

synth-chan-1.3: $(R13_CHAN)/1_synth.v

$(R13_CHAN)/synth.sha256: FORCE $(R13_SRC)/patched
	@$(call content_stamp,$@,$(R13_CHAN_RTL) $(CHAN_SDC) $(SYNTH_SCRIPTS),$(SYNTH_VERSION) $(SYNTH_VT))

$(R13_CHAN)/1_synth.v: $(R13_CHAN)/synth.sha256
	$(call SYNTH,spica_chan,$(R13_CHAN),$(R13_CHAN_RTL),$(CHAN_SDC),,)

# ----------------------------------------------------------------------------
# Spare-cell edits
# ----------------------------------------------------------------------------

# The committed edits must be the ones that the release 1.2 netlist and the
# patched RTL give now; make eco-edits-chan-1.3 writes them afresh. The new
# pass term reads the losing mark under the pointer, which the release 1.2
# netlist does not carry, so scripts/eco_select.py builds that selection from
# spares and joins it into the gate input that takes the pass term.
R13_EDITS     := $(R13_FLOW)/10_keep_turn.tcl
R13_EDIT_ARGS  = --old $(R12_CHAN)/final/spica_chan.v --def $(R12_CHAN)/final/spica_chan.def \
                 --new $(R13_CHAN)/1_synth.v $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
                 --data u_sched.losing --select u_sched.pointer --net-prefix eco_turn_net

$(R13_CHAN)/eco/edits.sha256: FORCE $(R12_CHAN)/final/spica_chan.def $(R13_CHAN)/1_synth.v
	@$(call content_stamp,$@,scripts/eco_select.py scripts/eco_spares.py scripts/eco_netlist.py \
	  $(R12_CHAN)/final/spica_chan.v $(R12_CHAN)/final/spica_chan.def $(R13_CHAN)/1_synth.v $(R13_EDITS),)

$(R13_CHAN)/eco/edits.checked: $(R13_CHAN)/eco/edits.sha256
	python3 scripts/eco_select.py $(R13_EDIT_ARGS) --out $(R13_CHAN)/eco/$(notdir $(R13_EDITS)) \
	  > $(R13_CHAN)/eco/edits.log 2>&1 || { tail -n 20 $(R13_CHAN)/eco/edits.log; exit 1; }
	grep -h '^eco_select:' $(R13_CHAN)/eco/edits.log
	cmp $(R13_CHAN)/eco/$(notdir $(R13_EDITS)) $(R13_EDITS) \
	  || { echo "$(R13_EDITS) differs from the edits of the current netlists"; exit 1; }
	touch $@

eco-edits-chan-1.3: $(R12_CHAN)/final/spica_chan.def $(R13_CHAN)/1_synth.v
	mkdir -p $(R13_CHAN)/eco $(R13_FLOW)
	python3 scripts/eco_select.py $(R13_EDIT_ARGS) --out $(R13_EDITS)

# ----------------------------------------------------------------------------
# Partition ECO, views and GDS
# ----------------------------------------------------------------------------

R13_CHAN_ENV = CHAN_BUILD=$(R13_CHAN) CHAN_NETLIST=$(R13_CHAN)/1_synth.v CHAN_START=$(R12_CHAN)/6_final.odb \
               CHAN_SDC=$(CHAN_SDC) FLOW_HOME=$(FLOW_HOME) CHAN_ECO_EDITS=$(R13_FLOW)

# $(call r13_stage,LOG,SCRIPT,STEP,SETTINGS)
define r13_stage
@mkdir -p $(R13_CHAN)/logs
$(R13_CHAN_ENV) $(4) CHAN_STEP=$(3) $(CHAN_PNR) -log $(R13_CHAN)/logs/$(1).log $(CHAN_FLOW)/$(2) \
  > $(R13_CHAN)/logs/$(1).out 2>&1 || (tail -30 $(R13_CHAN)/logs/$(1).out; exit 1)
@grep 'FLOW NOTE' $(R13_CHAN)/logs/$(1).out | tail -12
endef

$(R13_CHAN)/stamps/6_final: $(R12_CHAN)/6_final.odb $(CHAN_SDC) $(CHAN_SETUP) $(CHAN_FLOW)/eco_spare.tcl \
    $(wildcard $(R13_FLOW)/*.tcl) flow/lib/eco_edit.tcl flow/lib/eco_metal.tcl flow/lib/eco_spare.tcl \
    $(R13_CHAN)/eco/edits.checked FORCE
	$(chan_stamp)

$(R13_CHAN)/6_final.odb $(R13_CHAN)/final/spica_chan.def &: $(R13_CHAN)/stamps/6_final
	$(call r13_stage,6_final,eco_spare.tcl,eco)

$(R13_CHAN)/stamps/views: $(R13_CHAN)/6_final.odb $(CHAN_SDC) $(CHAN_SETUP) $(CHAN_FLOW)/views.tcl FORCE
	$(chan_stamp)

# Each corner's timing view is written in a run of its own, since a run with
# several corners loaded writes the slow delays into every view.
$(R13_CHAN)/views/spica_chan_slow.lib $(R13_CHAN)/views/spica_chan.lef \
    $(R13_CHAN)/views/spica_chan.v &: $(R13_CHAN)/stamps/views
	$(call r13_stage,views_slow,views.tcl,views,CHAN_CORNER=SS SDC_NO_DRIVER=1)

$(R13_CHAN)/views/spica_chan_typical.lib: $(R13_CHAN)/stamps/views
	$(call r13_stage,views_typical,views.tcl,views,CHAN_CORNER=TT SDC_NO_DRIVER=1)

$(R13_CHAN)/views/spica_chan_fast.lib: $(R13_CHAN)/stamps/views
	$(call r13_stage,views_fast,views.tcl,views,CHAN_CORNER=FF SDC_NO_DRIVER=1)

$(R13_CHAN)/final/spica_chan.gds: $(R13_CHAN)/final/spica_chan.def
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(CHAN_LEFS),<lef-files>$(abspath $(lef))</lef-files>)#' \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(R13_CHAN)/final/layers.lyt
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(CHAN_GDS_MERGE) \
	  -rd design_name=spica_chan -rd in_def=$< -rd in_files="$(CHAN_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(R13_CHAN)/final/layers.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(R13_CHAN)/logs/gds.out 2>&1 \
	  || (tail -20 $(R13_CHAN)/logs/gds.out; exit 1)

$(R13_CHAN)/views/spica_chan.gds: $(R13_CHAN)/final/spica_chan.gds
	mkdir -p $(@D)
	cp $< $@

R13_CHAN_VIEWS := $(addprefix $(R13_CHAN)/views/spica_chan,_slow.lib _typical.lib _fast.lib .lef .v .gds)

gds-chan-1.3: $(R13_CHAN_VIEWS)

# The patched partition netlist, spares and all, against the patched RTL
equiv-chan-1.3: $(R13_CHAN)/1_synth.v $(R13_CHAN)/6_final.odb
	$(call EQUIV,spica_chan,$(R13_CHAN_RTL),$(R13_CHAN)/final/spica_chan.v,$(R13_CHAN)/synth_stages,$(R13_CHAN)/equiv_final,core_clk)

early-chan-1.3: $(R13_CHAN)/final/spica_chan.def
	$(SIGNOFF) run signoff/release-1.3/spica_chan.toml --early $< --out $(R13_OUT)/spica_chan.early

# The top's constraints on its synthesized netlist, with the release 1.3
# partition views
early-qrs-1.3: build/spica_qrs/1_synth.v $(R13_CHAN)/views/spica_chan_slow.lib
	$(SIGNOFF) run signoff/release-1.3/spica_qrs.toml --early $< --out $(R13_OUT)/spica_qrs.early

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's layout is release 1.1's; its GDS is merged again with the new
# partition.
R13_QRS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(QRS_CELL_LEFS) $(R13_CHAN)/views/spica_chan.lef

$(R13_QRS)/6_final.def: $(QRS_BUILD)/6_final.gds
	mkdir -p $(@D)
	cp $(QRS_BUILD)/6_final.def $@

$(R13_QRS)/gds.sha256: FORCE $(R13_QRS)/6_final.def $(R13_CHAN)/views/spica_chan.gds $(R13_CHAN)/views/spica_chan.lef
	@$(call content_stamp,$@,$(QRS_FLOW)/assemble.py tools/pnr_top.mk $(R13_QRS)/6_final.def \
	  $(R13_CHAN)/views/spica_chan.gds $(R13_CHAN)/views/spica_chan.lef,)

$(R13_QRS)/6_final.gds: $(R13_QRS)/gds.sha256
	mkdir -p $(R13_QRS)/final $(R13_QRS)/logs
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(R13_QRS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)#' \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(R13_QRS)/final/layers.lyt
	$(QRS_MERGE) -rd def_file=$(R13_QRS)/6_final.def -rd layers=$(R13_QRS)/final/layers.lyt \
	  -rd gds_files="$(QRS_CELL_GDS) $(R13_CHAN)/views/spica_chan.gds" -rd top=spica_qrs -rd out_file=$@ \
	  -rd empty_ok='fakeregfile_.*' -r $(QRS_FLOW)/assemble.py > $(R13_QRS)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(R13_QRS)/logs/6_gds.log; exit 1; }
	grep -h '^assemble' $(R13_QRS)/logs/6_gds.log

gds-qrs-1.3: $(R13_QRS)/6_final.gds

# ----------------------------------------------------------------------------
# Sign-off of release 1.3
# ----------------------------------------------------------------------------

R13_FUNCTION := lock,design,bench$(if $(filter 1,$(CI_MUTANTS)),$(comma)coverage$(comma)mutants)

function-chan-1.3: $(R13_SRC)/patched
	$(SIGNOFF) run signoff/release-1.3/spica_chan.toml --only $(R13_FUNCTION) --out $(R13_OUT)/spica_chan.function

function-qrs-1.3: $(R13_SRC)/patched
	$(SIGNOFF) run signoff/release-1.3/spica_qrs.toml --only $(R13_FUNCTION) --out $(R13_OUT)/spica_qrs.function

# The project's own checks on the release 1.3 build: the partition's
# netlist, parasitics and layout change, the top's layout does not.
R13_CHAN_SIGNOFF := $(R13_OUT)/spica_chan
R13_CHECKS_ARGS = CHECKS_BUILD=$(R13)/checks QRS_SIGNOFF_OUT=$(R13_OUT)/spica_qrs \
  FLAT_CHAN_NETLIST=$(R13_CHAN_SIGNOFF)/layout/final.v \
  FLAT_CHAN_SPEF_SS=$(R13_CHAN_SIGNOFF)/parasitics/SS.spef \
  FLAT_CHAN_SPEF_FF=$(R13_CHAN_SIGNOFF)/parasitics/FF.spef \
  QRS_HTREE_CHAN_V=$(R13_CHAN_SIGNOFF)/layout/final.v \
  QRS_HTREE_CHAN_SPEF=$(R13_CHAN_SIGNOFF)/parasitics/SS.spef \
  CELL_SHARES_CHAN=$(R13_CHAN)/final/spica_chan.def \
  SCAN_CHAN_NETLIST=$(R13_CHAN)/views/spica_chan.v SCAN_BUILD=$(R13)/scan \
  TB_DESIGN=designs/release-1.3/spica_qrs.json TB_BUILD=$(R13)/tb

checks-1.3:
	$(MAKE) -k $(SIGNOFF_CHECKS) $(R13_CHECKS_ARGS)

signoff-1.3:
	status=0; \
	$(SIGNOFF) run signoff/release-1.3/spica_chan.toml $(SIGNOFF_FLAGS) --out $(R13_OUT)/spica_chan || status=1; \
	$(SIGNOFF) run signoff/release-1.3/spica_qrs.toml $(SIGNOFF_FLAGS) --out $(R13_OUT)/spica_qrs || status=1; \
	$(MAKE) checks-1.3 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off, committed views and picture
# ----------------------------------------------------------------------------

# The abstract stays release 1.1's, in views/spica_chan; the timing views of
# release 1.3 are copied by make views-update-1.3.
views-update-1.3: $(R13_CHAN_VIEWS)
	mkdir -p views/release-1.3/spica_chan
	for view in slow typical fast; do \
	  sed '1s#^/\*.*\*/$$#/* generated by make views-update-1.3 from the release 1.3 partition */#' \
	    $(R13_CHAN)/views/spica_chan_$$view.lib > views/release-1.3/spica_chan/spica_chan_$$view.lib; done

handoff-1.3:
	$(MAKE) handoff QRS_BUILD=$(R13_QRS) QRS_VIEW_LAYOUT=$(QRS_BUILD)/5_route.odb \
	  QRS_VIEWS=$(R13_QRS)/views CHAN_VIEW_DIR=$(R13_CHAN)/views HANDOFF_DIR=build/handoff \
	  HANDOFF_SIGNOFF="$(R13_OUT)/spica_chan/report.json $(R13_OUT)/spica_qrs/report.json"

picture-chan-1.3: $(R13_CHAN)/final/spica_chan.def
	env FLOW_HOME=$(FLOW_HOME) PICTURE_LEFS="$(CHAN_LEFS)" PICTURE_DEF=$< \
	  PICTURE_RESOLUTION=0.06 PICTURE_PNG=runs/spica_chan_release_1_3.png \
	  PICTURE_USED="$(shell sed -n 's/^eco_use_spare //p' $(R13_EDITS))" \
	  $(CHAN_VIEW) -gui flow/lib/picture_spares.tcl > $(R13_CHAN)/logs/picture.out 2>&1 \
	  || { tail -n 20 $(R13_CHAN)/logs/picture.out; exit 1; }
	grep -h '^picture:' $(R13_CHAN)/logs/picture.out

# ----------------------------------------------------------------------------
# Bench of the candidate rule
# ----------------------------------------------------------------------------

# Every run of sign-off's list on the patched RTL and bench, as sign-off
# builds them
bench-1.3: $(R13_SRC)/patched
	$(MAKE) bench TB_DESIGN=designs/release-1.3/spica_qrs.json TB_BUILD=$(R13)/tb

# A port's head register never waits, so slice control survivor 94 is
# equivalent; without the store's issue rule the proof must fail.
R13_PROOF := $(abspath $(R13)/proof)

proof-head-wait-1.3: $(R13_SRC)/patched
	rm -rf $(R13_PROOF)/head_wait_prove
	mkdir -p $(R13_PROOF)
	cd $(R13_SRC) && sby -f tb/head_wait.sby prove -d $(R13_PROOF)/head_wait_prove > $(R13_PROOF)/head_wait_prove.log 2>&1 \
	  || { tail -5 $(R13_PROOF)/head_wait_prove.log; exit 1; }
	@grep -q 'DONE (PASS' $(R13_PROOF)/head_wait_prove.log
	@echo "proof-head-wait-1.3: pass"

proof-head-wait-1.3-fails: $(R13_SRC)/patched
	rm -rf $(R13_PROOF)/head_wait_fails
	mkdir -p $(R13_PROOF)
	cd $(R13_SRC) && sby -f tb/head_wait.sby fails -d $(R13_PROOF)/head_wait_fails > $(R13_PROOF)/head_wait_fails.log 2>&1; \
	  status=$$?; test $$status -eq 2 || { tail -5 $(R13_PROOF)/head_wait_fails.log; exit 1; }
	@grep -q 'DONE (FAIL' $(R13_PROOF)/head_wait_fails.log
	@echo "proof-head-wait-1.3-fails: pass (counterexample found)"
