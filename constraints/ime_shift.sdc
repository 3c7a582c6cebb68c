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

# ------------------------------------------------------------------------------
# Scan chain ends
# ------------------------------------------------------------------------------

# Chain 0 holds the pclk flops and the other chains the clk flops.
source /opt/signoff/sdc.tcl
set pclk_outside [at_mean_arrival pclk]
set clk_outside  [at_mean_arrival clk]

set_input_delay  {*}$pclk_outside -max 4000 [get_ports {scan_in[0]}]
set_input_delay  {*}$pclk_outside -min 0    [get_ports {scan_in[0]}]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$pclk_outside -min 0    [get_ports {scan_out[0]}]

set core_chains {}
for {set chain 1} {$chain < 24} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in  [get_ports [lmap chain $core_chains { format "scan_in\[%d\]"  $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format "scan_out\[%d\]" $chain }]]
set_input_delay  {*}$clk_outside -max 4000 $core_scan_in
set_input_delay  {*}$clk_outside -min 0    $core_scan_in
set_output_delay {*}$clk_outside -max 4000 $core_scan_out
set_output_delay {*}$clk_outside -min 0    $core_scan_out
