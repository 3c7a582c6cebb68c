# ==============================================================================
# ime_ports.sdc: functional port budgets for func and bist
# ==============================================================================

source /opt/signoff/sdc.tcl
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

# ------------------------------------------------------------------------------
# APB clock interface
# ------------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

