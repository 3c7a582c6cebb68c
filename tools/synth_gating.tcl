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

# Banks loaded from an SRAM's read data in the cycle of the read keep their
# multiplexers too: the BIST fail flags and addresses of every wrapper, and
# the pad response registers. The read leaves no time for a gate's enable
# setup (run 47: -34.4 ps at a fail flag's gate, -7.6 ps at the pad
# response).
set sram_read_banks {
    u_pad_store/g_macro*u_sram/bist_fail*
    u_tag_store/g_macro*u_sram/bist_fail*
    u_read_path/g_buffer*u_sram/bist_fail*
    u_write_path/g_buffer*u_sram/bist_fail*
    u_pad_store/p_rsp_pad*
    u_pad_store/w_rsp_pad*
}

# Banks of fewer than 8 bits stay ungated, since a gate draws about as much
# as the clock pins of a few flops. Up to 32 flops hang on one gate, the load
# of a leaf buffer of the tree, so the gate takes a leaf buffer's place.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8 -max_bits 32 -except [concat $port_fed_banks $sram_read_banks]
