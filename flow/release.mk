# ============================================================================
# release.mk
# Release 1.0 rebuilt from its commit
# ============================================================================

.PHONY: release-1.0

# ----------------------------------------------------------------------------
# Release 1.0
# ----------------------------------------------------------------------------

# Both layouts of release 1.0 are rebuilt from the release commit by that
# commit's own make, in about four minutes, and their checksums must equal
# the ones recorded from the release build (flow/release-1.0.sha256).
RELEASE_1_0       := abdffaeb4570a44e5523ff9e4742e47a87a625c1
RELEASE_1_0_DIR   := build/release-1.0
RELEASE_1_0_TREE  := $(RELEASE_1_0_DIR)/src
RELEASE_1_0_STAMP := $(RELEASE_1_0_DIR)/identity

release-1.0: $(RELEASE_1_0_STAMP)

$(RELEASE_1_0_DIR)/checksums.sha256: FORCE
	@$(call content_stamp,$@,flow/release-1.0.sha256,$(RELEASE_1_0))

$(RELEASE_1_0_STAMP): $(RELEASE_1_0_DIR)/checksums.sha256
	git cat-file -e $(RELEASE_1_0)^{commit} \
	  || { echo "release 1.0 needs the release commit $(RELEASE_1_0) in the clone's history"; exit 1; }
	rm -rf $(RELEASE_1_0_TREE)
	mkdir -p $(RELEASE_1_0_TREE)
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_TREE)
	cd $(RELEASE_1_0_TREE) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) synth-chan > ../build.log 2>&1 \
	  && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) gds-chan >> ../build.log 2>&1 \
	  && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) synth-qrs >> ../build.log 2>&1 \
	  && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) gds-qrs >> ../build.log 2>&1 \
	  || { tail -n 30 ../build.log; exit 1; }
	cd $(RELEASE_1_0_TREE) && sha256sum -c $(CURDIR)/flow/release-1.0.sha256
	touch $@

