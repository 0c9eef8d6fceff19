# ============================================================================
# Makefile
# Spica-QRS build, continuous integration and sign-off
# ============================================================================

# Content stamps: a rule on FORCE runs $(call content_stamp,STAMP,FILES,TEXT),
# which rewrites STAMP only when the sha256 of FILES or TEXT changes.

SHELL := /bin/bash

.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:
.PHONY: FORCE ci ci-layouts signoff layouts synth-chan synth-qrs equiv-chan equiv-chan-placed equiv-chan-final \
        function-chan function-qrs early-chan early-qrs

content_stamp = mkdir -p $(dir $(1)) \
  && { sha256sum $(2) && echo '$(strip $(3))' | sha256sum; } > $(1).new \
  && { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); } \
  || { rm -f $(1).new; false; }

FORCE:

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
include flow/release.mk
-include $(wildcard flow/*/block.mk)
-include $(wildcard scripts/*.mk)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

PACKAGE   := rtl/spica_pkg.sv
LIB_RTL   := $(sort $(wildcard rtl/lib/*.sv))
CHAN_RTL  := $(PACKAGE) $(LIB_RTL) $(sort $(wildcard rtl/chan_*.sv)) rtl/spica_chan.sv
SPINE_RTL := $(sort $(wildcard rtl/spine_*.sv)) rtl/spica_qrs.sv
QRS_RTL   := $(CHAN_RTL) $(SPINE_RTL)

CHAN_SDC  := constraints/spica_chan.sdc
QRS_SDC   := constraints/spica_qrs.sdc

# Partition views for the top, from the partition's layout
CHAN_VIEW_LIB ?= build/spica_chan/views/spica_chan_slow.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-chan: build/spica_chan/1_synth.v
synth-qrs:  build/spica_qrs/1_synth.v

build/spica_chan/synth.sha256: FORCE
	@$(call content_stamp,$@,$(CHAN_RTL) $(CHAN_SDC) $(SYNTH_SCRIPTS),$(SYNTH_VERSION) $(SYNTH_VT))

build/spica_chan/1_synth.v: build/spica_chan/synth.sha256
	$(call SYNTH,spica_chan,build/spica_chan,$(CHAN_RTL),$(CHAN_SDC),,)

# The top takes the partition as a black box until its timing view exists.
QRS_BLOCK_LIB := $(wildcard $(CHAN_VIEW_LIB))
QRS_BLACKBOX  := $(if $(QRS_BLOCK_LIB),,spica_chan)

build/spica_qrs/synth.sha256: FORCE
	@$(call content_stamp,$@,$(QRS_RTL) $(QRS_SDC) $(SYNTH_SCRIPTS) $(QRS_BLOCK_LIB),$(SYNTH_VERSION) $(SYNTH_VT))

build/spica_qrs/1_synth.v: build/spica_qrs/synth.sha256
	$(call SYNTH,spica_qrs,build/spica_qrs,$(QRS_RTL),$(QRS_SDC),$(QRS_BLACKBOX),$(QRS_BLOCK_LIB))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

equiv-chan: build/spica_chan/1_synth.v
	$(call EQUIV,spica_chan,$(CHAN_RTL),$<,build/spica_chan/synth_stages,build/spica_chan/equiv,core_clk)

# CHAN_GPL_NETLIST comes from the partition's layout package.
equiv-chan-placed: build/spica_chan/1_synth.v
	test -n "$(CHAN_GPL_NETLIST)" && test -f "$(CHAN_GPL_NETLIST)"
	$(call EQUIV,spica_chan,$(CHAN_RTL),$(CHAN_GPL_NETLIST),build/spica_chan/synth_stages,build/spica_chan/equiv_placed,core_clk)

# The final partition, spares and all
equiv-chan-final: build/spica_chan/1_synth.v build/spica_chan/6_final.odb
	$(call EQUIV,spica_chan,$(CHAN_RTL),build/spica_chan/final/spica_chan.v,build/spica_chan/synth_stages,build/spica_chan/equiv_final,core_clk)

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

SIGNOFF := signoff

# The bench passes and the RTL is frozen, so CI judges coverage and mutants
# too; make ci CI_MUTANTS=0 leaves both out for a quick local run.
CI_MUTANTS  ?= 1
CI_FUNCTION := lock,design,bench$(if $(filter 1,$(CI_MUTANTS)),$(comma)coverage$(comma)mutants)

function-chan:
	$(SIGNOFF) run signoff/spica_chan.toml --only $(CI_FUNCTION) --out build/signoff/spica_chan.function

function-qrs:
	$(SIGNOFF) run signoff/spica_qrs.toml --only $(CI_FUNCTION) --out build/signoff/spica_qrs.function

# The partition's constraints and taps are judged on its global placement,
# which has its scan ports.
CHAN_EARLY_DEF ?= $(CHAN_GPL_DEF)

early-chan:
	test -f "$(CHAN_EARLY_DEF)"
	$(SIGNOFF) run signoff/spica_chan.toml --early $(CHAN_EARLY_DEF) --out build/signoff/spica_chan.early

# The top is judged with the committed partition views, so that paths into
# and out of the copies are timed without a partition layout.
CHAN_EARLY_VIEWS ?= views/spica_chan

early-qrs: build/spica_qrs/1_synth.v
	$(SIGNOFF) run signoff/spica_qrs.toml --early $< -D chan=$(CHAN_EARLY_VIEWS) --out build/signoff/spica_qrs.early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The bench, coverage and mutants run beside the partition's flow through
# detailed placement, which the floorplan check reads. The top is only
# synthesized. No rule reads a routed layout.
ci:
	$(MAKE) -j3 function-chan function-qrs ci-layouts

# One target at a time, so that the layout sessions keep to their threads
ci-layouts:
	$(MAKE) -j1 synth-chan
	$(MAKE) -j1 place-chan
	$(MAKE) -j1 equiv-chan-placed
	$(MAKE) -j1 synth-qrs
	$(MAKE) -j1 early-chan early-qrs
	$(MAKE) -j1 check-floorplan

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The top is synthesized again once the partition's views exist, so that it
# reads them as a library cell. Layout packages add their own checks to
# SIGNOFF_CHECKS.
CHAN_LAYOUT    ?= gds-chan
QRS_LAYOUT     ?= gds-qrs
SIGNOFF_CHECKS += check-floorplan check-channels check-htree

# A release run records its figures: make signoff SIGNOFF_FLAGS=--record
SIGNOFF_FLAGS  ?=

# Every level is built from its RTL, and judged even when one fails; the
# target fails at the end.
signoff: layouts
	status=0; \
	$(SIGNOFF) run signoff/spica_chan.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/spica_qrs.toml $(SIGNOFF_FLAGS) || status=1; \
	$(if $(strip $(SIGNOFF_CHECKS)),$(MAKE) -k $(SIGNOFF_CHECKS) || status=1;) \
	exit $$status

layouts:
	$(MAKE) synth-chan
	$(MAKE) $(CHAN_LAYOUT)
	$(MAKE) synth-qrs
	$(MAKE) $(QRS_LAYOUT)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# make handoff packs what make signoff built into build/handoff with its
# manifest; make views-update copies the partition's views into views/.
include flow/handoff.mk
