# Releases 1.1 and 1.2 rebuilt from their release commits
#
# Each commit is taken out of the repository's history with git worktree
# into a folder of its own under build/ and built there by its own make:
# release 1.1 by make eco (release 1.0, then 1.1 as the functional ECO on
# 1.0's routed database), release 1.2 by make handoff (the routed layout,
# every view and the manifest). The checksum of the final database that the
# manifest gives must equal the one that the release note records. A
# checkout without the commit fails the step; so does a checksum that
# differs.

RELEASE11_COMMIT := 38e9703f33022419e3ec5c8f8f5f159a8be4f5c1
RELEASE11_DIR    := $(BUILD)/release11
RELEASE11_NOTE   := doc/release.rst
# The final layout of release 1.1, which the frozen check of this release
# starts from
RELEASE11_DEF    := $(RELEASE11_DIR)/build/bing_olivine_eco1/final.def
RELEASE_CHECK     = scripts/release_check.sh

.PHONY: release11 release11-sources release11-fails release12 release12-sources release12-fails

release11: $(RELEASE11_DIR)/checked

release11-sources: $(RELEASE11_DIR)/.extracted-$(RELEASE11_COMMIT)

# Taken anew only when the commit changes
$(RELEASE11_DIR)/.extracted-$(RELEASE11_COMMIT):
	$(RELEASE_CHECK) extract $(RELEASE11_COMMIT) $(RELEASE11_DIR)
	@touch $@

$(RELEASE11_DIR)/checked: $(RELEASE11_DIR)/.extracted-$(RELEASE11_COMMIT) $(RELEASE11_NOTE) $(RELEASE_CHECK) FORCE
	$(MAKE) --no-print-directory -C $(RELEASE11_DIR) eco
	$(RELEASE_CHECK) compare $(RELEASE11_DIR)/build/bing_olivine_eco1/MANIFEST.rst $(RELEASE11_NOTE) 1.1
	@touch $@

# The step must fail on a commit that the history does not hold, and on a
# manifest whose checksum differs from the release note's
release11-fails:
	@mkdir -p $(BUILD)/tests
	@if $(RELEASE_CHECK) extract 0000000000000000000000000000000000000000 $(BUILD)/tests/no_commit \
	  > $(BUILD)/tests/no_commit.log 2>&1; then \
	  echo "release11-fails: the step took a commit that does not exist" >&2; exit 1; \
	  else tail -1 $(BUILD)/tests/no_commit.log; fi
	@if $(RELEASE_CHECK) compare tests/cases/other_checksum.rst $(RELEASE11_NOTE) 1.1 \
	  > $(BUILD)/tests/other_checksum.log 2>&1; then \
	  echo "release11-fails: the step passed a manifest with another checksum" >&2; exit 1; \
	  else tail -1 $(BUILD)/tests/other_checksum.log; fi
	@echo "release11-fails: the step failed both bad inputs, as it must"

# Release 1.2 takes over an hour to build, so make signoff does not run it
RELEASE12_COMMIT  := f01a97e7315a98896d890000d1cb48c1e87ffbd2
RELEASE12_DIR     := $(BUILD)/release12
RELEASE12_NOTE    := doc/release.rst
RELEASE12_RESULTS ?= $(RELEASE12_DIR)/build/orfs/results/ihp-sg13g2/bing_olivine/base
# The final layout of release 1.2, which the cell table compares with
RELEASE12_DEF     ?= $(RELEASE12_RESULTS)/6_final.def

release12: $(RELEASE12_DIR)/checked

release12-sources: $(RELEASE12_DIR)/.extracted-$(RELEASE12_COMMIT)

$(RELEASE12_DIR)/.extracted-$(RELEASE12_COMMIT):
	$(RELEASE_CHECK) extract $(RELEASE12_COMMIT) $(RELEASE12_DIR)
	@touch $@

$(RELEASE12_DIR)/checked: $(RELEASE12_DIR)/.extracted-$(RELEASE12_COMMIT) $(RELEASE12_NOTE) $(RELEASE_CHECK) FORCE
	$(MAKE) --no-print-directory -C $(RELEASE12_DIR) handoff
	$(RELEASE_CHECK) compare $(RELEASE12_DIR)/build/bing_olivine/MANIFEST.rst $(RELEASE12_NOTE) 1.2
	@touch $@

$(RELEASE12_DEF):
	@echo "$@ is missing: make release12 builds the final layout of release 1.2" >&2; exit 1

# The compare step must fail on a manifest with another checksum, and for
# that reason, not for a release note that it cannot read
release12-fails:
	@mkdir -p $(BUILD)/tests
	@if $(RELEASE_CHECK) compare tests/cases/other_checksum.rst $(RELEASE12_NOTE) 1.2 \
	  > $(BUILD)/tests/other_checksum12.log 2>&1; then \
	  echo "release12-fails: the step passed a manifest with another checksum" >&2; exit 1; fi
	@tail -1 $(BUILD)/tests/other_checksum12.log
	@if grep -q 'release 1.2 built with final database 0\{32\}, the release note records [0-9a-f]\{32\}$$' \
	  $(BUILD)/tests/other_checksum12.log; then \
	  echo "release12-fails: the step failed the manifest with another checksum, as it must"; \
	  else echo "release12-fails: the step stopped for another reason" >&2; exit 1; fi

# Release 1.3, whose final database the ECOs of release 1.6 change
RELEASE13_COMMIT  := 67bd49becea65d78b3b4710277f611cdfd7daffc
RELEASE13_DIR     := $(BUILD)/release13
RELEASE13_NOTE    := doc/release.rst
RELEASE13_RESULTS ?= $(RELEASE13_DIR)/build/orfs/results/ihp-sg13g2/bing_olivine/base
RELEASE13_HANDOFF ?= $(RELEASE13_DIR)/build/bing_olivine

.PHONY: release13 release13-sources release13-fails

release13: $(RELEASE13_DIR)/checked

release13-sources: $(RELEASE13_DIR)/.extracted-$(RELEASE13_COMMIT)

$(RELEASE13_DIR)/.extracted-$(RELEASE13_COMMIT):
	$(RELEASE_CHECK) extract $(RELEASE13_COMMIT) $(RELEASE13_DIR)
	@touch $@

$(RELEASE13_DIR)/checked: $(RELEASE13_DIR)/.extracted-$(RELEASE13_COMMIT) $(RELEASE13_NOTE) $(RELEASE_CHECK) FORCE
	$(MAKE) --no-print-directory -C $(RELEASE13_DIR) handoff
	$(RELEASE_CHECK) compare $(RELEASE13_HANDOFF)/MANIFEST.rst $(RELEASE13_NOTE) 1.3
	@touch $@

$(RELEASE13_RESULTS)/6_final.odb $(RELEASE13_HANDOFF)/final.def $(RELEASE13_HANDOFF)/final.gds:
	@echo "$@ is missing: make release13 builds the final layout of release 1.3" >&2; exit 1

# The step must fail on a commit that the history does not hold and on a
# manifest with another checksum, each for that reason
release13-fails:
	@mkdir -p $(BUILD)/tests
	@if $(RELEASE_CHECK) extract 0000000000000000000000000000000000000000 $(BUILD)/tests/no_commit13 \
	  > $(BUILD)/tests/no_commit13.log 2>&1; then \
	  echo "release13-fails: the step took a commit that does not exist" >&2; exit 1; fi
	@tail -1 $(BUILD)/tests/no_commit13.log
	@grep -q 'the history does not hold commit 0\{40\}$$' $(BUILD)/tests/no_commit13.log || \
	  { echo "release13-fails: the step stopped for another reason on the missing commit" >&2; exit 1; }
	@if $(RELEASE_CHECK) compare tests/cases/other_checksum.rst $(RELEASE13_NOTE) 1.3 \
	  > $(BUILD)/tests/other_checksum13.log 2>&1; then \
	  echo "release13-fails: the step passed a manifest with another checksum" >&2; exit 1; fi
	@tail -1 $(BUILD)/tests/other_checksum13.log
	@grep -q 'release 1.3 built with final database 0\{32\}, the release note records bafe75be940e9949bf517ed54741d24a$$' \
	  $(BUILD)/tests/other_checksum13.log || \
	  { echo "release13-fails: the step stopped for another reason on the other checksum" >&2; exit 1; }
	@echo "release13-fails: the step failed the missing commit and the other checksum, as it must"
