// =============================================================================
// ime_regs.sv: key slots, region table, control and status registers
// =============================================================================

module ime_regs (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         key_clear,

  // Access from the APB bridge
  input  logic         reg_request,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  output logic         reg_ack,

  // Engine settings
  output logic         enable,
  output logic [767:0] key_flat,
  output logic [383:0] nonce_flat,
  output logic [223:0] region_base,
  output logic [223:0] region_limit,
  output logic [23:0]  region_slot,
  output logic [7:0]   region_en,
  output logic         bist_select,

  // Key rotation
  output logic         rotate_start,
  output logic [2:0]   rotate_slot,
  input  logic         rotate_done,
  input  logic         key_swap,

  // Status
  input  logic         walker_busy,
  input  logic         idle,
  input  logic         bist_start,
  input  logic         bist_done,
  input  logic [31:0]  bist_cycles,
  input  logic [43:0]  bist_fail,
  input  logic [351:0] bist_fail_addr
);

  // Word addresses (byte address bits 11:2)
  localparam logic [9:0] CTRL        = 10'h000;
  localparam logic [9:0] STATUS      = 10'h001;
  localparam logic [9:0] ROTATE      = 10'h002;
  localparam logic [9:0] BIST_CTRL   = 10'h004;
  localparam logic [9:0] BIST_CYCLES = 10'h005;
  localparam logic [9:0] STAGE_KEY   = 10'h010;
  localparam logic [9:0] STAGE_NONCE = 10'h014;

  logic [9:0]   word;
  logic         region_hit;
  logic [2:0]   region_index;
  logic [1:0]   region_field;
  logic         result_hit;
  logic [5:0]   result_index;
  logic         key_word_hit;
  logic         nonce_word_hit;
  logic         write_access;
  logic         rotate_refused;

  logic [127:0] stage_key;
  logic [63:0]  stage_nonce;
  logic         rotate_busy;
  logic         bist_started;
  logic         ready;
  logic         bist_busy;
  logic [31:0]  read_data;
  logic [63:0]  fail_table;
  logic [511:0] fail_addr_table;

  // ===========================================================================
  // Address decode
  // ===========================================================================

  assign word           = reg_addr[11:2];
  assign key_word_hit   = word[9:2] == STAGE_KEY[9:2];
  assign nonce_word_hit = word[9:1] == STAGE_NONCE[9:1];
  assign region_hit     = reg_addr[11:7] == 5'b00010;
  assign region_index   = reg_addr[6:4];
  assign region_field   = reg_addr[3:2];
  assign result_hit     = reg_addr[11:8] == 4'h2 && reg_addr[7:2] < 6'd44;
  assign result_index   = reg_addr[7:2];

  assign write_access   = reg_request && reg_write;
  assign rotate_refused = rotate_busy || reg_wdata[2:0] > 3'd5;

  // ===========================================================================
  // Control
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable      <= 1'b0;
      bist_select <= 1'b0;
    end else if (write_access && word == CTRL) begin
      enable <= reg_wdata[0];
    end else if (write_access && word == BIST_CTRL) begin
      bist_select <= reg_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rotate_start <= 1'b0;
      rotate_slot  <= 3'd0;
      rotate_busy  <= 1'b0;
    end else begin
      rotate_start <= 1'b0;
      if (write_access && word == ROTATE && !rotate_refused) begin
        rotate_start <= 1'b1;
        rotate_slot  <= reg_wdata[2:0];
        rotate_busy  <= 1'b1;
      end else if (rotate_done) begin
        rotate_busy <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Staging and key slots
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset || key_clear) begin
      stage_key   <= '0;
      stage_nonce <= '0;
    end else if (write_access && key_word_hit) begin
      // Writes go through constant offsets only. Yosys writes a variable-offset
      // part-select out as an out-of-range select, which Verilator reads as 0.
      for (int i = 0; i < 4; i++) begin
        if (word[1:0] == 2'(i)) begin
          stage_key[32*i +: 32] <= reg_wdata;
        end
      end
    end else if (write_access && nonce_word_hit) begin
      for (int i = 0; i < 2; i++) begin
        if (word[0] == 1'(i)) begin
          stage_nonce[32*i +: 32] <= reg_wdata;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || key_clear) begin
      key_flat   <= '0;
      nonce_flat <= '0;
    end else if (key_swap) begin
      for (int k = 0; k < 6; k++) begin
        if (rotate_slot == 3'(k)) begin
          key_flat[128*k +: 128] <= stage_key;
          nonce_flat[64*k +: 64] <= stage_nonce;
        end
      end
    end
  end

  // ===========================================================================
  // Region table
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      region_base  <= '0;
      region_limit <= '0;
      region_slot  <= '0;
      region_en    <= '0;
    end else if (write_access && region_hit) begin
      for (int n = 0; n < 8; n++) begin
        if (region_index == 3'(n)) begin
          case (region_field)
            2'd0: region_base[28*n +: 28]  <= reg_wdata[27:0];
            2'd1: region_limit[28*n +: 28] <= reg_wdata[27:0];
            2'd2: begin
              region_slot[3*n +: 3] <= reg_wdata[2:0];
              region_en[n]          <= reg_wdata[31];
            end
            default: ;
          endcase
        end
      end
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  // bist_started follows the core's bist_start by the same edge at which the
  // BIST controllers clear BIST_DONE, so a stale BIST_DONE never ends BIST_BUSY.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_started <= 1'b0;
    end else begin
      bist_started <= bist_start;
    end
  end

  assign ready     = !walker_busy && !bist_start;
  assign bist_busy = bist_select && !(bist_started && bist_done);

  // ===========================================================================
  // Read data and response
  // ===========================================================================

  assign fail_table      = {20'd0, bist_fail};
  assign fail_addr_table = {160'd0, bist_fail_addr};

  always_comb begin
    read_data = '0;
    if (word == CTRL) begin
      read_data[0] = enable;
    end else if (word == STATUS) begin
      read_data[5:0] = {idle, |bist_fail, bist_done, bist_busy, rotate_busy, ready};
    end else if (word == BIST_CTRL) begin
      read_data[0] = bist_select;
    end else if (word == BIST_CYCLES) begin
      read_data = bist_cycles;
    end else if (region_hit && region_field == 2'd0) begin
      read_data[27:0] = region_base[28*region_index +: 28];
    end else if (region_hit && region_field == 2'd1) begin
      read_data[27:0] = region_limit[28*region_index +: 28];
    end else if (region_hit && region_field == 2'd2) begin
      read_data[31]  = region_en[region_index];
      read_data[2:0] = region_slot[3*region_index +: 3];
    end else if (result_hit) begin
      read_data[31]  = fail_table[result_index];
      read_data[7:0] = fail_addr_table[8*result_index +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_ack   <= reg_request;
      reg_error <= write_access && word == ROTATE && rotate_refused;
    end
  end

  // Write-only registers read 0, so no key or nonce bit reaches this register
  always_ff @(posedge clk) begin
    if (reg_request) begin
      reg_rdata <= reg_write ? 32'd0 : read_data;
    end
  end

endmodule
