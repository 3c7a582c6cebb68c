# =============================================================================
# repairs.mk: bench cases of the repairs on the RTL before them
# =============================================================================

# The bench cases of the drain, region and reset repairs must fail on the RTL
# that release 2.0 signed off: rtl/ at its commit with eco/rtl.patch, which
# git gives back here.
REPAIRS_BASE  := 523186b
REPAIRS_PATCH := eco/rtl.patch
REPAIRS_BENCH := build/repairs_bench

REPAIRS_TESTS := bist_drain_data bist_drain_request region_attr_tear reset_skew

# Each case with a line that its failure must print, one a line
define REPAIRS_LINES
bist_drain_data:interface 5.2: drain before BIST never ended
bist_drain_request:interface 5.2 rule 5: BIST started with a line open
region_attr_tear:interface 4.6, 3.2: .* used slot [0-9], which neither the old nor the new value gives
reset_skew:unanswered 12 pclk cycles after apb_penable rose
reset_skew:cut by presetn at clk cycle [0-9]*, neither value (interface 7.2)
endef
export REPAIRS_LINES

.PHONY: bench-before-repairs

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
	@echo "$$REPAIRS_LINES" | while IFS=: read -r test line; do \
	    grep -m 1 "CHECK ERROR: .*$$line" $(REPAIRS_BENCH)/$$test.log \
	        || { echo "bench-before-repairs: $$test failed without '$$line'"; exit 1; }; \
	done
	@echo "bench-before-repairs: PASS, every case fails on the RTL before the repairs"
