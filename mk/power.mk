# =============================================================================
# power.mk: SRAM power views, bump feeds and IR maps
# =============================================================================

POWER_BUILD   ?= build/power
POWER_DEF     ?= $(BUILD)/final.def
POWER_SIGNOFF ?= build/signoff/power_ir
POWER_JOBS    ?= 4

.PHONY: power-views power-views-bad power-ir bump-sources bump-sources-bad ir-map ir-bist ir-bist-bad

# -----------------------------------------------------------------------------
# SRAM views for power
# -----------------------------------------------------------------------------

POWER_MACROS    := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
POWER_VIEWS     := $(addprefix $(BUILD)/lib_power/,$(addsuffix .lib,$(POWER_MACROS)))

$(BUILD)/lib_power/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/sram_power_views.py
	@mkdir -p $(@D)
	python3 scripts/sram_power_views.py $< $@

power-views: $(POWER_VIEWS)

# The sign-off configuration names these views for the typical corner, which
# every sign-off run reads, so each run needs them first.
bench early signoff-run: power-views

power-ir: power-views
	signoff run $(SIGNOFF_CONFIG) --only power,ir --out $(POWER_SIGNOFF) -j $(POWER_JOBS)

# A view with no internal power, and one cut short inside a group, must both
# be refused.
power-views-bad: $(BUILD)/lib_power/fakeram_256x128.lib
	@mkdir -p $(POWER_BUILD)/bad
	! python3 scripts/sram_power_views.py $< $(POWER_BUILD)/bad/twice.lib 2> $(POWER_BUILD)/bad/twice.log
	grep -q "no internal_power group to remove" $(POWER_BUILD)/bad/twice.log
	head -n 120 $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib > $(POWER_BUILD)/bad/cut.lib
	! python3 scripts/sram_power_views.py $(POWER_BUILD)/bad/cut.lib $(POWER_BUILD)/bad/out.lib 2> $(POWER_BUILD)/bad/cut.log
	grep -q "groups are still open" $(POWER_BUILD)/bad/cut.log
	@echo "power-views-bad: PASS, both views were refused"

# -----------------------------------------------------------------------------
# Bump feeds
# -----------------------------------------------------------------------------

# The feed points follow the routed grid, so they are written again from the
# DEF whenever the grid changes, and the result is committed.
BUMP_PITCH     := 50.0
BUMP_FOOTPRINT := 20.0
BUMP_STEP      := 2.0

bump-sources:
	python3 scripts/bump_sources.py --def $(POWER_DEF) --pitch $(BUMP_PITCH) \
	    --footprint $(BUMP_FOOTPRINT) --step $(BUMP_STEP) --output signoff/ime_power.toml

# A footprint narrower than the strap pitch leaves some bumps over no strap
# of their net, which must stop the script.
bump-sources-bad:
	@mkdir -p $(POWER_BUILD)/bad
	! python3 scripts/bump_sources.py --def $(POWER_DEF) --pitch $(BUMP_PITCH) \
	    --footprint 4.0 --step $(BUMP_STEP) --output $(POWER_BUILD)/bad/ime_power.toml \
	    2> $(POWER_BUILD)/bad/bump.log
	grep -q "covers no M9 strap" $(POWER_BUILD)/bad/bump.log
	@echo "bump-sources-bad: PASS, the bump off its straps was caught"

# -----------------------------------------------------------------------------
# IR maps
# -----------------------------------------------------------------------------

# Supply of the typical corner, which sign-off's power and IR checks use
POWER_SUPPLY := 0.7

ir-map: doc/ir_map.png

doc/ir_map.png: $(POWER_SIGNOFF)/ir/VDD.voltage.csv $(POWER_SIGNOFF)/ir/VSS.voltage.csv signoff/ime_power.toml \
                scripts/ir_map.py
	$(PYTHON_EXE) scripts/ir_map.py --def $(POWER_DEF) $(addprefix --lef $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(POWER_MACROS))) \
	    --voltage-dir $(POWER_SIGNOFF)/ir --sources signoff/ime_power.toml --supply $(POWER_SUPPLY) --output $@

# -----------------------------------------------------------------------------
# Drop per BIST pad group
# -----------------------------------------------------------------------------

# Each pass of the pad BIST runs four pad macros at the specification's active
# figure, with the standard cells at the sign-off power run's figures. The
# layout must be the one that the power run read.
IR_BIST_BUILD     := $(POWER_BUILD)/ir_bist
IR_BIST_DB        ?= $(BUILD)/final.odb
IR_BIST_ACTIVE_MW := 3.5
IR_BIST_ARGS       = --layout "$(LAYOUT)" --db $(IR_BIST_DB) --instances $(POWER_SIGNOFF)/power/instances.tsv \
                     --sources signoff/ime_power.toml --limits signoff/ime.limits.toml \
                     --supply $(POWER_SUPPLY) --active-mw $(IR_BIST_ACTIVE_MW)

ir-bist ir-bist-bad: PNR_THREADS = 2

ir-bist:
	python3 scripts/ir_bist.py $(IR_BIST_ARGS) --out $(IR_BIST_BUILD)

# The same runs against a limit of 0.1% must fail on every group.
ir-bist-bad:
	! python3 scripts/ir_bist.py $(IR_BIST_ARGS) --limit-pct 0.1 --out $(IR_BIST_BUILD)_bad \
	    > $(IR_BIST_BUILD)_bad.log 2>&1
	grep -q "ir_bist: FAIL, 16 rail and group pairs over 0.1%" $(IR_BIST_BUILD)_bad.log
	@echo "ir-bist-bad: PASS, the drop over 0.1% was caught"
