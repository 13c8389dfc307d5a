# ============================================================================
# release.mk
# Rebuilds of earlier releases from their own commits
# ============================================================================

# Release table
RELEASE_TABLE := 1.0:7f33000b27d10c5aca32512f1e571b5d9f3edfd1 \
                 1.1:45a6457a0cbac6a6d96bd1ccd723b92631edcf59

RELEASE_BUILD ?= $(BUILD_DIR)/release
RELEASE_JOBS  ?= 3
RELEASES      := $(foreach entry,$(RELEASE_TABLE),$(firstword $(subst :, ,$(entry))))

release_commit = $(lastword $(subst :, ,$(filter $(1):%,$(RELEASE_TABLE))))
release_tree   = $(RELEASE_BUILD)/$(1)/tree

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# A release's tree is extracted once, with the commit in its .commit file.
# A tree without that file is refused rather than removed, since it may
# hold the build of an earlier rebuild.
define release_tree_rule
$(call release_tree,$(1))/.commit:
	@test ! -e $(call release_tree,$(1)) \
	  || { echo "release-$(1): $(call release_tree,$(1)) exists without .commit; remove it first"; exit 1; }
	rm -rf $(call release_tree,$(1)).new
	mkdir -p $(call release_tree,$(1)).new
	git archive --format=tar -o $(call release_tree,$(1)).tar $(call release_commit,$(1))
	tar -xf $(call release_tree,$(1)).tar -C $(call release_tree,$(1)).new
	rm -f $(call release_tree,$(1)).tar
	echo $(call release_commit,$(1)) > $(call release_tree,$(1)).new/.commit
	mv $(call release_tree,$(1)).new $(call release_tree,$(1))
endef
$(foreach release,$(RELEASES),$(eval $(call release_tree_rule,$(release))))

# ----------------------------------------------------------------------------
# Sign-off and hand-off of a release
# ----------------------------------------------------------------------------
# The tree's own Makefile runs in the tree, with its build folder inside it,
# as the release runs were made: its whole sign-off with the release bars,
# then its hand-off, which runs even after a failed sign-off. The logs stay
# beside the tree, and the exit status is that of the worst step.
define release_rule
release-$(1): $(call release_tree,$(1))/.commit
	@test "$$$$(cat $$<)" = $(call release_commit,$(1)) \
	  || { echo "release-$(1): the tree holds $$$$(cat $$<), not $(call release_commit,$(1))"; exit 1; }
	status=0; \
	$$(MAKE) -C $(call release_tree,$(1)) -j$(RELEASE_JOBS) signoff SIGNOFF_FLAGS=--release \
	  > $(RELEASE_BUILD)/$(1)/signoff.log 2>&1 || status=1; \
	tail -n 30 $(RELEASE_BUILD)/$(1)/signoff.log; \
	$$(MAKE) -C $(call release_tree,$(1)) handoff > $(RELEASE_BUILD)/$(1)/handoff.log 2>&1 || status=1; \
	tail -n 30 $(RELEASE_BUILD)/$(1)/handoff.log; \
	exit $$$$status

release-$(1)-tree: $(call release_tree,$(1))/.commit
endef
$(foreach release,$(RELEASES),$(eval $(call release_rule,$(release))))

.PHONY: $(foreach release,$(RELEASES),release-$(release) release-$(release)-tree)
