# =============================================================================
# repairs.mk: reset skew bench and the repairs' cases on the old RTL
# =============================================================================

# -----------------------------------------------------------------------------
# Reset skew bench
# -----------------------------------------------------------------------------

# An own bench, outside the sign-off bench because it reaches inside the
# design: it models an asynchronous reset that reaches the APB bridge's flops
# and the register block at different edges. RESET_SKEW_RTL names another
# copy of the RTL, whose top-level default of ROUND_UNITS the bench follows.
RESET_SKEW_RTL   ?= rtl
RESET_SKEW_BUILD ?= build/reset_skew
RESET_SKEW_TB    := tb/ime_reset_skew_tb.sv
RESET_SKEW_UNITS  = $(call round_units,$(RESET_SKEW_RTL)/ime.sv)

.PHONY: reset-skew-bench bench-before-repairs

# The simulator reports the bench's deposits on stderr after the verdict, so
# the verdict is read from stdout.
reset-skew-bench:
	@mkdir -p $(RESET_SKEW_BUILD)
	units=$(RESET_SKEW_UNITS); test -n "$$units" || { echo "$@: FAIL, no ROUND_UNITS in $(RESET_SKEW_RTL)/ime.sv"; exit 1; }; \
	$(SIMULATE_RTL) ime_reset_skew_tb $(RESET_SKEW_RTL)/*.sv $(RESET_SKEW_TB) $(wildcard tb/macros/*.v) \
	    $(SIMULATE_PARAMETER) ROUND_UNITS=$$units +seed=1 > $(RESET_SKEW_BUILD)/sim.log 2> $(RESET_SKEW_BUILD)/sim.err; \
	tail -1 $(RESET_SKEW_BUILD)/sim.log | grep -qx "BENCH PASS" \
	    || { grep "CHECK ERROR" $(RESET_SKEW_BUILD)/sim.log | head -5; echo "$@: FAIL at $$units round units"; exit 1; }
	@echo "$@: PASS at $(RESET_SKEW_UNITS) round units"

# -----------------------------------------------------------------------------
# Repairs' cases on the RTL before them
# -----------------------------------------------------------------------------

# The bench cases of the drain, region and reset repairs must fail on the RTL
# that release 2.0 signed off: rtl/ at its commit with eco/rtl.patch, which
# git gives back here.
REPAIRS_BASE  := 523186b
REPAIRS_PATCH := eco/rtl.patch
REPAIRS_BENCH := build/repairs_bench
REPAIRS_TESTS := bist_drain_data bist_drain_request region_attr_tear

# Each case with a line that its failure must print, one a line
define REPAIRS_LINES
bist_drain_data:interface 5.2: drain before BIST never ended
bist_drain_request:interface 5.2 rule 5: BIST started with a line open
region_attr_tear:interface 4.6, 3.2: .* used slot [0-9], which neither the old nor the new value gives
reset_skew:unanswered 12 pclk cycles after apb_penable rose
reset_skew:cut by presetn at clk cycle [0-9]*, neither value (interface 7.2)
endef
export REPAIRS_LINES

bench-before-repairs: $(SRC)/patched
	rm -rf $(REPAIRS_BENCH)
	mkdir -p $(REPAIRS_BENCH)
	git archive $(REPAIRS_BASE) rtl | tar -x -C $(REPAIRS_BENCH)
	$(if $(REPAIRS_PATCH),patch -d $(REPAIRS_BENCH) -p1 < $(REPAIRS_PATCH))
	for test in $(REPAIRS_TESTS); do \
	    $(SIMULATE_RTL) ime_tb $(REPAIRS_BENCH)/rtl/*.sv $(SRC)/tb/ime_tb_pkg.sv $(SRC)/tb/ime_tb.sv \
	        $(wildcard tb/macros/*.v) +test=$$test +period_ns=0.694 > $(REPAIRS_BENCH)/$$test.log 2>&1; \
	    grep -q "^BENCH FAIL" $(REPAIRS_BENCH)/$$test.log \
	        || { echo "bench-before-repairs: $$test did not fail on the RTL of $(REPAIRS_BASE)"; exit 1; }; \
	done
	! $(MAKE) --no-print-directory reset-skew-bench RESET_SKEW_RTL=$(REPAIRS_BENCH)/rtl \
	    RESET_SKEW_BUILD=$(REPAIRS_BENCH)/reset_skew > $(REPAIRS_BENCH)/reset_skew.make.log 2>&1
	cp $(REPAIRS_BENCH)/reset_skew/sim.log $(REPAIRS_BENCH)/reset_skew.log
	@echo "$$REPAIRS_LINES" | while IFS=: read -r test line; do \
	    grep -m 1 "CHECK ERROR: .*$$line" $(REPAIRS_BENCH)/$$test.log \
	        || { echo "bench-before-repairs: $$test failed without '$$line'"; exit 1; }; \
	done
	@echo "bench-before-repairs: PASS, every case fails on the RTL before the repairs"

# The same bench on the five-unit copy of the sources
.PHONY: ime5-reset-skew-bench

ime5-reset-skew-bench: ime5-sources
	$(MAKE) --no-print-directory reset-skew-bench RESET_SKEW_RTL=$(IME5_SRC)/rtl RESET_SKEW_BUILD=$(IME5_DIR)/reset_skew
