# =============================================================================
# checks.mk: clock tree and floorplan targets of the final layout
# =============================================================================

CHECK_BUILD ?= build/checks

# The final layout is read, never built here, so a stale layout stays stale.
FINAL_DB      ?= $(BUILD)/final.odb
FINAL_DEF     ?= $(BUILD)/final.def
FLOORPLAN_DEF ?= $(BUILD)/2_1_floorplan.def

.PHONY: check-clock check-clock-bad check-final check-final-bad check-fast-arcs check-fast-arcs-bad \
        check-scan-inputs check-scan-inputs-bad

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Limits of the specification's clock tree section, at the slow corner.
CLOCK_SRAM_OFFSET_PS     ?= 40
CLOCK_SRAM_TOLERANCE_PS  ?= 20
CLOCK_SKEW_LIMIT_PS      ?= 40
CLOCK_INSERTION_LIMIT_PS ?= 400
PCLK_SKEW_LIMIT_PS       ?= 40
PCLK_INSERTION_LIMIT_PS  ?= 400

CLOCK_SUMMARY ?= $(BUILD)/reports/clock_tree.txt
CLOCK_LOG     ?= $(BUILD)/logs/check_clock.log

CLOCK_LIMITS = CLOCK_SRAM_OFFSET_PS=$(CLOCK_SRAM_OFFSET_PS) CLOCK_SRAM_TOLERANCE_PS=$(CLOCK_SRAM_TOLERANCE_PS) \
               CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) \
               PCLK_SKEW_LIMIT_PS=$(PCLK_SKEW_LIMIT_PS) PCLK_INSERTION_LIMIT_PS=$(PCLK_INSERTION_LIMIT_PS)

check-clock: PNR_THREADS = 4
check-clock:
	@test -n "$(LAYOUT)" || { echo "check-clock: FAIL, LAYOUT is not defined"; exit 1; }
	@test -f $(FINAL_DB) || { echo "check-clock: FAIL, no final database $(FINAL_DB)"; exit 1; }
	@mkdir -p $(dir $(CLOCK_SUMMARY)) $(dir $(CLOCK_LOG))
	@rm -f $(CLOCK_SUMMARY)
	cd $(BUILD) && $(CLOCK_LIMITS) CLOCK_CHECK_DB=$(abspath $(FINAL_DB)) CLOCK_CHECK_SUMMARY=$(abspath $(CLOCK_SUMMARY)) \
	    $(LAYOUT) $(CURDIR)/scripts/check_clock_tree.tcl > $(abspath $(CLOCK_LOG)) 2>&1 \
	    || { grep -E "^(ok|MISS) |Error" $(abspath $(CLOCK_LOG)) | tail -20; echo "check-clock: FAIL"; exit 1; }
	@grep -E "^(ok|MISS) " $(CLOCK_LOG)
	@grep -q "^result  *pass$$" $(CLOCK_SUMMARY) || { echo "check-clock: FAIL, no pass in $(CLOCK_SUMMARY)"; exit 1; }
	@echo "check-clock: PASS"

# Three bad inputs: a limit that is not a number, limits of 1 ps, which every
# figure must miss, and the placed database, which has no clock tree yet.
CLOCK_BAD := $(CHECK_BUILD)/clock_bad

check-clock-bad:
	@mkdir -p $(CLOCK_BAD)
	! $(MAKE) --no-print-directory check-clock CLOCK_SKEW_LIMIT_PS=none \
	    CLOCK_SUMMARY=$(CLOCK_BAD)/unset.txt CLOCK_LOG=$(CLOCK_BAD)/unset.log
	grep -q "CLOCK_SKEW_LIMIT_PS must give a limit" $(CLOCK_BAD)/unset.log
	! $(MAKE) --no-print-directory check-clock CLOCK_SRAM_TOLERANCE_PS=1 CLOCK_SKEW_LIMIT_PS=1 \
	    CLOCK_INSERTION_LIMIT_PS=1 PCLK_SKEW_LIMIT_PS=1 PCLK_INSERTION_LIMIT_PS=1 \
	    CLOCK_SUMMARY=$(CLOCK_BAD)/tight.txt CLOCK_LOG=$(CLOCK_BAD)/tight.log
	test $$(grep -c "^MISS " $(CLOCK_BAD)/tight.log) -eq 5
	grep -q "^result  *fail$$" $(CLOCK_BAD)/tight.txt
	! $(MAKE) --no-print-directory check-clock FINAL_DB=$(BUILD)/3_3_detail_place.odb \
	    CLOCK_SUMMARY=$(CLOCK_BAD)/placed.txt CLOCK_LOG=$(CLOCK_BAD)/placed.log
	grep -q "^MISS   SRAM offset" $(CLOCK_BAD)/placed.log
	@echo "check-clock-bad: PASS, the bad limit, the tight limits and the database without a tree were caught"

# -----------------------------------------------------------------------------
# Floorplan targets after routing
# -----------------------------------------------------------------------------

# The floorplan, scan and layer targets are read again after every repair,
# fillers and routing, with the M7 wires of the signal nets.
check-final:
	@test -f $(FINAL_DEF) || { echo "check-final: FAIL, no final DEF $(FINAL_DEF)"; exit 1; }
	@test -f $(FLOORPLAN_DEF) || { echo "check-final: FAIL, no floorplan DEF $(FLOORPLAN_DEF)"; exit 1; }
	python3 scripts/check_floorplan.py --routed --floorplan $(FLOORPLAN_DEF) --placed $(FINAL_DEF) \
	    --flow flow $(addprefix --lef ,$(LEFS))

# The bad copy has pad macro 0 turned to S, a cell moved onto that macro,
# n_rdata[0] moved to the south edge, an M7 wire moved into the first
# reserved channel, one scan input cut off its net, and every RVT cell made
# SLVT. Each must be reported.
FINAL_BAD_DEF := $(CHECK_BUILD)/final_bad/final.def

$(FINAL_BAD_DEF): $(FINAL_DEF)
	@mkdir -p $(@D)
	awk 'NR == FNR { \
	        if ($$0 ~ /^    - u_pad_store\.g_macro\\\[0\\\]\.u_sram\.u_macro /) { macro_x = $$(NF - 4); macro_y = $$(NF - 3) } \
	        if ($$0 ~ /^    - LAYER M7 RECT/ && !channel_x) { channel_x = int(($$6 + $$10) / 2) } \
	        next } \
	    /^COMPONENTS/ { components = 1 } \
	    /^END COMPONENTS/ { components = 0 } \
	    components && /^    - u_pad_store\.g_macro\\\[0\\\]\.u_sram\.u_macro / { sub(/ F?N ;$$/, " S ;") } \
	    components && / \+ PLACED / && !moved { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " macro_x " " macro_y " )"); moved = 1 } \
	    components { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } \
	    /^    - n_rdata\[0\] / { pin = 1 } \
	    pin && /\+ PLACED/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " $$4 " 0 )"); pin = 0 } \
	    /^      NEW M7 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$$/ && !wire { $$4 = channel_x; $$0 = "      " $$0; wire = 1 } \
	    /^NETS/ { nets = 1 } \
	    nets && / SI \)/ && !cut { sub(/\( [^ ]+ SI \) ?/, ""); cut = 1 } \
	    { print }' $< $< > $@
	grep -q "u_pad_store.g_macro\\\\\[0\\\\\].u_sram.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* ) S ;" $@

check-final-bad: $(FINAL_BAD_DEF)
	! $(MAKE) --no-print-directory check-final FINAL_DEF=$(FINAL_BAD_DEF) > $(CHECK_BUILD)/final_bad/check.log 2>&1
	grep -q "^MISS  macro orientation N or FN (1 others" $(CHECK_BUILD)/final_bad/check.log
	grep -q "^MISS  no cell inside a 2.0 um macro halo" $(CHECK_BUILD)/final_bad/check.log
	grep -q "^MISS  pin sides: .*(1 wrong: n_rdata\[0\] on the south edge)" $(CHECK_BUILD)/final_bad/check.log
	grep -q "^MISS  no signal wire or via on M7 in the reserved channels (1 of" $(CHECK_BUILD)/final_bad/check.log
	grep -q "^MISS  every scan flop on a chain" $(CHECK_BUILD)/final_bad/check.log
	grep -q "^MISS  SLVT share" $(CHECK_BUILD)/final_bad/check.log
	@echo "check-final-bad: PASS, the orientation, halo, pin side, M7 wire, scan and SLVT share faults were caught"

# -----------------------------------------------------------------------------
# Fast cell views
# -----------------------------------------------------------------------------

FINAL_NETLIST ?= $(BUILD)/final.v

check-fast-arcs:
	@test -f $(FINAL_NETLIST) || { echo "check-fast-arcs: FAIL, no final netlist $(FINAL_NETLIST)"; exit 1; }
	python3 scripts/check_fast_arcs.py --netlist $(FINAL_NETLIST) --slow $(CELL_LIBS) $(MACRO_LIBS) \
	    --fast $(FAST_LIBS) $(MACRO_LIBS) --physical 'DECAP*' 'FILLER*' 'TAPCELL*'

# The bad copy of the fast RVT library lacks the A to Y arcs of
# XOR2xp5_ASAP7_75t_R, which the final netlist uses.
FAST_BAD     := $(CHECK_BUILD)/fast_arcs_bad
FAST_RVT_LIB := $(BUILD)/lib_fast/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib
FAST_BAD_LIB := $(FAST_BAD)/$(notdir $(FAST_RVT_LIB))

$(FAST_BAD_LIB): $(FAST_RVT_LIB)
	@mkdir -p $(@D)
	awk '/^ *cell *\(/ { in_cell = ($$0 ~ /XOR2xp5_ASAP7_75t_R\)/) } \
	    in_cell && /^ *timing *\( *\) *\{/ && !depth { depth = 1; held = $$0 "\n"; next } \
	    depth { held = held $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	            if (!depth && held !~ /related_pin : "A"/) printf "%s", held; next } \
	    { print }' $< > $@

check-fast-arcs-bad: $(FAST_BAD_LIB)
	! $(MAKE) --no-print-directory check-fast-arcs \
	    FAST_LIBS="$(filter-out $(FAST_RVT_LIB),$(FAST_LIBS)) $(FAST_BAD_LIB)" > $(FAST_BAD)/check.log 2>&1
	grep -q "^MISS  XOR2xp5_ASAP7_75t_R (.*) has no fast combinational arc A to Y" $(FAST_BAD)/check.log
	@echo "check-fast-arcs-bad: PASS, the missing XOR arc was caught"

# -----------------------------------------------------------------------------
# Scan inputs outside shift
# -----------------------------------------------------------------------------

# The premise of the setup cut from scan_in* in func and bist.
check-scan-inputs: PNR_THREADS = 2
check-scan-inputs:
	@test -f $(FINAL_DB) || { echo "check-scan-inputs: FAIL, no final database $(FINAL_DB)"; exit 1; }
	@for mode in func bist; do \
	    scripts/run_check.sh check-scan-inputs-$$mode $(CHECK_BUILD)/scan_inputs/$$mode.log "^check_scan_inputs: PASS" 900 \
	        env SCAN_CHECK_DB=$(abspath $(FINAL_DB)) SCAN_CHECK_SDC=$(CURDIR)/constraints/ime_$$mode.sdc \
	        $(LAYOUT) $(CURDIR)/scripts/check_scan_inputs.tcl || exit 1; \
	done
	@echo "check-scan-inputs: PASS"

# In shift scan_en is 1, so every scan input is captured and must be reported.
check-scan-inputs-bad: PNR_THREADS = 2
check-scan-inputs-bad:
	@mkdir -p $(CHECK_BUILD)/scan_inputs
	! env SCAN_CHECK_DB=$(abspath $(FINAL_DB)) SCAN_CHECK_SDC=$(CURDIR)/constraints/ime_shift.sdc \
	    $(LAYOUT) $(CURDIR)/scripts/check_scan_inputs.tcl > $(CHECK_BUILD)/scan_inputs/shift.log 2>&1
	test $$(grep -c "^MISS  scan_in\[[0-9]*\] reaches .*, whose SE is 1, not 0" $(CHECK_BUILD)/scan_inputs/shift.log) -eq 24
	grep -q "^check_scan_inputs: FAIL" $(CHECK_BUILD)/scan_inputs/shift.log
	@echo "check-scan-inputs-bad: PASS, the scan inputs captured in shift were reported"
