# ============================================================================
# release.mk
# Earlier releases rebuilt from their commits
# ============================================================================

.PHONY: release-1.0 release-1.2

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

# ----------------------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------------------

# Release 1.2 is an ECO chain on release 1.0's layouts, so its commit's own
# make signoff rebuilds release 1.0 from that commit's history, applies the
# ECOs of releases 1.1 and 1.2 and judges the result at both levels. It runs
# in a clone of this repository checked out at the release commit. make
# release-1.2 RELEASE_1_2_FLAGS=--release applies the release bars.
RELEASE_1_2       := 56cedaa
RELEASE_1_2_DIR   := build/release-1.2
RELEASE_1_2_TREE  := $(RELEASE_1_2_DIR)/src
RELEASE_1_2_FLAGS ?=

release-1.2:
	git cat-file -e $(RELEASE_1_2)^{commit} \
	  || { echo "release 1.2 needs the release commit $(RELEASE_1_2) in the clone's history"; exit 1; }
	if [ ! -d $(RELEASE_1_2_TREE)/.git ]; then \
	  rm -rf $(RELEASE_1_2_TREE) && mkdir -p $(RELEASE_1_2_DIR) \
	  && git clone --quiet --shared --no-checkout . $(RELEASE_1_2_TREE); fi
	git -C $(RELEASE_1_2_TREE) checkout --quiet --detach $$(git rev-parse $(RELEASE_1_2)^{commit})
	cd $(RELEASE_1_2_TREE) && env -u MAKEFLAGS -u MAKELEVEL \
	  $(MAKE) signoff SIGNOFF_FLAGS="$(RELEASE_1_2_FLAGS)" > ../signoff.log 2>&1; status=$$?; \
	  grep -h '^SIGNOFF \|^signoff [0-9]\|: pass\|FAIL' ../signoff.log; exit $$status
