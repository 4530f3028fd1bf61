# The compact derivative: revision 1.4's function at SKID_DEPTH 4 on a smaller
# die. Its RTL, bench and model are revision 1.4's copy with eco/compact.patch
# applied after eco/die_enable.patch and eco/die_enable_fixes.patch, which sets
# the default depth of cdist and the bench's FIFO depth to 4 and nothing else.

COMPACT_PATCH := eco/compact.patch
COMPACT_SRC   := $(BUILD)/compact/src
COMPACT_JSON  := eco/design_compact.json

.PHONY: compact-src
compact-src:
	@if $(STAGE) fresh compact-src $(REV13_PATCH) $(REV14_PATCH) $(COMPACT_PATCH) $(REV13_BASE); then echo "compact-src: up to date"; else \
	  rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC) && cp -r rtl tb model $(COMPACT_SRC)/ && \
	  for patch in $(REV13_PATCH) $(REV14_PATCH) $(COMPACT_PATCH); do \
	    patch -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done && \
	  $(STAGE) done compact-src $(REV13_PATCH) $(REV14_PATCH) $(COMPACT_PATCH) $(REV13_BASE); fi
