# ==============================================================================
# ime_common.sdc: clocks, derates and exceptions of every mode
# ==============================================================================

# Each mode file sets clk_period and pclk_period (ps) and its case analysis
# values before it sources this file.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# Both test inputs are static in each mode.
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_en_value   [get_ports scan_en]

# The BIST select is a register bit written over APB while traffic runs, and
# the sequencer reads it, so it is not held: func and bist time its paths at
# the core period.

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# Every clk to pclk path is a request, acknowledge or held word of the APB
# bridge, behind a two-flop synchronizer. The bound of one core period keeps
# the held word and its qualifier within one cycle of each other.
set_max_delay 694 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 694 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold is not meaningful between asynchronous clocks.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Both resets assert asynchronously (interface specification, 7.1 and 7.2).
# Each reaches only the clear pins of its synchronizers, whose outputs gate the
# ports and feed a two-flop clocked copy. Every flop takes its reset from a
# clocked copy. The port gates also gate the incoming valid and ready of each
# channel, so an asynchronous reset reaches the data pins of the handshake
# flops behind them, all of which the clocked copy clears within three edges.
# The input delay of 0 gives each port an arrival time for the bound below and
# stands for no clock edge: one core period bounds the wires to the clear pins.
# The timer does not follow the clear arcs, so the assertion through the gates
# is not timed, while their release, launched at a clock edge, is timed by the
# port budgets.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 694 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The resets have no clock, so no hold check applies to them.
set_false_path -hold -from [get_ports {rst_n presetn}]
