# ==============================================================================
# Makefile: synthesis and layout of the ime block
# ==============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD        := build/flow

include tools/tools.mk

export PLATFORM_DIR
export BUILD_DIR := $(CURDIR)/$(BUILD)
export SDC_FUNC  := $(CURDIR)/constraints/ime_func.sdc
export SDC_DIR   := $(CURDIR)/constraints

RTL         := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(wildcard constraints/*.sdc)
FUNC_SDC    := constraints/ime_func.sdc constraints/ime_common.sdc constraints/ime_ports.sdc

.PHONY: all synth floorplan place cts global-route route eco final timing-place ring-hops picture check-floorplan \
        check-route gds eqcheck clean FORCE
all: place

FORCE:

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner, three threshold voltages. The kit ships most views compressed,
# so run-time copies are unpacked into the build folder.
LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
LIB_VTS    := LVT RVT SLVT
LIB_SOURCES = $(foreach group,$(LIB_GROUPS),$(foreach vt,$(LIB_VTS), \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
CELL_LIBS   = $(patsubst %.gz,%,$(addprefix $(BUILD)/lib/,$(notdir $(LIB_SOURCES))))
MACRO_LIBS  = $(addprefix $(PLATFORM_DIR)/lib/NLDM/, \
    fakeram_256x128.lib fakeram7_256x32.lib fakeregfile_128x64.lib)
export CELL_LIBS MACRO_LIBS

# Fast corner for hold from the clock tree on, the same files at FF.
FAST_LIBS   = $(subst _SS_,_FF_,$(patsubst $(BUILD)/lib/%,$(BUILD)/lib_fast/%,$(CELL_LIBS)))

$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# SRAM views for the tree builder, with the planned early clock of the
# specification as an insertion delay on each clock pin.
SRAM_OFFSET_NS := 0.040
CTS_MACRO_LIBS  = $(addprefix $(BUILD)/lib_cts/,$(notdir $(MACRO_LIBS)))

$(BUILD)/lib_cts/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/sram_clock_views.py
	@mkdir -p $(@D)
	python3 scripts/sram_clock_views.py --offset-ns $(SRAM_OFFSET_NS) $< $@

$(BUILD)/lib_fast/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(BUILD)/lib_fast/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------

# A stage reruns only when the content of its inputs changes: each stamp is
# rewritten only when the hashes differ. The new list has a name of its own
# in each make, because the derivative's make reads the release's stamps
# while another make may write them.
.SECONDEXPANSION:
$(BUILD)/stamps/%.sha: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

INPUTS_synth = $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(CELL_LIBS) $(SYNTH_GATING)

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -rf $(BUILD)/stages
	SYNTH_SDC=constraints/ime_func.sdc $(SYNTHESIZE) $(BUILD) $(RTL) > $(BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	python3 scripts/cells_by_unit.py $(BUILD)/1_synth.v $(CELL_LIBS) $(MACRO_LIBS) > $(BUILD)/reports/cells_by_unit.txt
	cat $(BUILD)/reports/cells_by_unit.txt

synth: $(BUILD)/1_synth.v

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

# A derivative names its settings file, which every stage before the clock
# tree reads, and the release's pin placement, which its pins follow.
FLOW_SETTINGS ?=
PIN_REFERENCE ?=
export FLOW_SETTINGS_FILE = $(if $(FLOW_SETTINGS),$(CURDIR)/$(FLOW_SETTINGS))
export PIN_REFERENCE_DEF  = $(if $(PIN_REFERENCE),$(CURDIR)/$(PIN_REFERENCE))

# The last input of each stage is its script.
SETUP = flow/setup.tcl flow/settings.tcl $(FLOW_SETTINGS)
SETUP_CORNERS = flow/setup_corners.tcl flow/settings.tcl $(FLOW_SETTINGS)

INPUTS_2_1_floorplan   = $(BUILD)/1_synth.v $(FUNC_SDC) $(SETUP) flow/floorplan.tcl
INPUTS_2_2_macro_place = $(BUILD)/2_1_floorplan.odb $(SETUP) flow/macro_place.tcl
INPUTS_2_3_pin_place   = $(BUILD)/2_2_macro_place.odb $(PIN_REFERENCE) $(SETUP) flow/pin_place.tcl
INPUTS_2_4_pdn         = $(BUILD)/2_3_pin_place.odb $(SETUP) flow/pdn.tcl
INPUTS_2_5_scan_swap   = $(BUILD)/2_4_pdn.odb $(SETUP) flow/scan_swap.tcl
INPUTS_3_1_global_place = $(BUILD)/2_5_scan_swap.odb $(FUNC_SDC) $(SETUP) flow/global_place.tcl
INPUTS_3_2_scan_stitch = $(BUILD)/3_1_global_place.odb $(SETUP) flow/scan_stitch.tcl
INPUTS_3_3_detail_place = $(BUILD)/3_2_scan_stitch.odb $(FUNC_SDC) $(SETUP) flow/detail_place.tcl

STAGES = 2_1_floorplan 2_2_macro_place 2_3_pin_place 2_4_pdn 2_5_scan_swap \
         3_1_global_place 3_2_scan_stitch 3_3_detail_place

# From the clock tree on, each stage times hold at the fast corner too. The
# port budgets follow the tree there, so their file counts among the inputs.
TREE_SDC := $(FUNC_SDC) constraints/ime_ports.sdc constraints/ime_shift.sdc
MODES    := flow/modes.tcl

INPUTS_4_1_cts          = $(BUILD)/3_3_detail_place.odb $(TREE_SDC) $(FAST_LIBS) $(CTS_MACRO_LIBS) \
                          $(SETUP_CORNERS) flow/cts.tcl
INPUTS_4_2_cts_repair   = $(BUILD)/4_1_cts.odb $(TREE_SDC) $(FAST_LIBS) $(SETUP_CORNERS) $(MODES) flow/cts_repair.tcl
INPUTS_5_1_global_route = $(BUILD)/4_2_cts_repair.odb $(TREE_SDC) $(FAST_LIBS) $(SETUP_CORNERS) $(MODES) flow/global_route.tcl
INPUTS_5_2_detail_route = $(BUILD)/5_1_global_route.odb $(TREE_SDC) $(FAST_LIBS) $(SETUP_CORNERS) flow/detail_route.tcl
INPUTS_5_3_eco          = $(BUILD)/5_2_detail_route.odb $(TREE_SDC) $(FAST_LIBS) $(SETUP_CORNERS) $(MODES) flow/eco.tcl
INPUTS_final            = $(BUILD)/5_3_eco.odb $(TREE_SDC) $(FAST_LIBS) $(SETUP_CORNERS) $(MODES) flow/final.tcl

STAGES += 4_1_cts 4_2_cts_repair 5_1_global_route 5_2_detail_route 5_3_eco final

$(foreach stage,$(STAGES),$(BUILD)/$(stage).odb): $(BUILD)/%.odb: $(BUILD)/stamps/%.sha
	@mkdir -p $(BUILD)/logs
	cd $(BUILD) && $(LAYOUT) $(CURDIR)/$(lastword $(INPUTS_$*)) > logs/$*.log 2>&1 \
	    || { tail -20 logs/$*.log; exit 1; }

floorplan: $(BUILD)/2_4_pdn.odb

place: $(BUILD)/3_3_detail_place.odb

cts: $(BUILD)/4_2_cts_repair.odb

global-route: $(BUILD)/5_1_global_route.odb

route: $(BUILD)/5_2_detail_route.odb

eco: $(BUILD)/5_3_eco.odb

final: $(BUILD)/final.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

$(BUILD)/reports/timing_place_%.txt: $(BUILD)/3_3_detail_place.odb flow/timing_place.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	cd $(BUILD) && MODE=$* $(LAYOUT) $(CURDIR)/flow/timing_place.tcl > $(CURDIR)/$@ 2>&1

timing-place: $(BUILD)/reports/timing_place_func.txt $(BUILD)/reports/timing_place_bist.txt \
              $(BUILD)/reports/timing_place_shift.txt
	@grep -H -E "^(tns|wns|worst slack)" $^

# Worst slack of each hop of the round-unit ring, placed and with ideal
# clocks, in the functional mode.
$(BUILD)/reports/ring_hops.txt: $(BUILD)/3_3_detail_place.odb flow/ring_hops.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	cd $(BUILD) && RING_DB=$(CURDIR)/$(BUILD)/3_3_detail_place.odb $(LAYOUT) $(CURDIR)/flow/ring_hops.tcl \
	    > $(CURDIR)/$(BUILD)/logs/ring_hops.log 2>&1 || { tail -20 $(CURDIR)/$(BUILD)/logs/ring_hops.log; exit 1; }
	grep "^ring_hops:" $(BUILD)/logs/ring_hops.log > $@
	cat $@

ring-hops: $(BUILD)/reports/ring_hops.txt

# The same after the tree and after routing, with propagated clocks
$(BUILD)/reports/ring_hops_cts.txt: RING_STAGE_DB = $(BUILD)/4_2_cts_repair.odb
$(BUILD)/reports/ring_hops_cts.txt: RING_STAGE = tree
$(BUILD)/reports/ring_hops_routed.txt: RING_STAGE_DB = $(BUILD)/final.odb
$(BUILD)/reports/ring_hops_routed.txt: RING_STAGE = routed

$(BUILD)/reports/ring_hops_%.txt: $$(RING_STAGE_DB) flow/ring_hops.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	cd $(BUILD) && RING_DB=$(CURDIR)/$(RING_STAGE_DB) RING_STAGE=$(RING_STAGE) $(LAYOUT) $(CURDIR)/flow/ring_hops.tcl \
	    > $(CURDIR)/$(BUILD)/logs/ring_hops_$*.log 2>&1 || { tail -20 $(CURDIR)/$(BUILD)/logs/ring_hops_$*.log; exit 1; }
	grep "^ring_hops:" $(BUILD)/logs/ring_hops_$*.log > $@
	cat $@

ring-hops-clocked: $(BUILD)/reports/ring_hops_cts.txt $(BUILD)/reports/ring_hops_routed.txt

# Buffers on the scan paths from flop to flop in the final layout, which hold
# repair adds where gated and free branches of the tree differ
$(BUILD)/reports/scan_hold_buffers.txt: $(BUILD)/final.odb flow/scan_hold_buffers.tcl
	@mkdir -p $(@D)
	cd $(BUILD) && SCAN_HOLD_DB=$(CURDIR)/$(BUILD)/final.odb $(LAYOUT) $(CURDIR)/flow/scan_hold_buffers.tcl \
	    > $(CURDIR)/$(BUILD)/logs/scan_hold_buffers.log 2>&1 || { tail -20 $(CURDIR)/$(BUILD)/logs/scan_hold_buffers.log; exit 1; }
	grep "^scan_hold_buffers:" $(BUILD)/logs/scan_hold_buffers.log > $@
	cat $@

scan-hold-buffers: $(BUILD)/reports/scan_hold_buffers.txt

# Slack at each clock gate's enable, placed and after the tree, with the
# worst slack of the north and south inputs. Fails if a gate that synthesis
# inferred takes its enable from a port.
$(BUILD)/reports/gate_enables_place.txt: GATE_DB = $(BUILD)/3_3_detail_place.odb
$(BUILD)/reports/gate_enables_place.txt: GATE_TREE = 0
$(BUILD)/reports/gate_enables_cts.txt: GATE_DB = $(BUILD)/4_2_cts_repair.odb
$(BUILD)/reports/gate_enables_cts.txt: GATE_TREE = 1

$(BUILD)/reports/gate_enables_%.txt: $$(GATE_DB) flow/gate_enables.tcl $(CONSTRAINTS)
	@mkdir -p $(@D) $(BUILD)/logs
	cd $(BUILD) && GATE_DB=$(CURDIR)/$(GATE_DB) GATE_TREE_BUILT=$(GATE_TREE) $(LAYOUT) $(CURDIR)/flow/gate_enables.tcl \
	    > $(CURDIR)/$(BUILD)/logs/gate_enables_$*.log 2>&1 || { tail -20 $(CURDIR)/$(BUILD)/logs/gate_enables_$*.log; exit 1; }
	grep "^gate_enables:" $(BUILD)/logs/gate_enables_$*.log > $@
	tail -4 $@

gate-enables: $(BUILD)/reports/gate_enables_place.txt $(BUILD)/reports/gate_enables_cts.txt

# The same check on a copy of the placed database in which one inferred
# gate's enable is tied to n_req_valid: it must fail.
gate-enables-bad: $(BUILD)/3_3_detail_place.odb flow/gate_enables.tcl flow/gate_enables_bad.tcl
	@mkdir -p $(BUILD)/logs
	cd $(BUILD) && BAD_DB=$(CURDIR)/$(BUILD)/3_3_detail_place.odb $(LAYOUT) $(CURDIR)/flow/gate_enables_bad.tcl \
	    > $(CURDIR)/$(BUILD)/logs/gate_enables_bad_db.log 2>&1
	cd $(BUILD) && if GATE_DB=$(CURDIR)/$(BUILD)/gate_enables_bad.odb GATE_TREE_BUILT=0 \
	    $(LAYOUT) $(CURDIR)/flow/gate_enables.tcl > $(CURDIR)/$(BUILD)/logs/gate_enables_bad.log 2>&1; then \
	    echo "gate-enables-bad: the check passed a gate fed from a port"; exit 1; fi
	grep "inferred gates take their enable from a port" $(BUILD)/logs/gate_enables_bad.log
	rm -f $(BUILD)/gate_enables_bad.odb

LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
       $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
       $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

check-floorplan: $(BUILD)/3_3_detail_place.odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_1_floorplan.def --placed $(BUILD)/3_place.def \
	    --flow flow $(addprefix --lef ,$(LEFS))

# The gate after routing reads the summary of the final stage, and lets a
# fault pass only under a route_drc or route_slack row of signoff/pending.
ROUTE_KEY_PREFIX ?=

check-route: $(BUILD)/final.odb scripts/check_route.py signoff/pending
	python3 scripts/check_route.py --summary $(BUILD)/reports/final_summary.txt --pending signoff/pending \
	    $(if $(ROUTE_KEY_PREFIX),--key-prefix $(ROUTE_KEY_PREFIX))

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The kit's cell layouts and layer map are read in place. The SRAM macros
# have no layout in the kit and stay empty cells.
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS      = $(sort $(wildcard $(PLATFORM_DIR)/gds/*.gds))

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.odb scripts/def_to_gds.py
	@mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(BUILD)/final.def --tech $(KLAYOUT_TECH) --top ime \
	    $(addprefix --lef ,$(LEFS)) $(addprefix --gds ,$(CELL_GDS)) --empty 'fake.*' --output $@ \
	    > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	cat $(BUILD)/logs/gds.log

# The pictures are drawn by OpenROAD's viewer from the placed and the final
# DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

picture: doc/placed.png doc/layout.png

doc/placed.png: $(BUILD)/3_3_detail_place.odb flow/picture.tcl
	@mkdir -p $(BUILD)/logs
	PICTURE=placed PICTURE_DEF=$(BUILD)/3_place.def PICTURE_FILE=$@ $(PICTURE) > $(BUILD)/logs/picture_placed.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture_placed.log; exit 1; }

doc/layout.png: $(BUILD)/final.odb flow/picture.tcl
	@mkdir -p $(BUILD)/logs
	PICTURE=routed PICTURE_DEF=$(BUILD)/final.def PICTURE_FILE=$@ $(PICTURE) > $(BUILD)/logs/picture_routed.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture_routed.log; exit 1; }

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The routed netlist is compared with the RTL. Scan is stitched in the layout
# and its outputs are gated by test_mode, while the RTL ties them low, so
# scan_out is taken off both sides and scan_en is held at 0 by the job.
EQUIV_DROPPED_PORTS := scan_out

# A derivative gives its own RTL and build folder through these.
EQUIV_RTL     = $(RTL)
EQUIV_NETLIST = $(BUILD)/final.v
EQUIV_STAGES  = $(BUILD)/stages
EQUIV_FOLDER  = $(BUILD)

eqcheck: $(BUILD)/final.odb
	$(MAKE) --no-print-directory equivalence

.PHONY: equivalence
equivalence: $(EQUIV_JOB) scripts/equivalence_netlist.py
	set -e; \
	work=$$(cd $(EQUIV_FOLDER) && pwd -P)/equivalence; \
	rm -rf $$work; \
	mkdir -p $$work/out; \
	$(REFERENCE) -o $$work/out/ref.v $(EQUIV_RTL) > $$work/reference.log 2>&1 || { tail -20 $$work/reference.log; exit 1; }; \
	python3 scripts/equivalence_netlist.py $(addprefix --drop-port ,$(EQUIV_DROPPED_PORTS)) $(EQUIV_NETLIST) $$work/out/net.v; \
	cp -r $(EQUIV_STAGES) $$work/out/st; \
	cp $(EQUIV_JOB) $$work/job.yaml; \
	printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(abspath $(CELL_LIBS) $(MACRO_LIBS)) | sed 's/, $$//')" >> $$work/job.yaml; \
	cd $$work && $(EQUIVALENCE) job.yaml

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

clean:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.def $(BUILD)/stamps $(BUILD)/stages \
	    $(BUILD)/logs $(BUILD)/reports $(BUILD)/equivalence $(BUILD)/lib $(BUILD)/lib_fast $(BUILD)/lib_cts \
	    $(BUILD)/scan_chains.txt $(BUILD)/final.gds

# ------------------------------------------------------------------------------
# Sign-off runs and continuous integration
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/ime.toml
SIGNOFF_JOBS   ?= 8

.PHONY: bench early ci signoff signoff-run signoff-ime signoff-ime5

# Lock, design, the testbench on the RTL, its coverage, and mutants.
bench: sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(SIGNOFF_JOBS)

# Constraints and taps on the placed layout, in every mode and corner.
early: $(BUILD)/3_3_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out build/signoff/early -j $(SIGNOFF_JOBS)

# The whole sign-off from a clean checkout: the layout to GDS, the command
# over every check, then the project's own checks. Every step runs, and the
# target fails at the end if any step failed or the verdict is not SIGNOFF
# PASS. SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run, and
# SIGNOFF_FLAGS=--release runs the release bars against it. make signoff
# signs off both configurations: the two-unit block and the five-unit
# derivative ime5. make signoff-ime and signoff-ime5 sign off one alone.
# Eight jobs take about 20 GB, which the 47 GB of a 15-core host allows for
# one sign-off at a time.
SIGNOFF_WHOLE_JOBS ?= 8
SIGNOFF_FLAGS      ?=
OWN_CHECKS := check-floorplan check-final check-clock check-route check-fast-arcs check-scan-inputs scan-sim x-check \
              eqcheck ir-bist pad-gen-bench reset-skew-bench

signoff-run: $(BUILD)/final.gds sources
	@mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/ime -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS) 2>&1 \
	    | tee build/signoff/ime.log
	@tail -1 build/signoff/ime.log | grep -q '^SIGNOFF PASS'

# The derivative's run, ime5-signoff-run, stands in mk/ime5.mk.

# Runs every step in turn, then fails if any failed: $(call run_steps,NAME,STEPS)
define run_steps
@failed=""; \
for step in $(2); do \
    $(MAKE) $$step || failed="$$failed $$step"; \
done; \
if [ -n "$$failed" ]; then echo "make $(1): failed:$$failed"; exit 1; fi; \
echo "make $(1): SIGNOFF PASS and every own check passed"
endef

# The two layouts are built side by side, at eight and seven threads. The
# sign-off runs follow one at a time, because each takes most of the memory.
signoff:
	$(MAKE) -j 2 gds ime5-gds || true
	$(call run_steps,signoff,gds signoff-run $(OWN_CHECKS) ime5-gds ime5-signoff-run $(IME5_OWN_CHECKS))

signoff-ime:
	$(call run_steps,signoff-ime,gds signoff-run $(OWN_CHECKS))

# The drop-in check of ime5 reads the two-unit layout, so both layouts are
# built here too.
signoff-ime5:
	$(MAKE) -j 2 gds ime5-gds || true
	$(call run_steps,signoff-ime5,gds ime5-gds ime5-signoff-run $(IME5_OWN_CHECKS))

# The test command of the README: every step must pass. The sources come
# first, since several streams copy from them. The benches then run beside
# the two layouts (eight and seven threads), and once these are done the
# checks of both configurations run side by side. Within a stream the steps
# run in order.
CI_BENCHES := bench bench-before-repairs reset-skew-bench pad-gen-bench pad-gen-bench-bad
CI_BENCHES_IME5 := ime5-bench ime5-reset-skew-bench ime5-pad-gen-bench ime5-pad-gen-bench-bad ime5-ring-check ime5-ring-check-bad \
                   ime5-extra-bench ime5-extra-bench-bad
CI_CHECKS := timing-place check-floorplan check-route check-final check-clock check-fast-arcs check-scan-inputs gds \
             scan-sim x-check early eqcheck
CI_CHECKS_IME5 := ime5-timing-place ime5-ring-hops ime5-gate-enables ime5-gate-enables-bad ime5-check-floorplan \
                  ime5-check-route ime5-check-final ime5-check-clock ime5-check-dropin ime5-check-dropin-bad \
                  ime5-scan-sim ime5-early ime5-eqcheck

.PHONY: ci-stream-benches ci-stream-benches-ime5 ci-stream-layouts ci-stream-checks ci-stream-checks-ime5

ci:
	$(MAKE) sources ime5-sources power-views
	$(MAKE) -j 3 ci-stream-benches ci-stream-benches-ime5 ci-stream-layouts
	$(MAKE) -j 2 ci-stream-checks ci-stream-checks-ime5

ci-stream-benches:
	set -e; for step in $(CI_BENCHES); do $(MAKE) $$step; done

ci-stream-benches-ime5:
	set -e; for step in $(CI_BENCHES_IME5); do $(MAKE) $$step; done

# The drop-in check of ime5 reads the two-unit layout, so both layouts are
# done before the checks start.
ci-stream-layouts:
	$(MAKE) -j 2 final ime5-final

ci-stream-checks:
	set -e; for step in $(CI_CHECKS); do $(MAKE) $$step; done

ci-stream-checks-ime5:
	set -e; for step in $(CI_CHECKS_IME5); do $(MAKE) $$step; done

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# make model runs the reference model's tests and the Murphi models, outside CI.
-include mk/*.mk
