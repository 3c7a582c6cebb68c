// =============================================================================
// ime_pad_store.sv: pad macros, port arbitration and read trees
// =============================================================================

module ime_pad_store (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         key_clear,
  input  logic         scan_enable,

  // Write stream
  input  logic         w_valid,
  input  logic         w_reserve,
  input  logic [8:0]   w_set,
  input  logic [1:0]   w_way,
  input  logic [1:0]   w_block,
  output logic         w_rsp_valid,
  output logic [127:0] w_rsp_pad,

  // Fill
  input  logic         f_valid,
  input  logic [8:0]   f_set,
  input  logic [1:0]   f_way,
  input  logic [1:0]   f_block,
  input  logic [127:0] f_pad,
  output logic         f_grant,

  // Prefetch
  input  logic         p_valid,
  input  logic [8:0]   p_set,
  input  logic [1:0]   p_way,
  input  logic [1:0]   p_block,
  output logic         p_grant,
  output logic         p_rsp_valid,
  output logic [127:0] p_rsp_pad,

  // Memory BIST
  input  logic         bist_mode,
  input  logic         bist_clear,
  input  logic [31:0]  bist_pad_ce,
  input  logic         bist_pad_we,
  input  logic [7:0]   bist_pad_addr,
  input  logic [31:0]  bist_pad_compare,
  input  logic         bist_pad_data,
  output logic [31:0]  bist_fail,
  output logic [255:0] bist_fail_addr
);

  // ===========================================================================
  // Arbitration
  // ===========================================================================

  logic [4:0]   w_index;
  logic [4:0]   f_index;
  logic [4:0]   p_index;
  logic [127:0] macro_rdata [32];
  logic [127:0] wdata_root;

  assign w_index = {w_way, w_block, w_set[8]};
  assign f_index = {f_way, f_block, f_set[8]};
  assign p_index = {p_way, p_block, p_set[8]};

  // Fixed priority, write stream first, then fill, then prefetch. The write
  // stream reserves its macro before its issue decision, which keeps that
  // decision out of the other two grants.
  assign f_grant = f_valid & ~(w_reserve & (w_index == f_index));
  assign p_grant = p_valid & ~(w_reserve & (w_index == p_index))
                           & ~(f_valid & (f_index == p_index));

  // BIST background at the bus root
  assign wdata_root = bist_mode ? {128{bist_pad_data}} : f_pad;

  // ===========================================================================
  // Macros
  // ===========================================================================

  for (genvar m = 0; m < 32; m++) begin : g_macro
    logic       w_select;
    logic       f_select;
    logic       p_select;
    logic [7:0] addr;

    assign w_select = w_valid & (w_index == 5'(m));
    assign f_select = f_grant & (f_index == 5'(m));
    assign p_select = p_grant & (p_index == 5'(m));
    // The address follows the highest port that wants the macro, granted or
    // not, which keeps the grants out of the address path.
    assign addr     = (w_reserve & (w_index == 5'(m))) ? w_set[7:0] :
                      (f_valid & (f_index == 5'(m)))   ? f_set[7:0] : p_set[7:0];

    ime_sram_pad u_sram (
      .clk            (clk),
      .scan_enable    (scan_enable),
      .ce             (w_select | f_select | p_select),
      .we             (f_select),
      .addr           (addr),
      .wdata          (wdata_root),
      .rdata          (macro_rdata[m]),
      .bist_mode      (bist_mode),
      .bist_ce        (bist_pad_ce[m]),
      .bist_we        (bist_pad_we),
      .bist_addr      (bist_pad_addr),
      .bist_compare   (bist_pad_compare[m]),
      .bist_expect    (bist_pad_data),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[m]),
      .bist_fail_addr (bist_fail_addr[8*m +: 8])
    );
  end

  // ===========================================================================
  // Read trees
  // ===========================================================================

  logic       w_pending;
  logic [4:0] w_pending_index;
  logic       p_pending;
  logic [4:0] p_pending_index;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      w_pending   <= 1'b0;
      p_pending   <= 1'b0;
      w_rsp_valid <= 1'b0;
      p_rsp_valid <= 1'b0;
    end else begin
      w_pending   <= w_valid;
      p_pending   <= p_grant;
      w_rsp_valid <= w_pending;
      p_rsp_valid <= p_pending;
    end
  end

  always_ff @(posedge clk) begin
    w_pending_index <= w_index;
    p_pending_index <= p_index;
  end

  always_ff @(posedge clk) begin
    if (key_clear) begin
      w_rsp_pad <= '0;
      p_rsp_pad <= '0;
    end else begin
      if (w_pending) begin
        w_rsp_pad <= macro_rdata[w_pending_index];
      end
      if (p_pending) begin
        p_rsp_pad <= macro_rdata[p_pending_index];
      end
    end
  end

endmodule
