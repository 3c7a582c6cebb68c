# ==============================================================================
# ime5.toml: sign-off configuration of the five-unit derivative
# ==============================================================================

include = ["signoff/ime5.limits.toml", "signoff/ime5_power.toml", "signoff/ime_common.toml"]
design  = "design_ime5.json"

# ------------------------------------------------------------------------------
# Files of the flow
# ------------------------------------------------------------------------------

# A trial layout in another build folder is judged with -D layout=FOLDER.
[vars]
layout = "build/ime5/flow"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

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
# Power of revision 2.1
# ------------------------------------------------------------------------------

# Release 2.0 drew 85.70 mW at the sustained workload, of which 45.52 mW are
# the SRAM macros (39.60 mW of specified figures, the rest the kit's leakage
# and output switching). The standard cells' 40.19 mW less 10% is 36.17 mW,
# and 45.52 + 36.17 rounds down to 81.6 mW. Workload, activity, corner and
# macro figures are those of release 2.0.
[[goal]]
figure = "power_mw"
max    = 81.6
