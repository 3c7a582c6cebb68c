# =============================================================================
# ime5_dropin.mk: drop-in check of ime5 against the two-unit block
# =============================================================================

DROPIN_REFERENCE ?= build/flow/final.def
DROPIN_DEF       ?= build/ime5/flow/final.def
DROPIN_BAD       ?= build/ime5/checks/dropin_bad

.PHONY: ime5-check-dropin ime5-check-dropin-bad

# -----------------------------------------------------------------------------
# Pins, pad macros, M7 channels and supply straps
# -----------------------------------------------------------------------------

# Both layouts are read, never built here.
ime5-check-dropin:
	@test -f $(DROPIN_REFERENCE) || { echo "ime5-check-dropin: FAIL, no release DEF $(DROPIN_REFERENCE)"; exit 1; }
	@test -f $(DROPIN_DEF) || { echo "ime5-check-dropin: FAIL, no derivative DEF $(DROPIN_DEF)"; exit 1; }
	python3 scripts/check_dropin.py --reference $(DROPIN_REFERENCE) --derivative $(DROPIN_DEF)

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# The first south pin moves east by one M5 pitch, and the first M7 channel by
# one M7 track. Each pitch is read from the copy's own TRACKS line.
$(DROPIN_BAD)/south_pin.def: $(DROPIN_DEF)
	@mkdir -p $(@D)
	awk '/^TRACKS X .* LAYER M5 ;$$/ && !pitch { pitch = $$7 } \
	    /^PINS / { pins = 1 } \
	    /^END PINS/ { pins = 0 } \
	    pins && /^ *- s_/ && !moved { pin = $$2 } \
	    pin && / \+ (PLACED|FIXED) \( / { sub(/\( -?[0-9]+ /, "( " ($$4 + pitch) " "); pin = ""; moved = 1 } \
	    { print }' $< > $@
	! cmp -s $< $@

$(DROPIN_BAD)/channel.def: $(DROPIN_DEF)
	@mkdir -p $(@D)
	awk '/^TRACKS X .* LAYER M7 ;$$/ && !pitch { pitch = $$7 } \
	    /^BLOCKAGES / { blockages = 1 } \
	    /^END BLOCKAGES/ { blockages = 0 } \
	    blockages && /^ *- LAYER M7 RECT / && !moved { $$6 += pitch; $$10 += pitch; $$0 = "    " $$0; moved = 1 } \
	    { print }' $< > $@
	! cmp -s $< $@

ime5-check-dropin-bad: $(DROPIN_BAD)/south_pin.def $(DROPIN_BAD)/channel.def
	! $(MAKE) --no-print-directory ime5-check-dropin DROPIN_DEF=$(DROPIN_BAD)/south_pin.def \
	    > $(DROPIN_BAD)/south_pin.log 2>&1
	grep -q "^MISS  south pins keep layer, size and x, at y = 0.000 ([0-9]* pins, 1 differ: s_" $(DROPIN_BAD)/south_pin.log
	! $(MAKE) --no-print-directory ime5-check-dropin DROPIN_DEF=$(DROPIN_BAD)/channel.def \
	    > $(DROPIN_BAD)/channel.log 2>&1
	grep -q "^MISS  M7 channels at full die height keep their centres .*, 1 moved: channel 0 centre" \
	    $(DROPIN_BAD)/channel.log
	@echo "ime5-check-dropin-bad: PASS, the moved south pin and the moved M7 channel were caught"
