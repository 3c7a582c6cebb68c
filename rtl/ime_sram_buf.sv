// =============================================================================
// ime_sram_buf.sv: buffer register file wrapper with BIST mux and compare
// =============================================================================

module ime_sram_buf (
  input  logic          clk,
  input  logic          scan_enable,

  // Function ports
  input  logic          wen,
  input  logic [6:0]    waddr,
  input  logic [63:0]   wdata,
  input  logic          ren,
  input  logic [6:0]    raddr,
  output logic [63:0]   rdata,

  // BIST port
  input  logic          bist_mode,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [6:0]    bist_addr,
  input  logic          bist_compare,
  input  logic          bist_expect,
  input  logic          bist_clear,
  output logic          bist_fail,
  output logic [6:0]    bist_fail_addr
);

  logic          write_clk;
  logic          read_clk;
  logic          macro_wen;
  logic          macro_ren;
  logic [6:0]    macro_waddr;
  logic [6:0]    macro_raddr;
  logic [6:0]    read_addr;
  logic          read_expect;
  logic          mismatch;

  // Port select
  assign macro_wen   = bist_mode ? bist_wen  : wen;
  assign macro_ren   = bist_mode ? bist_ren  : ren;
  assign macro_waddr = bist_mode ? bist_addr : waddr;
  assign macro_raddr = bist_mode ? bist_addr : raddr;

  // Macro and its clock gates, one for each port
  ime_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (macro_wen),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  ime_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (macro_ren),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

  // Compare
  // The expected bit is taken with the read, because in the next cycle the
  // shared data bit may already carry the background of a write.
  always_ff @(posedge clk) begin
    if (bist_ren) begin
      read_addr   <= bist_addr;
      read_expect <= bist_expect;
    end
  end

  assign mismatch = rdata != {64{read_expect}};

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
