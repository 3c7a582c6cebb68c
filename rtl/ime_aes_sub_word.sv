// =============================================================================
// ime_aes_sub_word.sv: SubWord of RotWord for the key expansion
// =============================================================================

module ime_aes_sub_word (
  input  logic [31:0] word_in,
  output logic [31:0] word_out
);

  logic [31:0] rotated;

  assign rotated = {word_in[23:0], word_in[31:24]};

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    ime_aes_sbox u_sbox (
      .data_in  (rotated[8*i +: 8]),
      .data_out (word_out[8*i +: 8])
    );
  end

endmodule
