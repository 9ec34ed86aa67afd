# ============================================================================
# revision_b.mk : revision B sources from the ECO patches
# ============================================================================

# Revision B is revision A's rtl/ and tb/ with every eco/*.rtl.patch and then
# every eco/*.tb.patch applied, each group in name order. The copy is keyed on
# the content of its inputs like the flow's stages, so it is rebuilt when a
# source or a patch changes and never for a new date alone.
REVB             := build/revb
revb_inputs       = $(wildcard rtl/*/* tb/* eco/*.patch) flow/revision_b.mk
revb_key         := $(call content_key,revb,$(revb_inputs))
revb_stamp       := $(REVB)/stamps/sources.$(revb_key)
revb_patches      = $(sort $(wildcard eco/*.rtl.patch)) $(sort $(wildcard eco/*.tb.patch))

.PHONY: revb-sources
revb-sources: $(revb_stamp)

# A hunk that needs fuzz is rejected, and a reject stops the copy. The bench
# reads its directed cases from tests/cases/ at the project root, where it
# runs, so they are not copied.
$(revb_stamp):
	rm -rf $(REVB)/rtl $(REVB)/tb $(REVB)/stamps
	mkdir -p $(REVB)/stamps
	cp -r rtl tb $(REVB)/
	for patch in $(revb_patches); do \
	  echo "revb-sources: $$patch"; \
	  patch -d $(REVB) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@
