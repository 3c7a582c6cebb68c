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

.PHONY: views views-check-bad

views: PNR_THREADS = 4
views: $(VIEW_FILES)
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

$(VIEWS)/ime_scan_chains.txt: $(VIEW_SCAN)
	@mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Bad inputs for the M7 check
# -----------------------------------------------------------------------------

# Each run must fail: a pin shape put on M7 inside the first channel, every
# channel narrowed by one track on each side, which leaves less than a third
# of the tracks, and every channel widened by 1 um on each side, which takes
# in routed M7 wires.
VIEWS_BAD := $(VIEWS)/bad

views-check-bad: $(VIEWS)/ime_abstract.lef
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
	@echo "views-check-bad: PASS, the pin in a channel, the narrow and the wide channels were caught"
