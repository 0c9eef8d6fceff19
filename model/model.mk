# ============================================================================
# model.mk
# Murphi protocol models, run outside CI
# ============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   := $(MODEL_DIR)/../build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_RUMUR   := rumur --quiet --deadlock-detection stuck --threads $(MODEL_THREADS)
MODEL_CC      := cc -O2 -mcx16

.PHONY: model model-tool model-verifiers

# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

model-tool:
	command -v rumur >/dev/null 2>&1 || (apt-get update && apt-get install -y rumur)

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

# Each run checks a copy of a model with some constants set (NAME=VALUE) and
# further sed edits. A constant that is not found stops the build, so that a
# renamed one cannot leave the copy checking the design by mistake.
model_key   = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))
model_sed   = $(foreach set,$(1),-e 's/^  $(call model_key,$(set)) *: [0-9]*;/  $(call model_key,$(set)) : $(call model_value,$(set));/')
model_grep  = $(foreach set,$(1),&& grep -q '^  $(call model_key,$(set)) : $(call model_value,$(set));' $(2))

# $(1) run, $(2) model, $(3) constants, $(4) further sed edits
define model_verifier
MODEL_VERIFIERS += $(MODEL_BUILD)/$(1)
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$(2).m $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(call model_sed,$(3)) $(4) $$< > $$@.new $(call model_grep,$(3),$$@.new)
	mv $$@.new $$@
$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m | model-tool
	$(MODEL_RUMUR) --output $$@.c $$<
	$(MODEL_CC) -o $$@ $$@.c -lpthread
endef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Runs are chained so that one verifier at a time holds the threads. A
# design run must end in "No error found" and hit every cover. A must-fail
# run must stop on its message.
MODEL_LAST :=

# $(1) run, $(2) model, $(3) constants, $(4) further sed edits
define model_pass
$(call model_verifier,$(1),$(2),$(3),$(4))
MODEL_RESULTS += $(MODEL_BUILD)/$(1).pass
$(MODEL_BUILD)/$(1).pass: $(MODEL_BUILD)/$(1) | $(MODEL_LAST)
	timeout $(MODEL_LIMIT) $$< > $$<.log 2>&1
	grep -q "No error found" $$<.log
	! grep "hit 0 times" $$<.log
	grep "rules fired in" $$<.log
	touch $$@
MODEL_LAST := $(MODEL_BUILD)/$(1).pass
endef

# $(1) run, $(2) model, $(3) constants, $(4) message, $(5) further sed edits
define model_fail
$(call model_verifier,$(1),$(2),$(3),$(5))
MODEL_RESULTS += $(MODEL_BUILD)/$(1).caught
$(MODEL_BUILD)/$(1).caught: $(MODEL_BUILD)/$(1) | $(MODEL_LAST)
	! timeout $(MODEL_LIMIT) $$< > $$<.log 2>&1
	grep -F '$(4)' $$<.log
	grep "rules fired in" $$<.log
	touch $$@
MODEL_LAST := $(MODEL_BUILD)/$(1).caught
endef

MODEL_NO_PROGRESS := -e '/^invariant "progress while/,/protocol_can_move/d'
MODEL_NO_TURN     := -e '/^    -- The port of a turn stays busy/,/^    end;/d'
MODEL_THREE       := PARTITIONS=3 QUANTUM_MAX=2
MODEL_TWO_PORTS   := PARTITIONS=3 PORTS=2 QUANTUM_MAX=4
MODEL_FOUR_PORTS  := PARTITIONS=3 PORTS=4 QUANTUM_MAX=1
MODEL_SINGLE      := ALLOCATOR=20

model_no_cover = -e '/^cover "$(1)/,/^  end;/d'

# The two-stage allocator reaches neither of these covers at the sizes run.
# A partition that loses to an equal while another of its queues holds
# deficit is always granted some port, and gnt_lost, now never sent with
# gnt_keep, marks the queue outranked as well, which aging leaves marked.
MODEL_NEW_COVERS  := $(call model_no_cover,a turn lost to an equal given up) \
                     $(call model_no_cover,a losing mark dropped)

# Two partitions cannot reach these covers. One that loses to a stream has
# no equal to lose to, and a partition left without a grant never trails a
# holder that may move.
MODEL_TWO_COVERS  := $(MODEL_NEW_COVERS) \
                     $(call model_no_cover,a turn lost to an equal kept with an outranked) \
                     $(call model_no_cover,a holder displaced)

# With two ports for three partitions no port is left open to move to, and
# no partition that loses to an equal is granted its other port while that
# queue holds deficit.
MODEL_TWO_PORTS_COVERS := $(MODEL_NEW_COVERS) \
                          $(call model_no_cover,a turn lost to an equal kept while) \
                          $(call model_no_cover,a holder displaced) \
                          $(call model_no_cover,a partition steered)

# design
$(eval $(call model_pass,credit_messages,credit_messages,))
$(eval $(call model_pass,grant_pipeline,grant_pipeline,))
$(eval $(call model_pass,shared_ports,shared_ports,,$(MODEL_TWO_COVERS)))
$(eval $(call model_pass,shared_ports_two_ports,shared_ports,$(MODEL_TWO_PORTS),$(MODEL_TWO_PORTS_COVERS)))
$(eval $(call model_pass,shared_ports_three,shared_ports,$(MODEL_THREE),$(MODEL_NEW_COVERS)))

# message model faults
$(eval $(call model_fail,credit_messages_f1,credit_messages,FAULT=1,invariant "credit conservation" failed))
$(eval $(call model_fail,credit_messages_f2,credit_messages,FAULT=2,invariant "every granted beat has a stored beat" failed))
$(eval $(call model_fail,credit_messages_f3,credit_messages,FAULT=3,invariant "every granted beat has a stored beat" failed))
$(eval $(call model_fail,credit_messages_f4,credit_messages,FAULT=4,invariant "credit conservation" failed))
$(eval $(call model_fail,credit_messages_f5,credit_messages,FAULT=5,invariant "progress while beats wait on an enabled port" failed))
$(eval $(call model_fail,credit_messages_f5_live,credit_messages,FAULT=5,liveness property "slice drains" violated,$(MODEL_NO_PROGRESS)))
$(eval $(call model_fail,credit_messages_f6,credit_messages,FAULT=6,overtook))

# pipeline model faults
$(eval $(call model_fail,grant_pipeline_f1,grant_pipeline,FAULT=1,eligibility lags the credit count))
$(eval $(call model_fail,grant_pipeline_f2,grant_pipeline,FAULT=2,every beat count has a stored))
$(eval $(call model_fail,grant_pipeline_f3,grant_pipeline,FAULT=3,two stations hold a beat for one port))
$(eval $(call model_fail,grant_pipeline_f4,grant_pipeline,FAULT=4,one port granted to two partitions))
$(eval $(call model_fail,grant_pipeline_f5,grant_pipeline,FAULT=5,outstanding count above the port credit))
$(eval $(call model_fail,grant_pipeline_f6,grant_pipeline,FAULT=6,invariant "progress while beats wait on an enabled port" failed))
$(eval $(call model_fail,grant_pipeline_f7,grant_pipeline,FAULT=7,overtook))

# shared-port rules of earlier releases, faults and the fill statement, on
# the single-stage allocator of release 2.0
$(eval $(call model_fail,shared_ports_r12,shared_ports,RELEASE=12 FILL_RULE=12 $(MODEL_SINGLE),port left idle during a turn))
$(eval $(call model_fail,shared_ports_a2,shared_ports,RELEASE=13 FILL_RULE=12 $(MODEL_SINGLE) $(MODEL_FOUR_PORTS),port of three partitions left idle during a turn))
$(eval $(call model_fail,shared_ports_f1,shared_ports,FAULT=1 $(MODEL_SINGLE),kept first choice not served within one rotation))
$(eval $(call model_fail,shared_ports_f2,shared_ports,FAULT=2 $(MODEL_SINGLE) $(MODEL_THREE),kept first choice not served within one rotation))
$(eval $(call model_fail,shared_ports_f3,shared_ports,FAULT=3 $(MODEL_SINGLE) $(MODEL_TWO_PORTS),queue waited past its bound))
$(eval $(call model_fail,shared_ports_f4,shared_ports,FAULT=4 $(MODEL_SINGLE),port left idle during a turn))
$(eval $(call model_fail,shared_ports_fill12,shared_ports,FILL_RULE=12 $(MODEL_SINGLE) $(MODEL_THREE),waiting partition left without a port))
$(eval $(call model_fail,shared_ports_fill,shared_ports,FILL_CHECK=2 $(MODEL_SINGLE) $(MODEL_FOUR_PORTS),waiting partition left without a port))

# Without aging a queue starves at three partitions and three ports. The turn
# check is taken out, because the idle cycle of finding DR-49 comes first on
# the single-stage allocator.
$(eval $(call model_fail,shared_ports_f5,shared_ports,FAULT=5 $(MODEL_SINGLE) $(MODEL_THREE),queue waited past its bound,$(MODEL_NO_TURN)))

# finding DR-49 on the single-stage allocator
$(eval $(call model_fail,shared_ports_three_r20,shared_ports,$(MODEL_SINGLE) $(MODEL_THREE),port left idle during a turn))

# faults of the two-stage allocator
$(eval $(call model_fail,shared_ports_f6,shared_ports,FAULT=6,kept first choice not served within the lag bound))
$(eval $(call model_fail,shared_ports_f8,shared_ports,FAULT=8 $(MODEL_THREE),moves granted one port to two partitions))

# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------

# The verifiers are compiled four at a time before the runs start.
model-verifiers: $(MODEL_VERIFIERS)

model: | model-tool
	$(MAKE) --no-print-directory -j$(MODEL_THREADS) model-verifiers
	$(MAKE) --no-print-directory $(MODEL_RESULTS)
	@echo "model: $(words $(filter %.pass,$(MODEL_RESULTS))) design runs passed, $(words $(filter %.caught,$(MODEL_RESULTS))) must-fail runs stopped on their checks"
