# Release 1.1 rebuilt from its release commit
#
# The commit is taken out of the repository's history with git archive
# into build/release11/, and built there by its own make eco: release 1.0,
# then release 1.1 as the functional ECO on 1.0's routed database. The
# checksum of the final database that 1.1's manifest gives must equal the
# one that the release note records. A checkout without the commit fails
# the step; so does a checksum that differs.

RELEASE11_COMMIT := 38e9703f33022419e3ec5c8f8f5f159a8be4f5c1
RELEASE11_DIR    := $(BUILD)/release11
RELEASE11_NOTE   := doc/release.rst
# The final layout of release 1.1, which the frozen check of this release
# starts from
RELEASE11_DEF    := $(RELEASE11_DIR)/build/bing_olivine_eco1/final.def
RELEASE_CHECK     = scripts/release_check.sh

.PHONY: release11 release11-sources release11-fails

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
