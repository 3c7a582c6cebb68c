// =============================================================================
// ime_aes_sub_bytes.sv: SubBytes over a 128-bit state
// =============================================================================

module ime_aes_sub_bytes (
  input  logic [127:0] state_in,
  output logic [127:0] state_out
);

  for (genvar i = 0; i < 16; i++) begin : g_sbox
    ime_aes_sbox u_sbox (
      .data_in  (state_in[8*i +: 8]),
      .data_out (state_out[8*i +: 8])
    );
  end

endmodule
