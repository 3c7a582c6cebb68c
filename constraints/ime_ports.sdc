# ==============================================================================
# ime_ports.sdc: port budgets of every mode
# ==============================================================================

# Each mode file sources this file last, after its clocks, case analysis and
# loads, which at_mean_arrival reads.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]

# North edge, system fabric
set north_inputs  [get_ports -filter "direction == input"  n_*]
set north_outputs [get_ports -filter "direction == output" n_*]
set_input_delay  {*}$core_outside -max 310 $north_inputs
set_input_delay  {*}$core_outside -min 0   $north_inputs
set_output_delay {*}$core_outside -max 310 $north_outputs
set_output_delay {*}$core_outside -min 0   $north_outputs

# South edge, abutted channel controller
set south_inputs  [get_ports -filter "direction == input"  s_*]
set south_outputs [get_ports -filter "direction == output" s_*]
set_input_delay  {*}$core_outside -max 250 $south_inputs
set_input_delay  {*}$core_outside -min 0   $south_inputs
set_output_delay {*}$core_outside -max 250 $south_outputs
set_output_delay {*}$core_outside -min 0   $south_outputs

# Scan chains 1 to 23, which hold the clk flops. The scan ends take 40% of
# the period, 4 ns in shift and 277.6 ps in func and bist. Outside shift,
# test_mode holds scan_out at 0, so the outputs get a delay in shift alone.
set core_chains {}
for {set chain 1} {$chain < 24} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in    [get_ports [lmap chain $core_chains { format "scan_in\[%d\]"  $chain }]]
set core_scan_out   [get_ports [lmap chain $core_chains { format "scan_out\[%d\]" $chain }]]
set core_scan_delay [expr {0.4 * $clk_period}]
set_input_delay  {*}$core_outside -max $core_scan_delay $core_scan_in
set_input_delay  {*}$core_outside -min 0                $core_scan_in
if {$test_mode_value} {
    set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_out
    set_output_delay {*}$core_outside -min 0                $core_scan_out
}

# ------------------------------------------------------------------------------
# APB clock interfaces
# ------------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]

# West edge, APB
set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# Scan chain 0, which holds the pclk flops
set apb_scan_delay [expr {0.4 * $pclk_period}]
set_input_delay  {*}$apb_outside -max $apb_scan_delay [get_ports {scan_in[0]}]
set_input_delay  {*}$apb_outside -min 0               [get_ports {scan_in[0]}]
if {$test_mode_value} {
    set_output_delay {*}$apb_outside -max $apb_scan_delay [get_ports {scan_out[0]}]
    set_output_delay {*}$apb_outside -min 0               [get_ports {scan_out[0]}]
}

# ------------------------------------------------------------------------------
# Scan inputs outside shift
# ------------------------------------------------------------------------------

if {!$scan_en_value} {
    # scan_en is 0 in func and bist, so every scan flop loads D, and the scan
    # inputs reach only SI pins. The kit's SI setup check has no condition on
    # SE, so setup from these ports is cut here while hold stays timed.
    # scripts/check_scan_inputs.tcl checks the premise on the layout.
    set_false_path -setup -from [get_ports scan_in*]
}
