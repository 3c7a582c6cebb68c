# ==============================================================================
# ime5.toml: sign-off configuration of the five-unit derivative
# ==============================================================================

include = ["signoff/ime5.limits.toml", "signoff/ime5_power.toml", "signoff/ime_common.toml"]
design  = "design_ime5.json"

# ------------------------------------------------------------------------------
# Files of the flow
# ------------------------------------------------------------------------------

[files]
synth = "build/ime5/flow/1_synth.v"
def   = "build/ime5/flow/final.def"
gds   = "build/ime5/flow/final.gds"

# ------------------------------------------------------------------------------
# Miss streams at five units
# ------------------------------------------------------------------------------

# The bench's own rate checks use the release's 0.2, so its two other
# steady miss streams, after the write holds and during one, are held here
# to the ring's rate at five units, 0.5 to two decimals.
[[goal]]
figure = "bench_miss_pad_blocks_per_cycle_after_write_hold"
min    = 0.495

[[goal]]
figure = "bench_miss_pad_blocks_per_cycle_during_write_hold"
min    = 0.495

# ------------------------------------------------------------------------------
# Outline, fixed by the first synthesis: 62% starting utilization, 1.5:1
# ------------------------------------------------------------------------------

# Die 385.290 x 257.580 um around a core of 383.130 x 255.420 um
[[goal]]
figure = "die_area_um2"
max    = 99243
