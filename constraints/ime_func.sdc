# ==============================================================================
# ime_func.sdc: functional mode constraints
# ==============================================================================

set clk_period        694
set pclk_period       10000
set test_mode_value   0
set scan_en_value     0

source [file join [file dirname [info script]] ime_common.sdc]

source [file join [file dirname [info script]] ime_ports.sdc]
