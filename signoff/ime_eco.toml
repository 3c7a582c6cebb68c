# ==============================================================================
# ime_eco.toml: sign-off configuration of release 1.1, functional ECO 1
# ==============================================================================

include = ["signoff/ime.limits.toml", "signoff/ime_power.toml", "signoff/ime_common.toml"]
design  = "design_eco.json"

# ------------------------------------------------------------------------------
# Files of the ECO
# ------------------------------------------------------------------------------

# The synthesized netlist is that of the patched RTL, against which the ECO's
# layout is compared.
[files]
synth = "build/eco/flow/1_synth.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The ECO starts from the routed layout of release 1.0, which make rebuilds
# from the frozen sources. Logic and wiring change; the ports, pin shapes
# and order, outline, every placed cell and the clock tree must not.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M7"]
reason = "functional ECO 1: one gate on the reservation of the pad macros"

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# The patch needs one gate between the write stream's beat_ready register and
# its one functional load. Its nets are the gate's output and the two
# register outputs that it reads.
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3
