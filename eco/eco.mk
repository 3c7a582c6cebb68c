# =============================================================================
# eco.mk: functional ECO 1 on the release layout
# =============================================================================

# The release's RTL, bench and layout scripts stay as they are, so make
# still builds release 1.0. The ECO's patches are applied to a copy, which
# its own design description names, and its layout starts from the release's
# final database.
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_FLOW    := $(ECO_DIR)/flow
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-eqcheck eco-check-route eco-check-final eco-check-clock \
        eco-check-fast-arcs eco-check-scan-inputs eco-scan-sim eco-x-check eco-ir-bist eco-picture \
        eco-eqcheck-bad eco-views eco-bench-release

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

INPUTS_eco_sources = $(RTL) $(sort $(wildcard tb/*.sv tb/macros/*.v)) $(ECO_PATCHES)

# The copy is made beside the old one and replaces it only when it differs,
# because a sign-off or bench run may be reading the old one.
$(ECO_SRC)/patched: $(BUILD)/stamps/eco_sources.sha
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC).new -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	if diff -r -q -x patched $(ECO_SRC) $(ECO_SRC).new > /dev/null 2>&1; then \
	    rm -rf $(ECO_SRC).new; \
	else \
	    rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); \
	fi
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched

eco-sources: $(ECO_SRC)/patched

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# Sign-off compares the ECO's netlist with this one. Its cell count is not
# the ECO's: the layout keeps the release's cells and adds the patch's gate.
INPUTS_eco_synth = $(ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(CELL_LIBS)

$(ECO_FLOW)/1_synth.v: $(BUILD)/stamps/eco_synth.sha
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	rm -rf $(ECO_FLOW)/stages
	SYNTH_SDC=constraints/ime_func.sdc $(SYNTHESIZE) $(ECO_FLOW) $(ECO_RTL) > $(ECO_FLOW)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/logs/1_synth.log; exit 1; }
	python3 scripts/cells_by_unit.py $@ $(CELL_LIBS) $(MACRO_LIBS) > $(ECO_FLOW)/reports/cells_by_unit.txt

eco-synth: $(ECO_FLOW)/1_synth.v

# -----------------------------------------------------------------------------
# ECO stage
# -----------------------------------------------------------------------------

INPUTS_eco_function = $(BUILD)/final.odb $(TREE_SDC) $(FAST_LIBS) $(SETUP_CORNERS) $(MODES) flow/eco_function.tcl

$(ECO_FLOW)/final.odb: $(BUILD)/stamps/eco_function.sha
	@mkdir -p $(ECO_FLOW)/logs
	cd $(BUILD) && ECO_DIR=$(CURDIR)/$(ECO_FLOW) $(LAYOUT) $(CURDIR)/flow/eco_function.tcl \
	    > $(CURDIR)/$(ECO_FLOW)/logs/eco_function.log 2>&1 \
	    || { tail -20 $(CURDIR)/$(ECO_FLOW)/logs/eco_function.log; exit 1; }
	grep "^eco_function:" $(ECO_FLOW)/logs/eco_function.log
	cp $(BUILD)/scan_chains.txt $(ECO_FLOW)/scan_chains.txt

eco-layout: $(ECO_FLOW)/final.odb

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(ECO_FLOW)/final.def --tech $(KLAYOUT_TECH) --top ime \
	    $(addprefix --lef ,$(LEFS)) $(addprefix --gds ,$(CELL_GDS)) --empty 'fake.*' --output $@ \
	    > $(ECO_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/gds.log; exit 1; }
	cat $(ECO_FLOW)/logs/gds.log

eco-gds: $(ECO_FLOW)/final.gds

# -----------------------------------------------------------------------------
# Checks of the ECO layout
# -----------------------------------------------------------------------------

# The stages of the patched RTL's synthesis serve as hints. With the
# release's stages the proof had not ended after 13 minutes; with these it
# took under two.
eco-eqcheck: $(ECO_FLOW)/final.odb $(ECO_FLOW)/1_synth.v
	$(MAKE) --no-print-directory equivalence EQUIV_RTL="$(ECO_RTL)" EQUIV_NETLIST=$(ECO_FLOW)/final.v \
	    EQUIV_STAGES=$(ECO_FLOW)/stages EQUIV_FOLDER=$(ECO_FLOW)

# In the bad copy the ECO's gate reads beat_ready on both inputs, which
# gives back the release's reservation. It must not be proved equal to the
# patched RTL. The checker finds no counterexample within its budget of 30
# minutes and ends undecided, which fails the check as a difference does.
ECO_EQUIV_BAD := $(ECO_DIR)/equivalence_bad
ECO_GATE      := eco1_beat_credit

eco-eqcheck-bad: $(ECO_FLOW)/final.odb $(ECO_FLOW)/1_synth.v
	@mkdir -p $(ECO_EQUIV_BAD)
	perl -0pe 's/(\b$(ECO_GATE) \(\.A\(([^()]*?)\),\s*\.B\()[^()]*?(\))/$$1$$2$$3/ or die "no gate $(ECO_GATE)\n"' \
	    $(ECO_FLOW)/final.v > $(ECO_EQUIV_BAD)/final.v
	! cmp -s $(ECO_FLOW)/final.v $(ECO_EQUIV_BAD)/final.v
	! $(MAKE) --no-print-directory equivalence EQUIV_RTL="$(ECO_RTL)" EQUIV_NETLIST=$(ECO_EQUIV_BAD)/final.v \
	    EQUIV_STAGES=$(ECO_FLOW)/stages EQUIV_FOLDER=$(ECO_EQUIV_BAD) > $(ECO_EQUIV_BAD)/make.log 2>&1
	test -s $(ECO_EQUIV_BAD)/equivalence/$(EQUIV_LOG)
	! grep -q "$(EQUIV_PROVED)" $(ECO_EQUIV_BAD)/equivalence/$(EQUIV_LOG)
	@echo "eco-eqcheck-bad: PASS, the netlist with the release's reservation was not proved equal"

eco-check-route: $(ECO_FLOW)/final.odb scripts/check_route.py signoff/pending
	python3 scripts/check_route.py --summary $(ECO_FLOW)/reports/final_summary.txt --pending signoff/pending

# The project's own checks of the release, given the ECO's files. The
# placement check of the release stands, since the ECO places no start cell
# anew; check-final reads the ECO's routed layout.
ECO_CHECKS := $(ECO_DIR)/checks

eco-check-final: $(ECO_FLOW)/final.odb
	$(MAKE) --no-print-directory check-final FINAL_DEF=$(ECO_FLOW)/final.def

eco-check-clock: $(ECO_FLOW)/final.odb
	$(MAKE) --no-print-directory check-clock FINAL_DB=$(ECO_FLOW)/final.odb \
	    CLOCK_SUMMARY=$(ECO_FLOW)/reports/clock_tree.txt CLOCK_LOG=$(ECO_FLOW)/logs/check_clock.log

eco-check-fast-arcs: $(ECO_FLOW)/final.odb
	$(MAKE) --no-print-directory check-fast-arcs FINAL_NETLIST=$(ECO_FLOW)/final.v

eco-check-scan-inputs: $(ECO_FLOW)/final.odb
	$(MAKE) --no-print-directory check-scan-inputs FINAL_DB=$(ECO_FLOW)/final.odb CHECK_BUILD=$(ECO_CHECKS)

# The scan shift runs on the netlist of the routed ECO, with the release's
# chains, which the ECO leaves as they are.
eco-scan-sim: $(ECO_FLOW)/final.odb
	$(MAKE) --no-print-directory scan-sim PLACED_DB=$(ECO_FLOW)/final.odb TEST_BUILD=$(ECO_DIR)/testsim

eco-x-check: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory x-check X_REPLACE="$(ECO_RTL)" TEST_BUILD=$(ECO_DIR)/testsim

eco-ir-bist: $(ECO_FLOW)/final.odb
	$(MAKE) --no-print-directory ir-bist IR_BIST_DEF=$(ECO_FLOW)/final.def IR_BIST_SIGNOFF=build/signoff/ime_eco \
	    POWER_BUILD=$(ECO_DIR)/power

# -----------------------------------------------------------------------------
# Picture of the ECO's region
# -----------------------------------------------------------------------------

ECO_CELLS := eco1_beat_credit

doc/eco_region.png: $(ECO_FLOW)/final.odb flow/picture.tcl
	PICTURE=eco PICTURE_DEF=$(ECO_FLOW)/final.def PICTURE_CELLS="$(ECO_CELLS)" PICTURE_FILE=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/picture.tcl \
	    > $(ECO_FLOW)/logs/picture_eco.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/picture_eco.log; exit 1; }

eco-picture: doc/eco_region.png

# -----------------------------------------------------------------------------
# Hand-off views of the ECO
# -----------------------------------------------------------------------------

# The ECO keeps every pin and the M7 reservation, so its abstract must equal
# the release's, which make views writes from the release layout first.
ECO_VIEWS := $(ECO_DIR)/views

eco-views: $(ECO_FLOW)/final.gds
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views VIEW_SOURCE=$(CURDIR)/$(ECO_FLOW) VIEWS=$(ECO_VIEWS)
	cmp $(VIEWS)/ime.lef $(ECO_VIEWS)/ime.lef
	@echo "eco-views: PASS, the abstract equals release 1.0's"

# -----------------------------------------------------------------------------
# The patched bench on the release RTL
# -----------------------------------------------------------------------------

# The cases of the ECO must fail on the release RTL: reads that wait behind a
# write held for s_wdata_ready (ordering and rdata_stall), and the hang with a
# controller that takes a write's beats only after its request (ordering).
ECO_RELEASE_BENCH := $(ECO_DIR)/release_bench
ECO_BENCH_SOURCES  = $(RTL) $(ECO_SRC)/tb/ime_tb_pkg.sv $(ECO_SRC)/tb/ime_tb.sv $(wildcard tb/macros/*.v)

eco-bench-release: $(ECO_SRC)/patched
	@mkdir -p $(ECO_RELEASE_BENCH)
	for run in ordering rdata_stall; do \
	    $(SIMULATE_RTL) ime_tb $(ECO_BENCH_SOURCES) +test=$$run +period_ns=0.694 \
	        > $(ECO_RELEASE_BENCH)/$$run.log 2>&1; \
	    grep -q "^BENCH FAIL" $(ECO_RELEASE_BENCH)/$$run.log || { echo "eco-bench-release: $$run did not fail"; exit 1; }; \
	done
	grep -q "CHECK ERROR: 0 of 4 read misses returned north in half 0 while s_wdata_ready was held low" \
	    $(ECO_RELEASE_BENCH)/ordering.log
	grep -q "CHECK ERROR: drain: " $(ECO_RELEASE_BENCH)/ordering.log
	grep -q "CHECK ERROR: 0 read misses returned north during a write hold of 400 cycles" \
	    $(ECO_RELEASE_BENCH)/rdata_stall.log
	@grep -h "CHECK ERROR" $(ECO_RELEASE_BENCH)/ordering.log $(ECO_RELEASE_BENCH)/rdata_stall.log
	@echo "eco-bench-release: PASS, the release RTL fails the ECO's cases"

# -----------------------------------------------------------------------------
# Whole sign-off of release 1.1
# -----------------------------------------------------------------------------

signoff-eco-run: $(ECO_FLOW)/final.gds $(ECO_FLOW)/1_synth.v $(ECO_SRC)/patched
	@mkdir -p build/signoff
	signoff run $(SIGNOFF_ECO_CONFIG) --out build/signoff/ime_eco -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS) 2>&1 \
	    | tee build/signoff/ime_eco.log
	@tail -1 build/signoff/ime_eco.log | grep -q '^SIGNOFF PASS'
