# =============================================================================
# test.mk: scan shift simulation and four-state reset check
# =============================================================================

TEST_BUILD   ?= build/testsim
TEST_TIMEOUT ?= 900

# Gate-level runs take the kit's cell models in place, and the macro models
# without the bench's clock gate, which duplicates the kit's cell.
CELL_MODELS  := $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
MACRO_MODELS := tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x32.v tb/macros/fakeregfile_128x64.v

.PHONY: scan-sim scan-sim-bad scan-check-bad scan-description-bad x-check x-check-bad

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------

SCAN_BUILD    := $(TEST_BUILD)/scan
PLACED_DB     ?= $(BUILD)/3_3_detail_place.odb
SCAN_RECORD   := $(BUILD)/scan_chains.txt
SCAN_KEYS     := tests/cases/scan_keys.txt
SCAN_CLEARED  := tests/cases/scan_cleared.txt

# Committed scan description of the hand-off, which every built chain must
# match flop for flop
SCAN_DESCRIPTION ?= doc/tables/scan_chains.txt

# Chain of the broken copy that scan-sim-bad simulates
SCAN_BROKEN_CHAIN ?= 5

# Plusargs for the bench, such as +entry_cycles=N
SCAN_PLUSARGS ?=

# A netlist copy given here is simulated in place of the written one, while
# the chain map still comes from the placed database.
SCAN_SIM_NETLIST ?= $(SCAN_BUILD)/scan_netlist_rvt.v

# The placed database is read, never built here, so a stale layout stays
# stale. The netlist is written again whenever the database or the script is
# newer than it.
SCAN_NETLIST_LOG := $(SCAN_BUILD)/scan_netlist.log

scan-sim: PNR_THREADS = 4
scan-sim:
	@test -n "$(SIMULATE_GATE)" || { echo "scan-sim: FAIL, SIMULATE_GATE is not defined"; exit 1; }
	@test -f $(PLACED_DB) || { echo "scan-sim: FAIL, no placed database $(PLACED_DB)"; exit 1; }
	@test -f $(SCAN_RECORD) || { echo "scan-sim: FAIL, no stitch record $(SCAN_RECORD)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@if [ ! -s $(SCAN_BUILD)/scan_netlist.v -o $(PLACED_DB) -nt $(SCAN_BUILD)/scan_netlist.v \
	      -o scripts/scan_netlist.tcl -nt $(SCAN_BUILD)/scan_netlist.v ]; then \
	    rm -f $(SCAN_BUILD)/scan_netlist.v; \
	    cd $(BUILD) && NETLIST=$(CURDIR)/$(SCAN_BUILD)/scan_netlist.v SCAN_NETLIST_DB=$(abspath $(PLACED_DB)) \
	        $(LAYOUT) $(CURDIR)/scripts/scan_netlist.tcl > $(CURDIR)/$(SCAN_NETLIST_LOG) 2>&1 \
	        || { tail -20 $(CURDIR)/$(SCAN_NETLIST_LOG); echo "scan-sim: FAIL, netlist not written"; exit 1; }; \
	fi
	@test -f $(SCAN_DESCRIPTION) || { echo "scan-sim: FAIL, no scan description $(SCAN_DESCRIPTION)"; exit 1; }
	@python3 scripts/scan_prepare.py --netlist $(SCAN_BUILD)/scan_netlist.v --record $(SCAN_RECORD) \
	    --description $(SCAN_DESCRIPTION) --keys $(SCAN_KEYS) --out $(SCAN_BUILD) --break-chain $(SCAN_BROKEN_CHAIN) \
	    || { echo "scan-sim: FAIL, chain map not built"; exit 1; }
	@test -f $(SCAN_SIM_NETLIST) || { echo "scan-sim: FAIL, no netlist $(SCAN_SIM_NETLIST)"; exit 1; }
	@rm -f $(SCAN_BUILD)/scan_unload.txt
	@scripts/run_check.sh scan-sim $(SCAN_BUILD)/sim.log "scan_tb: PASS" $(TEST_TIMEOUT) \
	    $(SIMULATE_GATE) scan_tb tb/scan_tb.sv $(SCAN_BUILD)/scan_key_probe.sv $(SCAN_SIM_NETLIST) \
	    $(CELL_MODELS) $(MACRO_MODELS) +scan_dir=$(CURDIR)/$(SCAN_BUILD) +scan_keys=$(CURDIR)/$(SCAN_KEYS) $(SCAN_PLUSARGS)
	@python3 scripts/scan_check.py --dir $(SCAN_BUILD) --keys $(SCAN_KEYS) --cleared $(SCAN_CLEARED) \
	    || { echo "scan-sim: FAIL, key search"; exit 1; }
	@echo "scan-sim: PASS"

# The broken copy has one SI connection moved, so one flop drops out of a
# chain. The simulation must fail on that chain alone. An entry of 1,000
# cycles ends before the memory clear, which must be seen.
scan-sim-bad:
	! $(MAKE) --no-print-directory scan-sim SCAN_SIM_NETLIST=$(SCAN_BUILD)/scan_netlist_broken.v
	grep -q "ERROR.*chain $(SCAN_BROKEN_CHAIN) (" $(SCAN_BUILD)/sim.log
	test $$(grep -c "ERROR.*: chain " $(SCAN_BUILD)/sim.log) -eq 1
	! $(MAKE) --no-print-directory scan-sim SCAN_PLUSARGS=+entry_cycles=1000
	grep -q "ERROR.*pad and buffer words not 0 after entry" $(SCAN_BUILD)/sim.log
	@echo "scan-sim-bad: PASS, the broken chain and the short entry were caught"

# The key search is given an unload in which the first window repeats the
# shifted-in image, which holds key 1, so it must report that key and the
# key and data registers that the image leaves non-zero.
SCAN_BAD := $(SCAN_BUILD)/bad

scan-check-bad: scan-sim
	@mkdir -p $(SCAN_BAD)
	cp $(SCAN_BUILD)/scan_map.txt $(SCAN_BAD)/
	read total image < $(SCAN_BUILD)/scan_timing.txt; \
	    tail -n +$$((image + 1)) $(SCAN_BUILD)/scan_unload.txt > $(SCAN_BAD)/image.txt; \
	    cat $(SCAN_BAD)/image.txt $(SCAN_BAD)/image.txt > $(SCAN_BAD)/scan_unload.txt; \
	    echo "$$((2 * (total - image))) $$((total - image))" > $(SCAN_BAD)/scan_timing.txt
	! python3 scripts/scan_check.py --dir $(SCAN_BAD) --keys $(SCAN_KEYS) --cleared $(SCAN_CLEARED) > $(SCAN_BAD)/check.log
	grep -q "key 1 word .* on the first unload" $(SCAN_BAD)/check.log
	grep -q "u_regs.key_flat: .* not 0 after the clear" $(SCAN_BAD)/check.log
	grep -q "u_write_path.staged_data: .* not 0 after the clear" $(SCAN_BAD)/check.log
	grep -q "u_read_path.u_north.n_rdata: .* not 0 after the clear" $(SCAN_BAD)/check.log
	@echo "scan-check-bad: PASS, the key and the uncleared registers on the first unload were caught"

# The altered copy of the scan description swaps two neighbouring flops of
# one chain, so the built chain no longer matches it. scan-sim must stop
# before the simulation, and the check that make views runs before it hands
# the description off must fail on the routed netlist. A copy of the routed
# netlist with an inverter put into the SI connections of positions 100 and
# 200 keeps the parity of the chain, so only the check of every stage can
# find it.
SCAN_ALTERED_CHAIN ?= 7
SCAN_ALTERED       := $(SCAN_BAD)/scan_chains_altered.txt

# Each flop named in FLOPS takes its SI through a new inverter.
SCAN_INVERT = BEGIN { @flops = split " ", $$ENV{FLOPS}; $$count = 0; $$added = "" } \
    for my $$flop (@flops) { $$count++; \
        s/(\\\Q$$flop\E\s+\([^;]*?\.SI\()([^()]*?)(\s*\))/$$added .= \
        " INVx1_ASAP7_75t_R scan_bad_inverter_$$count (.A($$2 ), .Y(scan_bad_$$count));\n"; \
        "$$1scan_bad_$$count$$3"/se or die "no SI of $$flop\n" } \
    s/\nendmodule/\n$$added endmodule/ or die "no endmodule\n"

scan-description-bad:
	@mkdir -p $(SCAN_BAD)
	awk -v chain=$(SCAN_ALTERED_CHAIN) '$$1 == "chain" { current = $$2 } \
	    current == chain && $$1 == 100 { held = $$2; next } \
	    current == chain && $$1 == 101 { print "  100  " $$2; print "  101  " held; next } { print }' \
	    $(SCAN_DESCRIPTION) > $(SCAN_ALTERED)
	! cmp -s $(SCAN_DESCRIPTION) $(SCAN_ALTERED)
	! $(MAKE) --no-print-directory scan-sim SCAN_DESCRIPTION=$(SCAN_ALTERED) > $(SCAN_BAD)/altered.log 2>&1
	grep -q "chain $(SCAN_ALTERED_CHAIN): position 100 is .* in the netlist" $(SCAN_BAD)/altered.log
	! python3 scripts/scan_description.py --netlist $(BUILD)/final.v --record $(SCAN_RECORD) \
	    --check $(SCAN_ALTERED) > $(SCAN_BAD)/altered_views.log
	grep -q "chain $(SCAN_ALTERED_CHAIN): position 100 is .* in the netlist" $(SCAN_BAD)/altered_views.log
	first=$$(awk -v chain=$(SCAN_ALTERED_CHAIN) '$$1 == "chain" { current = $$2 } \
	        current == chain && $$1 == 100 { print $$2 }' $(SCAN_DESCRIPTION)); \
	    second=$$(awk -v chain=$(SCAN_ALTERED_CHAIN) '$$1 == "chain" { current = $$2 } \
	        current == chain && $$1 == 200 { print $$2 }' $(SCAN_DESCRIPTION)); \
	    FLOPS="$$first $$second" perl -0pe '$(SCAN_INVERT)' $(BUILD)/final.v > $(SCAN_BAD)/inverted.v
	! python3 scripts/scan_description.py --netlist $(SCAN_BAD)/inverted.v --record $(SCAN_RECORD) \
	    --check $(SCAN_DESCRIPTION) > $(SCAN_BAD)/inverted.log
	grep -q "chain $(SCAN_ALTERED_CHAIN): odd number of inverters (1) between position 199 " $(SCAN_BAD)/inverted.log
	@echo "scan-description-bad: PASS, scan-sim and the check of the views caught the altered chain" \
	    "$(SCAN_ALTERED_CHAIN), and the check caught an inverter before positions 100 and 200"

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

# Each file given here replaces the RTL file of the same name.
X_REPLACE ?=
X_SOURCES  = $(filter-out $(addprefix rtl/,$(notdir $(X_REPLACE))),$(RTL)) $(X_REPLACE)

X_LOG ?= $(TEST_BUILD)/x/sim.log

x-check:
	@test -n "$(SIMULATE_RTL)" || { echo "x-check: FAIL, SIMULATE_RTL is not defined"; exit 1; }
	@scripts/run_check.sh x-check $(X_LOG) "x_tb: PASS" $(TEST_TIMEOUT) \
	    $(SIMULATE_RTL) x_tb tb/x_tb.sv $(X_SOURCES) $(wildcard tb/macros/*.v)
	@echo "x-check: PASS"

# In the bad copy the request queue's tail pointer keeps its value through
# reset, so n_req_ready must be seen unknown after the reset.
X_BAD := $(TEST_BUILD)/x_bad/ime_req_in.sv

$(X_BAD): rtl/ime_req_in.sv
	@mkdir -p $(@D)
	sed "s/^\(      tail  <= \)'0;/\1tail;/" $< > $@
	grep -q "^      tail  <= tail;" $@

x-check-bad: $(X_BAD)
	! $(MAKE) --no-print-directory x-check X_REPLACE=$(X_BAD) X_LOG=$(TEST_BUILD)/x_bad/sim.log
	grep -q "ERROR.*n_req_ready is x" $(TEST_BUILD)/x_bad/sim.log
	@echo "x-check-bad: PASS, the unknown ready was caught"
