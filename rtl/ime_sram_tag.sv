// =============================================================================
// ime_sram_tag.sv: tag SRAM wrapper with BIST mux and compare
// =============================================================================

module ime_sram_tag (
  input  logic          clk,
  input  logic          scan_enable,

  // Function port
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [31:0]   wdata,
  output logic [31:0]   rdata,

  // BIST port
  input  logic          bist_mode,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_compare,
  input  logic          bist_expect,
  input  logic          bist_clear,
  output logic          bist_fail,
  output logic [7:0]    bist_fail_addr
);

  logic          macro_clk;
  logic          macro_ce;
  logic          macro_we;
  logic [7:0]    macro_addr;
  logic [7:0]    read_addr;
  logic          read_expect;
  logic          mismatch;

  // Port select
  assign macro_ce   = bist_mode ? bist_ce   : ce;
  assign macro_we   = bist_mode ? bist_we   : we;
  assign macro_addr = bist_mode ? bist_addr : addr;

  // Macro and its clock gate
  ime_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Compare
  // The expected bit is taken with the read, because in the next cycle the
  // shared data bit may already carry the background of a write.
  always_ff @(posedge clk) begin
    if (bist_ce) begin
      read_addr   <= bist_addr;
      read_expect <= bist_expect;
    end
  end

  assign mismatch = rdata != {32{read_expect}};

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail      <= 1'b0;
      bist_fail_addr <= '0;
    end else if (bist_compare && mismatch && !bist_fail) begin
      bist_fail      <= 1'b1;
      bist_fail_addr <= read_addr;
    end
  end

endmodule
