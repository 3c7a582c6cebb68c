# =============================================================================
# ime5.mk: derivative with five round units
# =============================================================================

# The derivative is the two-unit block with ROUND_UNITS set to 5 on a copy of
# the sources. Its layout runs the same stages in a build folder of its own,
# with the outline and drop-in settings of flow/ime5.tcl.
IME5_DIR      := build/ime5
IME5_SRC      := $(IME5_DIR)/src
IME5_FLOW     := $(IME5_DIR)/flow
IME5_UNITS    := 5
IME5_RTL      := $(addprefix $(IME5_SRC)/,$(RTL))
IME5_SETTINGS := flow/ime5.tcl
IME5_CONFIG   := signoff/ime5.toml

# The layout repeats exactly only at one thread count. Seven lets CI run it
# beside the release's layout at eight.
IME5_THREADS := 7

# Committed scan description of the derivative's hand-off, and its bump
# feeds, both written from its layout
IME5_SCAN_DESCRIPTION := doc/tables/ime5/scan_chains.txt
IME5_POWER            := signoff/ime5_power.toml

.PHONY: ime5-sources ime5-synth

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# One line of the copy changes: the default of ROUND_UNITS at the top level.
# The copy replaces the old one only when it differs, as the bench copy does.
$(IME5_SRC)/copied: $(SRC)/patched mk/ime5.mk
	rm -rf $(IME5_SRC).new
	mkdir -p $(IME5_SRC).new
	cp -r $(SRC)/rtl $(SRC)/tb $(IME5_SRC).new/
	sed -i 's/^\(  parameter int ROUND_UNITS = \)2$$/\1$(IME5_UNITS)/' $(IME5_SRC).new/rtl/ime.sv
	test $$(diff $(SRC)/rtl/ime.sv $(IME5_SRC).new/rtl/ime.sv | grep -c '^>') -eq 1
	diff -r -q -x ime.sv $(SRC)/rtl $(IME5_SRC).new/rtl
	if diff -r -q -x copied $(IME5_SRC) $(IME5_SRC).new > /dev/null 2>&1; then \
	    rm -rf $(IME5_SRC).new; \
	else \
	    rm -rf $(IME5_SRC) && mv $(IME5_SRC).new $(IME5_SRC); \
	fi
	touch $@

$(IME5_RTL): $(IME5_SRC)/copied

ime5-sources: $(IME5_SRC)/copied

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

# Every stage, report and check of the release's Makefile runs on the
# derivative through this sub-make.
IME5_MAKE = $(MAKE) --no-print-directory BUILD=$(IME5_FLOW) RTL="$(IME5_RTL)" FLOW_SETTINGS=$(IME5_SETTINGS) \
    PNR_THREADS=$(IME5_THREADS) ROUTE_KEY_PREFIX=ime5_ SCAN_DESCRIPTION=$(IME5_SCAN_DESCRIPTION) \
    TEST_BUILD=$(IME5_DIR)/testsim CHECK_BUILD=$(IME5_DIR)/checks POWER_BUILD=$(IME5_DIR)/power \
    POWER_SOURCES=$(IME5_POWER) POWER_LIMITS=signoff/ime5.limits.toml IR_BIST_SIGNOFF=build/signoff/ime5 \
    SYNTH_GATING=tools/synth_gating.tcl \
    VIEWS=$(IME5_DIR)/views TABLES=doc/tables/ime5 SIGNOFF_TIMING=build/signoff/ime5/timing

ime5-synth: ime5-sources
	$(IME5_MAKE) synth

# The pin stage follows the release's pin placement, so the release's stages
# up to its pins run first.
IME5_MAKE += PIN_REFERENCE=$(BUILD)/2_3_pin_place.def

IME5_STEPS   := floorplan place cts global-route route eco final gds timing-place ring-hops ring-hops-clocked gate-enables \
                gate-enables-bad scan-hold-buffers \
                check-floorplan check-route \
                check-final check-clock check-fast-arcs check-scan-inputs scan-sim x-check eqcheck bump-sources \
                ir-bist scan-description handoff-tables pin-table bist-macro-table m7-table timing-model-table views
IME5_TARGETS := $(addprefix ime5-,$(IME5_STEPS))

.PHONY: $(IME5_TARGETS)
$(IME5_TARGETS): ime5-sources $(BUILD)/2_3_pin_place.odb
	$(IME5_MAKE) $(@:ime5-%=%)

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

ime5-picture: doc/ime5_placed.png doc/ime5_layout.png

doc/ime5_placed.png: $(IME5_FLOW)/3_3_detail_place.odb flow/picture.tcl
	PICTURE=placed PICTURE_DEF=$(IME5_FLOW)/3_place.def PICTURE_FILE=$@ $(PICTURE) > $(IME5_FLOW)/logs/picture_placed.log 2>&1 \
	    || { tail -20 $(IME5_FLOW)/logs/picture_placed.log; exit 1; }

doc/ime5_layout.png: $(IME5_FLOW)/final.odb flow/picture.tcl
	PICTURE=routed PICTURE_DEF=$(IME5_FLOW)/final.def PICTURE_FILE=$@ $(PICTURE) > $(IME5_FLOW)/logs/picture_routed.log 2>&1 \
	    || { tail -20 $(IME5_FLOW)/logs/picture_routed.log; exit 1; }

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Lock, design and the bench on the derivative's RTL
ime5-bench: ime5-sources power-views
	signoff run $(IME5_CONFIG) --only lock,design,bench --out build/signoff/ime5_bench -j $(SIGNOFF_JOBS)

# Constraints and taps on the placed layout, in every mode and corner
ime5-early: ime5-place power-views
	signoff run $(IME5_CONFIG) --early $(IME5_FLOW)/3_place.def --out build/signoff/ime5_early -j $(SIGNOFF_JOBS)

# Coverage and mutants of the derivative run only here, because its RTL
# differs from the two-unit block's by one parameter.
ime5-signoff-run: ime5-gds ime5-sources power-views
	@mkdir -p build/signoff
	signoff run $(IME5_CONFIG) --out build/signoff/ime5 -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS) 2>&1 \
	    | tee build/signoff/ime5.log
	@tail -1 build/signoff/ime5.log | grep -q '^SIGNOFF PASS'

IME5_OWN_CHECKS := ime5-check-floorplan ime5-check-final ime5-check-clock ime5-check-route ime5-check-fast-arcs \
                   ime5-check-scan-inputs ime5-scan-sim ime5-x-check ime5-eqcheck ime5-ir-bist ime5-check-dropin \
                   ime5-pad-gen-bench ime5-ring-check ime5-extra-bench ime5-reset-skew-bench

# Each round unit's cells in a colour of their own, at placement
doc/ime5_ring.png: $(IME5_FLOW)/3_3_detail_place.odb scripts/ring_picture.py
	python3 scripts/ring_picture.py --def $(IME5_FLOW)/3_place.def --output $@

ime5-picture: doc/ime5_ring.png

# -----------------------------------------------------------------------------
# Spare cell table
# -----------------------------------------------------------------------------

# The scan swap stage writes the table of spare cells. The committed copy
# names the layout run it comes from: make ime5-spare-cell-table LAYOUT_RUN=NN
IME5_SPARE_REPORT := $(IME5_FLOW)/reports/spare_cells.txt
IME5_SPARE_TABLE  := doc/tables/ime5/spare_cells.txt

.PHONY: ime5-spare-cell-table

ime5-spare-cell-table:
	$(call need_run,LAYOUT_RUN)
	@test -f $(IME5_SPARE_REPORT) \
	    || { echo "$@: FAIL, no $(IME5_SPARE_REPORT) (make ime5-place writes it)"; exit 1; }
	@tail -1 $(IME5_SPARE_REPORT) | grep -q '^# [0-9]* clusters, [0-9]* cells, ' \
	    || { echo "$@: FAIL, $(IME5_SPARE_REPORT) ends without its summary line"; exit 1; }
	{ echo "# Generated by flow/spare_cells.tcl in the scan swap stage and copied by"; \
	  echo "# make ime5-spare-cell-table from $(IME5_SPARE_REPORT) of layout run $(LAYOUT_RUN)."; \
	  echo "# Do not edit."; \
	  echo "#"; \
	  echo "# Each spare cell is listed with its cell and the lower left corner of its"; \
	  echo "# placement in um. Its inputs are tied within its cluster and its output is open."; \
	  echo "#"; \
	  cat $(IME5_SPARE_REPORT); } > $(IME5_SPARE_TABLE).new
	mv $(IME5_SPARE_TABLE).new $(IME5_SPARE_TABLE)

# -----------------------------------------------------------------------------
# Clock gate table
# -----------------------------------------------------------------------------

# Banks behind the gates that synthesis inferred, with the registers their
# enables come from, read from the synthesized netlist, before the tree
# builder copies gates: make ime5-clock-gate-table
# LAYOUT_RUN=NN. It fails if an enable reads a port.
IME5_CLOCK_GATE_TABLE := doc/tables/ime5/clock_gates.rst

.PHONY: ime5-clock-gate-table

ime5-clock-gate-table:
	$(call need_run,LAYOUT_RUN)
	python3 scripts/clock_gate_table.py --netlist $(IME5_FLOW)/1_synth.v --run "layout run $(LAYOUT_RUN)" \
	    --output $(IME5_CLOCK_GATE_TABLE)

# Clock gates and spare cells of the final layout
doc/ime5_gates.png: $(IME5_FLOW)/final.odb scripts/ring_picture.py
	python3 scripts/ring_picture.py --def $(IME5_FLOW)/final.def --gates --width 800 --output $@

ime5-picture: doc/ime5_gates.png
