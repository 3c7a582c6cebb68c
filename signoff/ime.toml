# ==============================================================================
# ime.toml: sign-off configuration of the two-unit block
# ==============================================================================

include = ["signoff/ime.limits.toml", "signoff/ime_power.toml", "signoff/ime_common.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Files of the flow
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"
