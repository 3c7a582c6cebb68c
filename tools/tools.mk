# ==============================================================================
# tools.mk: command lines of synthesis, layout and equivalence
# ==============================================================================

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8
EQUIV_THREADS ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Words: output folder, then the sources. The libraries and the SDC come from
# CELL_LIBS, MACRO_LIBS and SYNTH_SDC in the environment.
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_GATING=$(SYNTH_GATING) gatesyn tools/synth.tcl

# Inferred clock gating, for the derivative that sets it
SYNTH_GATING ?=

# The flat word-level reference of the RTL for equivalence, without the
# ports in EQUIV_DROPPED_PORTS.
REFERENCE = gatesyn ref --top ime --threads $(EQUIV_THREADS) \
    $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) $(addprefix --remove-port ,$(EQUIV_DROPPED_PORTS))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

LAYOUT = laypnr -threads $(PNR_THREADS) -exit

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs in out/ below it.
EQUIV_JOB   = tools/eqcheck.yaml
EQUIVALENCE = eqcheck --config

# The checker's log in its folder, and its verdict on a proof
EQUIV_LOG    = eqcheck.log
EQUIV_PROVED = Verdict: EQUIVALENT (exit 0)
# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_THREADS ?= 4

# Words: the top module, then sources and plusargs. Four states, every
# register unknown at the start. Netlists run without their timing paths.
SIMULATE_RTL  = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top
SIMULATE_GATE = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify --top

# Words: NAME=VALUE, which sets a parameter of the top module at elaboration
SIMULATE_PARAMETER = -G
