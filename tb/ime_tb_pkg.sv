// =============================================================================
// ime_tb_pkg.sv: AES-128 and register model of the testbench
// =============================================================================

`timescale 1ns / 1ps

package ime_tb_pkg;

  // ===========================================================================
  // AES-128
  // ===========================================================================

  localparam bit [7:0] SBOX [256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  localparam bit [7:0] RCON [11] = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h1b, 8'h36};

  // Byte i of a vector sits in bits 127-8i down to 120-8i
  function automatic bit [7:0] get_byte(bit [127:0] value, int i);
    return value[127 - 8 * i -: 8];
  endfunction

  function automatic bit [7:0] xtime(bit [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic bit [31:0] sub_word(bit [31:0] word);
    return {SBOX[word[31:24]], SBOX[word[23:16]], SBOX[word[15:8]], SBOX[word[7:0]]};
  endfunction

  function automatic bit [127:0] next_round_key(bit [127:0] round_key, int round);
    bit [31:0] w0;
    bit [31:0] w1;
    bit [31:0] w2;
    bit [31:0] w3;
    bit [31:0] temp;

    {w0, w1, w2, w3} = round_key;
    temp = sub_word({w3[23:0], w3[31:24]}) ^ {RCON[round], 24'h0};
    w0 = w0 ^ temp;
    w1 = w1 ^ w0;
    w2 = w2 ^ w1;
    w3 = w3 ^ w2;
    return {w0, w1, w2, w3};
  endfunction

  function automatic bit [127:0] aes_round(bit [127:0] state, bit [127:0] round_key, bit last);
    bit [7:0] shifted [16];
    bit [7:0] mixed [16];
    bit [127:0] result;

    // SubBytes and ShiftRows
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        shifted[4 * c + r] = SBOX[get_byte(state, 4 * ((c + r) % 4) + r)];
      end
    end

    // MixColumns
    for (int c = 0; c < 4; c++) begin
      bit [7:0] a0 = shifted[4 * c];
      bit [7:0] a1 = shifted[4 * c + 1];
      bit [7:0] a2 = shifted[4 * c + 2];
      bit [7:0] a3 = shifted[4 * c + 3];
      if (last) begin
        mixed[4 * c]     = a0;
        mixed[4 * c + 1] = a1;
        mixed[4 * c + 2] = a2;
        mixed[4 * c + 3] = a3;
      end else begin
        mixed[4 * c]     = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
        mixed[4 * c + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
        mixed[4 * c + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
        mixed[4 * c + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
      end
    end

    for (int i = 0; i < 16; i++) begin
      result[127 - 8 * i -: 8] = mixed[i];
    end
    return result ^ round_key;
  endfunction

  function automatic bit [127:0] aes128_encrypt(bit [127:0] key, bit [127:0] plaintext);
    bit [127:0] round_key = key;
    bit [127:0] state = plaintext ^ key;

    for (int round = 1; round <= 10; round++) begin
      round_key = next_round_key(round_key, round);
      state = aes_round(state, round_key, round == 10);
    end
    return state;
  endfunction

  function automatic bit [127:0] counter_block(bit [63:0] nonce, bit [39:0] address, int block);
    bit [1:0] index = 2'(block);
    return {nonce, 28'h0, address[39:6], index};
  endfunction

  // ===========================================================================
  // Register model
  // ===========================================================================

  class ime_tb_config;
    bit         enable;
    bit [27:0]  base  [8];
    bit [27:0]  limit [8];
    bit [2:0]   slot  [8];
    bit         valid [8];
    bit [127:0] key   [6];
    bit [63:0]  nonce [6];

    function ime_tb_config copy();
      ime_tb_config other = new();
      other.enable = enable;
      for (int n = 0; n < 8; n++) begin
        other.base[n]  = base[n];
        other.limit[n] = limit[n];
        other.slot[n]  = slot[n];
        other.valid[n] = valid[n];
      end
      for (int k = 0; k < 6; k++) begin
        other.key[k]   = key[k];
        other.nonce[k] = nonce[k];
      end
      return other;
    endfunction

    // Slot of a line, or -1 for plaintext
    function int slot_of(bit [39:0] address);
      if (!enable) begin
        return -1;
      end
      for (int n = 0; n < 8; n++) begin
        if (valid[n] && base[n] <= address[39:12] && address[39:12] <= limit[n]) begin
          return (slot[n] > 5) ? -1 : int'(slot[n]);
        end
      end
      return -1;
    endfunction

    function bit [127:0] pad(bit [39:0] address, int block);
      int k = slot_of(address);
      if (k < 0) begin
        return '0;
      end
      return cipher(key[k], counter_block(nonce[k], address, block));
    endfunction

    // Methods keep a single copy of the cipher in the compiled bench
    function bit [127:0] cipher(bit [127:0] cipher_key, bit [127:0] block);
      return aes128_encrypt(cipher_key, block);
    endfunction

    function bit [127:0] round_key(bit [127:0] previous, int round);
      return next_round_key(previous, round);
    endfunction
  endclass

endpackage
