# =============================================================================
# ime5_bench.mk: pad generator and ring checks at five units
# =============================================================================

# Both checks read the copy that make ime5-sources writes and never rebuild
# it, because a layout run of the derivative may be reading it.
IME5_BENCH  ?= $(IME5_DIR)/bench
IME5_DESIGN := design_ime5.json

.PHONY: ime5-pad-gen-bench ime5-pad-gen-bench-bad ime5-ring-check ime5-ring-check-bad

# -----------------------------------------------------------------------------
# Pad generator bench at five units
# -----------------------------------------------------------------------------

# The locked bench defaults to two units, so the size is set at elaboration
# and must equal the top level's ROUND_UNITS in the copy.
IME5_PAD_GEN_UNITS ?= $(IME5_UNITS)
IME5_PAD_GEN_LOG   ?= $(IME5_BENCH)/pad_gen/sim.log

ime5-pad-gen-bench: PAD_GEN_RTL     = $(IME5_SRC)/rtl
ime5-pad-gen-bench: PAD_GEN_TB      = $(IME5_SRC)/tb/ime_pad_gen_tb.sv
ime5-pad-gen-bench: PAD_GEN_PACKAGE = $(IME5_SRC)/tb/ime_tb_pkg.sv

ime5-pad-gen-bench:
	@test -n "$(SIMULATE_RTL)" -a -n "$(SIMULATE_PARAMETER)" \
	    || { echo "ime5-pad-gen-bench: FAIL, SIMULATE_RTL or SIMULATE_PARAMETER is not defined"; exit 1; }
	@for file in $(PAD_GEN_SOURCES) $(PAD_GEN_RTL)/ime.sv; do \
	    test -f $$file || { echo "ime5-pad-gen-bench: FAIL, no $$file (make ime5-sources writes the copy)"; exit 1; }; \
	done
	@design=$(call round_units,$(PAD_GEN_RTL)/ime.sv); \
	    test "$$design" = "$(IME5_PAD_GEN_UNITS)" \
	        || { echo "ime5-pad-gen-bench: FAIL, ROUND_UNITS is '$$design' in the design" \
	                  "and $(IME5_PAD_GEN_UNITS) for the bench"; exit 1; }
	@scripts/run_check.sh ime5-pad-gen-bench $(IME5_PAD_GEN_LOG) "^pad_gen_tb: PASS$$" $(UNIT_TIMEOUT) \
	    $(SIMULATE_RTL) ime_pad_gen_tb $(PAD_GEN_SOURCES) $(SIMULATE_PARAMETER) ROUND_UNITS=$(IME5_PAD_GEN_UNITS) \
	    $(PAD_GEN_PLUSARGS)
	@grep -q "^pad_gen_tb: ROUND_UNITS $(IME5_PAD_GEN_UNITS), " $(IME5_PAD_GEN_LOG) \
	    || { echo "ime5-pad-gen-bench: FAIL, the bench did not run at $(IME5_PAD_GEN_UNITS) units"; exit 1; }
	@grep "^pad_gen_tb: " $(IME5_PAD_GEN_LOG)

# The recirculation bad copy of the release bench, on the derivative's RTL.
# A bench size other than the design's must be refused before any run.
IME5_PAD_GEN_BAD = $(IME5_BENCH)/pad_gen_bad

ime5-pad-gen-bench-bad:
	rm -rf $(IME5_PAD_GEN_BAD)
	mkdir -p $(IME5_PAD_GEN_BAD)
	! $(MAKE) --no-print-directory ime5-pad-gen-bench IME5_PAD_GEN_UNITS=4 \
	    IME5_PAD_GEN_LOG=$(IME5_PAD_GEN_BAD)/size.log > $(IME5_PAD_GEN_BAD)/size.make.log 2>&1
	grep -q "FAIL, ROUND_UNITS is '$(IME5_PAD_GEN_UNITS)' in the design and 4 for the bench" \
	    $(IME5_PAD_GEN_BAD)/size.make.log
	test ! -e $(IME5_PAD_GEN_BAD)/size.log
	cp -r $(IME5_SRC)/rtl $(IME5_PAD_GEN_BAD)/rtl
	patch -d $(IME5_PAD_GEN_BAD) -p1 --forward --no-backup-if-mismatch < $(PAD_GEN_BAD_PATCH)
	! $(MAKE) --no-print-directory ime5-pad-gen-bench PAD_GEN_RTL=$(IME5_PAD_GEN_BAD)/rtl \
	    IME5_PAD_GEN_LOG=$(IME5_PAD_GEN_BAD)/sim.log
	grep -q "^pad_gen_tb: ROUND_UNITS $(IME5_PAD_GEN_UNITS), " $(IME5_PAD_GEN_BAD)/sim.log
	grep -q "ERROR: job [0-9]* (entry [0-9]) block [0-3] never left" $(IME5_PAD_GEN_BAD)/sim.log
	tail -1 $(IME5_PAD_GEN_BAD)/sim.log | grep -q "^pad_gen_tb: FAIL$$"
	@echo "ime5-pad-gen-bench-bad: PASS, the blocks lost in the ring were caught at $(IME5_PAD_GEN_UNITS) units"

# -----------------------------------------------------------------------------
# Ring wait and outstanding reads in the top-level bench
# -----------------------------------------------------------------------------

# The runs are those of the derivative's design description, with the first
# clock's period added as sign-off adds it. IME5_RING_RUNS selects runs by a
# pattern on their plusargs.
IME5_RING_RTL     ?= $(IME5_SRC)/rtl
IME5_RING_LOGS    ?= $(IME5_BENCH)/ring
IME5_RING_RUNS    ?= .
IME5_RING_TIMEOUT ?= 120
IME5_RING_MONITOR := tb/ime_ring_monitor.sv
IME5_RING_SOURCES  = $(addprefix $(IME5_RING_RTL)/,$(notdir $(RTL))) $(IME5_SRC)/tb/ime_tb_pkg.sv \
                     $(IME5_SRC)/tb/ime_tb.sv $(sort $(wildcard $(IME5_SRC)/tb/macros/*.v)) $(IME5_RING_MONITOR)

ime5-ring-check:
	@test -n "$(SIMULATE_RTL)" || { echo "ime5-ring-check: FAIL, SIMULATE_RTL is not defined"; exit 1; }
	@for file in $(IME5_RING_SOURCES) $(IME5_DESIGN); do \
	    test -f $$file || { echo "ime5-ring-check: FAIL, no $$file (make ime5-sources writes the copy)"; exit 1; }; \
	done
	@rm -rf $(IME5_RING_LOGS)
	@mkdir -p $(IME5_RING_LOGS)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    period = design["clocks"][0]["period_ns"]; \
	    print("\n".join(f"{run} +period_ns={period}" for run in design["bench"]["plusargs"]))' $(IME5_DESIGN) \
	    | grep -e '$(IME5_RING_RUNS)' > $(IME5_RING_LOGS)/runs.txt \
	    || { echo "ime5-ring-check: FAIL, no run of $(IME5_DESIGN) matches '$(IME5_RING_RUNS)'"; exit 1; }
	@set -f; failed=""; run=0; \
	while read -r plusargs; do \
	    run=$$((run + 1)); \
	    log=$(IME5_RING_LOGS)/run$$run.log; \
	    echo "ime5-ring-check: run $$run: $$plusargs" | cut -c1-110; \
	    scripts/run_check.sh ime5-ring-check $$log "^ring_monitor: PASS$$" $(IME5_RING_TIMEOUT) \
	        $(SIMULATE_RTL) ime_tb $(IME5_RING_SOURCES) $$plusargs < /dev/null > $$log.check 2>&1 \
	        || failed="$$failed $$run"; \
	    tail -1 $$log | grep -q "^ring_monitor: " || failed="$$failed $$run"; \
	    grep -q "^BENCH PASS$$" $$log || failed="$$failed $$run"; \
	    grep -h -m 12 "^BENCH \|^ring_monitor: [wlp]\|RING CHECK ERROR" $$log | sed 's/^/    /'; \
	    grep -h "^ime5-ring-check: FAIL" $$log.check | sed 's/^/    /'; \
	done < $(IME5_RING_LOGS)/runs.txt; \
	set +f; \
	blocks=$$(sed -n 's/^ring_monitor: worst wait [0-9]* cycles over \([0-9]*\) blocks.*/\1/p' \
	    $(IME5_RING_LOGS)/run*.log | awk '{ total += $$1 } END { print total + 0 }'); \
	reads=$$(sed -n 's/^ring_monitor: peak of [0-9]* outstanding reads over \([0-9]*\) reads.*/\1/p' \
	    $(IME5_RING_LOGS)/run*.log | awk '{ total += $$1 } END { print total + 0 }'); \
	if [ "$$blocks" -eq 0 -o "$$reads" -eq 0 ]; then \
	    echo "ime5-ring-check: FAIL, the runs took $$blocks blocks out of the ring and issued $$reads reads"; exit 1; \
	fi; \
	if [ -n "$$failed" ]; then \
	    echo "ime5-ring-check: FAIL in runs $$(echo $$failed | tr ' ' '\n' | sort -un | paste -sd ' ')"; exit 1; \
	fi; \
	echo "ime5-ring-check: PASS, $$run runs, $$blocks blocks and $$reads reads within the bounds"

# -----------------------------------------------------------------------------
# Bad copies of the ring check
# -----------------------------------------------------------------------------

# One copy lets a finished block leave only one cycle in 16, the other lets
# four more reads past the lookup. Each must fail by its own error alone, on
# the workload run.
IME5_RING_BAD      = $(IME5_BENCH)/ring_bad
IME5_RING_BAD_RUNS := +test=workload +period
IME5_WAIT_ERROR    := RING CHECK ERROR: a finished block left unit [0-9] after [0-9]* cycles, over the bound of
IME5_READ_ERROR    := RING CHECK ERROR: [0-9]* reads outstanding past the lookup, over the 32 read-return lines

ime5-ring-check-bad:
	rm -rf $(IME5_RING_BAD)
	for case in wait reads; do \
	    mkdir -p $(IME5_RING_BAD)/$$case && cp -r $(IME5_SRC)/rtl $(IME5_RING_BAD)/$$case/rtl || exit 1; \
	    patch -d $(IME5_RING_BAD)/$$case -p1 --forward --no-backup-if-mismatch \
	        < tests/cases/ime5_ring_$${case}_bad.patch || exit 1; \
	    ! $(MAKE) --no-print-directory ime5-ring-check IME5_RING_RTL=$(IME5_RING_BAD)/$$case/rtl \
	        IME5_RING_LOGS=$(IME5_RING_BAD)/$$case/logs IME5_RING_RUNS='$(IME5_RING_BAD_RUNS)' \
	        > $(IME5_RING_BAD)/$$case/make.log 2>&1 || { echo "ime5-ring-check-bad: the $$case copy passed"; exit 1; }; \
	    grep -q "^ring_monitor: FAIL$$" $(IME5_RING_BAD)/$$case/logs/run1.log || exit 1; \
	done
	grep -q "$(IME5_WAIT_ERROR)" $(IME5_RING_BAD)/wait/logs/run1.log
	! grep -q "$(IME5_READ_ERROR)" $(IME5_RING_BAD)/wait/logs/run1.log
	grep -q "$(IME5_READ_ERROR)" $(IME5_RING_BAD)/reads/logs/run1.log
	! grep -q "$(IME5_WAIT_ERROR)" $(IME5_RING_BAD)/reads/logs/run1.log
	@grep -h -m 1 "RING CHECK ERROR" $(IME5_RING_BAD)/wait/logs/run1.log $(IME5_RING_BAD)/reads/logs/run1.log
	@echo "ime5-ring-check-bad: PASS, the long wait and the extra reads were caught"
