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

.PHONY: model model-tool

# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

model-tool:
	command -v rumur >/dev/null 2>&1 || (apt-get update && apt-get install -y rumur)

# ----------------------------------------------------------------------------
# Design runs
# ----------------------------------------------------------------------------

# Each run must end in "No error found" within the time limit.
$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/%.m | model-tool
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	! grep "hit 0 times" $(MODEL_BUILD)/$*.log
	grep "rules fired in" $(MODEL_BUILD)/$*.log
	touch $@

# ----------------------------------------------------------------------------
# Must-fail runs
# ----------------------------------------------------------------------------

# $(1) run name, $(2) model, $(3) fault, $(4) message that must appear,
# $(5) extra sed edits, $(6) run to wait for. Runs are chained so that only
# one verifier holds the threads at a time, even under make -j.
define model_fault
MODEL_CAUGHT += $(MODEL_BUILD)/$(1).caught
$(MODEL_BUILD)/$(1).caught: $(MODEL_DIR)/$(2).m | model-tool $(6)
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FAULT *: 0;/  FAULT       : $(3);/' $(5) $$< > $(MODEL_BUILD)/$(1).m
	grep -q '^  FAULT *: $(3);' $(MODEL_BUILD)/$(1).m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	! timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -F '$(4)' $(MODEL_BUILD)/$(1).log
	touch $$@
endef

MODEL_NO_PROGRESS := -e '/^invariant "progress while/,/protocol_can_move/d'
MODEL_RELEASE_12  := -e 's/^  RELEASE *: 13;/  RELEASE     : 12;/'

MODEL_MSG  := $(MODEL_BUILD)/credit_messages
MODEL_PIPE := $(MODEL_BUILD)/grant_pipeline
MODEL_TURN := $(MODEL_BUILD)/shared_ports

$(eval $(call model_fault,credit_messages_f1,credit_messages,1,invariant "credit conservation" failed,,$(MODEL_TURN).pass))
$(eval $(call model_fault,credit_messages_f2,credit_messages,2,invariant "every granted beat has a stored beat" failed,,$(MODEL_MSG)_f1.caught))
$(eval $(call model_fault,credit_messages_f3,credit_messages,3,invariant "every granted beat has a stored beat" failed,,$(MODEL_MSG)_f2.caught))
$(eval $(call model_fault,credit_messages_f4,credit_messages,4,invariant "credit conservation" failed,,$(MODEL_MSG)_f3.caught))
$(eval $(call model_fault,credit_messages_f5,credit_messages,5,invariant "progress while beats wait on an enabled port" failed,,$(MODEL_MSG)_f4.caught))
$(eval $(call model_fault,credit_messages_f5_live,credit_messages,5,liveness property "slice drains" violated,$(MODEL_NO_PROGRESS),$(MODEL_MSG)_f5.caught))
$(eval $(call model_fault,credit_messages_f6,credit_messages,6,overtook,,$(MODEL_MSG)_f5_live.caught))

$(eval $(call model_fault,grant_pipeline_f1,grant_pipeline,1,eligibility lags the credit count,,$(MODEL_MSG)_f6.caught))
$(eval $(call model_fault,grant_pipeline_f2,grant_pipeline,2,every beat count has a stored,,$(MODEL_PIPE)_f1.caught))
$(eval $(call model_fault,grant_pipeline_f3,grant_pipeline,3,two stations hold a beat for one port,,$(MODEL_PIPE)_f2.caught))
$(eval $(call model_fault,grant_pipeline_f4,grant_pipeline,4,one port granted to two partitions,,$(MODEL_PIPE)_f3.caught))
$(eval $(call model_fault,grant_pipeline_f5,grant_pipeline,5,outstanding count above the port credit,,$(MODEL_PIPE)_f4.caught))
$(eval $(call model_fault,grant_pipeline_f6,grant_pipeline,6,invariant "progress while beats wait on an enabled port" failed,,$(MODEL_PIPE)_f5.caught))
$(eval $(call model_fault,grant_pipeline_f7,grant_pipeline,7,overtook,,$(MODEL_PIPE)_f6.caught))

$(eval $(call model_fault,shared_ports_r12,shared_ports,0,port left idle during a turn,$(MODEL_RELEASE_12),$(MODEL_PIPE)_f7.caught))
$(eval $(call model_fault,shared_ports_f1,shared_ports,1,first choice denied twice in a row,,$(MODEL_TURN)_r12.caught))

# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------

$(MODEL_PIPE).pass: | $(MODEL_MSG).pass
$(MODEL_TURN).pass: | $(MODEL_PIPE).pass

model: $(MODEL_MSG).pass $(MODEL_PIPE).pass $(MODEL_TURN).pass $(MODEL_CAUGHT)
	@echo "model: 3 models passed, $(words $(MODEL_CAUGHT)) faults caught"
