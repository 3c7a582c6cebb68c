# =============================================================================
# power.mk: SRAM power views, bump feeds and IR maps
# =============================================================================

POWER_BUILD   ?= build/power
POWER_DEF     ?= $(BUILD)/final.def
POWER_SIGNOFF ?= build/signoff/power_ir
POWER_JOBS    ?= 4
POWER_SOURCES ?= signoff/ime_power.toml
POWER_LIMITS  ?= signoff/ime.limits.toml

.PHONY: power-views power-views-bad power-ir bump-sources bump-sources-bad ir-map ir-bist ir-bist-table \
        ir-bist-bad ir-bist-map power-table power-table-bad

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
	    --footprint $(BUMP_FOOTPRINT) --step $(BUMP_STEP) --output $(POWER_SOURCES)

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

doc/ir_map.png: $(POWER_SIGNOFF)/ir/VDD.voltage.csv $(POWER_SIGNOFF)/ir/VSS.voltage.csv $(POWER_SOURCES) \
                scripts/ir_map.py
	$(PYTHON_EXE) scripts/ir_map.py --def $(POWER_DEF) $(addprefix --lef $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(POWER_MACROS))) \
	    --voltage-dir $(POWER_SIGNOFF)/ir --sources $(POWER_SOURCES) --supply $(POWER_SUPPLY) --output $@

# -----------------------------------------------------------------------------
# Drop per group of active pad macros
# -----------------------------------------------------------------------------

# Each pad BIST pass runs four pad macros at the specification's active
# figure, and functional traffic may run any four. The standard cells take
# the figures of a sign-off power run on the same layout, which make
# signoff-run writes at IR_BIST_SIGNOFF.
#
# The analysis runs in OpenROAD, because the router's own analysis spreads a
# macro's current evenly over the nodes of its pin shapes and has no option
# to join them at one node, as sign-off does. It read up to 2.9 mV more than
# sign-off at the buffer macros of run 17.
IR_BIST_BUILD     := $(POWER_BUILD)/ir_bist
IR_BIST_SIGNOFF   ?= build/signoff/ime
IR_BIST_DEF       ?= $(BUILD)/final.def
IR_BIST_SOLVER    ?= openroad -no_init -no_splash -threads 2 -exit
IR_BIST_ACTIVE_MW ?= 3.5
IR_BIST_TABLE     := doc/tables/ir_bist.rst
IR_BIST_ARGS       = --solver "$(IR_BIST_SOLVER)" --def $(IR_BIST_DEF) \
                     --instances $(IR_BIST_SIGNOFF)/power/instances.tsv --sources $(POWER_SOURCES) \
                     --limits $(POWER_LIMITS) --supply $(POWER_SUPPLY) --active-mw $(IR_BIST_ACTIVE_MW)

ir-bist:
	python3 scripts/ir_bist.py $(IR_BIST_ARGS) --reference $(IR_BIST_SIGNOFF)/ir --out $(IR_BIST_BUILD)

# The same run, which also writes the table of the integration notes. It
# names the layout run: make ir-bist-table LAYOUT_RUN=NN.
ir-bist-table:
	python3 scripts/ir_bist.py $(IR_BIST_ARGS) --reference $(IR_BIST_SIGNOFF)/ir --run "$(LAYOUT_RUN)" \
	    --table $(IR_BIST_TABLE) --out $(IR_BIST_BUILD)

# Pass 5 with its four macros at 25 mW each must fail the limit.
ir-bist-bad: IR_BIST_ACTIVE_MW = 25
ir-bist-bad:
	! python3 scripts/ir_bist.py $(IR_BIST_ARGS) --passes 5 --no-search --out $(IR_BIST_BUILD)_bad \
	    > $(IR_BIST_BUILD)_bad.log 2>&1
	grep -q "ir_bist: FAIL, [12] rail and group pairs over 2.5%" $(IR_BIST_BUILD)_bad.log
	@echo "ir-bist-bad: PASS, pass 5 at 25 mW a macro was caught over 2.5%"

# Map of the worst group of the last make ir-bist, small enough to commit. It
# names the layout run: make ir-bist-map LAYOUT_RUN=NN.
ir-bist-map:
	@test -n "$(LAYOUT_RUN)" -a -s $(IR_BIST_BUILD)/worst.txt \
	    || { echo "ir-bist-map: FAIL, give LAYOUT_RUN=NN and run make ir-bist first"; exit 1; }
	read group macros < $(IR_BIST_BUILD)/worst.txt; \
	$(PYTHON_EXE) scripts/ir_map.py --def $(IR_BIST_DEF) \
	    $(addprefix --lef $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(POWER_MACROS))) \
	    --voltage-dir $(IR_BIST_BUILD) --group $$group --active $$macros \
	    --sources $(POWER_SOURCES) --supply $(POWER_SUPPLY) --fill-macros --pixels 1000 \
	    --caption "Worst group, pad macros $$macros at $(IR_BIST_ACTIVE_MW) mW each, layout of run $(LAYOUT_RUN) (make ir-bist-map)." \
	    --output doc/ir_bist_map.png

# -----------------------------------------------------------------------------
# Power by component and by unit
# -----------------------------------------------------------------------------

# The table reads a finished sign-off folder and names its run:
# make power-table POWER_TABLE_RUN="run NN".
POWER_TABLE_SIGNOFF ?= build/signoff/ime5
POWER_TABLE_LIMITS  ?= signoff/ime5.limits.toml
POWER_TABLE_RUN     ?=
POWER_TABLE_OUT     ?= doc/tables/ime5/power.rst
POWER_TABLE_ARGS     = --limits $(POWER_TABLE_LIMITS) --run "$(POWER_TABLE_RUN)"

power-table:
	@test -n "$(POWER_TABLE_RUN)" || { echo "power-table: FAIL, give POWER_TABLE_RUN=\"run NN\""; exit 1; }
	python3 scripts/power_table.py --signoff $(POWER_TABLE_SIGNOFF) $(POWER_TABLE_ARGS) --output $(POWER_TABLE_OUT)

# Two damaged copies of the folder must be refused: one lacks the row of a
# repair buffer, which is well under the 0.01 mW that the total allows, and
# one has a total power that is not a number. The unchanged files are
# links to the original.
POWER_TABLE_BAD := $(POWER_BUILD)/power_table_bad

power-table-bad: POWER_TABLE_RUN = bad copy
power-table-bad:
	@for file in report.json power/instances.tsv power/clocks.log layout/final.v; do \
	    test -s $(POWER_TABLE_SIGNOFF)/$$file || { echo "$@: FAIL, $(POWER_TABLE_SIGNOFF)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(POWER_TABLE_BAD)
	for case in missing unread; do \
	    mkdir -p $(POWER_TABLE_BAD)/$$case/power $(POWER_TABLE_BAD)/$$case/layout || exit 1; \
	    for file in report.json power/clocks.log layout/final.v; do \
	        ln -s $(abspath $(POWER_TABLE_SIGNOFF))/$$file $(POWER_TABLE_BAD)/$$case/$$file || exit 1; \
	    done; \
	done
	awk -F'\t' '!done && $$1 ~ /^rebuffer/ { done = 1; next } 1' $(POWER_TABLE_SIGNOFF)/power/instances.tsv \
	    > $(POWER_TABLE_BAD)/missing/power/instances.tsv
	awk 'BEGIN { FS = OFS = "\t" } !done && $$1 ~ /^u_regs\./ { $$6 = "n/a"; done = 1 } 1' \
	    $(POWER_TABLE_SIGNOFF)/power/instances.tsv > $(POWER_TABLE_BAD)/unread/power/instances.tsv
	! python3 scripts/power_table.py --signoff $(POWER_TABLE_BAD)/missing $(POWER_TABLE_ARGS) \
	    --output $(POWER_TABLE_BAD)/missing.rst > $(POWER_TABLE_BAD)/missing.log 2>&1
	grep -q "have no row in instances.tsv, such as rebuffer" $(POWER_TABLE_BAD)/missing.log
	! python3 scripts/power_table.py --signoff $(POWER_TABLE_BAD)/unread $(POWER_TABLE_ARGS) \
	    --output $(POWER_TABLE_BAD)/unread.rst > $(POWER_TABLE_BAD)/unread.log 2>&1
	grep -q "instances.tsv line [0-9]* is not read: u_regs\." $(POWER_TABLE_BAD)/unread.log
	@echo "power-table-bad: PASS, the missing instance row and the value that is not a number were caught"
