# =============================================================================
# ime5_extra.mk: fill-order bench of the derivative
# =============================================================================

# The bench reads the copy that make ime5-sources writes and never rebuilds
# it, because a layout run of the derivative may be reading it.
IME5_EXTRA_RTL     ?= $(IME5_SRC)/rtl
IME5_EXTRA_LOG     ?= $(IME5_BENCH)/fill_order/sim.log
IME5_EXTRA_TIMEOUT ?= 120
IME5_EXTRA_TB      := tb/ime5_fill_order_tb.sv
IME5_EXTRA_SOURCES  = $(addprefix $(IME5_EXTRA_RTL)/,$(notdir $(RTL))) $(IME5_SRC)/tb/ime_tb_pkg.sv \
                      $(sort $(wildcard $(IME5_SRC)/tb/macros/*.v)) $(IME5_EXTRA_TB)

.PHONY: ime5-extra-bench ime5-extra-bench-bad

# -----------------------------------------------------------------------------
# Fill-order bench
# -----------------------------------------------------------------------------

# The clock period is the first clock's of the design description, as
# sign-off adds it.
ime5-extra-bench:
	@test -n "$(SIMULATE_RTL)" || { echo "ime5-extra-bench: FAIL, SIMULATE_RTL is not defined"; exit 1; }
	@for file in $(IME5_EXTRA_SOURCES) design_ime5.json; do \
	    test -f $$file || { echo "ime5-extra-bench: FAIL, no $$file (make ime5-sources writes the copy)"; exit 1; }; \
	done
	@period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	    design_ime5.json) || { echo "ime5-extra-bench: FAIL, no clock period in design_ime5.json"; exit 1; }; \
	    scripts/run_check.sh ime5-extra-bench $(IME5_EXTRA_LOG) "^BENCH PASS$$" $(IME5_EXTRA_TIMEOUT) \
	        $(SIMULATE_RTL) ime5_fill_order_tb $(IME5_EXTRA_SOURCES) +period_ns=$$period
	@tail -1 $(IME5_EXTRA_LOG) | grep -q "^BENCH PASS$$" \
	    || { echo "ime5-extra-bench: FAIL, the last line of $(IME5_EXTRA_LOG) is not BENCH PASS"; exit 1; }
	@grep "^CHECKS \|^CYCLES " $(IME5_EXTRA_LOG)

# -----------------------------------------------------------------------------
# Bad copy
# -----------------------------------------------------------------------------

# In the patched copy, queue entry 3 takes the completion of miss entry 2n
# for that of 2n + 1. The bench must see early pads in that queue entry
# alone, and a read that waits for a completion already passed.
IME5_EXTRA_BAD       = $(IME5_BENCH)/fill_order_bad
IME5_EXTRA_BAD_PATCH := tests/cases/ime5_fill_order_bad.patch
IME5_EXTRA_DATA      := CHECK ERROR: own miss, queue entry 3, gap [0-9]*, hold [0-9]*: north read data of
IME5_EXTRA_HANG      := CHECK ERROR: join, queue entry 3, delay [0-9]*: 1 reads not returned north within

ime5-extra-bench-bad:
	rm -rf $(IME5_EXTRA_BAD)
	mkdir -p $(IME5_EXTRA_BAD)
	cp -r $(IME5_SRC)/rtl $(IME5_EXTRA_BAD)/rtl
	patch -d $(IME5_EXTRA_BAD) -p1 --forward --no-backup-if-mismatch < $(IME5_EXTRA_BAD_PATCH)
	! $(MAKE) --no-print-directory ime5-extra-bench IME5_EXTRA_RTL=$(IME5_EXTRA_BAD)/rtl \
	    IME5_EXTRA_LOG=$(IME5_EXTRA_BAD)/sim.log > $(IME5_EXTRA_BAD)/make.log 2>&1
	grep -q "$(IME5_EXTRA_DATA)" $(IME5_EXTRA_BAD)/sim.log
	grep -q "$(IME5_EXTRA_HANG)" $(IME5_EXTRA_BAD)/sim.log
	! grep -q "CHECK ERROR: [a-z ]*, queue entry [0-24-7]," $(IME5_EXTRA_BAD)/sim.log
	tail -1 $(IME5_EXTRA_BAD)/sim.log | grep -q "^BENCH FAIL$$"
	@grep -h -m 1 "$(IME5_EXTRA_DATA)" $(IME5_EXTRA_BAD)/sim.log | cut -c1-120
	@grep -h "$(IME5_EXTRA_HANG)" $(IME5_EXTRA_BAD)/sim.log
	@echo "ime5-extra-bench-bad: PASS, early pads and a lost completion in queue entry 3 were caught"
