# =============================================================================
# synth_unit.tcl: synthesis of one pad generator module alone
# =============================================================================
#
# gatesyn tools/synth_unit.tcl TOP OUT_DIR LIB_DIR [NAME=VALUE ...]
#
# LIB_DIR holds unzipped copies of the ASAP7 SS NLDM views in all three Vt
# flavours. The netlist and reports are written to OUT_DIR.

lassign $argv top out_dir lib_dir
set parameters [lrange $argv 3 end]
set rtl_dir [file normalize [file join [file dirname [info script]] .. rtl]]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set_thread_count 4
foreach vt {RVT LVT SLVT} {
  read_liberty [glob [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]]
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]]
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set_design_rules -same_polarity
foreach assignment $parameters {
  read_rtl -parameter $assignment
}
read_rtl -top $top \
  [glob [file join $rtl_dir ime_aes_*.sv]] \
  [file join $rtl_dir ime_fill_fifo.sv] \
  [file join $rtl_dir ime_pad_gen.sv]
link_design $top

# -----------------------------------------------------------------------------
# Constraints, slow corner
# -----------------------------------------------------------------------------

set period 694
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Inputs come from flops in the neighbouring unit or in the miss controller,
# so they arrive after an RVT clock-to-Q at the slow corner.
set data_inputs [get_ports -filter {direction == input && name != clk}]
set_driving_cell -lib_cell DFFHQNx2_ASAP7_75t_R -pin QN $data_inputs
set_input_delay -clock clk 70 $data_inputs
set_output_delay -clock clk 0 [get_ports -filter {direction == output}]
set_load 2 [get_ports -filter {direction == output}]

# Look-ahead outputs of a round unit feed the ring control in ime_pad_gen,
# which needs about half the cycle after them.
if {$top eq "ime_aes_round"} {
  set_output_delay -clock clk 350 [get_ports {next_valid next_finished}]
}

# The fill grant and the fill outputs cross to the pad store.
if {$top eq "ime_pad_gen"} {
  set_input_delay -clock clk 280 [get_ports fill_ready]
  set_output_delay -clock clk 200 [get_ports {fill_valid fill_pad* fill_entry* fill_block* job_ready busy}]
}

# -----------------------------------------------------------------------------
# Synthesis and reports
# -----------------------------------------------------------------------------

synthesize -effort high
file mkdir $out_dir
write_netlist [file join $out_dir $top.v]
report_cell_usage -flat
report_design_area
report_wns
report_tns
report_checks -path_count 3 -fields {fanout slew cap}
report_estimate -path_count 1
report_results
