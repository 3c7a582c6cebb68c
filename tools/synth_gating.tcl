# ==============================================================================
# synth_gating.tcl: inferred clock gates of ime5 revision 2.1
# ==============================================================================

# Banks that load from a port keep their accept multiplexer and get no gate.
# A gate needs 64 to 71 ps of enable setup at SS and clocks its bank early,
# which the port paths (n_req_valid to the request entries is the worst) can
# not give.
set port_fed_banks {
    u_req_in/entries*
    u_req_out/s_req_*
    u_write_path/s_wdata*
    u_write_path/skid*
    u_write_path/staged_data*
    u_read_path/u_north/n_rdata*
    u_read_path/u_tracker/bypass*
    u_read_path/u_tracker/entry*
    u_read_path/u_tracker/set*
    u_read_path/u_tracker/way*
    u_apb_bridge/held_*
}

# Banks of fewer than 8 bits stay ungated, since a gate draws about as much
# as the clock pins of a few flops. Up to 32 flops hang on one gate, the load
# of a leaf buffer of the tree, so the gate takes a leaf buffer's place.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8 -max_bits 32 -except $port_fed_banks
