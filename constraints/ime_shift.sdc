# ==============================================================================
# ime_shift.sdc: scan shift mode constraints
# ==============================================================================

set clk_period      10000
set pclk_period     10000
set test_mode_value 1
set scan_en_value   1

source [file join [file dirname [info script]] ime_common.sdc]

# ------------------------------------------------------------------------------
# Test-mode clear
# ------------------------------------------------------------------------------

# The tester's entry sequence lets the test-mode clear finish before it
# asserts scan_en, so clear_done holds 1 through every shift. Its flop has
# only QN.
set_case_analysis 0 [get_pins -filter "direction == output" -of_objects [get_cells u_test_ctrl.clear_done*]]

source [file join [file dirname [info script]] ime_ports.sdc]
