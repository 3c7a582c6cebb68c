# ==============================================================================
# synth.tcl: synthesis of the ime block at the slow corner
# ==============================================================================

# Words: output folder, then the RTL sources. Liberty copies and the SDC come
# from the environment that tools.mk sets.
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells come first, because the first file sets the time unit (ps).
read_liberty $env(CELL_LIBS)
read_liberty $env(MACRO_LIBS)

# DFFHQx4 has no scan twin, so every register must map to DFFHQN.
set_dont_use {DFFHQx4_ASAP7_75t_*}

set_thread_count $env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Registers keep their polarity and their RTL names, so equivalence and the
# sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules are kept only as groups, so flat cell names carry their unit's path
# and the cells can be counted by unit.
set_keep_hierarchy -all -across

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# A derivative may add clock gating by a script of its own, which names the
# banks that keep their multiplexers.
if {[info exists env(SYNTH_GATING)] && $env(SYNTH_GATING) ne ""} {
    source $env(SYNTH_GATING)
}

read_rtl -top ime $sources
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/1_synth.v
report_results
report_cell_usage -flat
report_estimate -path_count 5
