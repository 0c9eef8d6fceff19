# ============================================================================
# handoff.mk
# Slice views, hand-off folder and committed partition views
# ============================================================================

.PHONY: views-qrs handoff handoff-check handoff-check-fails views-update slice-readback

QRS_VIEWS        ?= $(QRS_BUILD)/views
QRS_VIEW_LAYOUT  ?= $(QRS_BUILD)/5_route.odb
CHAN_VIEW_DIR    ?= $(CHAN_BUILD)/views
HANDOFF_DIR      ?= build/handoff
HANDOFF_SIGNOFF  ?= build/signoff/spica_chan/report.json build/signoff/spica_qrs/report.json

# A hand-off from files that changed after their sign-off run stops, unless
# HANDOFF_ALLOW_CHANGED=1, which the manifest then records.
HANDOFF_ALLOW_CHANGED ?= 0

QRS_VIEW_FILES := $(addprefix $(QRS_VIEWS)/spica_qrs, \
                    .lef .v _slow.lib _slow.spef _slow_arrival.txt _layout.txt)

QRS_VIEW_ENV = FLOW_HOME=$(FLOW_HOME) QRS_THREADS=$(QRS_THREADS) QRS_VIEWS=$(QRS_VIEWS) \
               QRS_LAYOUT=$(QRS_VIEW_LAYOUT) QRS_SDC=$(QRS_SDC) CHAN_VIEWS=$(CHAN_VIEW_DIR)

# $(call qrs_view,LOG,SETTINGS): one session of the slice's views
define qrs_view
mkdir -p $(QRS_VIEWS)/logs
env $(QRS_VIEW_ENV) $(2) $(QRS_PNR) $(QRS_FLOW)/views.tcl > $(QRS_VIEWS)/logs/$(1).log 2>&1 \
  || { tail -n 30 $(QRS_VIEWS)/logs/$(1).log; exit 1; }
grep -h 'FLOW NOTE' $(QRS_VIEWS)/logs/$(1).log
endef

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

views-qrs: $(QRS_VIEW_FILES) $(QRS_VIEWS)/spica_qrs_typical.lib $(QRS_VIEWS)/spica_qrs_fast.lib \
           $(QRS_VIEWS)/spica_qrs_func.sdc $(QRS_VIEWS)/spica_qrs_shift.sdc \
           $(QRS_VIEWS)/htree_SS.rpt $(QRS_VIEWS)/htree_FF.rpt

$(QRS_VIEWS)/views.sha256: FORCE
	@$(call content_stamp,$@,$(QRS_VIEW_LAYOUT) $(QRS_SDC) $(QRS_FLOW)/views.tcl flow/lib/stage.tcl \
	  $(wildcard $(CHAN_VIEW_DIR)/spica_chan_*.lib) tools/pnr_top.mk,$(QRS_VIEW_LAYOUT) $(CHAN_VIEW_DIR))

# One session a corner; the slow one also writes the abstract, the netlist
# and the parasitics that the constraints sessions read.
$(QRS_VIEW_FILES) &: $(QRS_VIEWS)/views.sha256
	$(call qrs_view,views_slow,QRS_VIEW_CORNER=SS)

$(QRS_VIEWS)/spica_qrs_typical.lib: $(QRS_VIEWS)/views.sha256
	$(call qrs_view,views_typical,QRS_VIEW_CORNER=TT)

$(QRS_VIEWS)/spica_qrs_fast.lib: $(QRS_VIEWS)/views.sha256
	$(call qrs_view,views_fast,QRS_VIEW_CORNER=FF)

$(QRS_VIEWS)/spica_qrs_%.sdc: $(QRS_VIEWS)/spica_qrs_slow.spef
	$(call qrs_view,constraints_$*,QRS_VIEW_CORNER=SS QRS_VIEW_MODE=$*)

# Clock figures of the views, flat, at SS and FF
$(QRS_VIEWS)/htree_%.rpt: $(QRS_VIEWS)/spica_qrs_slow.spef $(QRS_VIEWS)/spica_qrs_fast.lib
	env HTREE_TOP=spica_qrs HTREE_NETLISTS="$(QRS_VIEWS)/spica_qrs.v $(CHAN_VIEW_DIR)/spica_chan.v" \
	  HTREE_LIBS="$(FLAT_LIBS_$*)" HTREE_SDC=$(QRS_SDC) \
	  HTREE_TOP_SPEF=$(QRS_VIEWS)/spica_qrs_$(if $(filter FF,$*),fast,slow).spef \
	  HTREE_BLOCK_SPEF=$(CHAN_VIEW_DIR)/spica_chan_$(if $(filter FF,$*),fast,slow).spef \
	  $(QRS_STA) scripts/check_htree.tcl > $@.log 2>&1; status=$$?; \
	  grep -h '^tap\|^latest\|^earliest\|^sinks\|^FIGURE\|^check_htree' $@.log > $@; cat $@; exit $$status

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain),$(space)modified)

# The layouts and the partition's views are taken as sign-off left them:
# nothing here starts a layout stage.
HANDOFF_BUILT = $(QRS_BUILD)/6_final.gds $(CHAN_SDC) \
                $(addprefix $(CHAN_VIEW_DIR)/spica_chan,.lef .gds .v $(foreach view,slow typical fast,_$(view).lib _$(view).spef))

handoff: views-qrs
	for file in $(HANDOFF_BUILT); do \
	  test -f $$file || { echo "handoff: FAIL, no $$file"; exit 1; }; done
	$(CHECKS_PYTHON) scripts/handoff.py signed $(HANDOFF_SIGNOFF) \
	  $(if $(filter 1,$(HANDOFF_ALLOW_CHANGED)),--allow-changed) | tee $(QRS_VIEWS)/logs/signoff_inputs.txt; \
	  exit $${PIPESTATUS[0]}
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/slice/parasitics $(HANDOFF_DIR)/partition $(HANDOFF_DIR)/htree
	cp $(QRS_BUILD)/6_final.gds $(HANDOFF_DIR)/slice/spica_qrs.gds
	cp $(addprefix $(QRS_VIEWS)/spica_qrs,.lef .v _slow.lib _typical.lib _fast.lib _func.sdc _shift.sdc) \
	  $(HANDOFF_DIR)/slice/
	cp $(QRS_SDC) $(HANDOFF_DIR)/slice/spica_qrs_source.sdc
	cp $(CHAN_VIEW_DIR)/spica_chan.v $(HANDOFF_DIR)/slice/
	for view in slow typical fast; do \
	  cp $(QRS_VIEWS)/spica_qrs_$$view.spef $(CHAN_VIEW_DIR)/spica_chan_$$view.spef $(HANDOFF_DIR)/slice/parasitics/; \
	done
	for view in slow typical fast; do \
	  sed "s/^/$$view /" $(QRS_VIEWS)/spica_qrs_$${view}_arrival.txt; \
	done > $(HANDOFF_DIR)/slice/clock_arrival.txt
	cp $(addprefix $(CHAN_VIEW_DIR)/spica_chan,.lef .gds .v _slow.lib _typical.lib _fast.lib) $(HANDOFF_DIR)/partition/
	cp $(CHAN_SDC) $(HANDOFF_DIR)/partition/spica_chan.sdc
	{ echo "# generated by make handoff from $(QRS_VIEWS)/spica_qrs_layout.txt"; \
	  echo "# copy, partition, origin x y, box x0 y0 x1 y1 (um), orientation"; \
	  grep '^die\|^partition' $(QRS_VIEWS)/spica_qrs_layout.txt; } > $(HANDOFF_DIR)/partition/placements.txt
	{ echo "# generated by make handoff from $(QRS_VIEWS)/spica_qrs_layout.txt"; \
	  echo "# signal pins of the abstract by die edge and layer"; \
	  grep '^die\|^pins' $(QRS_VIEWS)/spica_qrs_layout.txt; } > $(HANDOFF_DIR)/slice/pins.txt
	cp $(QRS_FLOW)/htree.tcl $(HANDOFF_DIR)/htree/
	{ echo "# generated by make handoff from $(QRS_VIEWS)/spica_qrs_layout.txt and htree_*.rpt"; \
	  echo "# objects that htree.tcl finds by query, as built in the routed slice"; \
	  grep '^clock port\|^tap pin\|^htree' $(QRS_VIEWS)/spica_qrs_layout.txt; \
	  for corner in SS FF; do \
	    echo "# flat clock figures at $$corner, scripts/check_htree.tcl on the netlists and parasitics of this folder"; \
	    cat $(QRS_VIEWS)/htree_$$corner.rpt; done; } > $(HANDOFF_DIR)/htree/htree.txt
	$(CHECKS_PYTHON) scripts/handoff.py manifest $(HANDOFF_DIR) --commit "$(HANDOFF_COMMIT)" \
	  --note "layout $(QRS_VIEW_LAYOUT), partition views $(CHAN_VIEW_DIR)" \
	  --notes $(QRS_VIEWS)/logs/signoff_inputs.txt

handoff-check:
	$(CHECKS_PYTHON) scripts/handoff.py verify $(HANDOFF_DIR)

# The check must fail on its case, a folder in which one file was changed
# after the manifest was written.
HANDOFF_CASES ?= build/checks/cases

handoff-check-fails:
	mkdir -p $(HANDOFF_CASES)
	! $(CHECKS_PYTHON) scripts/handoff.py verify tests/cases/handoff_changed > $(HANDOFF_CASES)/handoff_changed.txt
	cat $(HANDOFF_CASES)/handoff_changed.txt
	grep -q '^changed  partition/spica_chan.sdc' $(HANDOFF_CASES)/handoff_changed.txt
	! $(CHECKS_PYTHON) scripts/handoff.py signed tests/cases/handoff_changed/report.json \
	  > $(HANDOFF_CASES)/handoff_signed.txt
	cat $(HANDOFF_CASES)/handoff_signed.txt
	grep -q '^changed  handoff_changed *constraints/spica_qrs.sdc' $(HANDOFF_CASES)/handoff_signed.txt

# ----------------------------------------------------------------------------
# Committed partition views
# ----------------------------------------------------------------------------

COMMITTED_VIEWS := views/spica_chan

views-update:
	mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(CHAN_VIEW_DIR)/spica_chan,.lef _slow.lib _typical.lib _fast.lib) $(COMMITTED_VIEWS)/

# ----------------------------------------------------------------------------
# Slice timing view read back
# ----------------------------------------------------------------------------

READBACK_DIR ?= build/checks/readback
ASAP7_DRIVER_LIB = $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

# $(call readback_env,CORNER,VIEW)
readback_env = READBACK_CORNER=$(1) READBACK_SDC=$(QRS_SDC) READBACK_OUT=$(READBACK_DIR) \
               READBACK_SLICE_LIB=$(QRS_VIEWS)/spica_qrs_$(2).lib \
               READBACK_ARRIVAL=$(QRS_VIEWS)/spica_qrs_$(2)_arrival.txt \
               READBACK_DRIVER_LIB=$(call ASAP7_DRIVER_LIB,$(1)) \
               READBACK_SLICE_NETLIST=$(QRS_VIEWS)/spica_qrs.v READBACK_SLICE_SPEF=$(QRS_VIEWS)/spica_qrs_$(2).spef \
               READBACK_LIBS="$(FLAT_LIBS_$(1))" READBACK_BLOCK_NETLIST=$(CHAN_VIEW_DIR)/spica_chan.v \
               READBACK_BLOCK_SPEF=$(CHAN_VIEW_DIR)/spica_chan_$(2).spef READBACK_BLOCK_SDC=$(CHAN_SDC)

# $(call readback,CORNER,VIEW): the model, then the flat slice beside it
define readback
mkdir -p $(READBACK_DIR)
env $(call readback_env,$(1),$(2)) READBACK_STEP=model $(FLAT_STA) scripts/slice_readback.tcl \
  > $(READBACK_DIR)/model_$(1).log 2>&1 || { tail -n 20 $(READBACK_DIR)/model_$(1).log; exit 1; }
env $(call readback_env,$(1),$(2)) READBACK_STEP=flat $(FLAT_STA) scripts/slice_readback.tcl \
  > $(READBACK_DIR)/flat_$(1).log 2>&1 || { tail -n 20 $(READBACK_DIR)/flat_$(1).log; exit 1; }
grep -h '^slice_readback' $(READBACK_DIR)/model_$(1).log
sed -n '/^group/,$$p' $(READBACK_DIR)/flat_$(1).log
endef

slice-readback: views-qrs
	$(call readback,SS,slow)
	$(call readback,FF,fast)

# ----------------------------------------------------------------------------
# Pictures with the spare groups
# ----------------------------------------------------------------------------

.PHONY: picture-spares

# Each level's final layout, spares and ECO cells highlighted
picture-spares: $(CHAN_BUILD)/final/spica_chan.def $(QRS_BUILD)/5_route.odb
	env FLOW_HOME=$(FLOW_HOME) PICTURE_LEFS="$(CHAN_LEFS)" PICTURE_DEF=$(CHAN_BUILD)/final/spica_chan.def \
	  PICTURE_RESOLUTION=0.06 PICTURE_PNG=runs/spica_chan_spares.png \
	  $(CHAN_VIEW) -gui flow/lib/picture_spares.tcl > $(CHAN_LOGS)/picture_spares.out 2>&1 \
	  || { tail -n 20 $(CHAN_LOGS)/picture_spares.out; exit 1; }
	grep -h '^picture:' $(CHAN_LOGS)/picture_spares.out
	env FLOW_HOME=$(FLOW_HOME) PICTURE_LEFS="$(QRS_CHAN_LEF)" PICTURE_DEF=$(QRS_BUILD)/5_route.def \
	  PICTURE_RESOLUTION=0.12 PICTURE_PNG=runs/spica_qrs_spares.png \
	  $(QRS_VIEW) -gui flow/lib/picture_spares.tcl > $(QRS_BUILD)/logs/picture_spares.log 2>&1 \
	  || { tail -n 20 $(QRS_BUILD)/logs/picture_spares.log; exit 1; }
	grep -h '^picture:' $(QRS_BUILD)/logs/picture_spares.log
