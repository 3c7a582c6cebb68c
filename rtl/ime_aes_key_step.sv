// =============================================================================
// ime_aes_key_step.sv: AES-128 key expansion by one round
// =============================================================================

module ime_aes_key_step (
  input  logic [127:0] key_in,
  input  logic [31:0]  substituted,
  input  logic [7:0]   rcon,
  output logic [127:0] key_out
);

  // The caller supplies SubWord(RotWord(word 3)), so that the S-boxes can sit
  // ahead of its entry multiplexer.
  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;
  logic [31:0] temp;

  assign word0 = key_in[127:96];
  assign word1 = key_in[95:64];
  assign word2 = key_in[63:32];
  assign word3 = key_in[31:0];
  assign temp  = substituted ^ {rcon, 24'h0};

  // Each word written as a flat sum to keep the XOR tree balanced
  assign key_out[127:96] = word0 ^ temp;
  assign key_out[95:64]  = word0 ^ word1 ^ temp;
  assign key_out[63:32]  = word0 ^ word1 ^ word2 ^ temp;
  assign key_out[31:0]   = word0 ^ word1 ^ word2 ^ word3 ^ temp;

endmodule
