# ============================================================================
# proof.mk
# Property proofs on the grant path
# ============================================================================

.PHONY: proof-grant-port proof-grant-port-fails proof-head-wait proof-head-wait-fails

PROOF_BUILD := build/proof

SIGNOFF_CHECKS += proof-grant-port proof-head-wait

# Out of reset, each partition's grant port is 0 in every cycle without a
# valid grant, so a port queue never sees its own number without a grant.
proof-grant-port:
	rm -rf $(PROOF_BUILD)/grant_port_prove
	mkdir -p $(PROOF_BUILD)
	sby -f tb/grant_port.sby prove -d $(PROOF_BUILD)/grant_port_prove > $(PROOF_BUILD)/grant_port_prove.log 2>&1 \
	  || { tail -5 $(PROOF_BUILD)/grant_port_prove.log; exit 1; }
	@grep -q 'DONE (PASS' $(PROOF_BUILD)/grant_port_prove.log
	@echo "proof-grant-port: pass"

# The same property with core resets of one cycle, shorter than the
# specification allows, must give a counterexample.
proof-grant-port-fails:
	rm -rf $(PROOF_BUILD)/grant_port_fails
	mkdir -p $(PROOF_BUILD)
	sby -f tb/grant_port.sby fails -d $(PROOF_BUILD)/grant_port_fails > $(PROOF_BUILD)/grant_port_fails.log 2>&1; \
	  status=$$?; test $$status -eq 2 || { tail -5 $(PROOF_BUILD)/grant_port_fails.log; exit 1; }
	@grep -q 'DONE (FAIL' $(PROOF_BUILD)/grant_port_fails.log
	@grep 'Assert failed' $(PROOF_BUILD)/grant_port_fails.log | head -1
	@echo "proof-grant-port-fails: pass (counterexample found)"

# A port's head register never waits: a waiting prefetch is issued its
# delayed read in the cycle it waits, so slice control survivor 94, which
# sits on the head's copy of that condition, changes no output.
proof-head-wait:
	rm -rf $(PROOF_BUILD)/head_wait_prove
	mkdir -p $(PROOF_BUILD)
	sby -f tb/head_wait.sby prove -d $(PROOF_BUILD)/head_wait_prove > $(PROOF_BUILD)/head_wait_prove.log 2>&1 \
	  || { tail -5 $(PROOF_BUILD)/head_wait_prove.log; exit 1; }
	@grep -q 'DONE (PASS' $(PROOF_BUILD)/head_wait_prove.log
	@echo "proof-head-wait: pass"

# Without the descriptor store's issue rule the same property must give a
# counterexample.
proof-head-wait-fails:
	rm -rf $(PROOF_BUILD)/head_wait_fails
	mkdir -p $(PROOF_BUILD)
	sby -f tb/head_wait.sby fails -d $(PROOF_BUILD)/head_wait_fails > $(PROOF_BUILD)/head_wait_fails.log 2>&1; \
	  status=$$?; test $$status -eq 2 || { tail -5 $(PROOF_BUILD)/head_wait_fails.log; exit 1; }
	@grep -q 'DONE (FAIL' $(PROOF_BUILD)/head_wait_fails.log
	@grep 'Assert failed' $(PROOF_BUILD)/head_wait_fails.log | head -1
	@echo "proof-head-wait-fails: pass (counterexample found)"
