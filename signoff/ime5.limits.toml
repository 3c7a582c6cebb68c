# ==============================================================================
# ime5.limits.toml: sign-off limits of the five-unit IME block
# ==============================================================================

kind = "block"
kit  = "asap7"

# Five round units come to about 110,000 synthesized cells. The size check
# allows 1.5 times this setting, so 146,700 puts the ceiling at about twice
# that.
cells = 146700

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power for IR, from the specification: four of the 32 pad macros active
# in each cycle at 3.5 mW (0.4375 mW averaged over all 32), every tag macro at
# 1.2 mW, and both ports of each buffer macro at 2 mW.
[power.macro_mw]
fakeram_256x128    = 0.4375
fakeram7_256x32    = 1.2
fakeregfile_128x64 = 4.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "bist"]
period_ns      = 0.694
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "bist", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The channel and APB budgets hold in every mode, because the specification
# gives them without a mode.

# North edge, system fabric
[[timing.port]]
name      = "n_*"
input_ns  = [0.0, 0.310]
output_ns = [0.0, 0.310]

# South edge, abutted channel controller
[[timing.port]]
name      = "s_*"
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]

# West edge, APB
[[timing.port]]
name      = "apb_*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# West edge, scan chain ends. They get 40% of their clock's period in every
# mode, as the APB does at 100 MHz: 4 ns in shift, where they are timed, and
# 40% of the core period in func and bist, where test_mode holds them off.
[[timing.port]]
name       = "scan_in*"
input_pct  = [0.0, 40.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 40.0]

# Every port, clocks included: the neighbour's driver and a wire load. This
# entry stays last, because an entry after a catch-all only tightens it.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Goals, from the testbench's sustained workload and directed runs
# ------------------------------------------------------------------------------

# Hits stream 16 bytes per cycle in each direction
[[goal]]
figure = "bench_write_hit_bytes_per_cycle"
min    = 16.0

[[goal]]
figure = "bench_read_hit_bytes_per_cycle"
min    = 16.0

# Write hit, request accepted to ciphertext out
[[goal]]
figure = "bench_write_hit_latency_cycles"
max    = 6

# Read data with a resident pad
[[goal]]
figure = "bench_read_hit_latency_cycles"
max    = 3

# Memory BIST over all 44 macros, under 40,000 cycles
[[goal]]
figure = "bench_bist_cycles"
max    = 39999

# Miss pad rate at ROUND_UNITS = 5, one block every two cycles. The ring's
# exact ceiling is 0.5, and the bench's window can end on a completion two
# cycles off, so the rate is held at 0.50 to two decimals.
[[goal]]
figure = "bench_miss_pad_blocks_per_cycle"
min    = 0.495

# The write-hit bound covers a write accepted while an older miss writes a tag
[[goal]]
figure = "bench_write_hit_latency_behind_miss_cycles"
max    = 6

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed by the first synthesis of the five-unit sources at 62% starting
# utilization and 1.5:1, with release 1.1's pins and pad macro positions.
# Die 385.290 x 257.580 um around a core of 383.130 x 255.420 um
[[goal]]
figure = "die_area_um2"
max    = 99243
