# =============================================================================
# bench_sources.mk: bench copy with its patches
# =============================================================================

# The bench files under tb/ are locked. The bench of the design is that copy
# with the patches below applied in order, under build/src, which the design
# descriptions name. The RTL is copied beside it, because the unit bench and
# the derivative's copy read both from one folder.
SRC           := build/src
BENCH_PATCHES := eco/tb.patch tb/repairs.patch
SRC_RTL       := $(addprefix $(SRC)/,$(RTL))

.PHONY: sources

INPUTS_sources = $(RTL) $(sort $(wildcard tb/*.sv tb/macros/*.v)) $(BENCH_PATCHES)

# The copy is made beside the old one and replaces it only when it differs,
# because a sign-off or bench run may be reading the old one.
$(SRC)/patched: $(BUILD)/stamps/sources.sha
	rm -rf $(SRC).new
	mkdir -p $(SRC).new
	cp -r rtl tb $(SRC).new/
	for patch in $(BENCH_PATCHES); do \
	    patch -d $(SRC).new -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	if diff -r -q -x patched $(SRC) $(SRC).new > /dev/null 2>&1; then \
	    rm -rf $(SRC).new; \
	else \
	    rm -rf $(SRC) && mv $(SRC).new $(SRC); \
	fi
	touch $@

$(SRC_RTL): $(SRC)/patched

sources: $(SRC)/patched
