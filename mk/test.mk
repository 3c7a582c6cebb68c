# =============================================================================
# test.mk: scan shift simulation and four-state reset check
# =============================================================================

TEST_BUILD   ?= build/testsim
TEST_TIMEOUT ?= 900

# Gate-level runs take the kit's cell models in place, and the macro models
# without the bench's clock gate, which duplicates the kit's cell.
CELL_MODELS  := $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
MACRO_MODELS := tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x32.v tb/macros/fakeregfile_128x64.v

.PHONY: scan-sim scan-sim-bad scan-check-bad x-check x-check-bad

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------

SCAN_BUILD    := $(TEST_BUILD)/scan
PLACED_DB     := $(BUILD)/3_3_detail_place.odb
SCAN_RECORD   := $(BUILD)/scan_chains.txt
SCAN_KEYS     := tests/cases/scan_keys.txt
SCAN_CLEARED  := tests/cases/scan_cleared.txt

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
	    cd $(BUILD) && NETLIST=$(CURDIR)/$(SCAN_BUILD)/scan_netlist.v \
	        $(LAYOUT) $(CURDIR)/scripts/scan_netlist.tcl > $(CURDIR)/$(SCAN_NETLIST_LOG) 2>&1 \
	        || { tail -20 $(CURDIR)/$(SCAN_NETLIST_LOG); echo "scan-sim: FAIL, netlist not written"; exit 1; }; \
	fi
	@python3 scripts/scan_prepare.py --netlist $(SCAN_BUILD)/scan_netlist.v --record $(SCAN_RECORD) \
	    --keys $(SCAN_KEYS) --out $(SCAN_BUILD) --break-chain $(SCAN_BROKEN_CHAIN) \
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
# shifted-in image, which holds key 1, so it must report that key.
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
	@echo "scan-check-bad: PASS, the key on the first unload was caught"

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
