# =============================================================================
# unit.mk: unit testbench of the pad generator
# =============================================================================

UNIT_BUILD   ?= build/unit
UNIT_TIMEOUT ?= 120

# The bench runs on the copy of the sources, which make sources
# writes. PAD_GEN_RTL may name another copy of the RTL.
PAD_GEN_TB      ?= $(SRC)/tb/ime_pad_gen_tb.sv
PAD_GEN_PACKAGE ?= $(SRC)/tb/ime_tb_pkg.sv
PAD_GEN_RTL     ?= $(SRC)/rtl
PAD_GEN_LOG     ?= $(UNIT_BUILD)/pad_gen/sim.log
PAD_GEN_MODULES := ime_aes_sbox ime_aes_sub_bytes ime_aes_sub_word ime_aes_key_step ime_aes_round \
                   ime_fill_fifo ime_pad_gen
PAD_GEN_SOURCES  = $(PAD_GEN_PACKAGE) $(patsubst %,$(PAD_GEN_RTL)/%.sv,$(PAD_GEN_MODULES)) $(PAD_GEN_TB)

# Plusargs for the bench, such as +seed=N
PAD_GEN_PLUSARGS ?=

# Reads the ROUND_UNITS default of a file: $(call round_units,FILE)
round_units = $$(sed -n 's/^ *parameter int ROUND_UNITS *= *\([0-9][0-9]*\).*/\1/p' $(1) | head -1)

.PHONY: pad-gen-bench pad-gen-bench-bad

# -----------------------------------------------------------------------------
# Pad generator bench
# -----------------------------------------------------------------------------

# The bench sets ROUND_UNITS itself, so it must carry the value of the
# design's top level.
pad-gen-bench:
	@test -n "$(SIMULATE_RTL)" || { echo "pad-gen-bench: FAIL, SIMULATE_RTL is not defined"; exit 1; }
	@for file in $(PAD_GEN_SOURCES) $(PAD_GEN_RTL)/ime.sv; do \
	    test -f $$file || { echo "pad-gen-bench: FAIL, no $$file (make sources writes the copy)"; exit 1; }; \
	done
	@design=$(call round_units,$(PAD_GEN_RTL)/ime.sv); \
	    bench=$(call round_units,$(PAD_GEN_TB)); \
	    test -n "$$design" -a "$$design" = "$$bench" \
	        || { echo "pad-gen-bench: FAIL, ROUND_UNITS is '$$design' in the design and '$$bench' in the bench"; \
	             exit 1; }
	@scripts/run_check.sh pad-gen-bench $(PAD_GEN_LOG) "^pad_gen_tb: PASS$$" $(UNIT_TIMEOUT) \
	    $(SIMULATE_RTL) ime_pad_gen_tb $(PAD_GEN_SOURCES) $(PAD_GEN_PLUSARGS)
	@grep "^pad_gen_tb: " $(PAD_GEN_LOG)

# -----------------------------------------------------------------------------
# Bad copy
# -----------------------------------------------------------------------------

# In the patched copy a finished block that finds the fill FIFO full is
# dropped instead of going round the ring again. The bench must report the
# lost blocks.
PAD_GEN_BAD       := $(UNIT_BUILD)/pad_gen_bad
PAD_GEN_BAD_PATCH := tests/cases/pad_gen_recirculation_bad.patch

pad-gen-bench-bad:
	rm -rf $(PAD_GEN_BAD)
	mkdir -p $(PAD_GEN_BAD)
	cp -r $(PAD_GEN_RTL) $(PAD_GEN_BAD)/rtl
	patch -d $(PAD_GEN_BAD) -p1 --forward --no-backup-if-mismatch < $(PAD_GEN_BAD_PATCH)
	! $(MAKE) --no-print-directory pad-gen-bench PAD_GEN_RTL=$(PAD_GEN_BAD)/rtl PAD_GEN_LOG=$(PAD_GEN_BAD)/sim.log
	grep -q "ERROR: job [0-9]* (entry [0-9]) block [0-3] never left" $(PAD_GEN_BAD)/sim.log
	tail -1 $(PAD_GEN_BAD)/sim.log | grep -q "^pad_gen_tb: FAIL$$"
	@echo "pad-gen-bench-bad: PASS, the blocks lost in the ring were caught"
