# =============================================================================
# views.mk: hand-off views of the routed block
# =============================================================================

VIEWS        := build/views
VIEW_CORNERS := SS FF
VIEW_MODES   := func shift bist

# The routed layout is read, never built here, so the views follow the last
# make final and make gds. The absolute paths keep make from walking the
# layout's own rules.
VIEW_SOURCE ?= $(CURDIR)/$(BUILD)
VIEW_DB     := $(VIEW_SOURCE)/final.odb
VIEW_DEF    := $(VIEW_SOURCE)/final.def
VIEW_GDS    := $(VIEW_SOURCE)/final.gds
VIEW_SCAN   := $(VIEW_SOURCE)/scan_chains.txt

VIEW_SCRIPT := flow/views.tcl
VIEW_M7     := scripts/lef_m7_obstruction.py
TECH_LEF    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

VIEW_FILES := $(VIEWS)/ime.lef $(VIEWS)/ime.v $(VIEWS)/ime.gds $(VIEWS)/ime_scan_chains.txt \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ime_$(corner).lib $(VIEWS)/ime_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/ime_$(mode).sdc)

.PHONY: views views-check views-check-bad views-bist-model

views: PNR_THREADS = 4
views: $(VIEW_FILES) views-check views-bist-model
	@ls -l $(VIEW_FILES)

# Each session writes its log beside the views; a failed one prints its end.
VIEW_ENV = VIEW_DB=$(VIEW_DB) VIEW_DIR=$(CURDIR)/$(VIEWS)

# -----------------------------------------------------------------------------
# Abstract and netlist
# -----------------------------------------------------------------------------

$(VIEWS)/ime_abstract.lef $(VIEWS)/ime.v &: $(VIEW_DB) $(VIEW_SCRIPT)
	@mkdir -p $(VIEWS)/logs
	cd $(VIEWS) && $(VIEW_ENV) VIEW=abstract $(LAYOUT) $(CURDIR)/$(VIEW_SCRIPT) > logs/abstract.log 2>&1 \
	    || { tail -20 logs/abstract.log; exit 1; }

# The layout's M7 blockages are the reserved channels. The abstract's M7
# obstruction becomes the rest of the die, after the routed DEF has been
# searched for M7 metal inside a channel.
$(VIEWS)/ime.lef: $(VIEWS)/ime_abstract.lef $(VIEW_DEF) $(VIEW_M7)
	python3 $(VIEW_M7) --lef $< --def $(VIEW_DEF) --tech-lef $(TECH_LEF) --output $@ \
	    > $(VIEWS)/logs/lef_m7_obstruction.log || { cat $(VIEWS)/logs/lef_m7_obstruction.log; exit 1; }
	cat $(VIEWS)/logs/lef_m7_obstruction.log

# -----------------------------------------------------------------------------
# Liberty and SPEF, one session a corner
# -----------------------------------------------------------------------------

$(VIEWS)/ime_SS.lib $(VIEWS)/ime_SS.spef &: $(VIEW_DB) $(VIEW_SCRIPT) constraints/ime_views.sdc $(CONSTRAINTS) \
                                            $(CELL_LIBS)
	@mkdir -p $(VIEWS)/logs
	cd $(VIEWS) && $(VIEW_ENV) VIEW=timing VIEW_CORNER=SS $(LAYOUT) $(CURDIR)/$(VIEW_SCRIPT) \
	    > logs/timing_SS.log 2>&1 || { tail -20 logs/timing_SS.log; exit 1; }

$(VIEWS)/ime_FF.lib $(VIEWS)/ime_FF.spef &: $(VIEW_DB) $(VIEW_SCRIPT) constraints/ime_views.sdc $(CONSTRAINTS) \
                                            $(FAST_LIBS)
	@mkdir -p $(VIEWS)/logs
	cd $(VIEWS) && $(VIEW_ENV) VIEW=timing VIEW_CORNER=FF $(LAYOUT) $(CURDIR)/$(VIEW_SCRIPT) \
	    > logs/timing_FF.log 2>&1 || { tail -20 logs/timing_FF.log; exit 1; }

# -----------------------------------------------------------------------------
# Constraints, one session a mode
# -----------------------------------------------------------------------------

$(VIEWS)/ime_%.sdc: $(VIEW_DB) $(VIEW_SCRIPT) $(CONSTRAINTS) $(CELL_LIBS)
	@mkdir -p $(VIEWS)/logs
	cd $(VIEWS) && $(VIEW_ENV) VIEW=sdc VIEW_MODE=$* $(LAYOUT) $(CURDIR)/$(VIEW_SCRIPT) > logs/sdc_$*.log 2>&1 \
	    || { tail -20 logs/sdc_$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------

# A GDS older than the database belongs to an earlier layout.
$(VIEWS)/ime.gds: $(VIEW_GDS) $(VIEW_DB)
	@test $(VIEW_GDS) -nt $(VIEW_DB) || { echo "views: $(VIEW_GDS) is older than $(VIEW_DB), run make gds"; exit 1; }
	@mkdir -p $(@D)
	cp $(VIEW_GDS) $@

# The committed scan description is handed off once it lists every chain of
# the delivered netlist.
SCAN_DESCRIPTION ?= doc/tables/scan_chains.txt

$(VIEWS)/ime_scan_chains.txt: $(SCAN_DESCRIPTION) $(VIEWS)/ime.v $(VIEW_SCAN) scripts/scan_description.py
	python3 scripts/scan_description.py --netlist $(VIEWS)/ime.v --record $(VIEW_SCAN) --check $<
	cp $< $@

# -----------------------------------------------------------------------------
# Checks of the written views
# -----------------------------------------------------------------------------

# The abstract is read back against the routed DEF: every M7 shape of the
# layout under an obstruction, no obstruction over a channel, and at least a
# third of the M7 tracks in the channels.
VIEW_M7_CHECK = python3 $(VIEW_M7) --check --def $(VIEW_DEF) --tech-lef $(TECH_LEF)

views-check: PNR_THREADS = 4
views-check: $(VIEWS)/ime.lef $(VIEW_DEF) $(VIEW_M7)
	$(VIEW_M7_CHECK) --lef $(VIEWS)/ime.lef

# The BIST mode differs from func only by the case analysis of the BIST
# select. Its timing models are written from the bist constraints and must
# equal the func models, or they have to be handed off as well.
VIEW_BIST := $(VIEWS)/bist

$(VIEW_BIST)/ime_views.sdc: constraints/ime_views.sdc
	@mkdir -p $(@D)/logs
	sed 's|\[file join \[file dirname \[info script\]\] ime_func.sdc\]|$(CURDIR)/constraints/ime_bist.sdc|' $< > $@
	grep -q "^source $(CURDIR)/constraints/ime_bist.sdc$$" $@

$(VIEW_BIST)/ime_SS.lib $(VIEW_BIST)/ime_FF.lib: $(VIEW_BIST)/ime_%.lib: $(VIEW_DB) $(VIEW_SCRIPT) \
                                                 $(VIEW_BIST)/ime_views.sdc $(CONSTRAINTS) $(CELL_LIBS) $(FAST_LIBS)
	cd $(VIEW_BIST) && VIEW_DB=$(VIEW_DB) VIEW_DIR=$(CURDIR)/$(VIEW_BIST) SDC_DIR=$(CURDIR)/$(VIEW_BIST) \
	    VIEW=timing VIEW_CORNER=$* $(LAYOUT) $(CURDIR)/$(VIEW_SCRIPT) > logs/timing_$*.log 2>&1 \
	    || { tail -20 logs/timing_$*.log; exit 1; }

views-bist-model: PNR_THREADS = 4
views-bist-model: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ime_$(corner).lib $(VIEW_BIST)/ime_$(corner).lib)
	@for corner in $(VIEW_CORNERS); do \
	    cmp -s $(VIEWS)/ime_$$corner.lib $(VIEW_BIST)/ime_$$corner.lib \
	        || { echo "views-bist-model: FAIL, the bist model differs from func at $$corner," \
	                  "hand off $(VIEW_BIST)/ime_$$corner.lib too"; exit 1; }; \
	    echo "views-bist-model: the bist model equals the func model at $$corner"; \
	done

# -----------------------------------------------------------------------------
# Bad inputs for the view checks
# -----------------------------------------------------------------------------

# Each run must fail. When the abstract is written: a pin shape put on M7
# inside the first channel, every channel narrowed by one track on each side,
# which leaves less than a third of the tracks, and every channel widened by
# 1 um on each side, which takes in routed M7 wires. When the written
# abstract is read back: an obstruction over the first channel, the ninth M7
# obstruction dropped, which bares the wires between two channels in the
# band, and the narrowed channels again. Last, a bist model whose minimum
# period is 10 ps longer than the func model's must stop the comparison.
VIEWS_BAD := $(VIEWS)/bad

views-check-bad: PNR_THREADS = 4
views-check-bad: $(VIEWS)/ime_abstract.lef $(VIEWS)/ime.lef \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ime_$(corner).lib $(VIEW_BIST)/ime_$(corner).lib)
	@mkdir -p $(VIEWS_BAD)
	left=$$(awk '/^ *- LAYER M7 RECT/ { print ($$6 + 1000) / 1000; exit }' $(VIEW_DEF)); \
	    awk -v left=$$left '{ print } /^ *PORT$$/ && !done { print "      LAYER M7 ;"; \
	        printf "        RECT  %.3f 100.000 %.3f 100.100 ;\n", left, left + 0.032; done = 1 }' \
	    $< > $(VIEWS_BAD)/pin_in_channel.lef
	! python3 $(VIEW_M7) --lef $(VIEWS_BAD)/pin_in_channel.lef --def $(VIEW_DEF) --tech-lef $(TECH_LEF) \
	    --output $(VIEWS_BAD)/out.lef > $(VIEWS_BAD)/pin_in_channel.log
	grep -q "MISS  abstract M7 shape in a channel" $(VIEWS_BAD)/pin_in_channel.log
	! python3 $(VIEW_M7) --lef $< --def <(perl -pe 's/^(\s*- LAYER M7 RECT \( )(\d+)( \d+ \) \( )(\d+)/$$1.($$2 + 64).$$3.($$4 - 64)/e' $(VIEW_DEF)) \
	    --tech-lef $(TECH_LEF) --output $(VIEWS_BAD)/out.lef > $(VIEWS_BAD)/narrow_channels.log
	grep -q "MISS  the channels hold .* M7 tracks, under" $(VIEWS_BAD)/narrow_channels.log
	! python3 $(VIEW_M7) --lef $< --def <(perl -pe 's/^(\s*- LAYER M7 RECT \( )(\d+)( \d+ \) \( )(\d+)/$$1.($$2 - 1000).$$3.($$4 + 1000)/e' $(VIEW_DEF)) \
	    --tech-lef $(TECH_LEF) --output $(VIEWS_BAD)/out.lef > $(VIEWS_BAD)/wide_channels.log
	grep -q "MISS  layout M7 shape in a channel" $(VIEWS_BAD)/wide_channels.log
	channel=$$(awk '/^ *- LAYER M7 RECT/ { printf "%.3f %.3f %.3f %.3f", $$6 / 1000, $$7 / 1000, \
	        $$10 / 1000, $$11 / 1000; exit }' $(VIEW_DEF)); \
	    awk -v channel="$$channel" '{ print } /^ *OBS$$/ { obs = 1 } obs && /^ *LAYER M7 ;$$/ && !done { \
	        print "     RECT  " channel " ;"; done = 1 }' $(VIEWS)/ime.lef > $(VIEWS_BAD)/channel_obstructed.lef
	! $(VIEW_M7_CHECK) --lef $(VIEWS_BAD)/channel_obstructed.lef > $(VIEWS_BAD)/channel_obstructed.log
	grep -q "MISS  M7 obstruction over the channel" $(VIEWS_BAD)/channel_obstructed.log
	awk '/^ *OBS$$/ { obs = 1 } obs && /^ *LAYER / { inside = /^ *LAYER M7 ;$$/ } \
	    inside && /^ *RECT / && ++count == 9 { next } { print }' \
	    $(VIEWS)/ime.lef > $(VIEWS_BAD)/obstruction_dropped.lef
	! $(VIEW_M7_CHECK) --lef $(VIEWS_BAD)/obstruction_dropped.lef > $(VIEWS_BAD)/obstruction_dropped.log
	grep -q "MISS  layout M7 shape not under an obstruction" $(VIEWS_BAD)/obstruction_dropped.log
	! python3 $(VIEW_M7) --check --lef $(VIEWS)/ime.lef --tech-lef $(TECH_LEF) \
	    --def <(perl -pe 's/^(\s*- LAYER M7 RECT \( )(\d+)( \d+ \) \( )(\d+)/$$1.($$2 + 64).$$3.($$4 - 64)/e' $(VIEW_DEF)) \
	    > $(VIEWS_BAD)/check_narrow_channels.log
	grep -q "MISS  the channels hold .* M7 tracks, under" $(VIEWS_BAD)/check_narrow_channels.log
	@mkdir -p $(VIEWS_BAD)/bist
	perl -0pe 's/(timing_type : minimum_period;.*?values\(")([\d.]+)/$$1.($$2 + 10)/se' \
	    $(VIEW_BIST)/ime_SS.lib > $(VIEWS_BAD)/bist/ime_SS.lib
	cp $(VIEW_BIST)/ime_FF.lib $(VIEWS_BAD)/bist/ime_FF.lib
	! cmp -s $(VIEW_BIST)/ime_SS.lib $(VIEWS_BAD)/bist/ime_SS.lib
	! $(MAKE) --no-print-directory views-bist-model VIEW_BIST=$(VIEWS_BAD)/bist \
	    $(foreach corner,$(VIEW_CORNERS),-o $(VIEWS)/ime_$(corner).lib -o $(VIEWS_BAD)/bist/ime_$(corner).lib) \
	    > $(VIEWS_BAD)/bist_model.log 2>&1
	grep -q "views-bist-model: FAIL, the bist model differs from func at SS" $(VIEWS_BAD)/bist_model.log
	@echo "views-check-bad: PASS, the pin in a channel, the narrow and the wide channels were caught when" \
	    "the abstract was written, the obstructed channel, the dropped obstruction and the narrow channels" \
	    "when it was read back, and a bist model 10 ps off the func model"

# -----------------------------------------------------------------------------
# Tables of the hand-off documents
# -----------------------------------------------------------------------------

# The tables are committed and say which run they come from, so that run must
# be named: make handoff-tables LAYOUT_RUN=NN SIGNOFF_RUN=NN. SIGNOFF_RUN is
# the sign-off run on that layout, and SIGNOFF_TIMING its timing folder, which
# make signoff-run writes at the default place.
TABLES         := doc/tables
LAYOUT_RUN     ?=
SIGNOFF_RUN    ?=
SIGNOFF_TIMING ?= build/signoff/ime/timing
VIEW_CLOCKS    ?= $(VIEW_SOURCE)/reports/clock_tree.txt

# Load of every output in the constraints (set_load in ime_common.sdc), fF
OUTPUT_LOAD_FF := 10

.PHONY: handoff-tables scan-description pin-table bist-macro-table m7-table timing-model-table

handoff-tables: PNR_THREADS = 4
handoff-tables: scan-description pin-table bist-macro-table m7-table timing-model-table

define need_run
@test -n "$($(1))" -a "$($(1))" -eq "$($(1))" 2>/dev/null \
    || { echo "$@: FAIL, give $(1)=NN, the number of the run in runs/README.rst"; exit 1; }
endef

scan-description:
	$(call need_run,LAYOUT_RUN)
	python3 scripts/scan_description.py --netlist $(VIEW_SOURCE)/final.v --record $(VIEW_SCAN) \
	    --run $(LAYOUT_RUN) --output $(SCAN_DESCRIPTION)

pin-table:
	$(call need_run,LAYOUT_RUN)
	python3 scripts/pin_table.py --def $(VIEW_DEF) --run $(LAYOUT_RUN) \
	    --summary $(TABLES)/pins_summary.rst --list $(TABLES)/pins.rst

bist-macro-table:
	$(call need_run,LAYOUT_RUN)
	python3 scripts/bist_macro_table.py --def $(VIEW_DEF) --rtl rtl/ime.sv --run $(LAYOUT_RUN) \
	    --output $(TABLES)/bist_macros.rst

m7-table: PNR_THREADS = 4
m7-table: $(VIEWS)/ime.lef
	$(call need_run,LAYOUT_RUN)
	$(VIEW_M7_CHECK) --lef $(VIEWS)/ime.lef --run $(LAYOUT_RUN) --table $(TABLES)/m7_channels.rst

# The sign-off timing and the clock check must come from the layout that
# the models were written from. A failed clock check is taken only with
# CLOCK_MISS naming its row in signoff/pending.
timing-model-table: PNR_THREADS = 4
timing-model-table: $(VIEWS)/ime_SS.lib $(VIEWS)/ime_FF.lib
	$(call need_run,LAYOUT_RUN)
	$(call need_run,SIGNOFF_RUN)
	@for file in $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_TIMING)/func/$(corner)/sta.tsv) $(VIEW_CLOCKS); do \
	    test $$file -nt $(VIEW_DB) || { echo "$@: FAIL, $$file is missing or older than $(VIEW_DB)"; exit 1; }; \
	done
	python3 scripts/timing_model_table.py \
	    $(foreach corner,$(VIEW_CORNERS),--model $(corner)=$(VIEWS)/ime_$(corner).lib \
	        --signoff $(corner)=$(SIGNOFF_TIMING)/func/$(corner)/sta.tsv) \
	    --clock-summary $(VIEW_CLOCKS) --load $(OUTPUT_LOAD_FF) \
	    --layout-run $(LAYOUT_RUN) --signoff-run $(SIGNOFF_RUN) \
	    --ports $(TABLES)/timing_model.rst --clocks $(TABLES)/clock_insertion.rst \
	    $(if $(CLOCK_MISS),--clock-miss $(CLOCK_MISS))
